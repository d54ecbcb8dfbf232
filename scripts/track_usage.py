#!/usr/bin/env python3
"""Routing track usage of a routed top in the places where metal changes route.

Usage: track_usage.py FINAL.def TECH.lef PARTITION.lef... [--tile UM] [--out FILE]

For each region, found from the DEF's placed partitions and cells, and each
routing layer, the usage is the wire length that runs along the layer's
direction inside the region, signal and supply wires alike, divided by the
track length that the layer's tracks give there. Regions are cut into tiles
of --tile microns, and the mean and the fullest tile are printed.
"""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    sys.exit(f"FAIL track usage: {message}")


def read_lef(paths):
    direction, width, sizes = {}, {}, {}
    for path in paths:
        layer = macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and macro is None:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer:
                direction[layer] = words[1]
            elif words[0] == "WIDTH" and layer and layer not in width:
                width[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return direction, width, sizes


def read_def(path, width):
    """Placed components and every wire segment as (layer, x1, y1, x2, y2, width) in microns."""
    units = None
    tracks = defaultdict(list)
    components = {}
    segments = []
    section = None
    net_text = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("TRACKS"):
            words = line.split()
            tracks[words[-2]].append((words[1], int(words[2]), int(words[4]), int(words[6])))
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith(("NETS", "SPECIALNETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            if section in ("NETS", "SPECIALNETS"):
                segments.extend(parse_wiring("".join(net_text), section, width, units))
                net_text = []
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
        elif section in ("NETS", "SPECIALNETS"):
            net_text.append(line)
    if units is None or not components or not segments:
        fail(f"{path} has no units, components or wires")
    return units, tracks, components, segments


def parse_wiring(text, section, width, units):
    segments = []
    for statement in text.split(";"):
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
            words = part.split()
            if not words or words[0] not in LAYERS:
                continue
            layer = words[0]
            wire_width = width.get(layer, 0.0)
            rest = words[1:]
            if section == "SPECIALNETS" and rest and re.match(r"^\d+$", rest[0]):
                wire_width = int(rest[0]) / units
                rest = rest[1:]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", " ".join(rest))
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px) / units
                y = y if py == "*" else int(py) / units
                if previous is not None:
                    segments.append((layer, previous[0], previous[1], x, y, wire_width))
                previous = (x, y)
    return segments


def track_pitch(tracks, layer, direction):
    # horizontal wires run on the Y tracks, vertical ones on the X tracks
    axis = "Y" if direction == "HORIZONTAL" else "X"
    entries = [entry for entry in tracks.get(layer, []) if entry[0] == axis]
    if not entries:
        fail(f"no {axis} tracks on {layer}")
    return entries


def tracks_in(entries, low, high, units):
    count = 0
    for _, start, number, step in entries:
        first = max(0, int((low * units - start + step - 1) // step))
        last = min(number - 1, int((high * units - start) // step))
        count += max(0, last - first + 1)
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--tile", type=float, default=5.7)
    parser.add_argument("--out")
    args = parser.parse_args()

    direction, width, sizes = read_lef(args.lefs)
    units, tracks, components, segments = read_def(args.def_file, width)

    def box_of(name):
        if name not in components:
            fail(f"no component {name}")
        master, x, y = components[name]
        if master not in sizes:
            fail(f"no LEF size for {master}")
        return (x, y, x + sizes[master][0], y + sizes[master][1])

    bank0, bank2 = box_of("u_bank0"), box_of("u_bank2")

    def cells_box(pattern):
        points = [(x, y) for name, (_, x, y) in components.items() if re.match(pattern, name)]
        if len(points) < 10:
            fail(f"only {len(points)} cells match {pattern}")
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        pick = lambda values, share: values[int(share * (len(values) - 1))]
        return (pick(xs, 0.05), pick(ys, 0.05), pick(xs, 0.95), pick(ys, 0.95))

    regions = {
        "configuration registers": cells_box(r"u_config\."),
        "counters": cells_box(r"u_counters\."),
        "row channel west mouth": (bank0[0] - 10.0, bank2[3], bank0[0] + 20.0, bank0[1]),
        "south bus turn": (0.0, bank2[1] - 8.0, bank2[0] + 10.0, bank2[1] + 4.0),
        "north bus turn": (0.0, bank0[3] - 4.0, bank0[0] + 10.0, bank0[3] + 8.0),
    }

    lines = []
    for region, (left, bottom, right, top) in regions.items():
        columns = max(1, int(round((right - left) / args.tile)))
        rows = max(1, int(round((top - bottom) / args.tile)))
        tile_w = (right - left) / columns
        tile_h = (top - bottom) / rows
        used = defaultdict(float)
        for layer, x1, y1, x2, y2, wire_width in segments:
            if layer not in LAYERS:
                continue
            horizontal = direction[layer] == "HORIZONTAL"
            if horizontal and y1 != y2 or not horizontal and x1 != x2:
                continue
            lo, hi = sorted((x1, x2) if horizontal else (y1, y2))
            across = y1 if horizontal else x1
            pitch = track_pitch(tracks, layer, direction[layer])[0][3] / units
            share = max(1.0, wire_width / pitch) if wire_width > width[layer] * 1.5 else 1.0
            if horizontal:
                if not bottom <= across < top or hi <= left or lo >= right:
                    continue
                row = min(rows - 1, int((across - bottom) / tile_h))
                spans = [((column, row), left + column * tile_w, left + (column + 1) * tile_w)
                         for column in range(max(0, int((lo - left) / tile_w)), min(columns, int((hi - left) / tile_w) + 1))]
            else:
                if not left <= across < right or hi <= bottom or lo >= top:
                    continue
                column = min(columns - 1, int((across - left) / tile_w))
                spans = [((column, row), bottom + row * tile_h, bottom + (row + 1) * tile_h)
                         for row in range(max(0, int((lo - bottom) / tile_h)), min(rows, int((hi - bottom) / tile_h) + 1))]
            for (column, row), a, b in spans:
                length = min(hi, b) - max(lo, a)
                if length > 0:
                    used[(layer, column, row)] += length * share
        lines.append(f"region {region}: ({left:.1f}, {bottom:.1f}) to ({right:.1f}, {top:.1f}) um, "
                     f"{columns} x {rows} tiles of {tile_w:.1f} x {tile_h:.1f} um")
        totals = []
        for layer in LAYERS:
            entries = track_pitch(tracks, layer, direction[layer])
            usages = []
            for column in range(columns):
                for row in range(rows):
                    tl, tb = left + column * tile_w, bottom + row * tile_h
                    if direction[layer] == "HORIZONTAL":
                        capacity = tracks_in(entries, tb, tb + tile_h, units) * tile_w
                    else:
                        capacity = tracks_in(entries, tl, tl + tile_w, units) * tile_h
                    if capacity > 0:
                        usages.append(used[(layer, column, row)] / capacity)
            if not usages:
                fail(f"no tracks of {layer} in {region}")
            mean = 100 * sum(usages) / len(usages)
            totals.append(mean)
            lines.append(f"  {layer}: mean {mean:5.1f}%, fullest tile {100 * max(usages):5.1f}%")
        lines.append(f"  M2-M7: mean {sum(totals) / len(totals):5.1f}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
