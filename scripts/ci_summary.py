#!/usr/bin/env python3
"""Counts the landing checks' results and prints the tail of each failed part's log."""

import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
parts = sys.argv[2:]
passed, failed = [], []
for part in parts:
    if (folder / f"{part}.pass").exists() and not (folder / f"{part}.fail").exists():
        passed.append(part)
    else:
        failed.append(part)

for part in parts:
    log = folder / f"{part}.log"
    verdict = "PASS" if part in passed else "FAIL"
    print(f"{verdict} {part}")
    lines = log.read_text(errors="replace").splitlines() if log.exists() else ["(no log)"]
    shown = lines[-25:] if part in failed else [line for line in lines if line.startswith(("SIGNOFF", "PASS", "FAIL", "ERROR"))][-12:]
    for line in shown:
        print(f"    {line}")

print(f"ci: {len(passed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
