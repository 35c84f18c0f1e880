#!/usr/bin/env python3
"""Counts the results of the landing checks or of the sign-off parts."""

import argparse
import json
import pathlib
import re
import sys

VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR) (\S+)")
PASSING = ("pass", "n/a")


# Sign-off verdict of a level
# Returns the verdict line to print and the problems that keep the level
# from passing. `signoff run` exits 0 on OPEN and PARTIAL, so the make
# command's status alone says nothing about the verdict.
def level_verdict(report_path, lines):
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        name = report["name"]
        checks = report["checks"]
        not_run = report["not_run"]
        statuses = {check: checks[check]["status"] for check in checks}
        open_items = {check: [item for item in checks[check]["items"] if item["status"] not in PASSING]
                      for check in checks if statuses[check] not in PASSING}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return f"no verdict: {report_path} unreadable ({error})", [f"{report_path} unreadable"]
    if not isinstance(verdict, str) or not checks:
        return f"no verdict: {report_path} holds no checks", [f"{report_path} holds no checks"]

    # A log without the sign-off command's last line means that `signoff run`
    # did not finish in this part, so the report is an earlier run's.
    logged = [match for match in map(VERDICT_LINE.match, lines) if match]
    if not logged:
        return "no verdict: the part's log holds no SIGNOFF line", [f"{report_path} is not this run's"]
    if logged[-1].groups() != (verdict, name):
        stated = " ".join(logged[-1].groups())
        return f"no verdict: the log says SIGNOFF {stated}", [f"{report_path} says {verdict} {name}"]

    shown = f"SIGNOFF {verdict} {name}"
    by_status = {}
    for check in open_items:
        by_status.setdefault(statuses[check], []).append(check)
    if not_run:
        by_status["not run"] = list(not_run)
    for status, names in by_status.items():
        shown += f"; {status}: {', '.join(names)}"
    problems = []
    if verdict != "PASS":
        problems.append(f"verdict {verdict} in {report_path}")
    elif by_status:
        problems.append(f"{report_path} says PASS with checks not passed")

    for check, items in open_items.items():
        detail = "; ".join(f"{item.get('name')}: {shorten(item.get('text', ''))}" for item in items[:3])
        more = f" and {len(items) - 3} more items" if len(items) > 3 else ""
        problems.append(f"{statuses[check]} {check}: {detail or 'no failing item listed'}{more}")
    return shown, problems


def shorten(text, width=90):
    text = " ".join(str(text).split())
    return text if len(text) <= width else text[: width - 3] + "..."


parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", default=[], metavar="PART=REPORT",
                    help="a sign-off part that passes only on SIGNOFF PASS in REPORT")
parser.add_argument("folder", type=pathlib.Path)
parser.add_argument("parts", nargs="+")
arguments = parser.parse_args()

levels = {}
for entry in arguments.level:
    part, separator, report = entry.partition("=")
    if not separator or part not in arguments.parts:
        parser.error(f"--level {entry} names no part of this run")
    levels[part] = pathlib.Path(report)

folder = arguments.folder
passed, failed, verdicts = [], [], []
for part in arguments.parts:
    log = folder / f"{part}.log"
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    ran = (folder / f"{part}.pass").exists() and not (folder / f"{part}.fail").exists()
    problems = []
    if part in levels:
        shown, problems = level_verdict(levels[part], lines)
        verdicts.append(f"{part}: {shown}")
        if not ran:
            problems.insert(0, f"make {part} failed")
    (passed if ran and not problems else failed).append(part)

    print(f"{'PASS' if ran and not problems else 'FAIL'} {part}")
    for problem in problems:
        print(f"    {problem}")
    if not lines:
        lines = ["(no log)"]
    if not ran:
        lines = lines[-25:]
    elif part in levels:
        lines = [line for line in lines if line.startswith(("SIGNOFF", "FAIL", "OPEN", "ERROR"))][-12:]
    else:
        lines = [line for line in lines if line.startswith(("SIGNOFF", "PASS", "FAIL", "ERROR"))][-12:]
    for line in lines:
        print(f"    {line}")

for verdict in verdicts:
    print(f"verdict {verdict}")
print(f"ci: {len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
