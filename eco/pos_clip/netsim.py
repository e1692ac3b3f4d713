"""Routed netlist of the block as cells and nets, with bit-parallel
simulation of the logic between registers and the cells' places from the DEF."""
import collections
import re
import sys

import numpy as np

WORDS = 1024
VECTORS = WORDS * 64
OUTPUT_PINS = {'Q', 'GCLK'}


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    for found in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
        end = text.find('\n  cell', found.end())
        body = text[found.end(): end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
            function = re.search(r'function\s*:\s*"([^"]+)"', pin.group(2))
            if function and 'output' in pin.group(2):
                functions.setdefault(found.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def python_expression(function):
    function = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Z]\w*)\b', lambda found: "pins['%s']" % found.group(1), function)


def read_verilog(path, module='dordogne_bge'):
    text = open(path).read()
    start = text.index('module ' + module)
    body = text[text.index(');', start) + 2: text.index('endmodule', start)]
    cells = {}
    for found in re.finditer(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', body, re.S):
        name = found.group(2).lstrip('\\')
        pins = {}
        for pin in re.finditer(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)', found.group(3)):
            pins[pin.group(1)] = pin.group(2).strip().lstrip('\\')
        cells[name] = (found.group(1), pins)
    return cells


def read_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            found = re.match(r'\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if found:
                places[found.group(1).replace('\\', '')] = (int(found.group(3)) / 1000, int(found.group(4)) / 1000)
    return places


def pack(bits):
    bits = np.asarray(bits).astype(np.uint8).reshape(WORDS, 64)[:, ::-1]
    return np.packbits(bits, axis=1).view('>u8').reshape(WORDS).astype(np.uint64)


def unpack(words):
    return ((words[:, None] >> np.arange(64, dtype=np.uint64)) & np.uint64(1)).astype(bool).reshape(VECTORS)


class Netlist:
    def __init__(self, cells, liberty):
        self.cells = cells
        self.functions = liberty_functions(liberty)
        self.code = {cell: {pin: compile(python_expression(function), cell + pin, 'eval')
                            for pin, function in pins.items()} for cell, pins in self.functions.items()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in cells.items():
            outputs = self.functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or pin in OUTPUT_PINS or re.match(r'[AB]_DOUT', pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sequential = {name for name, (cell, _) in cells.items()
                           if 'dfrbp' in cell or cell.startswith('RM_') or 'lgcp' in cell or 'dllr' in cell}
        self.order = []
        done = set()
        for name, (cell, pins) in cells.items():
            if name in self.sequential or cell not in self.code:
                continue
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if current in done:
                    continue
                if expanded:
                    done.add(current)
                    self.order.append(current)
                    continue
                stack.append((current, True))
                kind, current_pins = cells[current]
                for pin, net in current_pins.items():
                    if pin in self.functions[kind]:
                        continue
                    source = self.driver.get(net)
                    if source and source[0] not in self.sequential and source[0] not in done \
                            and cells[source[0]][0] in self.code:
                        stack.append((source[0], False))

    def register_outputs(self):
        """Register name (the flop's name before '$') to its Q net."""
        return {name.split('$')[0]: pins['Q'] for name, (cell, pins) in self.cells.items()
                if 'Q' in pins and '$' in name}

    def simulate(self, forced, seed=1):
        """Values of every net; forced nets keep the given words, other
        register outputs and ports are random."""
        rng = np.random.default_rng(seed)
        values = dict(forced)
        ones = np.full(WORDS, np.uint64(2 ** 64 - 1))
        zeros = np.zeros(WORDS, dtype=np.uint64)

        def value(net):
            if net not in values:
                values[net] = rng.integers(0, 2 ** 63, WORDS, dtype=np.uint64) * 2 \
                    + rng.integers(0, 2, WORDS, dtype=np.uint64)
            return values[net]
        for name in self.order:
            cell, pins_of = self.cells[name]
            if cell == 'sg13g2_tiehi':
                values[pins_of['L_HI']] = ones
                continue
            if cell == 'sg13g2_tielo':
                values[pins_of['L_LO']] = zeros
                continue
            pins = {pin: value(net) for pin, net in pins_of.items() if pin not in self.functions[cell]}
            for pin, code in self.code[cell].items():
                if pin in pins_of and pins_of[pin] not in forced:
                    values[pins_of[pin]] = eval(code)
        return values

    def match(self, values, target):
        inverse = ~target
        found = []
        for net, words in values.items():
            if np.array_equal(words, target):
                found.append((net, '+'))
            elif np.array_equal(words, inverse):
                found.append((net, '-'))
        return found
