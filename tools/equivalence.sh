#!/bin/bash
# Equivalence of a saved layout stage's netlist with the RTL:
# equivalence.sh LEVEL STAGE RTL_FILES...
set -euo pipefail

level=$1
stage=$2
shift 2
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its own folder.
# BUILD_ROOT is build, or a grade's folder below it.
root=${BUILD_ROOT:-build}
work=$(readlink -f "$root")/$level/equivalence
rm -rf "$work"
mkdir -p "$work/in"

libs=("$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
for vt in LVT SLVT RVT; do
    libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
    for group in SIMPLE AO OA; do
        libs+=("$lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz")
    done
done
libs+=("$lib_dir/fakeregfile_128x64.lib" "$lib_dir/fakeregfile_64x64.lib")

lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$level" "${lib_args[@]}" --remove-port scan_out \
    --findings "$work/findings.txt" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1

# the netlist with the same port taken off
python3 - "$root/$level/$stage.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY

cp -r "$root/$level/synth/stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 900
report_json: 'report.json'
log_file: 'equivalence.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equivalence $level $stage: FAIL (exit $status)"
    exit 1
fi
echo "equivalence $level $stage: PASS"
