"""Copy of a netlist with one scan chain cut: the SCD pin of the last flop of the chain is left
unconnected, as a missed stitch would leave it.

usage: break_chain.py NETLIST CHAINS_JSON CHAIN OUTPUT
"""

import json
import re
import sys


def main():
    source, chains_path, chain, output = sys.argv[1:5]
    with open(chains_path) as handle:
        name = json.load(handle)['chains'][int(chain)]['last']
    with open(source) as handle:
        text = handle.read()
    instance = re.compile(r'(\s\\?' + re.escape(name) + r'\s+\(.*?)\.SCD\([^)]*\)', re.S)
    text, count = instance.subn(r'\1.SCD()', text, count=1)
    if count != 1:
        sys.exit(f'no SCD pin found on {name}')
    with open(output, 'w') as handle:
        handle.write(text)
    print(f'chain {chain}: SCD of {name} left unconnected')


if __name__ == '__main__':
    main()
