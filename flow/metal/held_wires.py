#!/usr/bin/env python3
"""Scratch DEF with every other net held as special wiring, and the splice back."""

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal

# OpenROAD's detailed router extends both ends of a special wire without a
# shape type by half its width, so every held wire gets one.
SHAPE = "COREWIRE"
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}
WINDOW_MARGIN_UM = Decimal("0.2")
TOKEN = re.compile(r"\S+")
STATEMENT_END = re.compile(r"(?<!\S);(?!\S)")


class DefError(Exception):
    pass


def fail(message):
    print(f"FAIL held wires: {message}", file=sys.stderr)
    sys.exit(1)


# technology LEF

class Tech:
    def __init__(self, path, units):
        self.widths = {}
        self.via_layers = {}
        self.via_rects = {}
        self.cuts = set()
        self.order = []
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(str(error))
        text = re.sub(r"#[^\n\"]*(?=\n)", "", text)
        tokens = re.findall(r'"[^"]*"|\S+', text)
        i = 0
        while i < len(tokens) - 2:
            word = tokens[i]
            if word == "LAYER":
                i = self.read_layer(tokens, i + 1, units)
            elif word == "VIA":
                i = self.read_via(tokens, i + 1, units)
            elif word in ("PROPERTYDEFINITIONS", "UNITS"):
                i = tokens.index(word, i + 1) + 1
            elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                i = skip_block(tokens, i + 1)
            else:
                i += 1
        if not self.widths:
            raise DefError(f"{path}: no routing layers")

    def read_layer(self, tokens, i, units):
        name = tokens[i]
        self.order.append(name)
        kind = width = None
        statement = []
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == ";":
                if len(statement) == 2 and statement[0] == "WIDTH":
                    width = to_dbu(statement[1], units)
                elif len(statement) == 2 and statement[0] == "TYPE":
                    kind = statement[1]
                statement = []
            else:
                statement.append(tokens[i])
            i += 1
        if kind == "CUT":
            self.cuts.add(name)
        if kind == "ROUTING":
            if width is None:
                raise DefError(f"routing layer {name} has no WIDTH")
            self.widths[name] = width
        return i + 2

    def read_via(self, tokens, i, units):
        name = tokens[i]
        layers = []
        rects = {}
        i += 1
        while not (tokens[i] == "END" and tokens[i + 1] == name):
            if tokens[i] == "LAYER":
                layers.append(tokens[i + 1])
            elif tokens[i] == "RECT" and layers:
                rects.setdefault(layers[-1], []).append(tuple(to_dbu(value, units) for value in tokens[i + 1:i + 5]))
            i += 1
        self.via_layers[name] = layers
        self.via_rects[name] = rects
        return i + 2


def skip_block(tokens, i):
    name = tokens[i]
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        i += 1
    return i + 2


def to_dbu(value, units):
    dbu = Decimal(value) * units
    if dbu != dbu.to_integral_value():
        raise DefError(f"{value} um is off the {units} grid")
    return int(dbu)


# DEF sections and statements

