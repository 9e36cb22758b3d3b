"""Antenna rules on a merged GDS, with a diode counted only where it is already joined.

usage: antenna_strict.py DECK GDS TOP WORK THREADS

The kit's antenna deck sets a net's diode flag once every layer is connected, so a gate whose
diode is reached only through a higher metal passes on the lower layers too. The copy written
here to WORK zeroes a layer's ratio only where the diode is joined at that layer, and leaves the
flag at 0. Each edit must match the deck exactly once.
"""

import subprocess
import sys
import xml.etree.ElementTree as tree
from collections import Counter
from pathlib import Path

deck_path, gds, top, work, threads = sys.argv[1:6]
work = Path(work).resolve()
work.mkdir(parents=True, exist_ok=True)
deck = Path(deck_path).read_text()

# (text in the kit's deck, text in the copy)
edits = [
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("area(#{var}) / area)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     f"script_dir = '{Path(deck_path).resolve().parent}'"),
]
for old, new in edits:
    count = deck.count(old)
    if count != 1:
        sys.exit(f"FAIL antenna.strict: the deck holds '{old}' {count} times, not once")
    deck = deck.replace(old, new)
(work / "strict.drc").write_text(deck)

report = work / "antenna.lyrdb"
report.unlink(missing_ok=True)
with open(work / "antenna.log", "w") as log:
    status = subprocess.call(
        ["klayout", "-b", "-r", str(work / "strict.drc"), "-rd", f"input={gds}", "-rd", f"topcell={top}",
         "-rd", f"report={report}", "-rd", f"threads={threads}"],
        stdout=log, stderr=subprocess.STDOUT)
# KLayout may end with 0 after an error, such as a report it could not write
errors = [line for line in (work / "antenna.log").read_text().splitlines() if line.startswith("ERROR")]
if status != 0 or errors or not report.exists():
    sys.exit(f"FAIL antenna.strict: the rule run ended with {status} and {len(errors)} errors; "
             f"see {work / 'antenna.log'}")

# every cumulative rule must have run
root = tree.parse(report).getroot()
categories = [node.findtext("name") for node in root.find("categories").findall("category")]
layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
expected = [f"Ant.b_{layer}" for layer in layers] + [f"Ant.d_{via}" for via in vias]
missing = [name for name in expected if name not in categories]
if missing:
    sys.exit(f"FAIL antenna.strict: no result for {', '.join(missing)}")

items = Counter(item.findtext("category").strip("'") for item in root.iter("item"))
total = sum(items.values())
print(f"{top}: {len(categories)} antenna rules on {gds}, {total} items"
      + "".join(f"\n  {name}: {count}" for name, count in sorted(items.items())))
if total:
    sys.exit(f"FAIL antenna.strict: {total} items in {report}")
print(f"PASS antenna.strict: {top}")
