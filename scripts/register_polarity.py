#!/usr/bin/env python3
# Register and gate polarity

import argparse
import collections
import fnmatch
import gzip
import itertools
import random
import re
import sys

NAME = r'\\\S+|[\w$\[\]:.]+'
OUTPUT_PINS = {'Y', 'QN', 'CON', 'SN', 'GCLK', 'H', 'L'}
PARITY_GATES = {'XOR2x1', 'XOR2x2', 'XNOR2x1', 'XNOR2x2'}

# flip-flop sizes by the loads on QN
FLOP_SIZES = [(8, 'DFFHQNx1'), (16, 'DFFHQNx2'), (None, 'DFFHQNx3')]


def base(cell_type):
    return cell_type.split('_ASAP7_75t_')[0]


def flavour(cell_type):
    return cell_type.split('_ASAP7_75t_')[1]


def is_inverter(cell_type):
    return base(cell_type).startswith('INV')


def is_flop(cell_type):
    return base(cell_type).startswith('DFFHQN')


def is_library_cell(cell_type):
    return '_ASAP7_75t_' in cell_type


def escaped(name):
    return name + ' ' if name.startswith('\\') else name


def is_made_name(net):
    return re.fullmatch(r'_\d+_|_polarity_\d+_', net) is not None


def census(netlist):
    """Cells by class, and the share of SLVT cells in percent."""
    counts = collections.Counter()
    slvt = 0
    for cell_type, _ in netlist.cells.values():
        name = base(cell_type)
        if name.startswith('INV'):
            kind = 'inverters'
        elif name.startswith(('DFF', 'SDF', 'DHL', 'DLL', 'ASYNC')):
            kind = 'flip-flops'
        elif name.startswith(('BUF', 'HB')):
            kind = 'buffers'
        elif name.startswith('ICG'):
            kind = 'clock gates'
        elif not is_library_cell(cell_type):
            kind = 'macros'
        else:
            kind = 'logic'
        counts[kind] += 1
        slvt += cell_type.endswith('_ASAP7_75t_SL')
    total = sum(counts.values())
    return counts, total, 100.0 * slvt / total if total else 0.0


def census_line(netlist):
    counts, total, share = census(netlist)
    kinds = ['inverters', 'flip-flops', 'buffers', 'clock gates', 'logic', 'macros']
    return ' '.join(f'{kind.replace(" ", "_")} {counts[kind]}' for kind in kinds) + f' total {total} slvt_pct {share:.1f}'


# library functions

def parse_function(text):
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^()]', text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        terms = [product()]
        while peek() in ('+', '^'):
            operator = take()
            terms.append((operator, product()))
        return terms

    def product():
        factors = [factor()]
        while peek() == '*' or (peek() not in (None, '+', '^', ')')):
            if peek() == '*':
                take()
            factors.append(factor())
        return ('and', factors)

    def factor():
        token = take()
        if token == '!':
            return ('not', factor())
        if token == '(':
            inner = expression()
            take()
            return ('group', inner)
        return ('pin', token)

    tree = expression()

    def evaluate(node, values):
        if isinstance(node, list):
            result = evaluate(node[0], values)
            for operator, term in node[1:]:
                value = evaluate(term, values)
                result = (result | value) if operator == '+' else (result ^ value)
            return result
        kind, content = node
        if kind == 'pin':
            return values[content]
        if kind == 'not':
            return 1 - evaluate(content, values)
        if kind == 'group':
            return evaluate(content, values)
        result = 1
        for item in content:
            result &= evaluate(item, values)
        return result

    return lambda values: evaluate(tree, values)


