"""Reader of flat structural Verilog as the layout writes it, and the scan chain tracer"""

import re
from typing import NamedTuple

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rdata_out"}
PASS_CELLS = re.compile(r"^(BUF|INV|HB|CKINVDC)")
# Repair may also use the kit's clock inverter as a data inverter.
INVERTING = ("INV", "CKINVDC")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^D[HL]L")


class NetlistError(Exception):
    pass


def _clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    # union-find over bit names, for assign statements
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def bits(self, expression):
        """Bits of a connection, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            if not expression.endswith("}"):
                raise NetlistError(f"{self.name}: unreadable concatenation {expression[:60]}")
            result = []
            for part in _split_top(expression[1:-1]):
                result += self.bits(part)
            return result
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if constant:
            return ["const"] * int(constant.group(1))
        if expression.startswith("\\"):
            return [_clean(expression)]
        ranged = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        single = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)\]", expression)
        if single:
            return [f"{single.group(1)}[{single.group(2)}]"]
        plain = re.fullmatch(r"[A-Za-z_][\w$]*", expression)
        if plain:
            if expression in self.widths:
                high, low = self.widths[expression]
                step = -1 if high >= low else 1
                return [f"{expression}[{index}]" for index in range(high, low + step, step)]
            return [expression]
        raise NetlistError(f"{self.name}: unreadable connection {expression[:60]}")


def _split_top(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


def _statements(body):
    """Split a module body at semicolons, keeping escaped names whole."""
    statement, escaped = [], False
    for char in body:
        if escaped:
            statement.append(char)
            if char in " \t\n":
                escaped = False
            continue
        if char == "\\":
            escaped = True
            statement.append(char)
        elif char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
    if "".join(statement).strip():
        raise NetlistError("text after the last statement")


def read(paths):
    text = ""
    for path in paths:
        with open(path) as stream:
            text += stream.read() + "\n"
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(match.group(1))
        for statement in _statements(match.group(3)):
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout", "wire"):
                declared = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                if not declared:
                    raise NetlistError(f"{module.name}: unreadable declaration {statement[:60]}")
                kind, high, low, names = declared.groups()
                for name in names.split(","):
                    name = _clean(name)
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            if words[0] == "assign":
                assigned = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                if not assigned:
                    raise NetlistError(f"{module.name}: unreadable assign {statement[:60]}")
                left, right = module.bits(assigned.group(1)), module.bits(assigned.group(2))
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths {statement[:60]}")
                for one, other in zip(left, right):
                    if other != "const":
                        module.join(one, other)
                continue
            instance = re.fullmatch(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", statement, flags=re.S)
            if not instance:
                raise NetlistError(f"{module.name}: unreadable statement {statement[:60]}")
            cell, name, body = instance.group(1), _clean(instance.group(2)), instance.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\\\S+\s|[A-Za-z_][\w$]*)\s*\(((?:[^()]|\\\S+\s)*)\)", body):
                pins[_clean(pin.group(1))] = pin.group(2)
            module.instances.append((cell, name, pins))
        modules[module.name] = module
    if not modules:
        raise NetlistError("no module found")
    return modules


class Chain(NamedTuple):
    """A traced chain; unlatched counts its steps between clock branches
    that have no lock-up latch."""
    length: int
    inverted: bool
    latches: int = 0
    unlatched: int = 0


class Chains:
    """Scan chains of a level, followed from each scan_in bit through buffers,
    inverters, scan flops, lock-up latches and hardened blocks to the
    scan_out bit."""

    def __init__(self, modules):
        self.modules = modules
        self.maps = {}
        self.cache = {}

    def _map(self, name):
        if name in self.maps:
            return self.maps[name]
        module = self.modules[name]
        loads, drivers, sources, inputs = {}, {}, {}, {}
        for cell, instance, pins in module.instances:
            block = self.modules.get(cell)
            for pin, expression in pins.items():
                bits = module.bits(expression)
                if block is not None:
                    port_bits = block.bits(pin)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{instance}: {pin} has {len(bits)} bits, {cell} has {len(port_bits)}")
                    output = block.ports.get(pin) == "output"
                else:
                    port_bits = [pin] * len(bits)
                    output = pin in OUTPUT_PINS
                for bit, port_bit in zip(bits, port_bits):
                    if bit == "const":
                        continue
                    net = module.find(bit)
                    if output:
                        drivers[(instance, port_bit)] = net
                        sources[net] = (cell, instance, port_bit)
                    else:
                        loads.setdefault(net, []).append((cell, instance, port_bit))
                        inputs[(instance, port_bit)] = net
        self.maps[name] = (loads, drivers, sources, inputs)
        return self.maps[name]

    def branch(self, name, instance):
        """The clock behind a cell's CLK pin: the clock gate or port at the
        head of its branch, and whether the tree's inverters invert it."""
        _, _, sources, inputs = self._map(name)
        net, inverted = inputs.get((instance, "CLK")), False
        for _ in range(256):
            if net is None:
                raise NetlistError(f"{name}: nothing drives the clock of {instance}")
            source = sources.get(net)
            if source is None:
                return net, inverted
            cell, driver, pin = source
            if not (PASS_CELLS.match(cell) and pin == "Y"):
                return f"{driver}/{pin}", inverted
            net, inverted = inputs.get((driver, "A")), inverted ^ cell.startswith(INVERTING)
        raise NetlistError(f"{name}: no head found on the clock of {instance}")

    def check_lockup(self, name, chain, latch, cell, launch):
        """A lock-up latch must take the launching flop's clock and be shut
        for the half period after that flop's edge."""
        latch_head, latch_inverted = self.branch(name, latch)
        flop, flop_cell = launch
        flop_head, flop_inverted = self.branch(name, flop)
        if latch_head != flop_head:
            raise NetlistError(f"{name} chain {chain}: lock-up latch {latch} is clocked from {latch_head}, "
                               f"the flop {flop} before it from {flop_head}")
        rising = flop_cell.startswith("SDFH") != flop_inverted
        open_low = cell.startswith("DLL") != latch_inverted
        if open_low != rising:
            raise NetlistError(f"{name} chain {chain}: lock-up latch {latch} ({cell}) is open in the half period "
                               f"after the edge of {flop}, so it holds nothing back")

    def flops(self, name):
        """Scan flops and other flops of a module, blocks included."""
        scan, other = 0, 0
        for cell, _, _ in self.modules[name].instances:
            if cell in self.modules:
                inner = self.flops(cell)
                scan += inner[0]
                other += inner[1]
            elif SCAN_FLOP.match(cell):
                scan += 1
            elif FLOP.match(cell):
                other += 1
        return scan, other

    def trace(self, name, chain):
        """The Chain of one scan_in bit. Raises NetlistError where the chain
        is broken or a lock-up latch is wrong."""
        key = (name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[name]
        loads, drivers, _, _ = self._map(name)
        start, end = module.find(f"scan_in[{chain}]"), module.find(f"scan_out[{chain}]")
        net, inverted, length, seen = start, False, 0, set()
        latches, unlatched = 0, 0
        # the flop that launches into the next step, and the latch after it
        launch, latched = None, False
        while True:
            # buffers and inverters that repair put between two flops
            steps, frontier, reached = [], [(net, inverted)], set()
            while frontier:
                current, parity = frontier.pop()
                if current in reached:
                    continue
                reached.add(current)
                if current == end:
                    if latched:
                        raise NetlistError(f"{name} chain {chain} ends on a lock-up latch")
                    self.cache[key] = Chain(length, parity, latches, unlatched)
                    return self.cache[key]
                for cell, instance, pin in loads.get(current, []):
                    if cell in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                        steps.append((cell, instance, pin, parity))
                    elif pin == "SI" and SCAN_FLOP.match(cell):
                        steps.append((cell, instance, pin, parity))
                    elif pin == "D" and LATCH.match(cell):
                        steps.append((cell, instance, pin, parity))
                    elif PASS_CELLS.match(cell) and pin == "A":
                        output = drivers.get((instance, "Y"))
                        if output is not None:
                            frontier.append((output, parity ^ cell.startswith(INVERTING)))
            if len(steps) != 1:
                where = f"after {length} flops" if length else "at its input"
                if not steps:
                    raise NetlistError(f"{name} chain {chain} stops {where} without reaching scan_out[{chain}]")
                raise NetlistError(f"{name} chain {chain} forks {where}: " + ", ".join(step[1] for step in steps[:3]))
            cell, instance, pin, inverted = steps[0]
            if instance in seen and cell not in self.modules:
                raise NetlistError(f"{name} chain {chain} loops at {instance}")
            seen.add(instance)
            if cell in self.modules:
                index = int(re.search(r"\d+", pin).group())
                inner = self.trace(cell, index)
                length += inner.length
                inverted ^= inner.inverted
                latches += inner.latches
                unlatched += inner.unlatched
                launch, latched = None, False
                net = drivers.get((instance, f"scan_out[{index}]"))
            elif LATCH.match(cell):
                if launch is None or latched:
                    raise NetlistError(f"{name} chain {chain}: lock-up latch {instance} follows no flop")
                self.check_lockup(name, chain, instance, cell, launch)
                latches += 1
                latched = True
                net = drivers.get((instance, "Q"))
            else:
                if launch is not None and not latched and \
                        self.branch(name, launch[0])[0] != self.branch(name, instance)[0]:
                    unlatched += 1
                launch, latched = (instance, cell), False
                length += 1
                inverted = not inverted
                net = drivers.get((instance, "QN"))
            if net is None:
                raise NetlistError(f"{name} chain {chain}: {instance} drives no net on its scan output")
