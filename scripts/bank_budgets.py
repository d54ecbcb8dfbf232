#!/usr/bin/env python3
"""Worst flat-timing paths across the banks' bc_, cov_ and reset pins of two builds, side by side."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = (("bc_", "broadcast in"), ("cov_", "coverage out"), ("rst_n", "reset in"))
CHECKS = (("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold"))
LINE = re.compile(r"^(setup|hold)\s+(-?\d+\.\d+)\s+(\S+)\s+(\S+)\s+(u_bank\d/(\S+))$")


def worst_paths(folder):
    worst = {}
    for mode, corner, check in CHECKS:
        report = folder / f"{mode}_{corner}.rpt"
        if not report.is_file():
            raise SystemExit(f"FAIL {report} not found")
        for line in report.read_text().splitlines():
            match = LINE.match(line)
            if not match or match.group(1) != check:
                continue
            slack = float(match.group(2))
            pin = match.group(6)
            for prefix, _ in GROUPS:
                if pin.startswith(prefix):
                    key = (mode, corner, check, prefix)
                    if key not in worst or slack < worst[key][0]:
                        worst[key] = (slack, match.group(3), match.group(4), match.group(5))
    for mode, corner, check in CHECKS:
        for prefix, _ in GROUPS:
            if (mode, corner, check, prefix) not in worst:
                raise SystemExit(f"FAIL {folder}: no {check} path at {mode} {corner} crosses a bank's {prefix} pins")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="flat timing folder of the reference build")
    parser.add_argument("derivative", type=Path, help="flat timing folder of the build compared with it")
    arguments = parser.parse_args()
    reference = worst_paths(arguments.reference)
    derivative = worst_paths(arguments.derivative)
    print(f"{'pins':<14} {'mode':<6} {'check':<10} {'reference':>10} {'compared':>10}  worst path compared")
    for mode, corner, check in CHECKS:
        for prefix, name in GROUPS:
            key = (mode, corner, check, prefix)
            before = reference[key]
            after = derivative[key]
            print(f"{name:<14} {mode:<6} {check + ' ' + corner:<10} {before[0]:>+10.1f} {after[0]:>+10.1f}  "
                  f"{after[1]} to {after[2]} at {after[3]}")
    failing = [key for key, value in derivative.items() if value[0] < 0]
    print(f"bank budgets: {len(failing)} failing groups in {arguments.derivative}")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
