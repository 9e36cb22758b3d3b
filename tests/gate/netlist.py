"""Reader of the flat Verilog netlists that the layout tool writes: ports, instances and their pin
connections by bit, with the nets of assign statements joined."""

import re

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[\[\]{}().,;:=])")


def tokens(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                return
            raise ValueError(f'cannot read netlist near {text[position:position + 60]!r}')
        position = match.end()
        token = match.group(1)
        yield token[1:] if token.startswith('\\') else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, stream):
        self.stream = stream
        self.index = 0

    def peek(self):
        return self.stream[self.index] if self.index < len(self.stream) else None

    def next(self):
        token = self.stream[self.index]
        self.index += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ValueError(f'expected {token!r}, found {found!r}')

    def name(self):
        text = self.next()
        if self.peek() == '[':
            self.next()
            index = self.next()
            if self.peek() == ':':
                raise ValueError('part selects are not read')
            self.expect(']')
            text = f'{text}[{index}]'
        return text

    def expression(self, module):
        if self.peek() == '{':
            self.next()
            parts = []
            while True:
                parts += self.expression(module)
                if self.next() == '}':
                    return parts
        token = self.peek()
        if "'" in token:
            self.next()
            return [f'constant {token}']
        text = self.name()
        if '[' not in text and text in module.widths:
            return module.bits(text)
        return [text]


def read(path):
    with open(path) as handle:
        reader = Reader(list(tokens(handle.read())))
    modules = {}
    while reader.peek() is not None:
        if reader.next() != 'module':
            continue
        module = Module(reader.next())
        reader.expect('(')
        while reader.next() != ')':
            pass
        reader.expect(';')
        while True:
            keyword = reader.next()
            if keyword == 'endmodule':
                break
            if keyword in ('input', 'output', 'inout', 'wire'):
                width = None
                if reader.peek() == '[':
                    reader.next()
                    high = int(reader.next())
                    reader.expect(':')
                    low = int(reader.next())
                    reader.expect(']')
                    width = (high, low)
                while True:
                    name = reader.next()
                    if width is not None:
                        module.widths[name] = width
                    if keyword != 'wire':
                        module.ports.append(name)
                        module.directions[name] = keyword
                    if reader.next() == ';':
                        break
                continue
            if keyword == 'assign':
                left = reader.expression(module)
                reader.expect('=')
                right = reader.expression(module)
                reader.expect(';')
                module.aliases += list(zip(left, right))
                continue
            instance = Instance(keyword, reader.next())
            reader.expect('(')
            while reader.peek() != ')':
                reader.expect('.')
                pin = reader.next()
                reader.expect('(')
                connection = [] if reader.peek() == ')' else reader.expression(module)
                reader.expect(')')
                instance.pins[pin] = connection
                if reader.peek() == ',':
                    reader.next()
            reader.expect(')')
            reader.expect(';')
            module.instances.append(instance)
        modules[module.name] = module
    return modules
