#!/bin/bash
# Prove the last netlist of the flow equal to the RTL (eqcheck)
# tools/eqcheck.sh OUT_DIR NETLIST STAGES_DIR RTL_FILES..
# The scan outputs are taken off both designs and scan_en is held at 0, so the
# proof covers the functional mode. Only exit 0 is a pass.
# Every array read of the RTL is in range, so the reference has no x to
# pass on, and the job asks the netlist to match the RTL for every value of
# anything undefined (golden_x: free), the stricter setting. The findings
# must name no read past the end of an array. They still name x of two
# kinds, a constant (the default of a choice that a later choice overrides)
# and an index; a proof under golden_x: free shows that none of them decides
# a register or an output.
set -euo pipefail

out_dir=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
shift 3
rtl_files=()
for file in "$@"; do
  rtl_files+=("$(realpath "$file")")
done

lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  libs+=($(ls $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*))
done
libs+=("$lib_dir/fakeram7_128x64.lib" "$lib_dir/fakeregfile_128x64.lib")

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/stages"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
gatesyn ref --top gdc "${lib_words[@]}" --remove-port scan_out --findings "$work/in/ref.found" \
  -o "$work/in/ref.v" "${rtl_files[@]}" > "$work/ref.log" 2>&1

# The netlist's scan outputs become plain wires.
python3 - "$netlist" "$work/in/net.v" <<'EDIT'
import re
import sys
text = open(sys.argv[1]).read()
head_end = text.index(");") + 2
head = text[:head_end]
ports = [p.strip() for p in head[head.index("(") + 1:-2].split(",")]
ports = [p for p in ports if p != "scan_out"]
head = head[:head.index("(") + 1] + ",\n    ".join(ports) + ");"
body = re.sub(r"\boutput(\s*\[8:0\]\s*)scan_out;", r"wire\1scan_out;", text[head_end:], count=1)
open(sys.argv[2], "w").write(head + body)
EDIT

# The reference must have been written whole.
if grep -q '^stop' "$work/in/ref.found"; then
  echo "eqcheck.sh: gatesyn ref wrote no reference" >&2
  exit 1
fi
# A read past the end of an array would give x again.
if grep -q '^warning.*can pass the end' "$work/in/ref.found"; then
  echo "eqcheck.sh: the reference's findings name a read past the end of an array:" >&2
  grep '^warning.*can pass the end' "$work/in/ref.found" >&2
  exit 1
fi

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: gdc
verilog_design2_top: gdc
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0, presetn: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
hints: ['in/stages']
threads: 6
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
eqcheck --config job.yaml
