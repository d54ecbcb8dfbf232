#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist, held to the chains that the netlist's structure gives."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
MAX_CHAIN = 400


def wrapper(module, chains):
    """scan_level: the level with both clocks on one pin, scan_en and
    test_mode at 1, resets released and every other input at 0."""
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "cfg_rst_n": "1'b1"}
    lines = [
        "module scan_level (",
        "  input  logic clk,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        f"  {module.name} u_level (",
    ]
    connections = []
    for port, kind in module.ports.items():
        if port in ("clk", "cfg_clk"):
            connections.append(f"    .{port} (clk)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif port in held:
            connections.append(f"    .{port} ({held[port]})")
        elif kind == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then its blocks'")
    parser.add_argument("--cells", required=True, help="models of the kit's cells")
    parser.add_argument("--macros", nargs="*", default=[], help="simulation models of the macros")
    parser.add_argument("--simulator", required=True, help="the simulator's command")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in [arguments.cells] + arguments.netlists + arguments.macros:
        if not Path(path).is_file():
            print(f"FAIL {arguments.level}: {path} not found")
            return 1

    # chains by structure
    try:
        modules = netlist.read(arguments.netlists)
        if arguments.level not in modules:
            raise netlist.NetlistError(f"no module {arguments.level} in {arguments.netlists[0]}")
        level = modules[arguments.level]
        if "scan_in" not in level.widths:
            raise netlist.NetlistError(f"{arguments.level} has no scan_in bus")
        high, low = level.widths["scan_in"]
        chains = abs(high - low) + 1
        tracer = netlist.Chains(modules)
        expected = [tracer.trace(arguments.level, chain) for chain in range(chains)]
        scan_flops, other_flops = tracer.flops(arguments.level)
    except netlist.NetlistError as error:
        print(f"FAIL {arguments.level}: {error}")
        return 1

    faults = []
    on_chains = sum(found.length for found in expected)
    print(f"{arguments.level}: {chains} chains, {on_chains} of {scan_flops} scan flops on them, "
          f"{other_flops} other flops")
    print(f"{arguments.level}: {sum(found.latches for found in expected)} lock-up latches, "
          f"{sum(found.unlatched for found in expected)} steps between clock branches without one")
    if on_chains != scan_flops:
        faults.append(f"{scan_flops - on_chains} scan flops are on no chain")

    # simulation
    (work / "scan_level.sv").write_text(wrapper(level, chains))
    files = [Path(path).resolve() for path in [arguments.cells] + arguments.macros]
    files += [Path(path).resolve() for path in arguments.netlists]
    files += [work / "scan_level.sv", ROOT / "tests/scan/scan_tb.sv"]
    (work / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    command = shlex.split(arguments.simulator) + [
        "-f", str(work / "files.f"), "--top", "scan_tb",
        f"+define+SCAN_CHAINS={chains}", f"+seed={arguments.seed}"]
    (work / "command.txt").write_text(shlex.join(command) + "\n")
    try:
        run = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {arguments.level}: the simulation ran past {arguments.timeout} s")
        return 1
    log = run.stdout + run.stderr
    (work / "simulation.log").write_text(log)

    measured = {}
    for match in re.finditer(r"^chain (\d+) length (\d+) inverted (\d)$", log, flags=re.M):
        measured[int(match.group(1))] = (int(match.group(2)), match.group(3) == "1")
    if run.returncode != 0 or not re.search(r"^SCAN PASS$", log, flags=re.M):
        faults.append(f"the simulation failed (exit {run.returncode}), see {work / 'simulation.log'}")

    for chain, (length, inverted, latches, _) in enumerate(expected):
        shown = measured.get(chain)
        line = f"chain {chain}: netlist {length} flops"
        if latches:
            line += f" and {latches} lock-up latch{'es' if latches > 1 else ''}"
        if inverted:
            line += ", inverted"
        if shown is None:
            faults.append(f"chain {chain} shows no shift at scan_out[{chain}]")
            print(line + ", simulation none")
            continue
        print(line + f", simulation {shown[0]}{', inverted' if shown[1] else ''}")
        if shown != (length, inverted):
            faults.append(f"chain {chain} shifts through {shown[0]} flops, the netlist has {length}")
        if length > MAX_CHAIN:
            faults.append(f"chain {chain} holds {length} flops, over {MAX_CHAIN}")

    for fault in faults:
        print(f"FAIL {arguments.level}: {fault}")
    if faults:
        return 1
    print(f"{arguments.level}: scan shift passed, longest chain {max(found.length for found in expected)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
