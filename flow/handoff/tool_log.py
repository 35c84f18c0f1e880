#!/usr/bin/env python3
# Fails a tool session whose log holds a warning or an error, or never ends

import argparse
import re
import sys

DONE = "handoff: done"

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--allow", action="append", default=[], help="a pattern of a warning that is expected")
options = parser.parse_args()
log_path = options.log
try:
    lines = open(log_path, errors="replace").read().splitlines()
except OSError as error:
    sys.exit(f"{log_path}: {error}")

flagged = [line for line in lines if re.search(r"warning|error", line, re.I)
           and not any(re.search(pattern, line) for pattern in options.allow)]
for line in flagged[:20]:
    print(f"{log_path}: {line}", file=sys.stderr)
if flagged:
    sys.exit(f"{log_path}: {len(flagged)} lines with a warning or an error")
if DONE not in lines:
    sys.exit(f"{log_path}: the session did not reach its end ('{DONE}')")
