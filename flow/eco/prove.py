import re
import subprocess

from signatures import TIE, is_macro, is_sequential

OPERATORS = {'&': 'and', '*': 'and', '|': 'or', '+': 'or', '^': 'xor'}


def liberty_to_smt(text, operand):
    """a Liberty function as an SMT-LIB term, each pin name given by operand(name)"""
    tokens = re.findall(r'[A-Za-z_]\w*|[()!&|^*+]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f'(not {primary()})'
        if token == '(':
            term = expression(0)
            take()
            return term
        return operand(token)

    precedence = {'|': 1, '+': 1, '^': 2, '&': 3, '*': 3}

    def expression(level):
        left = primary()
        while peek() in precedence and precedence[peek()] > level:
            operator = take()
            right = expression(precedence[operator])
            left = f'({OPERATORS[operator]} {left} {right})'
        return left

    return expression(0)


class Prover:
    """proves with the SMT solver that a net of one netlist and a net of another are the same function of the
    registers, macro outputs and ports that both share, which random simulation can only suggest"""

    def __init__(self, solver, functions):
        self.solver = solver
        self.functions = functions
        self.sources = {}

    def source(self, key):
        if key not in self.sources:
            self.sources[key] = f's{len(self.sources)}'
        return self.sources[key]

    def define(self, netlist, values, prefix, net, lines, defined):
        """define-fun lines for net and its cone"""
        stack = [net]
        while stack:
            bit = stack[-1]
            name = defined.get((prefix, bit))
            if name:
                stack.pop()
                continue
            driver = netlist.driver.get(bit)
            term = None
            inputs = {}
            if bit.startswith("1'b"):
                term = 'true' if bit.endswith('1') else 'false'
            elif driver is None:
                raise ValueError(f'net {bit} has no driver')
            elif driver[0] == '<port>':
                term = self.source('port/' + driver[1])
            else:
                instance, pin = driver
                master = netlist.cells[instance]
                if master == TIE:
                    term = 'true' if pin == 'HI' else 'false'
                elif is_sequential(master) or is_macro(master):
                    if pin == 'Q_N':
                        term = f'(not {self.source(instance + "/Q")})'
                    else:
                        term = self.source(f'{instance}/{pin}')
                else:
                    inputs = values.inputs(instance)
                    waiting = [n for n in inputs.values() if (prefix, n) not in defined]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    term = liberty_to_smt(self.functions[master][pin],
                                          lambda p, i=inputs: defined[(prefix, i[p])])
            label = f'{prefix}{len(defined)}'
            lines.append(f'(define-fun {label} () Bool {term})')
            defined[(prefix, bit)] = label
            stack.pop()
        return defined[(prefix, net)]

    def check(self, queries):
        """queries: (new netlist, its values, new net, database netlist, its values, database net, inverted);
        returns for each whether the two nets are proved equal (or complementary)"""
        if not queries:
            return []
        body = []
        results = []
        for new, new_values, new_net, old, old_values, old_net, inverted in queries:
            lines = []
            defined = {}
            left = self.define(new, new_values, 'a', new_net, lines, defined)
            right = self.define(old, old_values, 'b', old_net, lines, defined)
            body.append('(push 1)')
            body.extend(f'(declare-const {name} Bool)' for name in sorted(set(self.sources.values())))
            body.extend(lines)
            relation = f'(= {left} (not {right}))' if inverted else f'(= {left} {right})'
            body.append(f'(assert (not {relation}))')
            body.append('(check-sat)')
            body.append('(pop 1)')
        text = '\n'.join(body) + '\n'
        run = subprocess.run([self.solver, '-in', '-smt2'], input=text, capture_output=True, text=True,
                             timeout=3600)
        answers = [line.strip() for line in run.stdout.splitlines() if line.strip() in ('sat', 'unsat', 'unknown')]
        if len(answers) != len(queries):
            raise SystemExit(f'prove: {len(answers)} answers for {len(queries)} queries: {run.stdout[-500:]}'
                             f'{run.stderr[-500:]}')
        for answer in answers:
            results.append(answer == 'unsat')
        return results