class Def:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise DefError(str(error))
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise DefError(f"{path}: no UNITS")
        self.units = int(units.group(1))
        self.nets = self.section("NETS")
        self.special = self.section("SPECIALNETS", required=False)
        self.vias = self.section("VIAS", required=False)
        self.rules = self.section("NONDEFAULTRULES", required=False)
        self.blockages = self.section("BLOCKAGES", required=False)

    def section(self, name, required=True):
        head = re.search(rf"^{name} (\d+) ;[ \t]*\n", self.text, re.M)
        if not head:
            if required:
                raise DefError(f"{self.path}: no {name} section")
            return None
        end = re.compile(rf"^END {name}\b", re.M).search(self.text, head.end())
        if not end:
            raise DefError(f"{self.path}: {name} has no END")
        body = (head.end(), end.start())
        entries = statements(self.text, body[0], body[1])
        if len(entries) != int(head.group(1)):
            raise DefError(f"{self.path}: {name} says {head.group(1)} entries and holds {len(entries)}")
        return Section(head.start(), head.end(), body[1], entries)

    def entry_text(self, span):
        return self.text[span[0]:span[1]]

    def net_spans(self, section):
        found = {}
        for span in section.entries:
            head = self.text[span[0]:min(span[1], span[0] + 4096)].split(None, 2)
            if len(head) < 2 or head[0] != "-":
                raise DefError(f"{self.path}: entry without a name at offset {span[0]}")
            if head[1] in found:
                raise DefError(f"{self.path}: net {head[1]} appears twice")
            found[head[1]] = span
        return found

    def via_definitions(self):
        found = {}
        if self.vias is None:
            return found
        for span in self.vias.entries:
            tokens = self.entry_text(span).split()
            layers = []
            for i, word in enumerate(tokens):
                if word == "LAYERS":
                    layers = tokens[i + 1:i + 4]
                elif word == "RECT" and tokens[i + 1] not in layers:
                    layers.append(tokens[i + 1])
            found[tokens[1]] = (layers, " ".join(tokens))
        return found

    def rule_widths(self):
        widths = {}
        if self.rules is None:
            return widths
        for span in self.rules.entries:
            tokens = self.entry_text(span).split()
            rule = widths.setdefault(tokens[1], {})
            layer = None
            for i, word in enumerate(tokens[:-1]):
                if tokens[i - 1] == "+":
                    layer = tokens[i + 1] if word == "LAYER" else None
                elif layer and word == "WIDTH":
                    rule.setdefault(layer, [None, None])[0] = int(tokens[i + 1])
                elif layer and word == "WIREEXT":
                    rule.setdefault(layer, [None, None])[1] = int(tokens[i + 1])
        return widths


class Section:
    def __init__(self, start, body, end, entries):
        self.start = start
        self.body = body
        self.end = end
        self.entries = entries


def statements(text, start, end):
    spans = []
    position = start
    for match in STATEMENT_END.finditer(text, start, end):
        spans.append((position, match.end()))
        position = match.end()
    if text[position:end].strip():
        raise DefError(f"statement without ';' at offset {position}")
    return spans


# one net entry

class Net:
    def __init__(self, text, where):
        self.where = where
        self.tokens = [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(text)]
        words = [token[0] for token in self.tokens]
        if len(words) < 3 or words[0] != "-" or words[-1] != ";":
            raise DefError(f"{where}: not a net entry")
        self.name = words[1]
        self.connections = []
        self.options = []
        self.wiring = []
        i = 2
        while words[i] == "(":
            close = words.index(")", i)
            if close != i + 3:
                raise DefError(f"{where}: connection {' '.join(words[i:close + 1])} is not ( inst pin )")
            self.connections.append((words[i + 1], words[i + 2]))
            i = close + 1
        while words[i] != ";":
            if words[i] != "+":
                raise DefError(f"{where}: unexpected '{words[i]}'")
            keyword = words[i + 1]
            following = next(j for j in range(i + 2, len(words)) if words[j] == ";"
                             or words[j] == "+" and words[j + 1] not in PATH_OPTIONS)
            if keyword in WIRING:
                self.wiring.append((i, following))
            elif keyword in NET_OPTIONS:
                self.options.append((keyword, words[i + 2:following]))
            else:
                raise DefError(f"{where}: net option + {keyword} is not handled")
            i = following

    def option(self, keyword):
        for name, values in self.options:
            if name == keyword:
                return values[0]
        return None

    def wiring_spans(self):
        return [(self.tokens[first][1], self.tokens[last][1]) for first, last in self.wiring]

    def words(self, first, last):
        return [token[0] for token in self.tokens[first:last]]


def point(words, i, previous, where):
    if words[i + 3] == ")":
        values, close = words[i + 1:i + 3], i + 3
    elif words[i + 4] == ")":
        values, close = words[i + 1:i + 4], i + 4
    else:
        raise DefError(f"{where}: bad point at '{' '.join(words[i:i + 5])}'")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError(f"{where}: '*' in the first point")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return coordinates[0], coordinates[1], extension, close + 1


