#!/usr/bin/env python3
"""Takes output ports off the top module of a netlist, leaving their nets as wires.

The synthesized top has the scan outputs that the RTL's reference lacks for the equivalence
proof. Usage: equivalence_ports.py NETLIST OUTPUT TOP PORT...
"""
import re
import sys

netlist, output, top, *ports = sys.argv[1:]
text = open(netlist).read()
module = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
if not module:
    sys.exit(f"{netlist}: no module {top}")
body_start = module.end()
body_end = text.find("endmodule", body_start)
if body_end < 0:
    sys.exit(f"{netlist}: module {top} has no end")
names = [name.strip() for name in module.group(1).split(",")]
body = text[body_start:body_end]
for port in ports:
    if port not in names:
        sys.exit(f"{netlist}: {top} has no port {port}")
    names.remove(port)
    body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                          r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{netlist}: no output declaration of {port} in {top}")
head = text[:module.start()] + f"module {top}(" + ", ".join(names) + ");"
open(output, "w").write(head + body + text[body_end:])
