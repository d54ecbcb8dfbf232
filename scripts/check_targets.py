#!/usr/bin/env python3
"""Targets read from the final netlists and the sign-off reports: the SLVT share and the summed IR drop."""

import argparse
import json
import re
import sys
from pathlib import Path

KIT_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class CheckError(Exception):
    pass


def netlist_cells(path):
    """Logic cells by name, and instances of other modules (hardened blocks)."""
    if not Path(path).is_file():
        raise CheckError(f"{path} not found")
    text = Path(path).read_text()
    cells, blocks = {}, {}
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        if KIT_CELL.search(cell):
            if not PHYSICAL.match(cell):
                cells[cell] = cells.get(cell, 0) + 1
        else:
            blocks[cell] = blocks.get(cell, 0) + 1
    if not cells:
        raise CheckError(f"{path} holds no kit cell")
    return cells, blocks


def slvt(cells):
    total = sum(cells.values())
    return sum(count for cell, count in cells.items() if cell.endswith("_SL")), total


def check_vt(arguments):
    faults = []
    counted = {}
    for entry in arguments.netlists:
        level, path = entry.split("=", 1)
        try:
            counted[level] = netlist_cells(path)
        except CheckError as error:
            faults.append(f"{level}: {error}")
            continue
        low, total = slvt(counted[level][0])
        share = 100.0 * low / total
        print(f"vt {level}: {low} of {total} cells SLVT, {share:.1f}% (at most {arguments.limit:.0f}%)")
        if share > arguments.limit:
            faults.append(f"{level}: SLVT share {share:.1f}% over {arguments.limit:.0f}%")

    # Over all levels each partition counts once for every instance that the
    # top's netlist holds.
    top = arguments.top
    if top in counted:
        low, total = slvt(counted[top][0])
        for block, copies in counted[top][1].items():
            if block not in counted:
                if block.startswith("fakeregfile"):
                    continue
                faults.append(f"the top holds {copies} of {block}, whose netlist was not given")
                continue
            block_low, block_total = slvt(counted[block][0])
            low += copies * block_low
            total += copies * block_total
            print(f"vt all levels: {block} counted {copies} times")
        share = 100.0 * low / total
        print(f"vt all levels: {low} of {total} cells SLVT, {share:.1f}% (at most {arguments.limit:.0f}%)")
        if share > arguments.limit:
            faults.append(f"all levels: SLVT share {share:.1f}% over {arguments.limit:.0f}%")
    else:
        faults.append(f"all levels: the top's netlist ({top}) was not read, so the share over all levels is unknown")
    return faults


def rail_drops(path, level):
    """Drop per supply net, in percent of the supply, from a sign-off report's ir check."""
    if not Path(path).is_file():
        raise CheckError(f"{path} not found")
    report = json.loads(Path(path).read_text())
    if report.get("top") != level:
        raise CheckError(f"{path} is a report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise CheckError(f"{path}: {name} has no figure: {item.get('text', '')}")
        drops[name[len("drop/"):]] = float(value.group(1))
    if not drops:
        raise CheckError(f"{path}: the ir check gave no drop ({check.get('status')}: "
                         + "; ".join(item.get("text", "") for item in check.get("items", []))[:300] + ")")
    return drops


def check_ir(arguments):
    faults = []
    reports = {}
    for entry in arguments.reports:
        level, path = entry.split("=", 1)
        try:
            reports[level] = rail_drops(path, level)
        except CheckError as error:
            faults.append(f"{level}: {error}")
            continue
        for rail, drop in sorted(reports[level].items()):
            print(f"ir {level} {rail}: {drop:.3f}%")
    top = arguments.top
    if top not in reports:
        faults.append(f"the top's drop is not known, so no sum can be formed")
        return faults
    for level, drops in reports.items():
        if level == top:
            continue
        if set(drops) != set(reports[top]):
            faults.append(f"{level} has rails {sorted(drops)}, the top {sorted(reports[top])}")
            continue
        for rail in sorted(drops):
            total = drops[rail] + reports[top][rail]
            print(f"ir {level} + {top} {rail}: {total:.3f}% (at most {arguments.limit:.1f}%)")
            if total > arguments.limit:
                faults.append(f"{level} + {top} {rail}: {total:.3f}% over {arguments.limit:.1f}%")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    vt = commands.add_parser("vt", help="SLVT share of each level and of all levels")
    vt.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    vt.add_argument("--top", default="sutri_pfu")
    vt.add_argument("--limit", type=float, default=35.0)
    ir = commands.add_parser("ir", help="IR drop of each partition plus the top's, per rail")
    ir.add_argument("reports", nargs="+", metavar="LEVEL=REPORT")
    ir.add_argument("--top", default="sutri_pfu")
    ir.add_argument("--limit", type=float, default=3.0)
    arguments = parser.parse_args()

    faults = check_vt(arguments) if arguments.command == "vt" else check_ir(arguments)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"{arguments.command}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
