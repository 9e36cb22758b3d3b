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


def judge(key, figure, good):
    global failed
    if good:
        print(f"PASS {key}: {figure}")
    elif key in pending:
        print(f"OPEN {key}: {figure} ({pending[key]})")
    else:
        print(f"FAIL {key}: {figure}, not listed in {pending_path}")
        failed = True


for report in reports:
    text = open(report).read()
    head = re.search(r"^level (\S+), (\S+),", text, re.M)
    checks = re.findall(r"^(setup|hold) wns (-?[0-9.]+) ns tns (-?[0-9.]+) ns$", text, re.M)
    drc = re.search(r"^drc (\d+)$", text, re.M)
    if not head or not checks or (head.group(2) == "routed" and (len(checks) != 2 or not drc)):
        print(f"FAIL {report}: a level line, a timing line or the violation count is missing")
        failed = True
        continue
    level, stage = head.groups()
    for check, wns, tns in checks:
        judge(f"timing.{level}.{stage}_{check}", f"wns {wns} ns, tns {tns} ns", float(wns) >= 0.0)
    if drc:
        judge(f"routing.{level}.violations", f"{drc.group(1)} router violations", int(drc.group(1)) == 0)

sys.exit(1 if failed else 0)
