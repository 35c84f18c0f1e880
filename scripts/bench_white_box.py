#!/usr/bin/env python3
"""The top's bench on the RTL with its white-box checks, in Verilator."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import sram_model  # noqa: E402

# Verilator takes no UDP, so the clock gate's latch is written out
CLOCK_GATE = """module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def verdict(output):
    failures = re.findall(r"^BENCH FAIL.*", output, re.M)
    if failures:
        return failures[0]
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    return None if lines[-1:] == ["BENCH PASS"] else "no BENCH PASS at the end"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default="build/checks/white-box", help="folder for the build and the logs")
    parser.add_argument("--jobs", type=int, default=2, help="cores for the build")
    parser.add_argument("runs", nargs="*", help="runs such as +test=ring; by default the design's list")
    args = parser.parse_args()

    os.chdir(ROOT)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path("designs/lvd.json").read_text())
    bench = design["bench"]
    rtl = sorted(str(path) for pattern in design["files"] for path in Path().glob(pattern))
    benches = sorted(str(path) for pattern in bench["files"] for path in Path().glob(pattern))
    gate = work / "clock_gate.v"
    gate.write_text(CLOCK_GATE)

    program = work / "obj" / "bench"
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "-DWHITE_BOX", "--x-initial", "unique", "--x-assign", "unique",
             "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-j", str(args.jobs), "-o", "bench",
             str(sram_model(work)), str(gate), *rtl, *benches]
    built = subprocess.run(build, capture_output=True, text=True)
    (work / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0 or not program.is_file():
        print((built.stdout + built.stderr)[-3000:])
        sys.exit("FAIL white-box: Verilator could not build the bench")

    period = "+period_ns=%g" % design["clocks"][0]["period_ns"]
    failed = 0
    for run in args.runs or bench["plusargs"]:
        words = shlex.split(run)
        name = ",".join(word[1:] for word in words)
        try:
            done = subprocess.run([str(program), *words, period], capture_output=True, text=True, timeout=300)
            output = done.stdout + done.stderr
            problem = verdict(output) or (f"exit code {done.returncode}" if done.returncode else None)
        except subprocess.TimeoutExpired:
            output, problem = "", "no verdict after 300 s"
        (work / f"run.{name}.log").write_text(output)
        if problem:
            failed += 1
            print(f"FAIL {name}: {problem}")
        else:
            print(f"PASS {name}")
    if failed:
        sys.exit(f"FAIL white-box: {failed} runs failed")
    print("PASS white-box: every run passed")


if __name__ == "__main__":
    main()
