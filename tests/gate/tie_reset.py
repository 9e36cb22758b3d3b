"""Copy of a netlist in which the flops whose names match a pattern have their reset pin tied
inactive, as if they had been left out of the reset.

usage: tie_reset.py NETLIST PATTERN OUTPUT
"""

import fnmatch
import re
import sys


def main():
    source, pattern, output = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    tied = 0

    def tie(match):
        nonlocal tied
        name = match.group(2)
        if not fnmatch.fnmatchcase(name, pattern):
            return match.group(0)
        tied += 1
        return re.sub(r'\.RESET_B\([^)]*\)', ".RESET_B(1'b1)", match.group(0))

    text = re.sub(r'(\n\s*sg13g2_\w+\s+\\?)(\S+)(\s+\([^;]*?\.RESET_B\([^;]*;)', tie, text)
    if tied == 0:
        sys.exit(f'no flop matches {pattern}')
    with open(output, 'w') as handle:
        handle.write(text)
    print(f'{tied} flops matching {pattern} with their reset tied inactive')


if __name__ == '__main__':
    main()
