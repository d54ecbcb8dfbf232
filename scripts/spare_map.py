#!/usr/bin/env python3
"""Spare cells of routed levels: counts by kind, the map of clusters, and a picture.

Usage: spare_map.py LEVEL=FINAL.def... --lef LEF... [--map OUT.csv] [--png OUT.png LEVEL]

Spares are the cells named spare_<cluster>_<kind>. A spare gate counts as
used when one of its inputs is no longer on its cluster's tie net, and a
spare flop when its D input is not.
"""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


def fail(message):
    sys.exit(f"FAIL spare map: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = None
    components = {}
    pins = defaultdict(dict)
    section = None
    statement = ""
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = component.match(line)
            if match:
                name, master, x, y = match.groups()
                components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
        elif section == "nets":
            statement += line
            if ";" in line:
                match = re.match(r"\s*-\s+(\S+)(.*?)(\+|;)", statement, re.S)
                if match:
                    net = match.group(1).replace("\\", "")
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                        inst = inst.replace("\\", "")
                        if inst.startswith("spare_"):
                            pins[inst][pin] = net
                statement = ""
    if units is None or not components:
        fail(f"{path} has no units or components")
    return components, pins


def spares_of(components, pins):
    clusters = defaultdict(dict)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = (name, master, x, y)
    if not clusters:
        fail("no spare cells")
    rows = []
    for cluster, cells in sorted(clusters.items()):
        tie = f"spare_{cluster:03d}_low"
        for kind, (name, master, x, y) in sorted(cells.items()):
            if kind == "tie":
                continue
            inputs = {pin: net for pin, net in pins.get(name, {}).items()
                      if pin not in ("Y", "QN", "CON", "SN")}
            checked = {"D": inputs.get("D")} if kind == "flop" else inputs
            used = any(net != tie for net in checked.values()) or not checked
            rows.append({"cluster": cluster, "kind": kind, "cell": name, "master": master,
                         "x_um": round(x, 3), "y_um": round(y, 3), "used": int(used)})
    return rows


def picture(components, sizes, rows, out):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["block", "cell", "spare", "used"], 1)}
    spare_names = {row["cell"]: row["used"] for row in rows}
    for name, (master, x, y) in components.items():
        if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        if name in spare_names:
            layer = layers["used" if spare_names[name] else "spare"]
            # a spare is drawn larger than it is, so a cluster shows at the scale of the die
            box = db.DBox(x - 1.0, y - 1.0, x + width + 1.0, y + height + 1.0)
        elif width > 5 and height > 5:
            layer, box = layers["block"], db.DBox(x, y, x + width, y + height)
        else:
            layer, box = layers["cell"], db.DBox(x, y, x + width, y + height)
        top.shapes(layer).insert(box)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {"block": 0xd8e4f0, "cell": 0xb0b0b0, "spare": 0x1060e0, "used": 0xe02020}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        name = ["block", "cell", "spare", "used"][properties.source_layer - 1]
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    view.save_image(out, 1600, 800)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", help="LEVEL=FINAL.def")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map")
    parser.add_argument("--png", nargs=2, metavar=("OUT", "LEVEL"))
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    everything = []
    pictures = {}
    print(f"{'level':<22} {'clusters':>8} {'cells':>6} {'used':>5}  kinds")
    for item in args.levels:
        level, path = item.split("=", 1)
        components, pins = read_def(path)
        rows = spares_of(components, pins)
        kinds = Counter(row["kind"] for row in rows)
        clusters = len({row["cluster"] for row in rows})
        used = sum(row["used"] for row in rows)
        area = sum(sizes[row["master"]][0] * sizes[row["master"]][1] for row in rows if row["master"] in sizes)
        print(f"{level:<22} {clusters:>8} {len(rows) + clusters:>6} {used:>5}  "
              + " ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
              + f"  (ties {clusters}, spare area {area:.1f} um2)")
        for row in rows:
            everything.append({"level": level, **row})
        pictures[level] = (components, rows)
    if args.map:
        with open(args.map, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(everything[0].keys()))
            writer.writeheader()
            writer.writerows(everything)
    if args.png:
        out, level = args.png
        if level not in pictures:
            fail(f"no level {level} for the picture")
        picture(pictures[level][0], sizes, pictures[level][1], out)


if __name__ == "__main__":
    main()