class Geometry:
    """Shapes of nets: wire rectangles by layer, via instances by name."""

    def __init__(self, tech, definition):
        self.tech = tech
        self.rules = definition.rule_widths()
        self.via_layers = dict(tech.via_layers)
        for name, (layers, _) in definition.via_definitions().items():
            self.via_layers[name] = layers

    def metals(self, via, where):
        layers = self.via_layers.get(via)
        if layers is None:
            raise DefError(f"{where}: unknown via {via}")
        metals = [layer for layer in layers if layer in self.tech.widths]
        if len(metals) != 2:
            raise DefError(f"{where}: via {via} does not join two routing layers")
        return metals

    def width(self, layer, rule, taper_rule, where):
        if layer not in self.tech.widths:
            raise DefError(f"{where}: {layer} is not a routing layer")
        default = self.tech.widths[layer]
        name = taper_rule or rule
        if name is None:
            return default, default // 2
        if name not in self.rules:
            raise DefError(f"{where}: no rule {name}")
        width, extension = self.rules[name].get(layer, [None, None])
        width = default if width is None else width
        return width, width // 2 if extension is None else extension

    def regular(self, net, where):
        """Shapes of a net's regular wiring, as ('wire', layer, rect, axis) and ('via', layer, name, x, y)."""
        shapes = []
        rule = net.option("NONDEFAULTRULE")
        for first, last in net.wiring:
            words = net.words(first + 2, last)
            i = 0
            layer = None
            while i < len(words):
                if words[i] == "NEW" or i == 0:
                    i += 1 if words[i] == "NEW" else 0
                    layer = words[i]
                    i += 1
                    taper_rule = None
                    taper = False
                    if words[i] == "TAPER":
                        taper = True
                        i += 1
                    elif words[i] == "TAPERRULE":
                        taper_rule = words[i + 1]
                        i += 2
                    if words[i] in ("STYLE", "MASK"):
                        raise DefError(f"{where}: {words[i]} in wiring is not handled")
                    width, extension = self.width(layer, None if taper else rule, taper_rule, where)
                    previous = None
                    continue
                word = words[i]
                if word == "(":
                    x, y, ext, i = point(words, i, previous, where)
                    ext = extension if ext is None else ext
                    if previous is not None and previous[3] == "point":
                        shapes.append(segment(layer, previous, (x, y, ext), width, where))
                    previous = (x, y, ext, "point")
                elif word == "RECT":
                    if previous is None or words[i + 1] != "(" or words[i + 6] != ")":
                        raise DefError(f"{where}: bad RECT")
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[i + 2:i + 6])
                    x, y = previous[0], previous[1]
                    shapes.append(("wire", layer, (x + dx1, y + dy1, x + dx2, y + dy2), None))
                    previous = (x, y, previous[2], "rect")
                    i += 7
                elif word == "VIRTUAL":
                    x, y, _, i = point(words, i + 1, previous, where)
                    previous = (x, y, extension, "virtual")
                elif word in ("MASK", "STYLE"):
                    raise DefError(f"{where}: {word} in wiring is not handled")
                else:
                    if previous is None:
                        raise DefError(f"{where}: via {word} without a point")
                    metals = self.metals(word, where)
                    if layer not in metals:
                        raise DefError(f"{where}: via {word} does not touch {layer}")
                    shapes.append(("via", layer, word, previous[0], previous[1]))
                    layer = metals[1] if layer == metals[0] else metals[0]
                    width, extension = self.width(layer, rule, None, where)
                    previous = (previous[0], previous[1], extension, "point")
                    i += 1
                    if i < len(words) and words[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                        raise DefError(f"{where}: rotated via {word} is not handled")
        return shapes

    def special(self, net, where):
        """Shapes of special wiring, by the same tuples as regular()."""
        shapes = []
        for first, last in net.wiring:
            words = net.words(first + 1, last)
            if words[0] == "SHIELD":
                words = words[1:]
            i = 1
            while i < len(words):
                layer = words[i]
                width = int(words[i + 1])
                i += 2
                while i < len(words) and words[i] == "+":
                    if words[i + 1] != "SHAPE":
                        raise DefError(f"{where}: + {words[i + 1]} in special wiring is not handled")
                    i += 3
                previous = None
                while i < len(words) and words[i] != "NEW":
                    word = words[i]
                    if word == "(":
                        x, y, ext, i = point(words, i, previous, where)
                        if previous is not None:
                            shapes.append(flush_segment(layer, previous, (x, y, ext), width, where))
                        previous = (x, y, ext)
                    elif word in ("MASK", "STYLE", "DO", "RECT", "POLYGON"):
                        raise DefError(f"{where}: {word} in special wiring is not handled")
                    else:
                        if previous is None:
                            raise DefError(f"{where}: via {word} without a point")
                        metals = self.metals(word, where)
                        shapes.append(("via", layer, word, previous[0], previous[1]))
                        layer = metals[1] if layer == metals[0] else metals[0]
                        i += 1
                if i < len(words):
                    i += 1
        return shapes


def segment(layer, start, end, width, where):
    (x1, y1, e1, _), (x2, y2, e2) = start, end
    if width % 2:
        raise DefError(f"{where}: odd width {width} on {layer}")
    half = width // 2
    if (x1, y1) == (x2, y2):
        raise DefError(f"{where}: zero-length segment at ({x1} {y1}) on {layer}")
    if y1 == y2:
        (low, low_ext), (high, high_ext) = sorted([(x1, e1), (x2, e2)])
        return ("wire", layer, (low - low_ext, y1 - half, high + high_ext, y1 + half), "x")
    if x1 == x2:
        (low, low_ext), (high, high_ext) = sorted([(y1, e1), (y2, e2)])
        return ("wire", layer, (x1 - half, low - low_ext, x1 + half, high + high_ext), "y")
    raise DefError(f"{where}: diagonal segment on {layer}")


def flush_segment(layer, start, end, width, where):
    (x1, y1, e1), (x2, y2, e2) = start, end
    return segment(layer, (x1, y1, e1 or 0, None), (x2, y2, e2 or 0), width, where)


def special_statement(shape):
    """A held shape as one special wiring statement of exactly its rectangle."""
    if shape[0] == "via":
        _, layer, via, x, y = shape
        return f"{layer} 0 + SHAPE {SHAPE} ( {x} {y} ) {via}"
    _, layer, (x1, y1, x2, y2), axis = shape
    width_x, width_y = x2 - x1, y2 - y1
    if width_x <= 0 or width_y <= 0:
        raise DefError(f"empty rectangle on {layer}")
    if axis is None:
        if width_y % 2 == 0 and (width_x >= width_y or width_x % 2):
            axis = "x"
        else:
            axis = "y"
    # The shape goes in as a flush path, and a path's width is split in two
    # halves about its centre line, so the width must be even.
    if axis == "x":
        if width_y % 2:
            raise DefError(f"odd rectangle {x1} {y1} {x2} {y2} on {layer}")
        centre = (y1 + y2) // 2
        return f"{layer} {width_y} + SHAPE {SHAPE} ( {x1} {centre} ) ( {x2} {centre} )"
    if width_x % 2:
        raise DefError(f"odd rectangle {x1} {y1} {x2} {y2} on {layer}")
    centre = (x1 + x2) // 2
    return f"{layer} {width_x} + SHAPE {SHAPE} ( {centre} {y1} ) ( {centre} {y2} )"


# net list

def read_list(path, names):
    """Listed nets by their name in the DEF; the list may leave out the DEF's escapes."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise DefError(str(error))
    plain = {}
    for name in names:
        key = name.replace("\\", "")
        if key in plain:
            plain[key] = None
        else:
            plain[key] = name
    listed = []
    for number, line in enumerate(lines, 1):
        word = line.strip()
        if not word or word.startswith("#"):
            continue
        if len(word.split()) != 1:
            raise DefError(f"{path}:{number}: one net name a line")
        if word in names:
            listed.append(word)
            continue
        match = plain.get(word.replace("\\", ""))
        if match is None:
            raise DefError(f"{path}:{number}: no net {word}, or its name is ambiguous without escapes")
        listed.append(match)
    if not listed:
        raise DefError(f"{path}: no nets")
    if len(set(listed)) != len(listed):
        raise DefError(f"{path}: a net is listed twice")
    return listed


def connections(text, where):
    head = text.split(" + ", 1)[0] if " + " in text else text
    words = head.split()
    found = []
    i = 2
    while i < len(words) and words[i] == "(":
        if i + 3 >= len(words) or words[i + 3] != ")":
            raise DefError(f"{where}: connection is not ( inst pin )")
        found.append((words[i + 1], words[i + 2]))
        i += 4
    return Counter(found)


# pins and layers

def order_of(tech, layer):
    return tech.order.index(layer)


def highest_layer(geometry, net, where):
    """Highest routing layer that a net's wiring reaches, or None."""
    top = None
    for shape in geometry.regular(net, where):
        layers = [shape[1]] if shape[0] == "wire" else geometry.metals(shape[2], where)
        for layer in layers:
            if top is None or order_of(geometry.tech, layer) > order_of(geometry.tech, top):
                top = layer
    return top


def check_pins(patched, spans, listed, base_path):
    """Every net whose pins differ from the base must be listed, or its old
    wires would stay on a pin that another net now owns."""
    base = Def(base_path)
    base_spans = base.net_spans(base.nets)
    changed = 0
    missing = []
    for name in sorted(set(spans) | set(base_spans)):
        old = connections(base.entry_text(base_spans[name]), name) if name in base_spans else Counter()
        new = connections(patched.entry_text(spans[name]), name) if name in spans else Counter()
        if old != new:
            changed += 1
            if name not in listed:
                missing.append(name)
    if missing:
        raise DefError(f"{len(missing)} nets change pins against the base and are not listed, "
                       f"such as {' '.join(missing[:5])}")
    print(f"held wires: {changed} nets change pins against the base, all listed")


# scratch

def scratch(arguments):
    patched = Def(arguments.patched)
    tech = Tech(arguments.tech_lef, patched.units)
    geometry = Geometry(tech, patched)
    spans = patched.net_spans(patched.nets)
    listed = set(read_list(arguments.nets, spans))
    if arguments.base:
        check_pins(patched, spans, listed, arguments.base)

    held = []
    routed = []
    shape_count = 0
    kept_top = None
    for name, span in spans.items():
        text = patched.entry_text(span)
        net = Net(text, f"{patched.path}: net {name}")
        if name in listed:
            kept = text
            if arguments.strip:
                for start, end in reversed(net.wiring_spans()):
                    kept = kept[:start] + kept[end:]
                kept = re.sub(r"[ \t]*\n(\s*\n)+", "\n", kept)
            else:
                top = highest_layer(geometry, net, net.where)
                if top and (kept_top is None or order_of(tech, top) > order_of(tech, kept_top)):
                    kept_top = top
            routed.append("\n" + kept.strip("\n"))
            continue
        # Special nets take no rule, so a held clock net keeps its shapes but
        # not the double spacing of its rule against the new wires.
        shapes = geometry.regular(net, net.where)
        shape_count += len(shapes)
        use = net.option("USE") or "SIGNAL"
        header = " ".join(f"( {inst} {pin} )" for inst, pin in net.connections)
        lines = [f"\n    - {name} {header} + USE {use}"]
        for number, shape in enumerate(shapes):
            lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {special_statement(shape)}")
        lines[-1] += " ;"
        held.append("\n".join(lines))

    edits = []
    blocked = 0
    if arguments.top_layer and kept_top and order_of(tech, kept_top) > order_of(tech, arguments.top_layer):
        entries = upper_blockages(patched, geometry, spans, listed, arguments.top_layer, kept_top)
        blocked = len(entries)
        if patched.blockages is None:
            edits.append((patched.special.start if patched.special else patched.nets.start, None,
                          f"BLOCKAGES {len(entries)} ;\n" + "".join(entries) + "END BLOCKAGES\n"))
        else:
            section = patched.blockages
            edits.append((section.start, section.end,
                          f"BLOCKAGES {len(section.entries) + len(entries)} ;\n"
                          + patched.text[section.body:section.end].rstrip("\n") + "\n" + "".join(entries)))
    if patched.special is None:
        edits.append((patched.nets.start, None,
                       f"SPECIALNETS {len(held)} ;\n" + "".join(held).lstrip("\n") + "\nEND SPECIALNETS\n"))
    else:
        special = patched.special
        edits.append((special.start, special.end,
                      f"SPECIALNETS {len(special.entries) + len(held)} ;\n"
                      + patched.text[special.body:special.end].rstrip("\n") + "".join(held) + "\n"))
    edits.append((patched.nets.start, patched.nets.end,
                  f"NETS {len(routed)} ;\n" + "".join(routed).strip("\n") + "\n"))

    out = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1] is not None)):
        out.append(patched.text[position:start])
        out.append(replacement)
        position = start if end is None else end
    out.append(patched.text[position:])
    with open(arguments.scratch, "w") as handle:
        handle.write("".join(out))
    print(f"held wires: {len(held)} nets held with {shape_count} shapes, {len(routed)} nets to route")
    if blocked:
        print(f"held wires: {blocked} routing blockages above {arguments.top_layer} keep new wires off "
              f"the layers of the kept wiring")
    print(f"held wires: kept wiring reaches {kept_top or 'no layer'}")


