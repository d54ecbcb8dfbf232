#!/usr/bin/env bash
# Runs the whole bench on a copy of the RTL with BANK_LANES set to 16.
# Usage: tests/run_lanes16.sh [sim|verilator] [SOURCE_DIR]
# SOURCE_DIR holds a patched copy's rtl/, tb/ and model/ (default: the
# project's own), and BENCH_EXTRA_RUNS adds runs that only its bench has.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=$(cd "${2:-$root}" && pwd)
work=$root/build/lanes16${2:+_$(basename "$(dirname "$source_dir")")}
rm -rf "$work"
mkdir -p "$work"
cp -r "$source_dir/rtl" "$work/rtl"
sed -i 's/\(localparam int BANK_LANES *= *\)32;/\116;/' "$work/rtl/sutri_pkg.sv"
grep -q 'BANK_LANES *= *16;' "$work/rtl/sutri_pkg.sv" || { echo "BANK_LANES not set in the copy"; exit 1; }

sed -e "s#^rtl/#$work/rtl/#" -e "s#^tb/#$source_dir/tb/#" -e "s#^model/#$source_dir/model/#" \
  "$source_dir/tb/sutri_tb.f" > "$work/sutri_tb.f"
exec "$root/tests/run_bench.sh" "${1:-verilator}" "$work/sutri_tb.f" "$work/bench"