def read_library(paths, dont_use):
    """Combinational cells of one flavour: base name -> (area, inputs, {output: truth table})."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
            name, body = match.groups()
            if not name.endswith('_ASAP7_75t_L') or any(fnmatch.fnmatchcase(name, p) for p in dont_use):
                continue
            if re.search(r'\b(ff|latch|statetable)\s*\(', body):
                continue
            area = float(re.search(r'area\s*:\s*([\d.]+)', body).group(1))
            inputs, outputs = [], {}
            for pin, pin_body in re.findall(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                direction = re.search(r'direction\s*:\s*(\w+)', pin_body).group(1)
                if direction == 'input':
                    inputs.append(pin)
                elif direction == 'output':
                    function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                    if function:
                        outputs[pin] = function.group(1)
            if not outputs or not inputs or len(inputs) > 9:
                continue
            inputs.sort()
            tables = {}
            for pin, function in outputs.items():
                evaluate = parse_function(function)
                tables[pin] = tuple(evaluate(dict(zip(inputs, bits)))
                                    for bits in itertools.product((0, 1), repeat=len(inputs)))
            cells[base(name)] = (area, tuple(inputs), tables)
    return cells


def polarity_forms(cells):
    """For each cell, the cells that compute it with inputs and outputs complemented.

    (ic, oc) -> (cell, pin map), where pins pair in the order of their names.
    """
    forms = {}
    by_shape = collections.defaultdict(list)
    for name, (area, inputs, tables) in cells.items():
        by_shape[(len(inputs), tuple(sorted(tables)))].append(name)
    for group in by_shape.values():
        for name in group:
            _, inputs, tables = cells[name]
            size = len(next(iter(tables.values())))
            choice = {}
            for other in group:
                other_tables = cells[other][2]
                for ic, oc in ((0, 0), (0, 1), (1, 0), (1, 1)):
                    if all(other_tables[pin][index ^ (size - 1 if ic else 0)] ^ oc == tables[pin][index]
                           for pin in tables for index in range(size)):
                        if (ic, oc) not in choice or cells[other][0] < cells[choice[(ic, oc)][0]][0]:
                            choice[(ic, oc)] = (other, dict(zip(inputs, cells[other][1])))
            choice[(0, 0)] = (name, {pin: pin for pin in inputs})
            forms[name] = choice
    return forms


# netlist

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        start = text.index('module ')
        end = text.rindex('endmodule')
        if len(re.findall(r'^module ', text, re.M)) > 1:
            sys.exit('register polarity: the netlist holds more than one module')
        self.prefix = text[:start]
        body = text[start:end]
        header_end = body.index(');') + 2
        self.header = body[:header_end]
        rest = body[header_end:]
        if re.search(r'^\s*assign\b', rest, re.M):
            sys.exit('register polarity: the netlist holds assign statements')

        # declarations
        self.declarations = []
        self.ports = {}
        for match in re.finditer(r'^\s*(input|output|inout|wire)\s*(\[[^\]]*\])?\s*([^;]+);', rest, re.M):
            kind, width, names = match.groups()
            for name in [n.strip() for n in names.split(',') if n.strip()]:
                self.declarations.append((kind, width, name))
                if kind == 'wire':
                    continue
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(':'))
                    bits = [f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1)]
                for bit in bits:
                    self.ports[bit] = kind

        # instances, in order
        self.order = []
        self.cells = {}
        for match in re.finditer(r'^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', rest, re.M | re.S):
            cell_type, name, pin_text = match.groups()
            if cell_type in ('input', 'output', 'inout', 'wire'):
                continue
            pins = [[pin, net] for pin, net in re.findall(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', pin_text, re.S)]
            self.order.append(name)
            self.cells[name] = [cell_type, pins]
        self.counter = 0
        self.new_nets = set()

        # connectivity; a net at a macro pin may be renamed there, other concatenations stay
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.fixed = set()
        self.macro_nets = []
        self.alias = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins:
                if not net:
                    continue
                if not is_library_cell(cell_type):
                    self.macro_nets.extend((name, part) for part in re.findall(NAME, net))
                    continue
                if net.startswith('{') or ' ' in net:
                    self.fixed.update(re.findall(NAME, net))
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def pin(self, name, pin):
        for entry in self.cells[name][1]:
            if entry[0] == pin:
                return entry[1]
        return None

    def set_pin(self, name, pin, net):
        for entry in self.cells[name][1]:
            if entry[0] == pin:
                entry[1] = net
                return
        raise KeyError((name, pin))

    def new_name(self):
        self.counter += 1
        return f'_polarity_{self.counter}_'

    def write(self, path, note):
        for cell_type, pins in self.cells.values():
            if not is_library_cell(cell_type):
                for entry in pins:
                    entry[1] = re.sub(NAME, lambda match: escaped(self.alias.get(match.group(0), match.group(0))), entry[1])
        used = set()
        for cell_type, pins in self.cells.values():
            for pin, net in pins:
                used.update(re.findall(NAME, net))
        out = [self.prefix, f'/* {note} */\n', self.header, '\n']
        declared = set()
        for kind, width, name in self.declarations:
            if kind == 'wire' and not width and name not in used:
                continue
            declared.add(name)
            out.append(f'  {kind} {width + " " if width else ""}{escaped(name)};\n')
        for net in sorted((self.new_nets & used) - declared):
            out.append(f'  wire {escaped(net)};\n')
        for name in self.order:
            if name not in self.cells:
                continue
            cell_type, pins = self.cells[name]
            out.append(f'  {cell_type} {escaped(name)} (\n')
            out.append(',\n'.join(f'    .{pin}({escaped(net)})' for pin, net in pins))
            out.append('\n  );\n')
        out.append('endmodule\n')
        open(path, 'w').write(''.join(out))


class Signal:
    """A net driven by a cell other than an inverter, with the nets that its inverters make."""

    def __init__(self, root):
        self.root = root
        self.nets = {root: 0}       # net -> parity against the root
        self.inverters = []         # inverter cells of the net
        self.readers = []           # (cell, pin, parity)
        self.output_ports = []      # (net, parity)
        self.frozen = False
        self.cell = None
        self.parity = False         # driven by a parity gate, which takes either polarity


class Polarity:
    def __init__(self, netlist, forms, keep_patterns, max_flop_loads):
        self.netlist = netlist
        self.signals = {}
        self.inputs_of = collections.defaultdict(list)   # cell -> signals that it reads
        self.outputs_of = collections.defaultdict(list)  # cell -> signals that it drives
        self.form = {}                                    # cell -> (ic, oc)
        self.choices = {}                                 # cell -> forms that it may take

        def root_of(net):
            parity = 0
            seen = set()
            while True:
                driver = netlist.driver.get(net)
                if not driver or not is_inverter(netlist.cells[driver[0]][0]) or net in seen:
                    return net, parity
                seen.add(net)
                net = netlist.pin(driver[0], 'A')
                parity ^= 1

        def signal(root):
            if root not in self.signals:
                self.signals[root] = Signal(root)
            return self.signals[root]

        for name, (cell_type, pins) in netlist.cells.items():
            if not is_library_cell(cell_type):
                continue
            for pin, net in pins:
                if not net or pin in OUTPUT_PINS or net in netlist.fixed:
                    continue
                root, parity = root_of(net)
                owner = signal(root)
                if is_inverter(cell_type):
                    owner.inverters.append(name)
                    owner.nets[netlist.pin(name, 'Y')] = parity ^ 1
                else:
                    owner.readers.append((name, pin, parity))
                    if pin != 'CLK':
                        self.inputs_of[name].append(owner)
        for cell, net in netlist.macro_nets:
            root, parity = root_of(net)
            signal(root).readers.append((cell, ('macro', net), parity))
        for net, kind in netlist.ports.items():
            if kind == 'output':
                root, parity = root_of(net)
                signal(root).output_ports.append((net, parity))

        # signals that stay as they are
        for owner in self.signals.values():
            if owner.root in netlist.fixed or any(net in netlist.fixed for net in owner.nets):
                owner.frozen = True
            if len(owner.output_ports) > 1:
                owner.frozen = True
            for cell, pin, _ in owner.readers:
                if pin in ('CLK', 'ENA', 'SE'):
                    owner.frozen = True
            driver = netlist.driver.get(owner.root)
            if driver is None:
                continue
            owner.cell = driver[0]
            self.outputs_of[owner.cell].append(owner)
            cell_type = netlist.cells[owner.cell][0]
            if base(cell_type) in PARITY_GATES:
                owner.parity = True
            elif not is_flop(cell_type) and base(cell_type) not in forms:
                # sequential cells other than the plain flip-flop, clock gates, ties
                if base(cell_type)[:3] in ('DFF', 'SDF', 'DHL', 'DLL', 'ICG', 'ASY'):
                    owner.frozen = True

        # registers kept as written keep the nets at their pins too
        for name, (cell_type, pins) in netlist.cells.items():
            if is_library_cell(cell_type) and any(fnmatch.fnmatchcase(name.lstrip('\\'), pattern)
                                                  for pattern in keep_patterns):
                for owner in self.inputs_of[name] + self.outputs_of[name]:
                    owner.frozen = True

        # forms each cell may take
        for name, (cell_type, pins) in netlist.cells.items():
            if not is_library_cell(cell_type) or is_inverter(cell_type):
                continue
            self.form[name] = (0, 0)
            if base(cell_type) in PARITY_GATES:
                continue
            if is_flop(cell_type):
                options = {(0, 0): (base(cell_type), {}), (1, 1): (base(cell_type), {})}
                # a register whose readers an inverter tree serves keeps it, for the time that the tree gains
                readers = sum(len(owner.readers) + len(owner.output_ports) for owner in self.outputs_of[name])
                if readers > max_flop_loads:
                    options = {(0, 0): options[(0, 0)]}
            elif base(cell_type) in forms:
                options = dict(forms[base(cell_type)])
            else:
                continue
            # a frozen signal keeps its polarity at both ends
            if any(owner.frozen for owner in self.outputs_of[name]):
                options = {form: cell for form, cell in options.items() if form[1] == 0}
            if any(owner.frozen for owner in self.inputs_of[name]):
                options = {form: cell for form, cell in options.items() if form[0] == 0}
            if len(options) > 1:
                self.choices[name] = options

    def needs(self, owner):
        """Parity that each reader needs against the driver's own output, None where any serves."""
        own = self.form[owner.cell][1] if owner.cell in self.form else 0
        result = []
        for cell, pin, parity in owner.readers:
            if base(self.netlist.cells[cell][0]) in PARITY_GATES:
                result.append(None)
            else:
                result.append(parity ^ own ^ self.form.get(cell, (0, 0))[0])
        for _, parity in owner.output_ports:
            result.append(parity ^ own)
        return result

    def cost(self, owner):
        if owner.frozen:
            return 1 if owner.inverters else 0
        needs = [need for need in self.needs(owner) if need is not None]
        inverted = sum(needs)
        if owner.parity:
            inverted = min(inverted, len(needs) - inverted)
        return 1 if inverted else 0

    def total(self):
        return sum(self.cost(owner) for owner in self.signals.values())

    def count(self):
        return sum(1 for owner in self.signals.values() if self.cost(owner))

    def touched(self, cell):
        result = {}
        for owner in self.inputs_of[cell] + self.outputs_of[cell]:
            result[id(owner)] = owner
        return result.values()

    def search(self, sweeps, seed):
        generator = random.Random(seed)
        current = self.total()
        best, best_form = current, dict(self.form)
        order = sorted(self.choices)
        for sweep in range(sweeps):
            generator.shuffle(order)
            moves = 0
            for cell in order:
                touched = self.touched(cell)
                old = self.form[cell]
                before = sum(self.cost(owner) for owner in touched)
                results = []
                for form in self.choices[cell]:
                    if form == old:
                        continue
                    self.form[cell] = form
                    results.append((sum(self.cost(owner) for owner in touched) - before, generator.random(), form))
                self.form[cell] = old
                delta, _, form = min(results)
                if delta < 0 or (delta == 0 and sweep < sweeps - 3 and generator.random() < 0.3):
                    self.form[cell] = form
                    current += delta
                    moves += 1
                    if current < best:
                        best, best_form = current, dict(self.form)
            print(f'register polarity: sweep {sweep + 1}, {moves} moves, {self.count()} signals need an inverter')
        self.form = best_form
        return self.count()


