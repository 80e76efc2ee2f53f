import re
from collections import defaultdict

TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bhd][0-9a-fA-FxzXZ_]+|[(){},.;]|\[\d+(?::\d+)?\]')


def read_liberty(paths):
    """pin directions and output functions of every cell in the Liberty files"""
    directions = {}
    functions = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    functions.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return directions, functions


class Netlist:
    """a flat structural netlist: instances with pin to net maps, and the ports"""

    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.ports = {}
        self.buses = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        self._parse(text)

    def _bits(self, name):
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f'{name}[{i}]' for i in range(high, low + step, step)]
        return [name]

    def _parse(self, text):
        for statement in re.split(r';', text):
            words = statement.split()
            if not words:
                continue
            head = words[0]
            if head in ('module', 'endmodule'):
                continue
            if head in ('input', 'output', 'inout', 'wire'):
                match = re.match(r'\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
                kind, _, high, low, names = match.groups()
                for name in [n.strip() for n in names.split(',') if n.strip()]:
                    name = name.lstrip('\\')
                    if high is not None:
                        self.buses[name] = (int(high), int(low))
                    if kind != 'wire':
                        for bit in self._bits(name):
                            self.ports[bit] = kind
                continue
            if head == 'assign':
                match = re.match(r'\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$', statement)
                if not match:
                    raise ValueError('assign statement not read: ' + statement.strip()[:80])
                self.assigns.append(tuple(self._expression(m)[0] for m in match.groups()))
                continue
            match = re.match(r'\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
            if not match:
                continue
            master, name, body = match.groups()
            name = name.lstrip('\\')
            connections = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
                connections[pin] = self._expression(expression)
            self.cells[name] = master
            self.pins[name] = connections

    def _expression(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith('{'):
            bits = []
            for part in self._split_concat(text[1:-1]):
                bits += self._expression(part)
            return bits
        match = re.match(r'\\?(\S+?)\s*(\[(\d+)\])?\s*$', text)
        if text.startswith('\\'):
            name = text[1:].strip()
            return [name]
        if re.match(r"\d+'b[01]+$", text):
            return ['1\'b' + b for b in text.split("'b")[1]]
        match = re.match(r'(\w+)\s*\[(\d+)\]$', text)
        if match:
            return [f'{match.group(1)}[{match.group(2)}]']
        match = re.match(r'(\w+)\s*\[(\d+):(\d+)\]$', text)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return [f'{match.group(1)}[{i}]' for i in range(high, low + step, step)]
        return self._bits(text)

    @staticmethod
    def _split_concat(text):
        parts = []
        current = ''
        for token in re.findall(r'\\\S+\s|[^,\s\\]+|,', text):
            if token == ',':
                parts.append(current)
                current = ''
            else:
                current += token
        if current.strip():
            parts.append(current)
        return [p.strip() for p in parts]

    def connectivity(self, directions):
        """driver (instance, pin) and loads [(instance, pin)] of every net bit"""
        self.driver = {}
        self.loads = defaultdict(list)
        self.unknown = set()
        for port, kind in self.ports.items():
            if kind == 'input':
                self.driver[port] = ('<port>', port)
            else:
                self.loads[port].append(('<port>', port))
        for port, net in self.assigns:
            self.loads[port].remove(('<port>', port))
            self.loads[net].append(('<port>', port))
        for name, connections in self.pins.items():
            master = self.cells[name]
            pins = directions.get(master)
            if pins is None:
                self.unknown.add(master)
                pins = {}
            for pin, bits in connections.items():
                direction = pins.get(pin)
                if direction is None:
                    # bus pins of macros
                    base = pin
                    direction = pins.get(base, 'input' if not pin.startswith('dout') else 'output')
                for index, bit in enumerate(bits):
                    key = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                    if direction == 'output':
                        self.driver[bit] = (name, key)
                    else:
                        self.loads[bit].append((name, key))