def upper_blockages(patched, geometry, spans, listed, top_layer, kept_top):
    """Blockages over the die on the layers above the change, with a window
    around each kept wire and via of the listed nets there."""
    tech = geometry.tech
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", patched.text, re.M)
    if not die:
        raise DefError(f"{patched.path}: DIEAREA is not a rectangle")
    die = tuple(int(value) for value in die.groups())
    layers = tech.order[order_of(tech, top_layer) + 1:order_of(tech, kept_top) + 1]

    # A window leaves the kept shape clear of the blockage by 0.2 um. In
    # narrower windows the router met spacing and end-of-line rules at the
    # window's edge and routed the net anew without its upper wires.
    windows = {layer: [] for layer in layers}
    margin = int(WINDOW_MARGIN_UM * patched.units)

    def window(layer, rect):
        x1, y1, x2, y2 = rect
        windows[layer].append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))

    for name in listed:
        net = Net(patched.entry_text(spans[name]), f"{patched.path}: net {name}")
        for shape in geometry.regular(net, net.where):
            if shape[0] == "wire":
                if shape[1] in windows:
                    window(shape[1], shape[2])
                continue
            _, _, via, x, y = shape
            for layer in geometry.via_layers[via]:
                if layer not in windows:
                    continue
                rects = tech.via_rects.get(via, {}).get(layer)
                if not rects:
                    raise DefError(f"{net.where}: no shape of via {via} on {layer} in the LEF")
                for x1, y1, x2, y2 in rects:
                    window(layer, (x + x1, y + y1, x + x2, y + y2))
    entries = []
    for layer in layers:
        for x1, y1, x2, y2 in complement(die, windows[layer]):
            entries.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n")
    return entries


