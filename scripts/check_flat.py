#!/usr/bin/env python3
import argparse
import fnmatch
import sys


def limit(text):
    key, _, value = text.partition("=")
    return key, float(value)


parser = argparse.ArgumentParser()
parser.add_argument("pending")
parser.add_argument("results", nargs="+")
parser.add_argument("--max", type=limit, action="append", default=[], help="KEY=LIMIT, the figure may not exceed it")
parser.add_argument("--min", type=limit, action="append", default=[], help="KEY=LIMIT, the figure may not fall below it")
arguments = parser.parse_args()

pending = {}
with open(arguments.pending) as file:
    for line in file:
        fields = line.split(None, 1)
        if fields and not line.startswith("#") and ":" not in fields[0]:
            pending[fields[0]] = fields[1].strip() if len(fields) > 1 else ""

limits = [(pattern, value, "max") for pattern, value in arguments.max]
limits += [(pattern, value, "min") for pattern, value in arguments.min]

# A row is a key, its figure and a text. Outside its limit it is open where the pending file lists
# the key, and fails otherwise; a row without a limit and a file without rows fail too.
failed = False
for path in arguments.results:
    with open(path) as file:
        rows = [line.split(None, 2) for line in file if line.strip()]
    if not rows:
        print(f"FAIL {path}: no result")
        failed = True
    for key, figure, text in rows:
        bound = next(((value, sense) for pattern, value, sense in limits if fnmatch.fnmatchcase(key, pattern)), None)
        if bound is None:
            print(f"FAIL {key}: {text.strip()}, no limit given")
            failed = True
            continue
        value, sense = bound
        within = float(figure) <= value if sense == "max" else float(figure) >= value
        if within:
            print(f"PASS {key}: {text.strip()}")
        elif key in pending:
            print(f"OPEN {key}: {text.strip()} ({sense} {value:g}; {pending[key]})")
        else:
            print(f"FAIL {key}: {text.strip()}, {sense} {value:g}, not listed in {arguments.pending}")
            failed = True

sys.exit(1 if failed else 0)
