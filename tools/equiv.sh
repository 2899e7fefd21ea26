#!/usr/bin/env bash
# Equivalence of the flow's last netlist with the RTL: gatesyn writes the reference, eqcheck proves it.
# Arguments: netlist, stages folder, work folder; TOP, RTL_DEFINES, RTL_FILES, NUM_BANKS, PLATFORM_DIR and
# EQUIV_WALL_S from make.
set -euo pipefail

netlist=$1
stages=$2
work=$(realpath -m "$3")
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

source "$(dirname "$0")/slow_libs.sh"
libs=("${slow_libs[@]}")
lib_args=()
for lib in "${libs[@]}"; do
    zcat -f "$lib" > "$work/in/$(basename "${lib%.gz}")"
    lib_args+=(--lib "$work/in/$(basename "${lib%.gz}")")
done

# reference without the scan outputs, which the RTL ties low and the chains drive
defines=()
for define in ${RTL_DEFINES:-}; do defines+=(-D "$define"); done
gatesyn ref --top "$TOP" "${defines[@]}" -G NUM_BANKS="$NUM_BANKS" "${lib_args[@]}" --blackbox fakeregfile_128x64 \
    --remove-port scan_out --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(");")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", lambda m: "wire " + (m.group(1) or "") + "scan_out;", body)
if "scan_out" in head or re.search(r"\boutput\b[^;]*\bscan_out\b", body):
    sys.exit("equiv: scan_out is still a port of the netlist copy")
open(sys.argv[2], "w").write(head + sep + body)
PY
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'in/%s', " "${libs[@]##*/}" | sed 's/\.gz//g; s/, $//')
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof; 2 is no answer and fails too.
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "equiv: eqcheck exit $status"
exit $status
