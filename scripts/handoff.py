#!/usr/bin/env python3
"""Fills the hand-off folder from the build as the hand-off list names it, and checks it."""

import argparse
import filecmp
import shutil
import sys
from pathlib import Path


def read_list(path):
    entries = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split(None, 2)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 3:
            faults.append(f"{path}:{number}: needs the hand-off file, its source and what made it")
            continue
        target, source, _ = words
        if target in entries:
            faults.append(f"{path}:{number}: {target} is listed twice")
        entries[target] = source
    return entries, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("list", help="the hand-off list")
    parser.add_argument("build", help="the build folder, which the sources count from")
    parser.add_argument("handoff", help="the hand-off folder")
    arguments = parser.parse_args()

    entries, faults = read_list(arguments.list)
    build = Path(arguments.build)
    handoff = Path(arguments.handoff)
    copied = 0
    for target, source in entries.items():
        source_path = build / source
        target_path = handoff / target
        if not source_path.is_file() or source_path.stat().st_size == 0:
            state = "missing" if not source_path.is_file() else "empty"
            faults.append(f"{target}: {source_path} is {state}")
            continue
        if target_path.is_file() and filecmp.cmp(source_path, target_path, shallow=True):
            continue
        target_path.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source_path, target_path)
        copied += 1

    # The folder must hold exactly the listed files, so a file left from an
    # older list or put in by hand stops the hand-off.
    held = {str(path.relative_to(handoff)) for path in handoff.rglob("*") if path.is_file()}
    for target in sorted(held - set(entries)):
        faults.append(f"{target}: in {handoff} but not listed in {arguments.list}")
    for target in sorted(set(entries) - held):
        if not any(fault.startswith(f"{target}:") for fault in faults):
            faults.append(f"{target}: not in {handoff}")
    for target in sorted(held & set(entries)):
        if (handoff / target).stat().st_size == 0:
            faults.append(f"{target}: empty in {handoff}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"handoff: {len(entries)} files listed, {copied} copied, {len(held)} held, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
