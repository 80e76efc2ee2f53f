import random
import re

# blocks of patterns with a share of ones from 1/2 down to 1/16 and up to
# 15/16, so that decodes of many bits, such as one register address, are hit
BLOCK = 512
SHARES = ((1, 1), (1, 1), (1, 2), (2, 2), (1, 3), (2, 3), (1, 4), (2, 4))
PATTERNS = BLOCK * len(SHARES)
MASK = (1 << PATTERNS) - 1
TIE = 'sky130_fd_sc_hd__conb_1'


def is_sequential(master):
    return bool(re.match(r'^sky130_fd_sc_hd__(s?e?df|dlx|dlr|s?dlclkp)\w*$', master))


def is_macro(master):
    return not master.startswith('sky130_fd_sc_hd__')


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', '&').replace('+', '|')
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    return names, compile(expression, '<liberty>', 'eval')


def source_value(key):
    """random words of a source, drawn from its name: in each block the AND (kind 1) or the OR (kind 2) of
    one to four uniform words"""
    draw = random.Random(key)
    value = 0
    for index, (kind, words) in enumerate(SHARES):
        block = draw.getrandbits(BLOCK)
        for _ in range(words - 1):
            block = block & draw.getrandbits(BLOCK) if kind == 1 else block | draw.getrandbits(BLOCK)
        value |= block << (index * BLOCK)
    return value


class Signatures:
    """bit-parallel random simulation of the combinational logic between registers, macros and ports: every
    source takes random values seeded by its name, so that equal names give equal values in any netlist"""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = {}
        for cell, pins in functions.items():
            self.functions[cell] = {pin: compile_function(text) for pin, text in pins.items()}
        self.value = {}

    def inputs(self, instance):
        result = {}
        for pin, bits in self.netlist.pins[instance].items():
            for index, bit in enumerate(bits):
                key = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                if (instance, key) in self.netlist.loads.get(bit, []):
                    result[key] = bit
        return result

    def source(self, instance, pin):
        """the random word of a register, latch or macro output; Q_N is the complement of Q"""
        if pin == 'Q_N':
            return ~source_value(instance + '/Q') & MASK
        return source_value(instance + '/' + pin)

    def of(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            bit = stack[-1]
            if bit in self.value:
                stack.pop()
                continue
            if bit.startswith("1'b"):
                self.value[bit] = MASK if bit.endswith('1') else 0
                stack.pop()
                continue
            driver = self.netlist.driver.get(bit)
            if driver is None:
                raise ValueError(f'net {bit} has no driver')
            instance, pin = driver
            if instance == '<port>':
                self.value[bit] = source_value('port/' + pin)
                stack.pop()
                continue
            master = self.netlist.cells[instance]
            if master == TIE:
                self.value[bit] = MASK if pin == 'HI' else 0
                stack.pop()
                continue
            if is_sequential(master) or is_macro(master):
                self.value[bit] = self.source(instance, pin)
                stack.pop()
                continue
            inputs = self.inputs(instance)
            waiting = [n for n in inputs.values() if n not in self.value]
            if waiting:
                stack.extend(waiting)
                continue
            names, code = self.functions[master][pin]
            scope = {name: self.value[inputs[name]] for name in names}
            self.value[bit] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.value[net]
