#!/usr/bin/env python3
"""Tables of the top's shares of the lvd_acs port budgets, one per copy, from
the sessions of scripts/port_budgets.tcl."""

import argparse
import csv
import re
import sys
from pathlib import Path

GROUPS = [
    ("list_out", "list_out", ["list_out"]),
    ("list_lo", "list_lo", ["list_lo"]),
    ("list_hi", "list_hi", ["list_hi"]),
    ("bm_data", "bm_data", ["bm_data"]),
    ("step", "step_start, step_last", ["step_start", "step_last"]),
    ("dec", "dec_data, dec_valid", ["dec_data", "dec_valid"]),
    ("rst_n", "rst_n", ["rst_n"]),
    ("scan_in", "scan_in", ["scan_in"]),
    ("scan_out", "scan_out", ["scan_out"]),
    ("scan_en", "scan_en", ["scan_en"]),
    ("test_mode", "test_mode", ["test_mode"]),
    ("part_index", "part_index", ["part_index"]),
]
GROUP_OF = {port: key for key, _, ports in GROUPS for port in ports}
LABEL = {key: label for key, label, _ in GROUPS}
CHECKS = ("setup", "hold")


class Failure(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sessions", nargs="+", type=Path, help="tables written by scripts/port_budgets.tcl")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--budget", action="append", default=[], metavar="GROUP:CHECK=NS",
                        help="replace one group's budget, such as list_lo:setup=3.0 (hold budgets are minimum delays)")
    return parser.parse_args()


def overrides(items):
    found = {}
    for item in items:
        match = re.fullmatch(r"(\w+):(setup|hold)=(-?[0-9.]+)", item.strip())
        if not match or match.group(1) not in LABEL:
            raise Failure(f"budget override {item!r} is not GROUP:CHECK=NS with GROUP one of {', '.join(LABEL)}")
        found[(match.group(1), match.group(2))] = float(match.group(3))
    return found


def read_session(path):
    if not path.is_file():
        raise Failure(f"no session table {path}")
    header = {}
    references = {}
    end = None
    rows = []
    lines = path.read_text().splitlines()
    body = [line for line in lines if not line.startswith("#")]
    for line in lines:
        if line.startswith("# mode "):
            words = line[2:].split()
            header = dict(zip(words[0::2], words[1::2]))
        elif line.startswith("# reference "):
            _, _, copy, arrival = line.split()
            references[copy] = float(arrival)
        elif line.startswith("# end, "):
            end = line
        elif line.startswith("# parasitics estimated"):
            header["estimate"] = "yes"
    if end is None or not header:
        raise Failure(f"{path} is cut short (no header or end line)")
    for record in csv.DictReader(body, delimiter="\t"):
        if None in record or any(value is None for value in record.values()):
            raise Failure(f"{path}: unparsed line {record}")
        rows.append(record)
    if not rows:
        raise Failure(f"{path} holds no pin")
    return header, references, rows


