#!/usr/bin/env python3
"""Four-state reset simulation of the decoder top in Icarus."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import SRAM, kit_path, sram_model  # noqa: E402


def elaborate(rtl, work):
    # Icarus cannot assign to a packed array element through a loop index, which
    # the RTL does, so we simulate Yosys's elaboration of it instead. Its muxes
    # pass an unknown select on as X where an RTL if would pick a branch, which
    # makes this the stricter of the two.
    model = work / "lvd_elaborated.v"
    script = work / "elaborate.ys"
    script.write_text("\n".join([
        "read_verilog -lib " + str(kit_path("sky130_sram_macros", "verilog", SRAM + ".v")),
        "read_verilog -lib " + str(kit_path("sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd__blackbox.v")),
        "read_slang " + " ".join(rtl) + " --top lvd",
        "hierarchy -top lvd",
        "proc",
        "bwmuxmap",
        "opt_clean",
        "write_verilog -noattr " + str(model),
    ]) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-s", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not model.is_file():
        print(result.stdout + result.stderr)
        sys.exit("FAIL reset: Yosys could not elaborate the RTL")
    return model


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default="build/checks/reset", help="folder for the simulation")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design's FILE")
    args = parser.parse_args()

    os.chdir(ROOT)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    design = json.loads(Path("designs/lvd.json").read_text())
    rtl = sorted(str(path) for pattern in design["files"] for path in Path().glob(pattern))
    for replacement in args.replace:
        original, copy = replacement.split("=", 1)
        if original not in rtl:
            sys.exit(f"FAIL reset: {original} is not in the design's files")
        rtl[rtl.index(original)] = copy
        print(f"note: {copy} stands in for {original}")
    cell_models = [kit_path("sky130_fd_sc_hd", "verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
    for source in rtl + ["tb/reset/lvd_reset_tb.sv"] + [str(path) for path in cell_models]:
        if not Path(source).is_file():
            sys.exit(f"FAIL reset: missing {source}")
    sources = [str(elaborate(rtl, work)), "tb/reset/lvd_reset_tb.sv", str(sram_model(work))]
    sources += [str(path) for path in cell_models]

    # Flops and latches of the kit cells get a unit delay
    program = work / "lvd_reset_tb.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "lvd_reset_tb",
                       "-o", str(program)] + sources
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        sys.exit("FAIL reset: Icarus could not build the bench")

    try:
        run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        sys.exit("FAIL reset: the simulation timed out")
    log = run.stdout + run.stderr
    (work / "run.log").write_text(log)

    failures = [line for line in log.splitlines() if line.startswith("RESET FAIL")]
    passes = [line for line in log.splitlines() if line.startswith("RESET PASS")]
    for line in failures:
        print(line)
    if run.returncode != 0 or failures or len(passes) != 1:
        if not failures:
            print(log[-3000:])
        sys.exit("FAIL reset: the ports misbehave around reset, as listed above")
    print("PASS reset: " + passes[0].removeprefix("RESET PASS "))


if __name__ == "__main__":
    main()
