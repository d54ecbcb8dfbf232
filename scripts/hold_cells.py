#!/usr/bin/env python3
"""Hold cells in final netlists, and how many of them delay a scan input.

The layout's hold repair names its cells hold<N>. Cells count without taps
and fill. A hold cell counts as a scan cell when the chain of buffers that
it starts ends only on flop SI pins, passing through any lock-up latches.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def count(path):
    text = open(path).read()
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        sys.exit(f"FAIL hold cells: no module in {path}")
    cells = {}
    loads = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        sys.exit(f"FAIL hold cells: no instances in {path}")

    def is_buffer(name):
        master = cells[name][0]
        return master.startswith(("BUF", "HB")) or re.match(r"\\?hold\d", name)

    def is_latch(name):
        return cells[name][0].startswith(("DLL", "DHL"))

    hold = [name for name in cells if re.match(r"\\?hold\d+$", name)]
    scan = 0
    for name in hold:
        ends = set()
        stack = [cells[name][1].get("Y", "")]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = loads.get(net, [])
            if not sinks:
                ends.add("port")
            for sink, pin in sinks:
                if is_buffer(sink):
                    stack.append(cells[sink][1].get("Y", ""))
                elif is_latch(sink) and pin == "D":
                    stack.append(cells[sink][1].get("Q", ""))
                else:
                    ends.add(pin)
        if ends == {"SI"}:
            scan += 1
    return len(cells), len(hold), scan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="LABEL=NETLIST")
    args = parser.parse_args()
    print(f"{'level':<24} {'cells':>8} {'hold cells':>11} {'on scan inputs':>15}")
    for item in args.netlists:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"FAIL hold cells: give LABEL=NETLIST, not {item}")
        total, hold, scan = count(path)
        print(f"{label:<24} {total:>8} {hold:>11} {scan:>15}")


if __name__ == "__main__":
    main()
