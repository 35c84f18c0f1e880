#!/usr/bin/env python3
# Manifest of the hand-off folder: every file, its source run and checksum

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

CORNERS = {"ss": "ss_100C_1v60", "tt": "tt_025C_1v80", "ff": "ff_n40C_1v95"}
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def expected_files(level, source):
    """File name -> how it was made, for one level."""
    final = source["final"]
    run = source["run"]
    files = {
        f"{level}.gds": f"copy of {source['gds']}",
        f"{level}.lef": f"write_abstract_lef -bloat_occupied_layers on {final}.odb",
        f"{level}.v": f"write_verilog on {final}.odb, without fill and tap cells",
        f"{level}.pg.v": f"write_verilog -include_pwr_gnd on {final}.odb, without fill and tap cells",
    }
    if level == "lvd":
        files[f"{level}.lef"] += f", obstructions cut to the die outline of {final}.def"
    for corner, name in CORNERS.items():
        files[f"{level}_{corner}.spef"] = f"copy of {run}/parasitics/{name}.spef"
        files[f"{level}_{corner}.lib"] = (f"write_timing_model on {final}.odb with {level}_{corner}.spef and "
                                          f"constraints/{level}.func.sdc, port drivers left out, scan_en and test_mode free")
    for mode in MODES:
        files[f"{level}.{mode}.sdc"] = (f"write_sdc after constraints/{level}.{mode}.sdc on {final}.odb "
                                        f"with the SPEF of every corner")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("sources")
    parser.add_argument("--readback", nargs="+", required=True, help="logs of the read-backs, all passed")
    options = parser.parse_args()

    folder = Path(options.folder)
    sources = json.loads(Path(options.sources).read_text())
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()

    expected = {}
    for level, source in sources.items():
        for name, made in expected_files(level, source).items():
            expected[name] = (level, made)

    present = {path.name for path in folder.iterdir() if path.is_file() and path.name != "manifest.json"}
    problems = [f"{name} is missing" for name in sorted(set(expected) - present)]
    problems += [f"{name} is not a hand-off view" for name in sorted(present - set(expected))]
    for log in options.readback:
        if not Path(log).is_file():
            problems.append(f"read-back log {log} is missing")
    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        sys.exit(1)

    files = []
    for name in sorted(expected):
        level, made = expected[name]
        source = sources[level]
        files.append({"file": name, "level": level, "made": made,
                      "run": source["run"], "verdict": source["verdict"],
                      "bytes": (folder / name).stat().st_size, "sha256": sha256(folder / name)})

    manifest = {
        "commit": commit,
        "tree_clean": not changes,
        "tree_changes": changes,
        "built_utc": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "levels": sources,
        "readback": sorted(str(Path(log).relative_to(folder)) for log in options.readback),
        "files": files,
    }
    (folder / "manifest.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"{folder}/manifest.json: {len(files)} files at {commit[:12]}, tree {'clean' if not changes else 'with changes'}")


if __name__ == "__main__":
    main()
