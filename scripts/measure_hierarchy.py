#!/usr/bin/env python3
"""Utilization, clock insertion and skew at the partition ports, and the split
of static IR drop between the partition and the top."""

import argparse
import csv
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

FIGURES = Path(__file__).with_name("hierarchy_figures.tcl")


class Missing(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--acs", default="build/signoff/lvd_acs", help="the partition's sign-off folder")
    parser.add_argument("--top", default="build/signoff/lvd", help="the top's sign-off folder")
    parser.add_argument("--acs-db", help="default: ACS/layout/final.odb")
    parser.add_argument("--top-db", help="default: TOP/layout/final.odb")
    parser.add_argument("--acs-parasitics", help="folder of CORNER.spef, default: ACS/parasitics")
    parser.add_argument("--top-parasitics", help="folder of CORNER.spef, default: TOP/parasitics")
    parser.add_argument("--acs-ir", help="folder of NET.voltage.csv, default: ACS/ir")
    parser.add_argument("--top-ir", help="folder of NET.voltage.csv, default: TOP/ir")
    parser.add_argument("--acs-start", default="build/lvd_acs/floorplan.odb")
    parser.add_argument("--top-start", default="build/lvd/scan.odb")
    parser.add_argument("--acs-synth-stat", default="build/lvd_acs/synth_stat.txt")
    parser.add_argument("--sram-lib-slow", default="build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60.lib")
    parser.add_argument("--sram-lib-fast", default="build/lvd/views/sky130_sram_2kbyte_1rw1r_32x512_8_ff_n40C_1v95.lib")
    parser.add_argument("--acs-lib-slow", default="build/lvd_acs/lvd_acs_ss.lib")
    parser.add_argument("--acs-lib-fast", default="build/lvd_acs/lvd_acs_ff.lib")
    parser.add_argument("--corners", nargs="+", default=["ss_100C_1v60", "ff_n40C_1v95"])
    parser.add_argument("--partition-start-pct", type=float, default=50.0)
    parser.add_argument("--region-start-pct", type=float, default=46.0)
    parser.add_argument("--start-tolerance", type=float, default=2.0, help="points either side of the start figure")
    parser.add_argument("--pin-spread-ps", type=float, default=100.0)
    parser.add_argument("--port-skew-ps", type=float, default=300.0)
    parser.add_argument("--balance-ps", type=float, default=100.0,
                        help="top registers on partition paths against the partitions' registers, either way")
    parser.add_argument("--flat-logs", default="build/measure/flat", help="folder of the flat timing logs, MODE.CORNER.log")
    parser.add_argument("--ir-partition-pct", type=float, default=1.0)
    parser.add_argument("--ir-top-pct", type=float, default=2.0)
    parser.add_argument("--ir-total-pct", type=float, default=3.0)
    parser.add_argument("--supply", type=float, default=1.8, help="volts of the power corner")
    parser.add_argument("--threads", type=int, default=2)
    options = parser.parse_args()
    options.acs_db = options.acs_db or f"{options.acs}/layout/final.odb"
    options.top_db = options.top_db or f"{options.top}/layout/final.odb"
    options.acs_parasitics = options.acs_parasitics or f"{options.acs}/parasitics"
    options.top_parasitics = options.top_parasitics or f"{options.top}/parasitics"
    options.acs_ir = options.acs_ir or f"{options.acs}/ir"
    options.top_ir = options.top_ir or f"{options.top}/ir"
    return options


def measure(environment, threads):
    """Runs the figures script once and returns its lines, split at tabs."""
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(FIGURES)]
    result = subprocess.run(command, env=os.environ | environment, capture_output=True, text=True, timeout=3600)
    lines = [line.split("\t")[1:] for line in result.stdout.splitlines() if line.startswith("figure\t")]
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if result.returncode or failed or not lines:
        tail = "\n".join((failed or result.stdout.splitlines() + result.stderr.splitlines())[-5:])
        raise Missing(f"openroad could not measure {environment.get('HIER_DB') or environment.get('HIER_START_DB')}:\n{tail}")
    return lines


def single(lines, key):
    values = [line[1] for line in lines if line[0] == key]
    if len(values) != 1:
        raise Missing(f"no figure {key} in the output of {FIGURES.name}")
    return float(values[0])


def synthesis_area(path):
    if not Path(path).is_file():
        raise Missing(f"missing synthesis report {path}")
    match = re.search(r"Chip area for (?:top )?module '\\lvd_acs': ([0-9.]+)", Path(path).read_text())
    if not match:
        raise Missing(f"no chip area for lvd_acs in {path}")
    return float(match.group(1))


