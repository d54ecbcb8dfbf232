#!/usr/bin/env python3
"""One file of the kit's cell models for gate-level runs, under the L, SL and R names."""

import os
import re
import sys
from pathlib import Path

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def main():
    if len(sys.argv) != 2:
        print("usage: cell_models.py OUTPUT")
        return 1
    target = Path(sys.argv[1])
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    files = [next(source.glob(f"asap7sc7p5t_{group}_RVT_*.v"), None) for group in GROUPS]
    files.append(source / "empty.v")
    if None in files or not files[-1].exists():
        print(f"FAIL cell models missing in {source}")
        return 1

    # The kit writes its models for the R cells alone, so each module is
    # copied under the L and SL names, while the primitives they use stay single.
    primitives, bodies = {}, []
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        bodies.append(re.sub(r"^primitive\s.*?^endprimitive", "", text, flags=re.M | re.S))
    text = "\n".join(primitives.values()) + "\n"
    for vt in ("R", "L", "SL"):
        for body in bodies:
            text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", body) + "\n"

    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_suffix(".tmp")
    partial.write_text(text)
    partial.rename(target)
    print(f"cell models: {len(re.findall(r'^module ', text, flags=re.M))} modules in {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
