#!/usr/bin/env python3
# Sources of the hand-off, held against the sign-off configurations and runs

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=5, required=True,
                        metavar=("NAME", "CONFIG", "RUN", "FINAL", "GDS"))
    parser.add_argument("--partition-libs", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    problems = []
    record = {}
    for name, config_path, run, final, gds in options.level:
        config = tomllib.loads(Path(config_path).read_text())
        files = config.get("files", {})

        # The make variables must name what the sign-off reads
        named = {"odb": f"{final}.odb", "gds": gds}
        for key, path in named.items():
            if files.get(key) != path:
                problems.append(f"{name}: {config_path} names {files.get(key)!r} as {key}, the hand-off {path!r}")

        report_path = Path(run) / "report.json"
        try:
            report = json.loads(report_path.read_text())
        except (OSError, ValueError) as error:
            problems.append(f"{name}: {report_path} cannot be read ({error})")
            continue
        verdict = report.get("verdict")
        inputs = report.get("inputs")
        if not verdict or not isinstance(inputs, dict):
            problems.append(f"{name}: {report_path} has no verdict or no inputs")
            continue

        # The files must be those the run judged
        checked = dict(named)
        if name == "lvd":
            macro = next((entry for entry in config.get("macro", []) if entry.get("name") == "lvd_acs"), {})
            libs = macro.get("lib", {})
            for role, path in zip(("slow", "typical", "fast"), options.partition_libs):
                if libs.get(role) != path:
                    problems.append(f"{name}: {config_path} names {libs.get(role)!r} as the partition's {role} Liberty, the hand-off {path!r}")
                checked[f"lib_{role}"] = path
        hashes = {}
        for key, path in checked.items():
            if not Path(path).is_file():
                problems.append(f"{name}: {path} is missing")
                continue
            hashes[path] = sha256(path)
            if path not in inputs:
                problems.append(f"{name}: {report_path} lists no input {path}")
            elif inputs[path] != hashes[path]:
                problems.append(f"{name}: {path} is not the file that {run} judged (SHA-256 differs)")

        for suffix in ("def", "v"):
            if not Path(f"{final}.{suffix}").is_file():
                problems.append(f"{name}: {final}.{suffix} is missing")

        record[name] = {"config": config_path, "run": run, "verdict": verdict,
                        "final": final, "gds": gds, "sha256": hashes}
        print(f"{name}: {run} verdict {verdict}, final database {final}.odb, GDS {gds}")

    if problems:
        for problem in problems:
            print(f"sources: {problem}", file=sys.stderr)
        sys.exit(1)
    Path(options.out).write_text(json.dumps(record, indent=2) + "\n")


if __name__ == "__main__":
    main()
