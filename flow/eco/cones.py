import hashlib
import re

SEQUENTIAL = re.compile(r'^sky130_fd_sc_hd__(s?e?df|dl|sdl)\w*$')
TIE = 'sky130_fd_sc_hd__conb_1'


BUFFERS = ('sky130_fd_sc_hd__buf', 'sky130_fd_sc_hd__clkbuf', 'sky130_fd_sc_hd__dlygate4sd1',
           'sky130_fd_sc_hd__dlygate4sd3', 'sky130_fd_sc_hd__dlymetal6s2s', 'sky130_fd_sc_hd__clkdlybuf4s')


def family(master):
    """the cell's function without its drive strength"""
    kind = re.sub(r'_[0-9]+$', '', master)
    return 'sky130_fd_sc_hd__inv' if kind == 'sky130_fd_sc_hd__clkinv' else kind


def is_sequential(master):
    return bool(SEQUENTIAL.match(master))


def is_macro(master):
    return not master.startswith('sky130_fd_sc_hd__')


class Cones:
    """structural digests of every net: two nets with equal digests carry the same function of the same
    registers, ports and macro pins"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def digest(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            bit = stack[-1]
            if bit in self.memo:
                stack.pop()
                continue
            if bit.startswith("1'b"):
                self.memo[bit] = 'const' + bit[-1]
                stack.pop()
                continue
            driver = self.netlist.driver.get(bit)
            if driver is None:
                self.memo[bit] = 'undriven:' + bit
                stack.pop()
                continue
            instance, pin = driver
            if instance == '<port>':
                self.memo[bit] = 'port:' + pin
                stack.pop()
                continue
            master = self.netlist.cells[instance]
            if master == TIE:
                self.memo[bit] = 'const' + ('1' if pin == 'HI' else '0')
                stack.pop()
                continue
            if is_sequential(master) or is_macro(master):
                self.memo[bit] = f'source:{instance}/{pin}'
                stack.pop()
                continue
            inputs = self.inputs(instance)
            waiting = [n for _, n in inputs if n not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            kind = family(master)
            if kind in BUFFERS:
                self.memo[bit] = self.memo[inputs[0][1]]
                stack.pop()
                continue
            text = kind + '/' + pin + '(' + ','.join(f'{p}={self.memo[n]}' for p, n in inputs) + ')'
            self.memo[bit] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def inputs(self, instance):
        result = []
        for pin, bits in sorted(self.netlist.pins[instance].items()):
            for index, bit in enumerate(bits):
                key = pin if len(bits) == 1 else f'{pin}[{len(bits) - 1 - index}]'
                if (instance, key) in self.netlist.loads.get(bit, []):
                    result.append((key, bit))
        return result

    def register_digest(self, instance):
        """what a register's next state, clock and resets depend on"""
        master = self.netlist.cells[instance]
        return master + '(' + ','.join(f'{p}={self.digest(n)}' for p, n in self.inputs(instance)) + ')'