def rebuild(netlist, polarity):
    """Rewrite every signal that is not frozen with at most one inverter."""
    removed = added = 0
    parity_toggle = collections.defaultdict(int)

    for owner in polarity.signals.values():
        if owner.frozen:
            continue
        needs = polarity.needs(owner)
        shift = polarity.form[owner.cell][1] if owner.cell in polarity.form else 0
        if owner.parity:
            needed = [need for need in needs if need is not None]
            flip_out = 1 if needed and all(need == 1 for need in needed) else 0
            needs = [None if need is None else need ^ flip_out for need in needs]
            shift ^= flip_out
            parity_toggle[owner.cell] ^= flip_out
        if not owner.inverters and not shift and 1 not in needs:
            continue
        flipped = owner.cell in polarity.choices and is_flop(netlist.cells[owner.cell][0]) and shift

        # name the nets
        # A port keeps its name and other named nets stay with their value. A
        # register that stores the complement gives its RTL name to its QN net,
        # which carries the RTL value, so that checks that pair registers by
        # their output nets find it.
        def pick(parity):
            names = [net for net, p in owner.nets.items() if p ^ shift == parity]
            ports = [net for net in names if netlist.ports.get(net) == 'output']
            if ports:
                return ports[0]
            named = sorted(net for net in names if not is_made_name(net))
            if named and not flipped:
                return named[0]
            if owner.root in names:
                return owner.root
            return names[0] if names else None

        if owner.cell is not None:
            direct = pick(0) or netlist.new_name()
            if flipped and netlist.ports.get(direct) != 'output':
                direct = '\\' + owner.cell.lstrip('\\').partition('$_')[0]
                netlist.new_nets.add(direct)
            cell, pin = netlist.driver[owner.root]
            netlist.set_pin(cell, pin, direct)
        else:
            direct = owner.root
        inverted = None
        if 1 in needs:
            inverted = pick(1) or netlist.new_name()
        netlist.new_nets.update(net for net in (direct, inverted) if net and net.startswith('_polarity_'))

        # one inverter, the largest of those there were
        keeper = None
        if inverted:
            sized = sorted(owner.inverters, key=lambda name: int(re.sub(r'\D', '', base(netlist.cells[name][0])) or 1))
            if sized:
                keeper = sized[-1]
            else:
                keeper = f'_polarity_inverter_{netlist.counter + 1}_'
                netlist.counter += 1
                netlist.order.append(keeper)
                netlist.cells[keeper] = ['INVx1_ASAP7_75t_L', [['Y', inverted], ['A', direct]]]
                added += 1
            netlist.set_pin(keeper, 'A', direct)
            netlist.set_pin(keeper, 'Y', inverted)
        for name in owner.inverters:
            if name != keeper:
                del netlist.cells[name]
                removed += 1

        # readers; a parity gate takes either polarity and changes its kind to match
        for (cell, pin, parity), need in zip(owner.readers, needs):
            if need is None:
                netlist.set_pin(cell, pin, direct)
                parity_toggle[cell] ^= parity ^ shift
            elif isinstance(pin, tuple):
                netlist.alias[pin[1]] = inverted if need else direct
            else:
                netlist.set_pin(cell, pin, inverted if need else direct)

    # cells that change their form
    for cell, (ic, oc) in polarity.form.items():
        if (ic, oc) == (0, 0) or cell not in polarity.choices:
            continue
        cell_type, pins = netlist.cells[cell]
        new_base, pin_map = polarity.choices[cell][(ic, oc)]
        netlist.cells[cell][0] = f'{new_base}_ASAP7_75t_{flavour(cell_type)}'
        for entry in pins:
            entry[0] = pin_map.get(entry[0], entry[0])

    for cell, value in parity_toggle.items():
        if value:
            cell_type = netlist.cells[cell][0]
            twin = {'XOR2x1': 'XNOR2x1', 'XNOR2x1': 'XOR2x1', 'XOR2x2': 'XNOR2x2', 'XNOR2x2': 'XOR2x2'}
            netlist.cells[cell][0] = f'{twin[base(cell_type)]}_ASAP7_75t_{flavour(cell_type)}'
    return removed, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output')
    parser.add_argument('--liberty', action='append', default=[], help='Liberty of the cells (LVT)')
    parser.add_argument('--dont-use', action='append', default=[], help='cells that may not be added (pattern)')
    parser.add_argument('--keep', action='append', default=[], help='registers that keep their polarity (pattern)')
    parser.add_argument('--record', help='registers that store the complement, one a line')
    parser.add_argument('--summary', help='cells by class before and after')
    parser.add_argument('--max-slvt', type=float, help='largest share of SLVT cells in percent')
    parser.add_argument('--max-flop-loads', type=int, default=16, help='most readers of a register that stores the complement')
    parser.add_argument('--sweeps', type=int, default=40)
    parser.add_argument('--seed', type=int, default=1)
    arguments = parser.parse_args()

    cells = read_library(arguments.liberty, arguments.dont_use)
    forms = polarity_forms(cells)
    netlist = Netlist(arguments.netlist)
    before = len(netlist.cells)
    before_line = census_line(netlist)
    inverters = sum(1 for cell_type, _ in netlist.cells.values() if is_inverter(cell_type))
    polarity = Polarity(netlist, forms, arguments.keep, arguments.max_flop_loads)
    flops = [name for name, (cell_type, _) in netlist.cells.items() if is_flop(cell_type)]
    free = sum(1 for name in flops if name in polarity.choices)
    print(f'register polarity: {before} cells, {inverters} inverters, {free} of {len(flops)} flip-flops '
          f'and {len(polarity.choices) - free} gates free')
    start = polarity.count()
    best = polarity.search(arguments.sweeps, arguments.seed)
    flipped = sorted(name for name in flops if polarity.form[name] == (1, 1))
    print(f'register polarity: signals that need an inverter {start} as mapped, {best} with '
          f'{len(flipped)} registers inverted')

    # rewrite, then size the flip-flops for the loads that they take over
    removed, added = rebuild(netlist, polarity)
    loads = collections.Counter()
    for cell_type, pins in netlist.cells.values():
        for pin, net in pins:
            if pin not in OUTPUT_PINS:
                loads[net] += 1
    resized = 0
    for flop in flipped:
        cell_type = netlist.cells[flop][0]
        count = loads[netlist.pin(flop, 'QN')]
        size = next(size for limit, size in FLOP_SIZES if limit is None or count <= limit)
        if size > base(cell_type):
            netlist.cells[flop][0] = f'{size}_ASAP7_75t_{flavour(cell_type)}'
            resized += 1
    changed = sum(1 for cell, form in polarity.form.items() if form != (0, 0) and cell not in flipped)

    # name the registers that store the complement as such
    renamed = {}
    for flop in flipped:
        plain = flop.lstrip('\\')
        stem, mark, kind = plain.partition('$_')
        renamed[flop] = '\\' + stem + '$not' + mark + kind
    netlist.order = [renamed.get(name, name) for name in netlist.order]
    netlist.cells = {renamed.get(name, name): value for name, value in netlist.cells.items()}
    after = len(netlist.cells)
    print(f'register polarity: {removed} inverters removed, {added} added, {changed} gates changed, '
          f'{resized} flip-flops upsized, cells {before} -> {after}')
    netlist.write(arguments.output, f'{len(flipped)} registers store the complement (scripts/register_polarity.py)')
    after_line = census_line(netlist)
    print(f'register polarity: before {before_line}')
    print(f'register polarity: after  {after_line}')
    if arguments.summary:
        with open(arguments.summary, 'w') as summary:
            summary.write(f'before {before_line}\nafter {after_line}\n')
    if arguments.record:
        with open(arguments.record, 'w') as record:
            for flop in flipped:
                old_name, new_name = flop.lstrip('\\'), renamed[flop].lstrip('\\')
                record.write(f'{old_name} {new_name}\n')
    share = census(netlist)[2]
    if arguments.max_slvt is not None and share > arguments.max_slvt:
        print(f'register polarity: SLVT share {share:.1f}% over {arguments.max_slvt}%')
        sys.exit(1)


if __name__ == '__main__':
    main()
