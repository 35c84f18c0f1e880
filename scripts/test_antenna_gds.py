#!/usr/bin/env python3
"""Tests the merged-GDS antenna measure (antenna_gds.py) on its test layout.

The layout in tests/cases/antenna is written again by antenna_cases.py and
must equal the committed one. The measure then runs five times, and each
run must give the exit code and exactly the violations stated here, with
ratios and limits within 0.1% of the figures reckoned by hand from the
drawn wires (gate 0.15 x 0.5 um = 0.075 um2; met1 0.35 um and met3 0.8 um
thick; a diode's diffusion 1.18 um2; limits 400 without diffusion and
2600 + 400 x 1.18 = 3072 with it):

- antenna_case: long1 on met1 (100.4 x 0.4 um wire: 200.8 x 0.35 / 0.075 =
  937.07), long3 on met3 (60 x 0.8 um: 121.6 x 0.8 / 0.075 = 1297.07) and
  diode9 on met1 (400.4 x 0.4 um: 801.6 x 0.35 / 0.075 = 3740.8, against
  3072); exit 1.
- antenna_case with CASE_DIODE cleared: the same and diode1 on met1
  (110.4 x 0.4 um: 221.6 x 0.35 / 0.075 = 1034.13, against 400), and
  diode9 against 400; exit 1.
- antenna_clean: none; exit 0.
- antenna_clean with CASE_DIODE cleared: diode1; exit 1.
- a top cell that the GDS lacks: exit 2, no figure.

    test_antenna_gds.py --work DIR --tech-lef TECH.lef
"""

import argparse
import filecmp
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases", "antenna")
FILES = ("antenna_case.gds", "antenna_case.lef", "antenna_case.def")

# (top, cleared cells, exit code, {(where, layer): (ratio, limit)})
RUNS = [
    ("antenna_case", [], 1, {("g_long1", "met1"): (937.07, 400), ("(top)", "met3"): (1297.07, 400),
                             ("g_diode9", "met1"): (3740.8, 3072)}),
    ("antenna_case", ["CASE_DIODE"], 1, {("g_long1", "met1"): (937.07, 400), ("(top)", "met3"): (1297.07, 400),
                                         ("g_diode1", "met1"): (1034.13, 400), ("g_diode9", "met1"): (3740.8, 400)}),
    ("antenna_clean", [], 0, {}),
    ("antenna_clean", ["CASE_DIODE"], 1, {("g_diode1", "met1"): (1034.13, 400)}),
    ("no_such_cell", [], 2, None),
]


def read_report(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            ratio, limit, layer, _gate, _diffusion, where, _x, _y = line.split()
            found[(where, layer)] = (float(ratio), float(limit))
    return found


def close(a, b):
    return abs(a - b) <= 1e-3 * abs(b)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    failures = 0

    fresh = os.path.join(args.work, "cases")
    subprocess.run([sys.executable, os.path.join(HERE, "antenna_cases.py"), "--output", fresh], check=True)
    for name in FILES:
        if not filecmp.cmp(os.path.join(fresh, name), os.path.join(CASES, name), shallow=False):
            print(f"FAIL: {name} written again differs from tests/cases/antenna/{name}")
            failures += 1

    for index, (top, cleared, code, expected) in enumerate(RUNS):
        work = os.path.join(args.work, f"run{index}")
        report = os.path.join(args.work, f"run{index}.rpt")
        if os.path.exists(report):
            os.remove(report)
        command = [sys.executable, os.path.join(HERE, "antenna_gds.py"), "--gds", os.path.join(CASES, FILES[0]),
                   "--top", top, "--def", os.path.join(CASES, FILES[2]), "--lef", os.path.join(CASES, FILES[1]),
                   "--tech-lef", args.tech_lef, "--work", work, "--report", report, "--threads", "1",
                   "--timeout", "300"]
        for cell in cleared:
            command += ["--empty", cell]
        run = subprocess.run(command, capture_output=True, text=True)
        label = f"{top}" + (f" with {', '.join(cleared)} cleared" if cleared else "")
        problems = []
        if run.returncode != code:
            problems.append(f"exit {run.returncode}, expected {code}")
        if expected is None:
            if os.path.exists(report):
                problems.append("a report was written")
        elif not os.path.exists(report):
            problems.append("no report")
        else:
            found = read_report(report)
            for key in sorted(set(found) | set(expected)):
                if key not in found:
                    problems.append(f"{key[0]} on {key[1]} not reported")
                elif key not in expected:
                    problems.append(f"{key[0]} on {key[1]} reported ({found[key][0]} against {found[key][1]})")
                elif not (close(found[key][0], expected[key][0]) and close(found[key][1], expected[key][1])):
                    problems.append(f"{key[0]} on {key[1]}: {found[key][0]} against {found[key][1]}, "
                                    f"expected {expected[key][0]} against {expected[key][1]}")
        if problems:
            failures += 1
            print(f"FAIL: {label}: " + "; ".join(problems))
            print(run.stdout + run.stderr)
        else:
            print(f"pass: {label}: exit {run.returncode}, {len(expected or {})} violations as expected")

    print(f"test_antenna_gds: {'FAIL' if failures else 'PASS'} ({failures} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