def complement(die, windows):
    """Rectangles that cover the die but for the windows, in horizontal slabs."""
    left, bottom, right, top = die
    clipped = [(max(x1, left), max(y1, bottom), min(x2, right), min(y2, top)) for x1, y1, x2, y2 in windows]
    clipped = [window for window in clipped if window[0] < window[2] and window[1] < window[3]]
    edges = sorted({bottom, top} | {window[1] for window in clipped} | {window[3] for window in clipped})
    rects = []
    for low, high in zip(edges, edges[1:]):
        spans_x = sorted((x1, x2) for x1, y1, x2, y2 in clipped if y1 < high and y2 > low)
        position = left
        for x1, x2 in spans_x:
            if x1 > position:
                rects.append((position, low, x1, high))
            position = max(position, x2)
        if position < right:
            rects.append((position, low, right, high))
    return rects


# splice

def splice(arguments):
    patched = Def(arguments.patched)
    source = Def(arguments.scratch)
    result = Def(arguments.routed)
    if not patched.units == source.units == result.units:
        raise DefError("the three DEFs differ in their units")
    tech = Tech(arguments.tech_lef, patched.units)
    spans = patched.net_spans(patched.nets)
    listed = read_list(arguments.nets, spans)

    # The router may not move a held wire, since the patched DEF keeps the
    # wire where it was and the new route would then short to it.
    held_count, moved = held_changes(source, result, tech)
    if moved:
        raise DefError(f"{len(moved)} held nets changed in the route, such as {' '.join(moved[:5])}")

    routed_spans = result.net_spans(result.nets)
    if set(routed_spans) != set(listed):
        extra = sorted(set(routed_spans) ^ set(listed))
        raise DefError(f"the routed scratch holds other regular nets than the list: {' '.join(extra[:5])}")

    source_vias = patched.via_definitions()
    routed_vias = result.via_definitions()
    used_vias = set()
    wires = Counter()
    vias = Counter()
    unrouted = []
    replacements = {}
    geometry = Geometry(tech, result)
    for name in listed:
        routed_text = result.entry_text(routed_spans[name])
        where = f"{result.path}: net {name}"
        routed_net = Net(routed_text, where)
        patched_text = patched.entry_text(spans[name])
        patched_net = Net(patched_text, f"{patched.path}: net {name}")
        if Counter(routed_net.connections) != Counter(patched_net.connections):
            raise DefError(f"net {name} has other pins in the routed scratch")
        for shape in geometry.regular(routed_net, where):
            if shape[0] == "via":
                used_vias.add(shape[2])
                vias[shape[2]] += 1
            else:
                wires[shape[1]] += 1
        wiring = [routed_text[start:end].strip() for start, end in routed_net.wiring_spans()]
        if not wiring and len(routed_net.connections) > 1:
            unrouted.append(name)
        kept = patched_text
        for start, end in reversed(patched_net.wiring_spans()):
            kept = kept[:start] + kept[end:]
        kept = re.sub(r"\s*;$", "", kept.rstrip())
        replacements[spans[name]] = kept + "".join(f"\n      {part}" for part in wiring) + " ;"
    if unrouted:
        raise DefError(f"{len(unrouted)} listed nets have no wires after routing: {' '.join(unrouted[:5])}")

    added_vias = []
    for via in sorted(used_vias):
        if via in tech.via_layers:
            continue
        if via not in routed_vias:
            raise DefError(f"via {via} is neither in the LEF nor in the routed scratch")
        if via in source_vias:
            if source_vias[via][1] != routed_vias[via][1]:
                raise DefError(f"via {via} has another definition in the routed scratch")
            continue
        added_vias.append(result.entry_text(result.vias.entries[list(routed_vias).index(via)]).strip("\n"))

    text = patched.text
    out = []
    position = 0
    if added_vias:
        if patched.vias is None:
            raise DefError("the patched DEF has no VIAS section for the router's new vias")
        section = patched.vias
        out.append(text[:section.start])
        out.append(f"VIAS {len(section.entries) + len(added_vias)} ;\n")
        out.append(text[section.body:section.end].rstrip("\n") + "\n" + "\n".join(added_vias) + "\n")
        position = section.end
    for span in sorted(replacements):
        out.append(text[position:span[0]])
        leading = text[span[0]:span[1]]
        out.append(leading[:len(leading) - len(leading.lstrip())])
        out.append(replacements[span].lstrip())
        position = span[1]
    out.append(text[position:])
    with open(arguments.output, "w") as handle:
        handle.write("".join(out))

    print(f"held wires: {len(listed)} nets spliced, {len(added_vias)} vias added, "
          f"{held_count} special nets unchanged by the route")
    print("held wires: wiring of the listed nets: "
          + " ".join(f"{layer} {wires[layer]}" for layer in tech.order if layer in wires) + ", "
          + " ".join(f"{via} {vias[via]}" for via in sorted(vias)))


