# Gate-level netlist reader for the own checks

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


class Cell:
    """Pins of a Liberty cell: direction and function by pin, and its kind."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def is_buffer_or_inverter(self):
        outputs = self.outputs()
        inputs = self.inputs()
        if self.sequential or self.clock_gate or len(outputs) != 1 or len(inputs) != 1:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        return function in (inputs[0], "!" + inputs[0], "!(" + inputs[0] + ")")


def read_liberty(paths):
    """Read the cells of Liberty files into a dictionary by cell name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            pin = None
            for line in handle:
                stripped = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    cell = Cell(match.group(1)) if match else None
                    if cell:
                        cells[cell.name] = cell
                elif depth == 2 and cell:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                    pin = match.group(2) if match else None
                    if re.match(r"(ff|latch|ff_bank|latch_bank)\s*\(", stripped):
                        cell.sequential = True
                    if stripped.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                elif depth == 3 and cell and pin:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        cell.directions[pin] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        cell.functions[pin] = match.group(1)
                    if re.match(r"clock\s*:\s*true", stripped):
                        cell.clocks.add(pin)
                depth += line.count("{") - line.count("}")
    return cells


class Module:
    """A structural module: ports by bit, instances and assignments."""

    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def split_bits(tokens, widths):
    """Expand one connection expression into a list of nets, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += split_bits(part, widths)
                part = []
                continue
            depth += token == "{"
            depth -= token == "}"
            part.append(token)
        return bits + split_bits(part, widths)
    name = tokens[0]
    constant = re.match(r"(\d+)'[bB]([01xXzZ_]+)", name)
    if constant:
        digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
        return ["1'b" + digit for digit in digits]
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_verilog(paths):
    """Read structural modules from netlist files into a dictionary by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
            while tokens[position] != "endmodule":
                end = tokens.index(";", position)
                statement = tokens[position:end]
                position = end + 1
                keyword = statement[0]
                if keyword in ("input", "output", "inout", "wire"):
                    names = statement[1:]
                    width = None
                    if names and names[0] == "[":
                        width = (int(names[1]), int(names[3]))
                        names = names[5:]
                    for name in names:
                        if name == ",":
                            continue
                        if width:
                            module.widths[name] = width
                        if keyword != "wire":
                            for bit in split_bits([name], module.widths):
                                module.ports[bit] = keyword
                elif keyword == "assign":
                    equal = statement.index("=")
                    left = split_bits(statement[1:equal], module.widths)
                    right = split_bits(statement[equal + 1:], module.widths)
                    module.assigns += list(zip(left, right))
                else:
                    master, name = statement[0], statement[1]
                    connections = {}
                    index = 3
                    while index < len(statement) - 1:
                        if statement[index] == ".":
                            pin = statement[index + 1]
                            depth = 0
                            start = index + 3
                            index = start
                            while depth or statement[index] != ")":
                                depth += statement[index] in "({"
                                depth -= statement[index] in ")}"
                                index += 1
                            connections[pin] = split_bits(statement[start:index], module.widths)
                        index += 1
                    module.instances.append((master, name, connections))
            position += 1
    return modules


class Flat:
    """A flattened netlist: leaf instances joined by numbered nets."""

    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = []
        self.instances = []
        self.ports = {}
        self.drivers = {}
        self.loads = {}
        module = modules[top]
        names = {bit: self.new_net() for bit in module.ports}
        for bit, direction in module.ports.items():
            self.ports[bit] = (direction, names[bit])
        self.expand(module, "", names)
        for index, (master, name, pins) in enumerate(self.instances):
            cell = cells[master]
            for pin, net in pins.items():
                net = self.find(net)
                if cell.directions.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                elif cell.directions.get(pin) == "input":
                    self.loads.setdefault(net, []).append((index, pin))
        for bit, (direction, net) in self.ports.items():
            net = self.find(net)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))
            else:
                self.loads.setdefault(net, []).append((None, bit))

    def new_net(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)

    def expand(self, module, prefix, names):
        constants = {}

        def net_of(bit):
            if bit.startswith("1'b"):
                return constants.setdefault(bit, self.new_net())
            if bit not in names:
                names[bit] = self.new_net()
            return names[bit]

        for left, right in module.assigns:
            self.join(net_of(left), net_of(right))
        for master, name, connections in module.instances:
            if master in self.modules:
                child = self.modules[master]
                child_names = {}
                for pin, bits in connections.items():
                    for port, bit in zip(split_bits([pin], child.widths), bits):
                        child_names[port] = net_of(bit)
                self.expand(child, prefix + name + "/", child_names)
                continue
            if master not in self.cells and not connections:
                continue
            if master not in self.cells:
                raise KeyError(f"no Liberty cell or module for {master} ({prefix}{name})")
            pins = {}
            cell = self.cells[master]
            for pin, bits in connections.items():
                if len(bits) == 1 and pin in cell.directions:
                    pins[pin] = net_of(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = net_of(bit)
                        cell.directions.setdefault(f"{pin}[{len(bits) - 1 - offset}]", cell.directions.get(pin))
            self.instances.append((master, prefix + name, pins))


def count_masters(modules, top, pattern):
    """Count leaf instances whose master matches a pattern, through the hierarchy."""
    count = 0
    for master, _, _ in modules[top].instances:
        if master in modules:
            count += count_masters(modules, master, pattern)
        elif re.match(pattern, master):
            count += 1
    return count


def masters(modules):
    """List every leaf master that the modules use."""
    return sorted({master for module in modules.values() for master, _, _ in module.instances
                   if master not in modules})
