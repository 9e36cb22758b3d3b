#!/usr/bin/env python3
import re
import sys

pending_path = sys.argv[1]
reports = sys.argv[2:]

pending = {}
for line in open(pending_path):
    fields = line.split(None, 1)
    if fields and not line.startswith("#"):
        pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

failed = False
for report in reports:
    text = open(report).read()
    level = re.search(r"^level (\S+),", text, re.M)
    wns = re.search(r"^wns (-?[0-9.]+) ns", text, re.M)
    tns = re.search(r"^tns (-?[0-9.]+) ns", text, re.M)
    if not (level and wns and tns):
        print(f"FAIL {report}: no level, wns or tns line")
        failed = True
        continue
    key = f"timing.{level.group(1)}.placed_setup"
    figure = f"wns {wns.group(1)} ns, tns {tns.group(1)} ns"
    if float(wns.group(1)) >= 0.0:
        print(f"PASS {key}: {figure}")
    elif key in pending:
        print(f"OPEN {key}: {figure} ({pending[key]})")
    else:
        print(f"FAIL {key}: {figure}, not listed in {pending_path}")
        failed = True

sys.exit(1 if failed else 0)
