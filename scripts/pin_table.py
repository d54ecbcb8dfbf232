#!/usr/bin/env python3
"""Pin table of the top's final DEF, in reStructuredText, for the integration notes.

Fails on a pin of no interface, off the die edge or on another edge than the plan's."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")
EDGES = ("west", "north", "east", "south")
SUPPLIES = ("VDD", "VSS")


class TableError(Exception):
    pass


def interface(name):
    """Interface label of a top port and the edge that the plan gives it, or None."""
    bit = BIT.match(name)
    base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
    if base in ("cmp_in_data", "cmp_out_data"):
        direction, edge = ("in", "west") if base == "cmp_in_data" else ("out", "east")
        if index < 272:
            return f"compositor {direction}, ``{base}[271:0]``", edge
        side = base.replace("data", "side")
        return f"compositor {direction}, ``{base}[511:272]``, ``{side}``", edge
    if base in ("cmp_in_side", "cmp_out_side"):
        direction, edge = ("in", "west") if base == "cmp_in_side" else ("out", "east")
        return f"compositor {direction}, ``cmp_{direction}_data[511:272]``, ``{base}``", edge
    if base.startswith("fan_"):
        return "fan link, ``fan_*``", "west"
    if base.startswith("pix_"):
        return "pixel link, ``pix_*``", "east"
    if base.startswith("s_axi_"):
        return "AXI4-Lite, ``s_axi_*``", "north"
    if base in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
        return f"``{base}``", "north"
    if base in ("scan_in", "scan_out", "scan_en", "test_mode"):
        return "scan, ``scan_*``, ``test_mode``", "north"
    return None


def read_pins(path):
    """Die box and, for every pin, its ports as (layer, x, y, shape width, shape height) in database units."""
    if not Path(path).is_file():
        raise TableError(f"{path} not found")
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise TableError(f"{path} has no units, die area or PINS section")

    pins = defaultdict(list)
    name = None
    shapes = []
    for line in section.group(1).splitlines():
        start = PIN.match(line)
        if start:
            name, shapes = start.group(1), []
        layer = LAYER.search(line)
        if layer:
            x0, y0, x1, y1 = map(int, layer.group(2, 3, 4, 5))
            shapes.append((layer.group(1), x1 - x0, y1 - y0, (x0 + x1) / 2, (y0 + y1) / 2))
        location = LOCATION.search(line)
        if location and name:
            x, y = map(int, location.groups())
            for layer_name, width, height, dx, dy in shapes:
                pins[name].append((layer_name, x + dx, y + dy, width, height))
            shapes = []
    if not pins:
        raise TableError(f"{path} holds no placed pins")
    return int(units.group(1)), tuple(map(int, die.groups())), pins


def edge_of(x, y, die, reach):
    left, bottom, right, top = die
    for edge, distance in (("west", x - left), ("east", right - x), ("north", top - y), ("south", y - bottom)):
        if distance <= reach:
            return edge
    return None


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(units, die, pins):
    groups = defaultdict(list)
    faults = []
    for name, ports in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        found = interface(name)
        if found is None:
            faults.append(f"{name} belongs to no interface")
            continue
        label, planned = found
        for layer, x, y, _, _ in ports:
            edge = edge_of(x, y, die, units)
            if edge is None:
                faults.append(f"{name} is not on the die edge ({x / units:.3f}, {y / units:.3f})")
                continue
            if edge != planned:
                faults.append(f"{name} is on the {edge} edge, planned on the {planned}")
                continue
            along = y if edge in ("west", "east") else x
            groups[(label, edge)].append((layer, along / units, name))
    if faults:
        raise TableError("; ".join(faults))

    rows = []
    for (label, edge), found in groups.items():
        layers = sorted({layer for layer, _, _ in found}, key=lambda layer: int(layer.lstrip("M")))
        positions = [along for _, along, _ in found]
        names = {name for _, _, name in found}
        order = min(positions) if edge in ("north", "south") else -max(positions)
        rows.append((EDGES.index(edge), order,
                     [label, edge, ", ".join(layers), f"{min(positions):.3f}", f"{max(positions):.3f}", str(len(names))]))
    rows.sort(key=lambda row: row[:2])
    return [row[2] for row in rows]


def supply_rows(units, pins):
    rows = []
    for net in SUPPLIES:
        ports = pins.get(net)
        if not ports:
            raise TableError(f"no {net} pin")
        for layer in sorted({port[0] for port in ports}):
            shapes = [port for port in ports if port[0] == layer]
            vertical = all(height > width for _, _, _, width, height in shapes)
            centres = sorted(x if vertical else y for _, x, y, _, _ in shapes)
            steps = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            pitch = f"{steps[0] / units:.3f}" if len(steps) == 1 else "varies"
            width = min(min(w, h) for _, _, _, w, h in shapes)
            rows.append([net, layer, "vertical, x" if vertical else "horizontal, y", str(len(shapes)),
                         f"{width / units:.3f}", pitch, f"{centres[0] / units:.3f}", f"{centres[-1] / units:.3f}"])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/sutri_pfu/final.def")
    arguments = parser.parse_args()
    try:
        units, die, pins = read_pins(arguments.def_file)
        signals = signal_rows(units, die, pins)
        supplies = supply_rows(units, pins)
    except TableError as error:
        print(f"pin table: FAIL, {error}", file=sys.stderr)
        return 1

    print(rst_table(["Interface", "Edge", "Layers", "From (um)", "To (um)", "Pins"], signals))
    print()
    print(rst_table(["Net", "Layer", "Stripes", "Count", "Width (um)", "Pitch (um)", "First (um)", "Last (um)"],
                    supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
