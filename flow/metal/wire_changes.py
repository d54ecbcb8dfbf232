#!/usr/bin/env python3
"""Shapes that a routed DEF changes against its base, by layer and by net."""

import argparse
import re
import sys
from collections import Counter

from held_wires import Def, DefError, Geometry, Net, Tech, read_list

SECTION = re.compile(r"^([A-Z]+) \d+ ;", re.M)


def net_shapes(definition, geometry, text, special):
    net = Net(text, f"{definition.path}: net {text.split(None, 2)[1]}")
    shapes = geometry.special(net, net.where) if special else geometry.regular(net, net.where)
    by_layer = Counter()
    for shape in shapes:
        if shape[0] == "wire":
            by_layer[(shape[1], shape[2])] += 1
        else:
            _, _, via, x, y = shape
            for layer in geometry.via_layers[via]:
                by_layer[(layer, (via, x, y))] += 1
    return by_layer


def compare(base, final, geometry, section_of, special, removed, added):
    old_spans = base.net_spans(section_of(base))
    new_spans = final.net_spans(section_of(final))
    changed = []
    for name in sorted(set(old_spans) | set(new_spans)):
        old_text = base.entry_text(old_spans[name]).strip() if name in old_spans else None
        new_text = final.entry_text(new_spans[name]).strip() if name in new_spans else None
        if old_text == new_text:
            continue
        old = net_shapes(base, geometry, old_text, special) if old_text else Counter()
        new = net_shapes(final, geometry, new_text, special) if new_text else Counter()
        if old == new:
            continue
        changed.append(name)
        for (layer, _), count in (old - new).items():
            removed[layer] += count
        for (layer, _), count in (new - old).items():
            added[layer] += count
    return changed


def outside_nets(definition):
    """Top-level sections other than the nets, by name."""
    text = definition.text
    text = text[:definition.nets.start] + text[definition.nets.end:]
    heads = [(match.start(), match.group(1)) for match in SECTION.finditer(text)]
    for keyword in ("ROW", "TRACKS", "GCELLGRID"):
        match = re.search(rf"^{keyword} ", text, re.M)
        if match:
            heads.append((match.start(), keyword))
    bounds = [(0, "HEADER")] + sorted(heads) + [(len(text), None)]
    return {name: text[start:following] for (start, name), (following, _) in zip(bounds, bounds[1:])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--nets", required=True, help="the nets that the change may reroute")
    parser.add_argument("--top-layer", required=True, help="highest routing layer of the change")
    arguments = parser.parse_args()

    try:
        base = Def(arguments.base)
        final = Def(arguments.final)
        tech = Tech(arguments.tech_lef, base.units)
        geometry = Geometry(tech, final)
        geometry.via_layers.update(Geometry(tech, base).via_layers)
        listed = set(read_list(arguments.nets, final.net_spans(final.nets)))
        removed = Counter()
        added = Counter()
        changed = compare(base, final, geometry, lambda d: d.nets, False, removed, added)
        if (base.special is None) != (final.special is None):
            raise DefError("only one DEF has special nets")
        special_changed = []
        if base.special is not None:
            special_changed = compare(base, final, geometry, lambda d: d.special, True, removed, added)
        old_sections = outside_nets(base)
        new_sections = outside_nets(final)
    except (DefError, ValueError, IndexError, StopIteration) as error:
        print(f"FAIL wire changes: {error}", file=sys.stderr)
        sys.exit(1)

    print(f"wire changes of {arguments.final} against {arguments.base}")
    print(f"{'layer':6} {'changed':8} {'removed':>8} {'added':>8}")
    layers = [layer for layer in tech.order if layer in tech.widths or layer in tech.cuts]
    for layer in layers:
        touched = "yes" if removed[layer] or added[layer] else "no"
        print(f"{layer:6} {touched:8} {removed[layer]:8d} {added[layer]:8d}")
    print(f"nets with changed wiring ({len(changed)}): {' '.join(changed)}")

    failures = []
    outside = sorted(set(changed) - listed) + special_changed
    if outside:
        failures.append(f"{len(outside)} nets outside the list changed: {' '.join(outside[:10])}")
    # Pins are on M1, so a change on any layers reaches down to M1.
    first = next(index for index, layer in enumerate(layers) if layer in tech.widths)
    allowed = []
    for layer in layers[first:]:
        allowed.append(layer)
        if layer == arguments.top_layer:
            break
    else:
        failures.append(f"no layer {arguments.top_layer} in the LEF")
    above = [layer for layer in layers if (removed[layer] or added[layer]) and layer not in allowed]
    if above:
        failures.append(f"layers above {arguments.top_layer} changed: {' '.join(above)}")
    for name in sorted(set(old_sections) | set(new_sections)):
        old, new = old_sections.get(name), new_sections.get(name)
        if old == new:
            continue
        if name == "VIAS" and old is not None and new is not None and vias_kept(old, new):
            print("vias: the route added definitions, every old one is kept")
            continue
        if name == "GROUPS" and old is not None and new is not None and groups_kept(old, new):
            print("groups: every group keeps its members and region, listed in another order")
            continue
        failures.append(f"section {name} changed")
    if failures:
        for failure in failures:
            print(f"FAIL wire changes: {failure}")
        sys.exit(1)
    print(f"wire changes: only listed nets changed, on {' '.join(allowed)} at most; other sections unchanged")


def vias_kept(old, new):
    def entries(text):
        return {line.split()[1]: line for line in re.findall(r"^\s*- [^;]*;", text, re.M)}
    old_entries, new_entries = entries(old), entries(new)
    return all(new_entries.get(name) == text for name, text in old_entries.items())


# A database read from DEF writes each group's members in another order.
def groups_kept(old, new):
    def entries(text):
        return {words[1]: sorted(words[2:]) for words in (entry.split() for entry in re.findall(r"^\s*- [^;]*;", text, re.M))}
    return entries(old) == entries(new)


if __name__ == "__main__":
    main()
