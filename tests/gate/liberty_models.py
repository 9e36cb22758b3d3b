"""Functional Verilog models of the standard cells, from the function, ff, latch and clock gate
groups of a Liberty file.

A register's output follows its state after a small delay, so that a register behind a clock gate
or a clock buffer still takes the old value of its predecessor.

usage: liberty_models.py LIBERTY OUTPUT [Q_DELAY_NS]
"""

import re
import sys

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace('\\\n', ' ')
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        if string:
            yield string[1:-1]
        elif symbol:
            yield symbol
        elif word:
            yield word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0
    root = Group('root', [])
    stack = [root]
    while index < len(stream):
        token = stream[index]
        if token == '}':
            stack.pop()
            index += 1
            continue
        name = token
        index += 1
        if stream[index] == ':':
            value = stream[index + 1]
            stack[-1].attributes[name] = value
            index += 2
            if index < len(stream) and stream[index] == ';':
                index += 1
            continue
        if stream[index] == '(':
            arguments = []
            index += 1
            while stream[index] != ')':
                if stream[index] != ',':
                    arguments.append(stream[index])
                index += 1
            index += 1
            if index < len(stream) and stream[index] == '{':
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            elif index < len(stream) and stream[index] == ';':
                stack[-1].attributes.setdefault(name, arguments)
                index += 1
            continue
        raise ValueError(f'unexpected token {token!r} near {stream[index:index + 5]}')
    return root


def expression(function):
    text = function.strip()
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)'", r'!\1', text)
    text = text.replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    text = re.sub(r'(?<=[A-Za-z0-9_)])\s+(?=[A-Za-z_!(])', ' & ', text)
    text = re.sub(r'\b1\b', "1'b1", text)
    text = re.sub(r'\b0\b', "1'b0", text)
    return re.sub(r'\s+', ' ', text).strip()


def model(cell, delay):
    pins = [pin for pin in cell.find('pin') if pin.attributes.get('direction') in ('input', 'output')]
    if cell.find('bus'):
        return None
    outputs = [pin for pin in pins if pin.attributes['direction'] == 'output']
    inputs = [pin for pin in pins if pin.attributes['direction'] == 'input']
    if not outputs or any('three_state' in pin.attributes for pin in outputs):
        return None
    names = [pin.arguments[0] for pin in outputs + inputs]
    lines = [f'module {cell.arguments[0]} ({", ".join(names)});']
    lines += [f'  output {pin.arguments[0]};' for pin in outputs]
    lines += [f'  input {pin.arguments[0]};' for pin in inputs]

    state = cell.find('ff') + cell.find('latch')
    gating = cell.attributes.get('clock_gating_integrated_cell')
    if state:
        group = state[0]
        true_name, false_name = group.arguments
        lines.append(f'  reg {true_name};')
        lines.append(f'  wire {false_name} = !{true_name};')
        clear = group.attributes.get('clear')
        preset = group.attributes.get('preset')
        lines.append(f'  wire clear = {expression(clear)};' if clear else "  wire clear = 1'b0;")
        lines.append(f'  wire preset = {expression(preset)};' if preset else "  wire preset = 1'b0;")
        if group.kind == 'ff':
            lines.append(f'  wire next_state = {expression(group.attributes["next_state"])};')
            lines.append(f'  wire clocked_on = {expression(group.attributes["clocked_on"])};')
            lines.append('  always @(posedge clocked_on or posedge clear or posedge preset)')
        else:
            lines.append(f'  wire data_in = {expression(group.attributes["data_in"])};')
            lines.append(f'  wire enable = {expression(group.attributes["enable"])};')
            lines.append('  always @*')
        lines.append(f'    if (clear) {true_name} <= 1\'b0;')
        lines.append(f'    else if (preset) {true_name} <= 1\'b1;')
        if group.kind == 'ff':
            lines.append(f'    else {true_name} <= next_state;')
        else:
            lines.append(f'    else if (enable) {true_name} <= data_in;')
        if group.kind == 'latch':
            lines[-3:] = [line.replace('<=', '=') for line in lines[-3:]]
    elif gating:
        clock = next(pin.arguments[0] for pin in inputs if pin.attributes.get('clock') == 'true')
        enables = [pin.arguments[0] for pin in inputs if pin.arguments[0] != clock]
        lines.append('  reg int_GATE;')
        if gating.startswith('latch_posedge'):
            lines.append(f'  always @* if (!{clock}) int_GATE = {" | ".join(enables)};')
        else:
            lines.append(f'  always @* if ({clock}) int_GATE = {" | ".join(enables)};')
    for pin in outputs:
        function = pin.attributes.get('function') or pin.attributes.get('state_function')
        if function is None:
            return None
        delay_text = f'#{delay} ' if state and state[0].kind == 'ff' and delay else ''
        lines.append(f'  assign {delay_text}{pin.arguments[0]} = {expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines)


def main():
    liberty, output = sys.argv[1:3]
    delay = sys.argv[3] if len(sys.argv) > 3 else '0.1'
    with open(liberty) as handle:
        library = parse(handle.read()).groups[0]
    models = []
    for cell in library.find('cell'):
        text = model(cell, delay)
        if text:
            models.append(text)
    with open(output, 'w') as handle:
        handle.write(f'// generated by tests/gate/liberty_models.py from {liberty.split("/")[-1]}\n')
        handle.write('`timescale 1ns/10ps\n\n')
        handle.write('\n\n'.join(models) + '\n')
    print(f'{len(models)} cell models')


if __name__ == '__main__':
    main()