def main():
    args = arguments()
    problems = []
    budgets = {}
    results = {}
    sessions = []
    try:
        budgets = overrides(args.budget)
    except Failure as error:
        problems.append(str(error))
    for path in args.sessions:
        try:
            header, references, rows = read_session(path)
            mode, check = header["mode"], header["check"]
            for row in rows:
                port = re.sub(r"\[\d+\]$", "", row["port"])
                if port not in GROUP_OF:
                    raise Failure(f"{path}: port {row['port']} belongs to no budget group")
                if row["check"] != check or row["mode"] != mode:
                    raise Failure(f"{path}: row of {row['mode']} {row['check']} in a {mode} {check} table")
        except Failure as error:
            problems.append(str(error))
            continue
        sessions.append((path, header, references))
        for row in rows:
            group = GROUP_OF[re.sub(r"\[\d+\]$", "", row["port"])]
            entry = results.setdefault((row["copy"], group, mode, check), {"measured": [], "constant": set(), "failed": []})
            if row["status"] == "measured":
                share = float(row["share"])
                budget = budgets.get((group, check), float(row["budget"]))
                slack = budget - share if check == "setup" else share - budget
                entry["measured"].append((slack, share, budget, row["port"], row["note"]))
            elif row["status"] == "constant":
                entry["constant"].add(row["note"])
            else:
                entry["failed"].append(f"{row['copy']}/{row['port']}: {row['note']}")

    modes = sorted({header["mode"] for _, header, _ in sessions})
    copies = sorted({copy for copy, _, _, _ in results})
    for mode in modes:
        for check in CHECKS:
            if not any(header["mode"] == mode and header["check"] == check for _, header, _ in sessions):
                problems.append(f"no {check} session in mode {mode}")

    lines = []
    out = lines.append
    out("Port budgets of lvd_acs in every copy, from flat timing across both levels")
    out("")
    out("A share is the delay outside the copy, from the clock arrival at the copy's reference register")
    out("(the partition's own input and output delays count from it): setup at ss must stay within the")
    out("budget, hold at ff at or above its minimum delay. Slack is what is left in either case.")
    out("")
    for path, header, references in sessions:
        arrivals = ", ".join(f"{copy} {value:.3f}" for copy, value in sorted(references.items()))
        estimate = ", parasitics ESTIMATED" if header.get("estimate") else ""
        out(f"{header['mode']:5} {header['check']:5} {header['corner']}: period {float(header['period']):g} ns, "
            f"reference {header['reference']} at {arrivals} ns{estimate}")
    if budgets:
        out("")
        for (group, check), value in sorted(budgets.items()):
            out(f"budget override: {LABEL[group]} {check} {value:.3f} ns")

    least = {}
    for copy in copies:
        out("")
        out(copy)
        out(f"  {'group':24}{'mode':7}{'setup share':>12}{'budget':>8}{'slack':>8}"
            f"{'hold share':>12}{'budget':>8}{'slack':>8}  worst pins")
        for key, label, _ in GROUPS:
            for mode in modes:
                cells = []
                pins = []
                for check in CHECKS:
                    entry = results.get((copy, key, mode, check))
                    if entry is None:
                        problems.append(f"{copy} {label} has no {check} figure in mode {mode}")
                        cells.append(f"{'missing':>28}")
                        continue
                    problems.extend(entry["failed"])
                    if entry["failed"]:
                        cells.append(f"{'FAILED':>28}")
                    elif entry["measured"]:
                        slack, share, budget, port, note = min(entry["measured"])
                        cells.append(f"{share:12.3f}{budget:8.3f}{slack:8.3f}")
                        pins.append(port)
                        if slack < 0:
                            problems.append(f"{copy} {port} {check} share {share:.3f} ns against {budget:.3f} ns ({mode})")
                        if "lifted" in note:
                            pins[-1] += " (the top's exception lifted)"
                        worst = least.get((copy, check))
                        if worst is None or slack < worst[0]:
                            least[(copy, check)] = (slack, label, mode, port)
                    else:
                        notes = sorted(entry["constant"])
                        held = "tied at the top" if all(note.startswith("tied") for note in notes) else "; ".join(notes)
                        cells.append(f"{held:>28}")
                out(f"  {label:24}{mode:7}{''.join(cells)}  {' / '.join(pins)}".rstrip())

    out("")
    out("Summary")
    worst_copy = None
    for copy in copies:
        parts = []
        for check in CHECKS:
            if (copy, check) in least:
                slack, label, mode, port = least[(copy, check)]
                parts.append(f"{check} {slack:.3f} ns ({port}, {mode})")
                if worst_copy is None or slack < worst_copy[0]:
                    worst_copy = (slack, copy, check, port, mode)
        out(f"  {copy}: least slack " + ", ".join(parts))
    for check in CHECKS:
        ranked = sorted((least[(copy, check)], copy) for copy in copies if (copy, check) in least)
        if ranked:
            (slack, label, mode, port), copy = ranked[0]
            out(f"  worst placement for {check}: {copy}, {slack:.3f} ns at {port} ({mode})")
    if worst_copy:
        slack, copy, check, port, mode = worst_copy
        out(f"  worst placement: {copy}, least slack {slack:.3f} ns ({check} at {port}, {mode})")

    out("")
    if problems:
        for problem in dict.fromkeys(problems):
            out(f"FAIL: {problem}")
    else:
        out("PASS: every share within its budget in every copy")

    text = "\n".join(lines) + "\n"
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