def held_entries(definition):
    entries = {}
    if definition.special is not None:
        for span in definition.special.entries:
            text = definition.entry_text(span).strip()
            entries[text.split(None, 2)[1]] = text
    return entries


def held_changes(source, result, tech):
    """Held nets whose shapes differ between the scratch and its route."""
    before = held_entries(source)
    after = held_entries(result)
    if set(before) != set(after):
        differ = sorted(set(before) ^ set(after))
        raise DefError(f"special nets differ after routing: {' '.join(differ[:5])}")
    changed = []
    source_geometry = Geometry(tech, source)
    result_geometry = Geometry(tech, result)
    for name, text in before.items():
        if after[name] == text:
            continue
        old = Net(text, f"{source.path}: special net {name}")
        new = Net(after[name], f"{result.path}: special net {name}")
        if sorted(source_geometry.special(old, old.where)) != sorted(result_geometry.special(new, new.where)):
            changed.append(name)
    return len(before), changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("scratch", help="the DEF that the router reads")
    make.add_argument("patched")
    make.add_argument("nets")
    make.add_argument("scratch")
    make.add_argument("--tech-lef", required=True)
    make.add_argument("--strip", action="store_true", help="route the listed nets without their old wiring")
    make.add_argument("--top-layer", help="top layer of the change; layers above it up to the kept wiring are blocked")
    make.add_argument("--base", help="base DEF; every net whose pins differ from it must be listed")
    join = commands.add_parser("splice", help="the listed nets' wiring into the patched DEF")
    join.add_argument("patched")
    join.add_argument("nets")
    join.add_argument("scratch")
    join.add_argument("routed")
    join.add_argument("output")
    join.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()
    try:
        {"scratch": scratch, "splice": splice}[arguments.command](arguments)
    except (DefError, ValueError, IndexError, StopIteration) as error:
        fail(f"{type(error).__name__}: {error}" if not isinstance(error, DefError) else str(error))


if __name__ == "__main__":
    main()
