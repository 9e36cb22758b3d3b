"""A level's timing view against its routed timing, from the port slacks of views_check_timing.tcl.

usage: views_check.py wrapper VIEW.lib WRAPPER.v
       views_check.py compare TITLE ROUTED.txt VIEW.txt LIMIT_PS
"""

import re
import sys


# a netlist whose only cell is the view's, with the level's ports
def wrapper(view, output):
    text = open(view).read()
    widths = {name: (int(high), int(low)) for name, high, low in
              re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_from : (\d+);[^}]*?bit_to : (\d+);', text)}
    cell = re.search(r'cell \("?(\w+)"?\)', text)[1]
    body = text[text.index(f'cell ("{cell}")'):]
    ports = []
    for match in re.finditer(r'^    (pin|bus)\("([^"]+)"\) \{(.*?)direction : (\w+);', body, re.M | re.S):
        kind, name, between, direction = match.groups()
        if kind == "pin" and "[" in name:
            continue
        bus_type = re.search(r"bus_type : \"?(\w+)\"?;", between) if kind == "bus" else None
        ports.append((name, direction, widths[bus_type[1]] if bus_type else None))
    lines = [f"module views_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, width in ports:
        lines.append(f"  {direction}{f' [{width[0]}:{width[1]}]' if width else ''} {name};")
    lines.append(f"  {cell} u_view ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
    lines.append("endmodule")
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")


KINDS = {("from", "max"): "input setup requirement", ("from", "min"): "input hold requirement",
         ("to", "max"): "latest clock to output", ("to", "min"): "earliest clock to output"}


def read(path):
    found = {}
    for line in open(path):
        side, delay, port, slack = line.split()
        found[(side, delay, port)] = float(slack)
    return found


# each kind's largest difference; a port timed on one side only fails too
def compare(corner, routed_path, view_path, limit):
    routed, view = read(routed_path), read(view_path)
    failed = False
    missing = sorted(set(routed) ^ set(view))
    for key in missing:
        where = "routed layout" if key in routed else "view"
        print(f"{corner}: {KINDS[key[:2]]} of {key[2]} is timed only in the {where}")
    for kind, title in KINDS.items():
        keys = [key for key in routed if key[:2] == kind and key in view]
        if not keys:
            continue
        worst = max(keys, key=lambda key: abs(view[key] - routed[key]))
        difference = 1000.0 * (view[worst] - routed[worst])
        over = abs(difference) > limit
        failed |= over
        print(f"{corner}: {title}: {len(keys)} ports, largest difference {difference:+.1f} ps at {worst[2]} "
              f"(slack {routed[worst]:.3f} ns routed, {view[worst]:.3f} ns by the view){' over the limit' if over else ''}")
    return failed or bool(missing)


if sys.argv[1] == "wrapper":
    wrapper(*sys.argv[2:4])
else:
    sys.exit(1 if compare(sys.argv[2], sys.argv[3], sys.argv[4], float(sys.argv[5])) else 0)
