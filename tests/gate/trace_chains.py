"""Scan chains of a level's netlist, traced from each scan_in port to a scan_out port through the
scan flops, buffers, inverters, lockup latches and, at the top, the partitions' chains.

usage: trace_chains.py LEVEL NETLIST LIBERTY... [--partition CHAINS_JSON] --output CHAINS_JSON
"""

import argparse
import json
import re
import sys

import liberty_models
import netlist


class Cells:
    """What the trace needs of each cell of the Liberty files."""

    def __init__(self, paths):
        self.inputs = {}
        self.follow = {}
        self.kind = {}
        for path in paths:
            with open(path) as handle:
                library = liberty_models.parse(handle.read()).groups[0]
            for cell in library.find('cell'):
                self.add(cell)

    def add(self, cell):
        name = cell.arguments[0]
        pins = {pin.arguments[0]: pin.attributes for pin in cell.find('pin')}
        self.inputs[name] = {pin for pin, attributes in pins.items() if attributes.get('direction') == 'input'}
        outputs = {pin: attributes.get('function', '') for pin, attributes in pins.items()
                   if attributes.get('direction') == 'output'}
        if cell.find('ff') and 'SCD' in pins:
            self.kind[name] = 'flop'
            self.follow[name] = ('SCD', 'Q', False)
        elif cell.find('latch') and 'D' in pins and 'Q' in outputs:
            self.kind[name] = 'latch'
            self.follow[name] = ('D', 'Q', False)
        elif len(outputs) == 1 and len(self.inputs[name]) == 1:
            (output, function), = outputs.items()
            (single,) = self.inputs[name]
            function = function.replace(' ', '')
            if function in (single, f'({single})'):
                self.kind[name] = 'buffer'
                self.follow[name] = (single, output, False)
            elif function in (f'!{single}', f'!({single})'):
                self.kind[name] = 'inverter'
                self.follow[name] = (single, output, True)


class Nets:
    """Union of the nets that assign statements join, and the loads of each net."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - position}]'
                    self.loads.setdefault(self.root(bit), []).append((instance, name))

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            self.parent[first] = second


def trace(level, module, cells, partition_chains):
    nets = Nets(module)
    outputs = {}
    for port in module.ports:
        if port.startswith('scan_out'):
            for bit in module.bits(port):
                outputs[nets.root(bit)] = bit
    inputs = [bit for port in module.ports if port.startswith('scan_in') for bit in module.bits(port)]
    inputs.sort(key=lambda bit: int(re.search(r'(\d+)\]$', bit).group(1)))

    def sinks(net):
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            current, inverted = stack.pop()
            current = nets.root(current)
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(('port', outputs[current], inverted))
            for instance, pin in nets.loads.get(current, []):
                if instance.cell == 'lzjh_partition':
                    if pin.startswith('scan_in'):
                        found.append(('partition', (instance, pin), inverted))
                    continue
                kind = cells.kind.get(instance.cell)
                if kind is None:
                    continue
                data, output, inverting = cells.follow[instance.cell]
                if pin != data:
                    continue
                if kind in ('buffer', 'inverter'):
                    stack.append((instance.pins[output][0], inverted ^ inverting))
                else:
                    found.append((kind, instance, inverted))
        return found

    chains = []
    used = set()
    used_partition_chains = set()
    errors = []
    for index, port in enumerate(inputs):
        chain = {'index': index, 'input': port, 'flops': 0, 'latches': 0, 'partition_chains': [],
                 'length': 0, 'inverted': False, 'output': None, 'last': None}
        net = port
        inverted = False
        while True:
            found = sinks(net)
            if len(found) != 1:
                names = ', '.join(describe(sink) for sink in found) or 'nothing'
                errors.append(f'{level} chain {index}: after {chain["length"]} flops the net {net} reaches {names}')
                break
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == 'port':
                chain['output'] = target
                break
            if kind == 'partition':
                instance, pin = target
                if (instance.name, pin) in used_partition_chains:
                    errors.append(f'{level} chain {index}: {instance.name}.{pin} is reached twice')
                    break
                used_partition_chains.add((instance.name, pin))
                number = int(re.search(r'(\d+)\]$', pin).group(1))
                segment = partition_chains[number]
                chain['partition_chains'].append(f'{instance.name}.{number}')
                chain['length'] += segment['length']
                chain['latches'] += segment['latches']
                inverted ^= segment['inverted']
                net = instance.pins['scan_out'][len(instance.pins['scan_out']) - 1 - number]
                continue
            if target.name in used:
                errors.append(f'{level} chain {index}: {target.name} is reached twice')
                break
            used.add(target.name)
            if kind == 'flop':
                chain['flops'] += 1
                chain['length'] += 1
                chain['last'] = target.name
            else:
                chain['latches'] += 1
            net = target.pins['Q'][0]
        chain['inverted'] = inverted
        expected = port.replace('scan_in', 'scan_out')
        if chain['output'] is not None and chain['output'] != expected:
            errors.append(f'{level} chain {index}: ends at {chain["output"]}, not {expected}')
        chains.append(chain)

    flops = {instance.name for instance in module.instances if cells.kind.get(instance.cell) == 'flop'}
    missing = sorted(flops - used)
    if missing:
        errors.append(f'{level}: {len(missing)} of {len(flops)} scan flops are on no chain, such as {missing[0]}')
    partitions = [instance for instance in module.instances if instance.cell == 'lzjh_partition']
    for instance in partitions:
        for number in range(len(partition_chains)):
            if (instance.name, f'scan_in[{number}]') not in used_partition_chains:
                errors.append(f'{level}: chain {number} of {instance.name} is on no chain')
    on_chains = sum(chain['flops'] for chain in chains)
    return {'level': level, 'scan_flops': len(flops), 'flops_on_chains': on_chains, 'chains': chains,
            'errors': errors}


def describe(sink):
    kind, target, _ = sink
    if kind == 'port':
        return f'port {target}'
    if kind == 'partition':
        return f'{target[0].name}.{target[1]}'
    return f'{kind} {target.name}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('level')
    parser.add_argument('netlist')
    parser.add_argument('liberty', nargs='+')
    parser.add_argument('--partition')
    parser.add_argument('--output', required=True)
    arguments = parser.parse_args()

    cells = Cells(arguments.liberty)
    module = netlist.read(arguments.netlist)[arguments.level]
    partition_chains = []
    if arguments.partition:
        with open(arguments.partition) as handle:
            partition_chains = json.load(handle)['chains']
    result = trace(arguments.level, module, cells, partition_chains)
    with open(arguments.output, 'w') as handle:
        json.dump(result, handle, indent=1)

    for chain in result['chains']:
        if chain['output'] is None:
            print(f'{arguments.level} chain {chain["index"]}: broken after {chain["length"]} flops')
            continue
        segments = ' + '.join(chain['partition_chains'])
        print(f'{arguments.level} chain {chain["index"]}: {chain["length"]} flops ({chain["flops"]} at this level'
              f'{", partition chains " + segments if segments else ""}), {chain["latches"]} lockup latches'
              f'{", inverted" if chain["inverted"] else ""}')
    print(f'{arguments.level}: {result["flops_on_chains"]} of {result["scan_flops"]} scan flops on chains')
    for error in result['errors']:
        print(f'TRACE ERROR {error}')
    sys.exit(1 if result['errors'] else 0)


if __name__ == '__main__':
    main()
