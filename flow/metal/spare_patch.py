#!/usr/bin/env python3
"""Metal-only ECO: the patched function, built from the free spares of a routed top."""

import argparse
import fnmatch
import itertools
import os
import random
import re
import sys
import time
from collections import defaultdict

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "eco"))
import cone_patch  # noqa: E402

PATTERNS = cone_patch.PATTERNS
MICRON = 1000
SPARE_NAME = re.compile(r"spare_(\d{3})_([a-z]+\d*)$")


def fail(message):
    print(f"spare_patch: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def log(message):
    print(f"spare_patch: {message}", flush=True)


class Simulation(cone_patch.Model):
    """cone_patch's model with a fresh set of random patterns in each round.
    Round 0 draws exactly the patterns that cone_patch draws."""

    round = 0

    def start(self, number, preset=None):
        """Starts a round. A preset gives some leaves, by key, their values."""
        self.round = number
        self.value = {}
        self.tainted = {}
        for key, value in (preset or {}).items():
            net = self.key_net(key)
            if net is not None:
                self.value[net] = value
                self.tainted[net] = False

    def key_net(self, key):
        words = key.split()
        if words[0] == "port":
            return port_net(self.netlist, words[1])
        return self.netlist.insts.get(words[1], {}).get(words[2])

    def leaf_key(self, net):
        key = super().leaf_key(net)
        return key if self.round == 0 else f"{key} round {self.round}"

    def base_key(self, net):
        return super().leaf_key(net)

    def is_constant(self, net):
        driver = self.driver.get(net)
        return driver is not None and self.netlist.cells[driver[0]].startswith(("TIEHI", "TIELO"))

    def is_leaf(self, net):
        driver = self.driver.get(net)
        return not self.is_constant(net) and (driver is None or not self.is_gate(driver[0]))

    def cone(self, net):
        """Leaves and nets of the cone behind net."""
        leaves, seen, stack = set(), set(), [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            if self.is_constant(top):
                continue
            if self.is_leaf(top):
                leaves.add(top)
                continue
            stack.extend(input_net for _, input_net in self.inputs(self.driver[top][0]))
        return leaves, seen


def port_net(netlist, port):
    aliases = [net for net, name in netlist.port_alias.items() if name == port]
    return aliases[0] if aliases else port


def pick_bits(value, positions):
    """The bits of value at positions, as an integer with bit k from positions[k]."""
    if not positions:
        return 0
    text = format(value, f"0{PATTERNS}b")
    return int("".join(text[PATTERNS - 1 - position] for position in reversed(positions)), 2)


def set_bits(value, limit):
    positions = []
    while value and len(positions) < limit:
        low = value & -value
        positions.append(low.bit_length() - 1)
        value ^= low
    return positions


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def drive_strength(master):
    """The kit's drive multiple in a cell name (6 for BUFx6f)."""
    match = re.search(r"x(\d+)", master)
    return int(match.group(1)) if match else 0


def microns(dbu):
    return f"{dbu / MICRON:.1f}"


# spares

class Spare:
    def __init__(self, name, master, location, cluster, kind):
        self.name = name
        self.master = master
        self.location = location
        self.cluster = cluster
        self.kind = kind


def read_spares(model, locations, directions):
    """Free spares of the routed netlist: every input on a tie-low net and
    every output open."""
    netlist = model.netlist
    spares, busy = [], []
    for name, master in netlist.cells.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) in ("tie", "flop"):
            continue
        if name not in locations:
            fail(f"spare {name} has no place in the DEF")
        connections = netlist.insts[name]
        free = True
        for pin, direction in directions[master].items():
            if pin in ("VDD", "VSS"):
                continue
            net = connections.get(pin)
            if direction == "OUTPUT":
                free = free and (net is None or not model.loads.get(net))
            else:
                free = free and net is not None and model.is_constant(net) \
                    and netlist.cells[model.driver[net][0]].startswith("TIELO")
        (spares if free else busy).append(Spare(name, master, locations[name], *match.groups()))
    return spares, busy


def read_spare_list(path):
    """Made-up spares for trials on a base without them: NAME MASTER X_UM Y_UM a line."""
    spares = []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        match = SPARE_NAME.match(words[0]) if len(words) == 4 else None
        if not match:
            fail(f"{path}:{number}: expected NAME MASTER X_UM Y_UM, NAME as spare_NNN_KIND")
        if match.group(2) in ("tie", "flop"):
            continue
        location = (round(float(words[2]) * MICRON), round(float(words[3]) * MICRON))
        spares.append(Spare(words[0], words[1], location, *match.groups()))
    return spares


# cells of the spare masters as logic

class Cell:
    def __init__(self, master, directions, functions):
        self.master = master
        self.inputs = sorted(pin for pin, direction in directions[master].items() if direction == "INPUT")
        outputs = sorted(functions[master])
        if len(outputs) != 1:
            fail(f"spare master {master} has {len(outputs)} outputs")
        self.output = outputs[0]
        self.code = functions[master][self.output]

        # truth table and pin pairs that may swap
        rows = 1 << len(self.inputs)
        full = (1 << rows) - 1
        columns = {pin: sum(1 << row for row in range(rows) if row >> index & 1)
                   for index, pin in enumerate(self.inputs)}
        self.table = self.evaluate(columns, full)
        self.symmetric = set()
        for first, second in itertools.combinations(self.inputs, 2):
            swapped = dict(columns, **{first: columns[second], second: columns[first]})
            if self.evaluate(swapped, full) == self.table:
                self.symmetric.add((first, second))
        single = len(self.inputs) == 1
        self.is_buffer = single and self.table == 0b10
        self.is_inverter = single and self.table == 0b01

        # +1 where the output never falls as the pin rises, -1 where it never
        # rises, 0 for a binate pin
        self.unate = {}
        for pin in self.inputs:
            low = self.evaluate(dict(columns, **{pin: 0}), full)
            high = self.evaluate(dict(columns, **{pin: full}), full)
            self.unate[pin] = 1 if not low & ~high else -1 if not high & ~low else 0

    def evaluate(self, scope, mask):
        return eval(self.code, {}, scope) & mask


# the search for a small fix over known functions

LOW = ("low",)


class Solver:
    """Small networks of spare cells whose output lies in an interval of
    functions [lower, upper] (signatures, bit by bit), built from sources:
    known nets, near ones as they are, far ones through a spare buffer, and
    complements through a spare inverter. A gate has at most one input from
    another gate, so the networks are chains with sources at their sides,
    and only the last gate of a chain may have more than two inputs. A
    chain of two gates or more keeps the source named keep on its last gate,
    so that it corrects the old function instead of building a new one."""

    def __init__(self, cells, sources, mask, deadline, keep=None):
        self.cells = cells
        self.sources = sorted(sources, key=lambda source: source[1])
        self.keep = next((index for index, source in enumerate(self.sources) if source[2] == keep), None)
        self.mask = mask
        self.deadline = deadline
        self.memo = {}
        self.timed_out = False
        self.size = (mask.bit_length() + 63) // 64 * 8
        self.matrix = self.words(*(value for value, _, _ in self.sources)).reshape(len(self.sources), -1)

    def words(self, *values):
        return numpy.frombuffer(b"".join(value.to_bytes(self.size, "little") for value in values), numpy.uint64)

    def within(self, lower, upper, start=0):
        """Indices of the sources from start on whose value lies in
        [lower, upper], sifted first on the lowest words, where the
        patterns that tell most are."""
        lower_words, upper_words = self.words(lower), self.words(upper)
        head = self.matrix[start:, :16]
        outside = ((lower_words[:16] & ~head) | (head & ~upper_words[:16])).any(axis=1)
        indices = numpy.flatnonzero(~outside) + start
        if len(indices) and self.matrix.shape[1] > 16:
            rows = self.matrix[indices, 16:]
            outside = ((lower_words[16:] & ~rows) | (rows & ~upper_words[16:])).any(axis=1)
            indices = indices[~outside]
        return indices

    def solve(self, lower, upper, budget, limit=400):
        found = [self.sources[index][1:] for index in self.within(lower, upper)
                 if self.sources[index][1] <= budget]
        if budget >= 1:
            found += self.gates(lower, upper, budget, limit, last=True)
        return found[:limit]

    def gates(self, lower, upper, budget, limit, last=False):
        key = (lower, upper, budget, last)
        if key in self.memo:
            return self.memo[key]
        found = []
        for cell in self.cells:
            if not last and len(cell.inputs) > 2:
                continue
            firsts = [pin for pin in cell.inputs if not any(second == pin for _, second in cell.symmetric)]
            unknowns = [None] + (firsts if budget >= 2 else [])
            for unknown in unknowns:
                kept_pins = [None]
                if unknown and last and self.keep is not None:
                    kept_pins = [pin for pin in firsts if pin != unknown]
                for kept_pin in kept_pins:
                    self.search(cell, lower, upper, budget - 1, unknown, kept_pin, found, limit)
                    if len(found) >= limit or time.time() > self.deadline:
                        self.timed_out |= time.time() > self.deadline
                        self.memo[key] = found
                        return found
        self.memo[key] = found
        return found

    def feasible(self, cell, scope, free, lower, upper):
        """Whether some values of the free pins, bit by bit, can meet the interval."""
        mask = self.mask
        can_one = can_zero = 0
        for values in itertools.product((0, mask), repeat=len(free)):
            scope.update(zip(free, values))
            output = cell.evaluate(scope, mask)
            can_one |= output
            can_zero |= ~output & mask
        for pin in free:
            del scope[pin]
        return not lower & ~can_one and not ~upper & mask & ~can_zero

    def pin_interval(self, cell, scope, pin, lower, upper):
        """The interval that pin must take, the others fixed, or None."""
        mask = self.mask
        scope[pin] = 0
        low_output = cell.evaluate(scope, mask)
        scope[pin] = mask
        high_output = cell.evaluate(scope, mask)
        del scope[pin]
        fixed = ~(low_output ^ high_output) & mask
        if lower & fixed & ~low_output or low_output & fixed & ~upper:
            return None
        passes = ~low_output & high_output & mask
        inverts = low_output & ~high_output & mask
        pin_lower = (lower & passes) | (~upper & inverts)
        pin_upper = (upper & passes) | (~lower & inverts) | fixed
        return pin_lower & mask, pin_upper & mask

    def open_interval(self, cell, scope, pin, free, lower, upper):
        """The values of pin that leave the interval reachable while the
        free pins, all unate, may still take any value, or None. The free
        pins at the extremes that raise or lower the output bound what the
        output can reach, bit by bit."""
        mask = self.mask
        ends = []
        for rising in (True, False):
            trial = dict(scope)
            trial.update((other, mask if (cell.unate[other] > 0) == rising else 0) for other in free)
            trial[pin] = 0
            low_output = cell.evaluate(trial, mask)
            trial[pin] = mask
            ends.append((low_output, cell.evaluate(trial, mask)))
        (high_low, high_high), (low_low, low_high) = ends
        if lower & ~high_low & ~high_high or ~upper & low_low & low_high & mask:
            return None
        pin_lower = (lower & high_high & ~high_low) | (~upper & low_low & ~low_high & mask)
        pin_upper = ~((lower & high_low & ~high_high) | (~upper & low_high & ~low_low)) & mask
        return pin_lower, pin_upper

    def search(self, cell, lower, upper, budget, unknown, kept_pin, found, limit):
        """Gates of this cell in the interval: sources on its pins, the kept
        source on kept_pin, and a sub-network on unknown."""
        scope, nodes, indices = {}, {}, {}
        if kept_pin:
            value, _, node = self.sources[self.keep]
            scope[kept_pin], nodes[kept_pin], indices[kept_pin] = value, node, self.keep
        known = [pin for pin in cell.inputs if pin not in (unknown, kept_pin)]
        final = None if unknown else known[-1]
        prefix = known if unknown else known[:-1]
        tail = [pin for pin in (final, unknown) if pin]

        def first_index(pin):
            start = 0
            for first, second in cell.symmetric:
                if second == pin and first in indices:
                    start = max(start, indices[first])
            return start

        def finish(spent):
            pin = final or unknown
            interval = self.pin_interval(cell, scope, pin, lower, upper)
            if interval is None:
                return
            if final:
                candidates = [self.sources[index][1:] for index in self.within(*interval, first_index(pin))
                              if spent + self.sources[index][1] <= budget]
            else:
                candidates = self.gates(interval[0], interval[1], budget - spent, 50)
            for cost, node in candidates:
                inputs = tuple(sorted(list(nodes.items()) + [(pin, node)]))
                found.append((1 + spent + cost, ("gate", cell.master, inputs)))

        def descend(level, spent):
            if len(found) >= limit or time.time() > self.deadline:
                return
            if level == len(prefix):
                finish(spent)
                return
            pin = prefix[level]
            free = prefix[level + 1:] + tail
            if all(cell.unate[other] for other in free):
                interval = self.open_interval(cell, scope, pin, free, lower, upper)
                choices = self.within(*interval, first_index(pin)) if interval else ()
            else:
                choices = [index for index in range(first_index(pin), len(self.sources))
                           if self.feasible(cell, dict(scope, **{pin: self.sources[index][0]}), free, lower, upper)]
            for index in choices:
                value, cost, node = self.sources[index]
                if spent + cost > budget:
                    continue
                scope[pin], nodes[pin], indices[pin] = value, node, index
                descend(level + 1, spent + cost)
                del scope[pin], nodes[pin], indices[pin]

        descend(0, 0)


# changes between two netlists, round by round

def differences(new, routed, pairs, rounds, keep=0):
    """{key: [patterns that differ, {round: first positions}]} over the
    rounds, each a number and a preset."""
    found = {}
    for number, preset in rounds:
        new.start(number, preset)
        routed.start(number, preset)
        for key, new_net, routed_net in pairs:
            delta = new.evaluate(new_net) ^ routed.evaluate(routed_net)
            if delta:
                entry = found.setdefault(key, [0, {}])
                entry[0] += bin(delta).count("1")
                if keep:
                    entry[1][number] = set_bits(delta, keep)
    return found


def compared_pairs(new_netlist, new, routed_netlist, functions, skip_outputs):
    pairs = []
    for name, cell in new_netlist.cells.items():
        if cell in functions:
            continue
        if name not in routed_netlist.insts:
            fail(f"the patched netlist adds {cell} {name}, which a metal-only change can't")
        for pin, net in new.inputs(name):
            if pin not in routed_netlist.insts[name]:
                fail(f"{name} has no pin {pin} in the routed netlist")
            pairs.append(((name, pin), net, routed_netlist.insts[name][pin]))
    for port, direction in sorted(new_netlist.ports.items()):
        if direction == "output" and not any(fnmatch.fnmatch(port, pattern) for pattern in skip_outputs):
            pairs.append((("port", port), port_net(new_netlist, port), port_net(routed_netlist, port)))
    return pairs


# the edits, as Tcl for flow/metal/patch.tcl

EDIT_WORDS = {"metal_net": 2, "metal_disconnect": 3, "metal_connect": 4}


def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = [word[1:-1] if word.startswith("{") else word for word in re.findall(r"\{[^}]*\}|\S+", line)]
        if words[0] not in EDIT_WORDS or len(words) != EDIT_WORDS[words[0]]:
            fail(f"{path}:{number}: unparsed edit: {line}")
        edits.append(tuple(words))
    return edits


def write_edits(path, edits, header):
    with open(path, "w") as out:
        out.write("".join(f"# {line}\n" if line else "#\n" for line in header))
        for edit in edits:
            words = [cone_patch.tcl_name(word) if re.search(r"[\[\]$\\ ]", word) else word for word in edit[1:]]
            out.write(" ".join([edit[0]] + words) + "\n")


def apply_edits(netlist, edits, spares, directions):
    """A copy of the netlist with the edits made, and the nets they touch.
    Listed spares that the netlist lacks are added first, tied low."""
    patched = cone_patch.Netlist.__new__(cone_patch.Netlist)
    patched.__dict__.update(netlist.__dict__)
    patched.insts = dict(netlist.insts)
    patched.cells = dict(netlist.cells)
    for spare in spares:
        if spare.name in netlist.insts:
            continue
        tie = f"spare_{spare.cluster}_tie"
        patched.cells[tie] = "TIELOx1_ASAP7_75t_L"
        patched.insts[tie] = {"L": f"spare_{spare.cluster}_low"}
        patched.cells[spare.name] = spare.master
        patched.insts[spare.name] = {pin: f"spare_{spare.cluster}_low"
                                     for pin, direction in directions[spare.master].items() if direction == "INPUT"}
    nets = {net for connections in patched.insts.values() for net in connections.values()}
    nets |= set(patched.ports)
    touched = defaultdict(set)
    for edit in edits:
        if edit[0] == "metal_net":
            if edit[1] in nets:
                fail(f"new net {edit[1]} exists already")
            nets.add(edit[1])
            touched[edit[1]].add("new")
            continue
        name, pin = edit[1], edit[2]
        if name not in patched.insts:
            fail(f"an edit names no cell {name}")
        if pin not in directions[patched.cells[name]]:
            fail(f"{patched.cells[name]} has no pin {pin}")
        connections = dict(patched.insts[name])
        if edit[0] == "metal_disconnect":
            if pin not in connections:
                fail(f"{name}/{pin} is not connected")
            touched[connections.pop(pin)].add("loses")
        else:
            if pin in connections:
                fail(f"{name}/{pin} is on {connections[pin]} already")
            if edit[3] not in nets:
                fail(f"{name}/{pin}: no net {edit[3]}")
            connections[pin] = edit[3]
            touched[edit[3]].add("gains")
        patched.insts[name] = connections
    return patched, touched


def verify(new, new_netlist, routed_netlist, edits, spares, directions, functions, rounds, args):
    patched_netlist, touched = apply_edits(routed_netlist, edits, spares, directions)
    patched = Simulation(patched_netlist, directions, functions)
    pairs = compared_pairs(new_netlist, new, patched_netlist, functions, args.skip_outputs)
    found = differences(new, patched, pairs, rounds, keep=64)
    registers = sum(1 for (name, _), _, _ in pairs if name != "port" and new_netlist.cells[name].startswith("DFF"))
    outputs = sum(1 for (name, _), _, _ in pairs if name == "port")
    line = (f"{len(pairs)} pins ({registers} register inputs, {outputs} outputs) on {len(rounds)} x {PATTERNS} "
            f"patterns: {args.rounds} random rounds")
    if len(rounds) > args.rounds:
        line += " and one of the changed patterns and their neighbours"
    return found, line, touched


def neighbours(problems, changed):
    """Leaf presets of a round made of the patterns where a pin changed and
    their neighbours, each with one leaf of the pin's cones flipped. They
    hold the off-set right beside the change, which random patterns seldom
    reach when the change is rare."""
    keys = sorted(set().union(*(problem.leaf_keys for problem in problems)))
    randoms = {}

    def leaf_bit(key, number, position):
        if (key, number) not in randoms:
            randoms[key, number] = cone_patch.random_value(key if number == 0 else f"{key} round {number}")
        return randoms[key, number] >> position & 1

    rows = []
    share = PATTERNS // len(problems)
    for problem in problems:
        bases = [(number, position) for number, places in sorted(changed[problem.name, problem.pin][1].items())
                 for position in places]
        for number, position in bases[:max(1, share // (len(problem.leaf_keys) + 1))]:
            base = {key: leaf_bit(key, number, position) for key in keys}
            rows.append(base)
            rows.extend(dict(base, **{key: 1 - base[key]}) for key in sorted(problem.leaf_keys))
    rows = rows[:PATTERNS]
    preset = {key: int("".join(str(row[key]) for row in reversed(rows)), 2) for key in keys}
    return preset, len(rows)


class Patterns:
    """Full values of every round, and the few patterns that the search sees."""

    def __init__(self, rounds):
        self.rounds = rounds
        self.full = []
        self.targets = []
        self.positions = [set() for _ in range(rounds)]
        self.compact = None

    def add(self, number, places):
        self.positions[number].update(places)
        self.compact = None

    def build(self, problem):
        """Compact signatures of the problem's window and target, and their
        mask. The last round, of the changed patterns and their neighbours,
        takes the lowest bits."""
        if self.compact is None:
            self.compact = {}
        if problem not in self.compact:
            values = dict.fromkeys(problem.window, 0)
            target = offset = 0
            for number in [self.rounds - 1] + list(range(self.rounds - 1)):
                places = sorted(self.positions[number])
                full = self.full[number]
                for net in problem.window:
                    values[net] |= pick_bits(full[net], places) << offset
                target |= pick_bits(self.targets[number][problem], places) << offset
                offset += len(places)
            self.compact[problem] = (values, target, (1 << offset) - 1)
        return self.compact[problem]


# one changed pin and the ways to fix it

class Problem:
    def __init__(self, name, pin, new, routed, new_net, limit_depth):
        self.name, self.pin = name, pin
        self.new_net = new_net
        self.routed_net = routed.netlist.insts[name][pin]

        # leaves of both cones, in the routed netlist's nets
        leaves = set()
        for key in {new.base_key(net) for net in new.cone(new_net)[0]}:
            words = key.split()
            if words[0] == "leaf":
                if words[1] not in routed.netlist.insts:
                    fail(f"{words[1]} feeds {name}/{pin} but is not in the routed netlist")
                leaves.add(routed.netlist.insts[words[1]][words[2]])
            else:
                leaves.add(port_net(routed.netlist, words[1]))
        leaves |= routed.cone(self.routed_net)[0]
        self.leaf_keys = {routed.base_key(net) for net in leaves}

        # every routed net computed from those leaves alone
        window = set(leaves)
        queue = list(leaves)
        while queue:
            net = queue.pop()
            for load, _ in routed.loads.get(net, ()):
                if not routed.is_gate(load):
                    continue
                if all(input_net in window or routed.is_constant(input_net)
                       for _, input_net in routed.inputs(load)):
                    for output in routed.outputs(load):
                        output_net = routed.netlist.insts[load][output]
                        if output_net not in window:
                            window.add(output_net)
                            queue.append(output_net)
        self.window = window

        # Pins where a fix can enter: the register's own, and the inputs of
        # the gates behind it as long as each net on the way has one load,
        # so that no other register sees the change. Buffers and inverters
        # (hold cells among them) don't count as levels.
        self.points = [((name, pin), [])]
        frontier = [(self.routed_net, [], 0)]
        while frontier:
            net, path, levels = frontier.pop()
            driver = routed.driver.get(net)
            if len(routed.loads.get(net, ())) != 1 or driver is None or not routed.is_gate(driver[0]):
                continue
            gate = driver[0]
            inputs = routed.inputs(gate)
            levels += len(inputs) > 1
            if levels > limit_depth:
                continue
            for input_pin, input_net in inputs:
                self.points.append(((gate, input_pin), path + [gate]))
                frontier.append((input_net, path + [gate], levels))


class Fix:
    def __init__(self, problem, point, node, cost):
        self.problem = problem
        self.point = point
        self.node = node
        self.cost = cost
        self.edits = []
        self.used = []
        self.wire = 0
        self.sources = set()
        self.text = ""
        self.path = []
        self.pins = 0


class Mapper:
    """Places a fix on free spares, nearest first, and writes its edits."""

    def __init__(self, spares, cells, routed, locations, far, critical, repeat):
        self.repeat_length = repeat
        self.free = defaultdict(list)
        for spare in spares:
            self.free[spare.master].append(spare)
        self.cells = cells
        self.routed = routed
        self.locations = locations
        self.far = far
        self.critical = critical
        self.pin_places = {}
        self.buffer = next((cell.master for cell in cells.values() if cell.is_buffer), None)
        self.inverter = next((cell.master for cell in cells.values() if cell.is_inverter), None)

    def pins(self, net):
        if net not in self.pin_places:
            names = [load for load, _ in self.routed.loads.get(net, ())]
            if net in self.routed.driver:
                names.append(self.routed.driver[net][0])
            self.pin_places[net] = [self.locations[name] for name in names if name in self.locations]
        return self.pin_places[net]

    def reach(self, net, place):
        return min((distance(pin, place) for pin in self.pins(net)), default=10 ** 12)

    def driver_place(self, net):
        driver = self.routed.driver.get(net)
        if driver and driver[0] in self.locations:
            return self.locations[driver[0]]
        return min(self.pins(net), default=None, key=lambda pin: pin)

    def tappable(self, net, place):
        return net not in self.critical and self.reach(net, place) <= self.far

    def nearest_spare(self, master, place, taken):
        spares = [spare for spare in self.free.get(master, ()) if spare.name not in taken]
        if not spares:
            return None
        return min(spares, key=lambda spare: (distance(spare.location, place), spare.name))

    def place(self, fix, node, consumer, groups, taken, served):
        """Maps node for a consumer at place consumer. Returns the net that
        it drives (None for the tie) and its text."""
        if node[0] == "low":
            return None, "0"
        if node[0] == "net":
            net = min(groups[node[1]], key=lambda candidate: (self.reach(candidate, consumer), candidate))
            fix.wire += self.reach(net, consumer)
            fix.sources.add(net)
            return net, net
        if node[0] in ("buf", "inv"):
            master = self.buffer if node[0] == "buf" else self.inverter
            net = min(groups[node[1]], key=lambda candidate: (self.reach(candidate, consumer), candidate))
            far = not self.tappable(net, consumer)
            anchor = self.driver_place(net) if far else consumer
            spare = self.nearest_spare(master, anchor, taken)
            if spare is None:
                raise LookupError(f"no free {master}")
            taken.add(spare.name)
            fix.pins += 1
            fix.used.append((spare, distance(spare.location, anchor),
                             f"the driver of {net}" if far else served))
            fix.wire += self.reach(net, spare.location) + distance(spare.location, consumer)
            fix.sources.add(net)
            output = self.wire_spare(fix, spare, [(self.cells[master].inputs[0], net)])
            text = f"{spare.name}:{node[0]}({net})"
            if far:
                output, text = self.repeat(fix, spare.location, output, text, consumer, taken, served)
            return output, text

        # a gate, nearest to its consumer and its known inputs
        master, inputs = node[1], node[2]
        candidates = [spare for spare in self.free.get(master, ()) if spare.name not in taken]
        if not candidates:
            raise LookupError(f"no free {master}")

        def cost(spare):
            total = distance(spare.location, consumer)
            for _, child in inputs:
                if child[0] == "net":
                    total += min(self.reach(net, spare.location) for net in groups[child[1]])
            return total, spare.name
        spare = min(candidates, key=cost)
        taken.add(spare.name)
        fix.wire += distance(spare.location, consumer)
        fix.pins += len(self.cells[master].inputs)
        fix.used.append((spare, distance(spare.location, consumer), served))
        connections, texts = [], []
        for pin, child in inputs:
            net, text = self.place(fix, child, spare.location, groups, taken, spare.name)
            texts.append(f"{pin}={text}")
            if net is not None:
                connections.append((pin, net))
        output = self.wire_spare(fix, spare, connections)
        return output, f"{spare.name}:{master}(" + ", ".join(texts) + ")"

    def repeat(self, fix, place, net, text, consumer, taken, served):
        """Spare buffers along a wire longer than the repeat length: each
        time the free one within that length that leaves the least way to
        the consumer, the strongest of those at one place. A wire that no
        such buffer shortens has no mapping."""
        buffers = [master for master, cell in self.cells.items() if cell.is_buffer]
        while distance(place, consumer) > self.repeat_length:
            candidates = [spare for master in buffers for spare in self.free.get(master, ())
                          if spare.name not in taken
                          and distance(place, spare.location) <= self.repeat_length
                          and distance(spare.location, consumer) < distance(place, consumer)]
            if not candidates:
                raise LookupError(f"no free buffer repeats the {microns(distance(place, consumer))} um "
                                  f"from ({microns(place[0])}, {microns(place[1])}) to {served}")
            spare = min(candidates, key=lambda spare: (distance(spare.location, consumer),
                                                       -drive_strength(spare.master), spare.name))
            taken.add(spare.name)
            fix.pins += 1
            fix.used.append((spare, distance(spare.location, place), f"a repeater toward {served}"))
            net = self.wire_spare(fix, spare, [(self.cells[spare.master].inputs[0], net)])
            text = f"{spare.name}:buf({text})"
            place = spare.location
        return net, text

    def wire_spare(self, fix, spare, connections):
        output = f"{spare.name}_out"
        fix.edits.append(("metal_net", output))
        for pin, net in connections:
            fix.edits.append(("metal_disconnect", spare.name, pin))
            fix.edits.append(("metal_connect", spare.name, pin, net))
        fix.edits.append(("metal_connect", spare.name, self.cells[spare.master].output, output))
        return output

    def map(self, fix, groups, taken):
        name, pin = fix.point
        place = self.locations.get(name)
        if place is None:
            raise LookupError(f"{name} has no place")
        net, fix.text = self.place(fix, fix.node, place, groups, taken, name)
        if net is None:
            raise LookupError("a fix to a constant is not mapped")
        fix.edits.append(("metal_disconnect", name, pin))
        fix.edits.append(("metal_connect", name, pin, net))
        return fix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new_synth")
    parser.add_argument("routed")
    parser.add_argument("routed_def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", help="made-up spares, for trials on a base without them")
    parser.add_argument("--tcl", help="edits written for flow/metal/patch.tcl")
    parser.add_argument("--nets", help="nets whose connections change")
    parser.add_argument("--summary")
    parser.add_argument("--check", help="verify this edits file instead of making one")
    parser.add_argument("--rounds", type=int, default=32)
    parser.add_argument("--far", type=float, default=40.0, help="um beyond which a source is buffered at its driver")
    parser.add_argument("--repeat", type=float, default=160.0,
                        help="um of wire beyond which a buffered source is repeated by another spare buffer")
    parser.add_argument("--critical", help="nets whose driver must not take a new load, one a line")
    parser.add_argument("--max-gates", type=int, default=4)
    parser.add_argument("--depth", type=int, default=2, help="gate levels behind a register where a fix may enter")
    parser.add_argument("--seconds", type=float, default=600.0, help="search time for each changed pin")
    parser.add_argument("--skip-outputs", nargs="*", default=["scan_out*"])
    parser.add_argument("--top-layer", default="M3",
                        help="the change's top routing layer; fixes that touch nets wired above it come last")
    args = parser.parse_args()
    if not args.check and not (args.tcl and args.nets and args.summary):
        parser.error("--tcl, --nets and --summary are needed unless --check is given")
    start = time.time()

    directions = cone_patch.read_directions(args.lef)
    functions = cone_patch.read_functions(args.liberty)
    new_netlist = cone_patch.Netlist(args.new_synth)
    routed_netlist = cone_patch.Netlist(args.routed)
    if set(new_netlist.ports) != set(routed_netlist.ports):
        fail("the patched netlist has other ports")
    locations = cone_patch.read_locations(args.routed_def)
    args.upper = wired_above(args.routed_def, args.top_layer)
    new = Simulation(new_netlist, directions, functions)
    routed = Simulation(routed_netlist, directions, functions)
    log(f"read {len(new_netlist.insts)} and {len(routed_netlist.insts)} cells in {time.time() - start:.0f} s")

    # spares
    if args.spares:
        spares = read_spare_list(args.spares)
        clash = [spare.name for spare in spares if spare.name in routed_netlist.insts]
        if clash:
            fail(f"made-up spares clash with cells of the netlist, such as {clash[0]}")
        busy = []
    else:
        spares, busy = read_spares(routed, locations, directions)
    for spare in spares:
        if spare.master not in directions or spare.master not in functions:
            fail(f"spare {spare.name}: no LEF or Liberty function for {spare.master}")
    log(f"{len(spares)} free spares in {len({spare.cluster for spare in spares})} clusters, {len(busy)} in use")

    # changed pins
    pairs = compared_pairs(new_netlist, new, routed_netlist, functions, args.skip_outputs)
    rounds = [(number, None) for number in range(args.rounds)]
    changed = differences(new, routed, pairs, rounds, keep=256)
    for (name, pin), (count, _) in sorted(changed.items()):
        log(f"changed {name}/{pin} on {count} of {args.rounds} x {PATTERNS} patterns")
    if any(name == "port" for name, _ in changed):
        fail("an output port changes, and only register inputs are fixed")
    log(f"{len(pairs)} pins compared in {time.time() - start:.0f} s")
    new_nets = dict(((name, pin), net) for (name, pin), net, _ in pairs)
    problems = [Problem(name, pin, new, routed, new_nets[name, pin], args.depth) for name, pin in sorted(changed)]
    if problems:
        preset, size = neighbours(problems, changed)
        rounds.append((args.rounds, preset))
        log(f"{size} patterns of the changed pins and their neighbours")

    if args.check:
        edits = read_edits(args.check)
        found, line, touched = verify(new, new_netlist, routed_netlist, edits, spares, directions, functions,
                                      rounds, args)
        for (name, pin), (count, _) in sorted(found.items()):
            log(f"verify: {name}/{pin} differs on {count} patterns")
        if found:
            fail(f"verify: {len(found)} of {line} differ")
        log(f"verify: {line} equal")
        return
    if not changed:
        fail("no register input changes, so there is nothing to map")

    critical = set(open(args.critical).read().split()) if args.critical else set()
    cells = {}
    kinds = defaultdict(set)
    for spare in spares:
        kinds[spare.master].add(spare.kind)
    for master in sorted(kinds):
        if "delay" not in kinds[master]:
            cells[master] = Cell(master, directions, functions)
    log("spare masters: " + ", ".join(f"{master} ({' '.join(sorted(kinds[master]))})" for master in cells))
    mapper = Mapper(spares, cells, routed, locations, args.far * MICRON, critical, args.repeat * MICRON)
    if mapper.buffer is None or mapper.inverter is None:
        fail("the spares have no buffer or no inverter")

    # every round's values of the nets a fix may use, and of the targets
    needed = set().union(*(problem.window for problem in problems))
    patterns = Patterns(len(rounds))
    for number, preset in rounds:
        new.start(number, preset)
        routed.start(number, preset)
        patterns.full.append({net: routed.evaluate(net) for net in needed})
        patterns.targets.append({problem: new.evaluate(problem.new_net) for problem in problems})

    # The search sees random patterns of round 0, a few of every other
    # round, and each pattern where a changed pin differs. A register input
    # is often a rare function (a read data bit is one on few patterns), so
    # its ones and those of the old function are taken too, and for each
    # entry pin some patterns where it reaches the register.
    chooser = random.Random(1)
    for number in range(len(rounds)):
        patterns.add(number, chooser.sample(range(PATTERNS), 4096 if number in (0, args.rounds) else 128))
    for problem in problems:
        for number in range(len(rounds)):
            full = patterns.full[number]
            share = 2048 if number == args.rounds else 128
            patterns.add(number, set_bits(patterns.targets[number][problem] ^ full[problem.routed_net], share))
            patterns.add(number, set_bits(patterns.targets[number][problem], share))
            patterns.add(number, set_bits(full[problem.routed_net], share))
            for point, path in problem.points[1:]:
                seen = path_output(routed, problem, point, path, 0, full, cone_patch.MASK) \
                    ^ path_output(routed, problem, point, path, cone_patch.MASK, full, cone_patch.MASK)
                patterns.add(number, set_bits(seen, max(4, share // 16)))

    fixes = []
    taken = set()
    for problem in problems:
        fix = solve_problem(problem, patterns, cells, mapper, routed, locations, taken, args)
        if fix is None:
            fail(f"no fix of at most {args.max_gates} spares for {problem.name}/{problem.pin}")
        fixes.append(fix)

    edits = [edit for fix in fixes for edit in fix.edits]
    edits = sorted(edits, key=lambda edit: list(EDIT_WORDS).index(edit[0]))
    used_spares = [spare for fix in fixes for spare, _, _ in fix.used]
    found, line, touched = verify(new, new_netlist, routed_netlist, edits, spares, directions, functions,
                                  rounds, args)
    for (name, pin), (count, _) in sorted(found.items()):
        log(f"verify: {name}/{pin} differs on {count} patterns")
    if found:
        fail(f"verify: {len(found)} of {line} differ")
    log(f"verify: {line} equal")

    # outputs
    header = [f"Metal-only edits from {args.new_synth} on {args.routed}",
              f"made by flow/metal/spare_patch.py, verified on {line}", ""]
    write_edits(args.tcl, edits, header)
    with open(args.nets, "w") as out:
        out.write("".join(f"{net}\n" for net in sorted(touched)))
    write_summary(args, changed, fixes, touched, line, used_spares, edits)
    log(f"{len(used_spares)} spares, {len(touched)} nets touched, {time.time() - start:.0f} s")


def path_output(routed, problem, point, path, entry, values, mask):
    """The register pin's value with the entry pin driven by entry."""
    if not path:
        return entry
    name, pin = point
    computed = {}
    for gate in reversed(path):
        scope = {}
        for input_pin, input_net in routed.inputs(gate):
            if gate == name and input_pin == pin:
                scope[input_pin] = entry
            elif input_net in computed:
                scope[input_pin] = computed[input_net]
            else:
                scope[input_pin] = values[input_net]
        output = routed.outputs(gate)[0]
        function = routed.functions[routed.netlist.cells[gate]][output]
        computed[routed.netlist.insts[gate][output]] = eval(function, {}, scope) & mask
    return computed[problem.routed_net]


def counterexample(fix, patterns, cells, routed):
    """None where the mapped fix gives the register pin its new function on
    every pattern of every round, else a round and some patterns where not."""
    masters = {spare.name: spare.master for spare, _, _ in fix.used}
    inputs, outputs = defaultdict(dict), {}
    for edit in fix.edits:
        if edit[0] == "metal_connect" and edit[1] in masters:
            if edit[2] == cells[masters[edit[1]]].output:
                outputs[edit[1]] = edit[3]
            else:
                inputs[edit[1]][edit[2]] = edit[3]
    entry_net = fix.edits[-1][3]
    for number in range(patterns.rounds):
        values = patterns.full[number]
        overlay = {}
        pending = list(masters)
        while pending:
            waiting = []
            for name in pending:
                cell = cells[masters[name]]
                scope = {}
                for pin in cell.inputs:
                    net = inputs[name].get(pin)
                    if net is None:
                        scope[pin] = 0
                    elif net in overlay:
                        scope[pin] = overlay[net]
                    elif net in values:
                        scope[pin] = values[net]
                    else:
                        break
                else:
                    overlay[outputs[name]] = cell.evaluate(scope, cone_patch.MASK)
                    continue
                waiting.append(name)
            if len(waiting) == len(pending):
                raise LookupError(f"the spares of {fix.text} form a loop")
            pending = waiting
        entry = overlay[entry_net] if entry_net in overlay else values[entry_net]
        value = path_output(routed, fix.problem, fix.point, fix.path, entry, values, cone_patch.MASK)
        delta = value ^ patterns.targets[number][fix.problem]
        if delta:
            return number, set_bits(delta, 16)
    return None


def entry_interval(problem, point, path, routed, values, target, mask):
    """The interval of functions that the entry pin may carry, from the
    register pin's function with the entry forced low and high, or None."""
    if not path:
        return target, target
    low_end = path_output(routed, problem, point, path, 0, values, mask)
    high_end = path_output(routed, problem, point, path, mask, values, mask)
    fixed = ~(low_end ^ high_end) & mask
    if (low_end ^ target) & fixed:
        return None
    lower = (target & ~low_end & high_end) | (~target & low_end & ~high_end & mask)
    return lower, lower | fixed


def wired_above(def_path, top_layer):
    """Nets of the routed DEF with wires or vias above the change's top layer.
    A fix that takes a pin from such a net, or gives it one, makes the router
    reach those layers, so their masks would change."""
    match = re.fullmatch(r"M(\d+)", top_layer)
    if not match:
        fail(f"--top-layer {top_layer} is not a metal layer")
    top = int(match.group(1))
    upper = set()
    net = None
    section = False
    for line in open(def_path):
        if line.startswith("NETS"):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1).replace("\\", "")
        for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", line):
            if int(layer) > top:
                upper.add(net)
        for via in re.findall(r"\)\s+(VIA(\d)\d\w*)", line):
            if int(via[1]) >= top:
                upper.add(net)
    if not section:
        fail(f"{def_path} has no NETS section")
    log(f"{len(upper)} nets wired above {top_layer}")
    return upper


def solve_problem(problem, patterns, cells, mapper, routed, locations, taken, args):
    """The fix of fewest spares, over every entry pin, that touches no net
    wired above the change's top layer, or the fewest such nets, then least
    new wire."""
    deadline = time.time() + args.seconds
    budget = 0
    fallback = None

    def upper_nets(fix):
        nets = set(fix.sources) | {routed.netlist.insts[fix.point[0]][fix.point[1]]}
        return sorted(net for net in nets if net in args.upper)

    def accept(fix, text):
        taken.update(spare.name for spare, _, _ in fix.used)
        log(text)
        fix.upper = upper_nets(fix)
        if fix.upper:
            log(f"fix {problem.name}/{problem.pin} touches nets wired above {args.top_layer}: {' '.join(fix.upper)}")
        return fix

    for budget in range(args.max_gates + 1):
        if fallback is not None:
            break
        for _ in range(4):
            values, target, mask = patterns.build(problem)
            groups = defaultdict(list)
            for net in sorted(problem.window):
                if not routed.is_constant(net):
                    groups[values[net]].append(net)
            signatures = list(groups)
            group_nets = [groups[signature] for signature in signatures]
            index = {signature: number for number, signature in enumerate(signatures)}

            candidates = []
            for point, path in problem.points:
                place = locations.get(point[0])
                interval = entry_interval(problem, point, path, routed, values, target, mask)
                if place is None or interval is None:
                    continue
                current = values[routed.netlist.insts[point[0]][point[1]]]
                if not interval[0] & ~current and not current & ~interval[1]:
                    continue

                # Nets behind the entry pin would close a loop.
                behind = {routed.netlist.insts[gate][routed.outputs(gate)[0]] for gate in path}
                usable = [[net for net in nets if net not in behind] for nets in group_nets]

                # Near nets feed a spare as they are, far ones through a
                # spare buffer, and complements through a spare inverter.
                sources = [(0, 0, LOW)]
                for number, signature in enumerate(signatures):
                    if not usable[number]:
                        continue
                    near = any(mapper.tappable(net, place) for net in usable[number])
                    sources.append((signature, 0, ("net", number)) if near else (signature, 1, ("buf", number)))
                    complement = ~signature & mask
                    if complement not in index or not any(mapper.tappable(net, place)
                                                          for net in usable[index[complement]]):
                        sources.append((complement, 1, ("inv", number)))

                # A fix of two spares or more keeps the entry pin's net on some input.
                current_node = ("net", index[current]) if current in index else None
                solver = Solver(list(cells.values()), sources, mask, deadline, current_node)
                for cost, node in solver.solve(*interval, budget, 2000 if budget <= 1 else 400):
                    fix = Fix(problem, point, node, cost)
                    fix.path = path
                    fix.usable = usable
                    candidates.append(fix)
                if solver.timed_out:
                    log(f"search for {problem.name}/{problem.pin} stopped at {args.seconds:.0f} s")
                    break

            mapped = []
            for fix in candidates:
                try:
                    mapped.append(mapper.map(fix, fix.usable, set(taken)))
                except LookupError:
                    continue
            mapped.sort(key=lambda fix: (len(upper_nets(fix)), fix.cost, len(fix.used), fix.pins, fix.wire,
                                         len(fix.sources), fix.text))
            failures = []
            held_back = False
            for fix in mapped:
                found = counterexample(fix, patterns, cells, routed)
                if found is None:
                    text = (f"fix {problem.name}/{problem.pin} at {fix.point[0]}/{fix.point[1]}: {fix.text}, "
                            f"{len(fix.used)} spares, about {microns(fix.wire)} um of new wire "
                            f"({len(mapped)} mapped fixes of {budget} spares, {len(failures)} failed on all patterns)")
                    if not upper_nets(fix):
                        return accept(fix, text)
                    if fallback is None:
                        fallback = (fix, text)
                    held_back = True
                    break
                failures.append(found)
            if held_back or not failures:
                break

            # Each fix that held on the search's patterns failed on the full
            # set, so the search is run again with some of those patterns.
            for number, places in failures[:32]:
                patterns.add(number, places)
            log(f"{len(failures)} fixes of {budget} spares for {problem.name}/{problem.pin} failed "
                f"on all patterns, searching again")
        if time.time() > deadline:
            break
    if fallback is not None:
        return accept(*fallback)
    return None


def write_summary(args, changed, fixes, touched, verified, used_spares, edits):
    lines = [f"changed {name}/{pin} on {count} of {args.rounds} x {PATTERNS} random patterns"
             for (name, pin), (count, _) in sorted(changed.items())]
    for fix in fixes:
        name, pin = fix.point
        lines.append(f"fix {fix.problem.name}/{fix.problem.pin} enters at {name}/{pin}: {fix.text}")
        for spare, gap, served in fix.used:
            lines.append(f"spare {spare.name} {spare.master} {microns(gap)} um from {served}")
        lines.append(f"new wire about {microns(fix.wire)} um")
        upper = getattr(fix, "upper", None)
        if upper is not None:
            lines.append(f"nets wired above {args.top_layer} that the fix touches: {' '.join(upper) or 'none'}")
    by_master = defaultdict(int)
    for spare in used_spares:
        by_master[spare.master] += 1
    lines.append("spares used " + ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())))

    classes = {"new": [], "tie": [], "gains": [], "loses": [], "moves": []}
    for net, how in sorted(touched.items()):
        if "new" in how:
            classes["new"].append(net)
        elif re.match(r"spare_\d{3}_low$", net):
            classes["tie"].append(net)
        else:
            classes["moves" if how == {"gains", "loses"} else how.pop()].append(net)
    lines.append(f"nets touched {len(touched)}: {len(classes['new'])} new, {len(classes['tie'])} tie nets lose pins, "
                 f"{len(classes['gains'])} gain a pin, {len(classes['loses'])} lose one, "
                 f"{len(classes['moves'])} lose one and gain another")
    for label, nets in classes.items():
        lines.extend(f"net {label} {net}" for net in nets)

    # Each spare drives one new net and each cluster's tie net loses pins.
    # Every other touched net is one that a spare input or an entry pin
    # takes or leaves.
    new_nets = set(classes["new"])
    taps = sum(1 for edit in edits
               if edit[0] == "metal_connect" and SPARE_NAME.match(edit[1]) and edit[3] not in new_nets)
    clusters = len({spare.cluster for spare in used_spares})
    bound = len(used_spares) + clusters + taps + len(fixes)
    lines.append(f"reroute bound {bound} = {len(used_spares)} spares + {clusters} clusters + {taps} spare inputs "
                 f"on existing nets + {len(fixes)} entry pins; {len(touched)} nets are rerouted")
    lines.append(f"verified {verified}")
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
