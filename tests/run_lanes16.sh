#!/usr/bin/env bash
# Runs the whole bench on a copy of the RTL with BANK_LANES set to 16.
# Usage: tests/run_lanes16.sh [sim|verilator]
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/lanes16
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
sed -i 's/\(localparam int BANK_LANES *= *\)32;/\116;/' "$work/rtl/sutri_pkg.sv"
grep -q 'BANK_LANES *= *16;' "$work/rtl/sutri_pkg.sv" || { echo "BANK_LANES not set in the copy"; exit 1; }

sed "s#^rtl/#$work/rtl/#" "$root/tb/sutri_tb.f" > "$work/sutri_tb.f"
exec "$root/tests/run_bench.sh" "${1:-verilator}" "$work/sutri_tb.f" "$work/bench"