def worst_drop(path, supply, instances=None):
    """Worst static drop in percent of the supply, over the rows of a voltage
    file whose instance passes the filter, with the instance named."""
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        raise Missing(f"{path} has no Instance and Voltage columns")
    volts = [float(row["Voltage"]) for row in rows]
    # A ground net sits near 0 V and its drop is the rise above it.
    ground = statistics.median(volts) < supply / 2
    worst = None
    for row, value in zip(rows, volts):
        name = row["Instance"].replace("\\", "")
        if instances and not instances(name):
            continue
        drop = value if ground else supply - value
        if worst is None or drop > worst[0]:
            worst = (drop, name)
    if worst is None:
        raise Missing(f"{path} has no row for the instances asked for")
    return 100 * worst[0] / supply, worst[1]


def voltage_files(folder):
    files = sorted(Path(folder).glob("*.voltage.csv"))
    if not files:
        raise Missing(f"no IR drop report (*.voltage.csv) under {folder}; run sign-off's ir check on this level first")
    return {file.name.removesuffix(".voltage.csv"): file for file in files}


def main():
    options = arguments()
    failures = []
    missing = []

    def judge(ok, text):
        print(f"  {text}  {'ok' if ok else 'MISS'}")
        if not ok:
            failures.append(text)

    def libs(corner):
        fast = corner.startswith("ff")
        if fast:
            return f"{options.sram_lib_fast} {options.acs_lib_fast}"
        return f"{options.sram_lib_slow} {options.acs_lib_slow}"

    print("hierarchy figures of lvd and lvd_acs")

    # Utilization
    print("\nutilization (logic cells over the core, taps and fill left out)")
    try:
        start = measure({"HIER_START_DB": options.acs_start}, options.threads)
        final = measure({"HIER_DB": options.acs_db, "HIER_SPEF": f"{options.acs_parasitics}/{options.corners[0]}.spef",
                         "HIER_SDC": "constraints/lvd_acs.func.sdc", "HIER_CORNER": options.corners[0]}, options.threads)
        core = single(final, "core_um2")
        synthesis = 100 * synthesis_area(options.acs_synth_stat) / core
        begin = 100 * single(start, "start_cell_um2") / single(start, "start_core_um2")
        end = 100 * single(final, "cell_um2") / core
        print(f"  partition: synthesis {synthesis:.1f}%, start {begin:.1f}%, final {end:.1f}% "
              f"({single(final, 'cell_um2'):,.0f} um2 of cells in {core:,.0f} um2 of core)")
        judge(abs(begin - options.partition_start_pct) <= options.start_tolerance,
              f"partition starts at {begin:.1f}% against {options.partition_start_pct:g}% +- {options.start_tolerance:g}")
    except Missing as error:
        missing.append(str(error))
    try:
        start = measure({"HIER_START_DB": options.top_start}, options.threads)
        final = measure({"HIER_DB": options.top_db, "HIER_SPEF": f"{options.top_parasitics}/{options.corners[0]}.spef",
                         "HIER_SDC": "constraints/lvd.func.sdc", "HIER_CORNER": options.corners[0],
                         "HIER_LIBS": libs(options.corners[0])}, options.threads)
        regions = {line[1]: (float(line[2]), float(line[3])) for line in final if line[0] == "region"}
        starts = {line[1]: (float(line[2]), float(line[3])) for line in start if line[0] == "start_region"}
        if not regions or set(regions) != set(starts):
            raise Missing(f"the top's regions differ between {options.top_start} and {options.top_db}")
        print("  top region         start   final")
        for name in sorted(regions, key=lambda name: -regions[name][0]):
            begin = 100 * starts[name][1] / starts[name][0]
            end = 100 * regions[name][1] / regions[name][0]
            print(f"    {name:16s} {begin:5.1f}%  {end:5.1f}%")
        worst = max(starts, key=lambda name: abs(100 * starts[name][1] / starts[name][0] - options.region_start_pct))
        begin = 100 * starts[worst][1] / starts[worst][0]
        judge(abs(begin - options.region_start_pct) <= options.start_tolerance,
              f"top regions start within {abs(begin - options.region_start_pct):.1f} points of "
              f"{options.region_start_pct:g}% (farthest {worst}), allowed {options.start_tolerance:g}")
    except Missing as error:
        missing.append(str(error))

    # Clock insertion and skew
    estimate = None
    for corner in options.corners:
        print(f"\nclock at {corner}")
        try:
            inner = measure({"HIER_DB": options.acs_db, "HIER_SPEF": f"{options.acs_parasitics}/{corner}.spef",
                             "HIER_SDC": "constraints/lvd_acs.func.sdc", "HIER_CORNER": corner}, options.threads)
            outer = measure({"HIER_DB": options.top_db, "HIER_SPEF": f"{options.top_parasitics}/{corner}.spef",
                             "HIER_SDC": "constraints/lvd.func.sdc", "HIER_CORNER": corner,
                             "HIER_LIBS": libs(corner)}, options.threads)
        except Missing as error:
            missing.append(str(error))
            continue
        estimate = bool(estimate) or bool(single(inner, "estimate")) or bool(single(outer, "estimate"))
        registers = [float(line[2]) for line in inner if line[0] == "register"]
        ports = [float(line[2]) for line in inner if line[0] == "port_register"]
        pins = {line[1]: float(line[2]) for line in outer if line[0] == "partition_clock"}
        if not registers or not ports or len(pins) != 4:
            missing.append(f"clock figures at {corner} are incomplete: {len(registers)} registers, "
                           f"{len(ports)} port registers, {len(pins)} partition clock pins")
            continue
        internal = statistics.mean(registers)
        print(f"  partition's own insertion, alone with a buf_4 at its clock port: mean {internal:.3f} ns over {len(registers)} registers "
              f"({min(registers):.3f} to {max(registers):.3f})")
        for name, arrival in sorted(pins.items()):
            print(f"  {name}: clock pin {arrival:.3f} ns")
        spread = 1000 * (max(pins.values()) - min(pins.values()))
        judge(spread <= options.pin_spread_ps, f"partition clock pins spread {spread:.0f} ps, limit {options.pin_spread_ps:g}")
        centre = statistics.mean(ports)
        skew = 1000 * max(abs(value - centre) for value in ports)
        judge(skew <= options.port_skew_ps, f"{len(ports)} partition port registers within {skew:.0f} ps of their mean, "
              f"limit {options.port_skew_ps:g}")
        # The top's registers on partition paths are set against the
        # partitions' registers in flat timing (scripts/flat_timing.tcl),
        # where the partition's clock pin has the top's own driver. The sum
        # of pin and insertion would take the partition alone, whose SDC drives its clock port
        # from a buf_4: on run 37's data that put the partitions' registers
        # about 0.4 ns later than the flat analysis does.
        flat = Path(options.flat_logs) / f"func.{corner}.log"
        found = None
        if flat.is_file():
            found = re.search(r"top registers on partition paths: (\d+), mean arrival ([-\d.]+) ns "
                              r"against the partitions' ([-\d.]+) ns", flat.read_text())
        if not found:
            missing.append(f"no clock balance line in {flat}")
            continue
        count, partners, partitions = int(found.group(1)), float(found.group(2)), float(found.group(3))
        gap = 1000 * (partners - partitions)
        judge(abs(gap) <= options.balance_ps, f"{count} top registers on partition paths {gap:+.0f} ps from the partitions' "
              f"registers (flat timing), limit {options.balance_ps:g} either way")

    # IR drop
    print("\nstatic IR drop")
    try:
        inside = voltage_files(options.acs_ir)
        outside = voltage_files(options.top_ir)
        for net in sorted(inside):
            share, where = worst_drop(inside[net], options.supply)
            if net not in outside:
                raise Missing(f"the top's IR reports ({', '.join(sorted(outside))}) have no net {net}")
            pins, at = worst_drop(outside[net], options.supply, lambda name: re.fullmatch(r"u_acs\d+", name) is not None)
            top, top_at = worst_drop(outside[net], options.supply)
            print(f"  {net}: partition {share:.2f}% at {where}, top at the partition pins {pins:.2f}% at {at} "
                  f"(top's worst {top:.2f}% at {top_at}), sum {share + pins:.2f}%")
            judge(share <= options.ir_partition_pct, f"{net} inside the partition {share:.2f}%, limit {options.ir_partition_pct:g}%")
            judge(pins <= options.ir_top_pct, f"{net} at the partition pins {pins:.2f}%, limit {options.ir_top_pct:g}%")
            judge(share + pins <= options.ir_total_pct, f"{net} in all {share + pins:.2f}%, limit {options.ir_total_pct:g}%")
    except (Missing, OSError, ValueError, KeyError) as error:
        missing.append(str(error))

    label = {None: "no parasitics read", True: "estimated parasitics from placement", False: "extracted parasitics"}[estimate]
    print()
    for text in missing:
        print(f"cannot measure: {text}")
    if failures or missing:
        print(f"FAIL: {len(failures)} misses, {len(missing)} figures not measured ({label})")
        return 1
    print(f"PASS: every hierarchy figure within the specification ({label})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
