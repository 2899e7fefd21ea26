#!/usr/bin/env bash
# Proof that a hand-made mutant of the RTL (a patch on rtl/) changes nothing that a harness shows.
# gatesyn synthesizes the harness at 4 banks twice, on rtl/ and on a patched copy, keeping every register,
# and eqcheck proves the two netlists equal after a reset held for MUTANT_RESET_CYCLES ticks of clk, with
# every input, the reset included, free from then on. Only exit 0 is a proof.
# Arguments: patch, harness (one module, named as its file), work folder; RTL_FILES, PLATFORM_DIR, THREADS,
# MUTANT_RESET_CYCLES and EQUIV_WALL_S from make.
set -euo pipefail

patch_file=$(realpath "$1")
harness=$(realpath "$2")
top=$(basename "$harness" .sv)
name=$(basename "$patch_file" .patch)
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
work=$(realpath "$work")

# mutant copy of the sources
cp -r rtl "$work/mutant/"
if ! patch -s -d "$work/mutant" -p1 --no-backup-if-mismatch < "$patch_file"; then
    echo "FAIL $name: the patch does not apply to rtl/"
    exit 1
fi
if diff -rq rtl "$work/mutant/rtl" > /dev/null; then
    echo "FAIL $name: the patch changes nothing"
    exit 1
fi

# libraries
source "$(dirname "$0")/slow_libs.sh"
lib_args=()
lib_list=""
for lib in "${slow_libs[@]}"; do
    file=$(basename "${lib%.gz}")
    zcat -f "$lib" > "$work/in/$file"
    lib_args+=(--lib "$work/in/$file")
    lib_list+="${lib_list:+, }'in/$file'"
done

# both netlists
for design in golden mutant; do
    root=.
    [ $design = mutant ] && root=$work/mutant
    sources=()
    for file in $RTL_FILES; do sources+=("$root/$file"); done
    if ! gatesyn --top "$top" -G NUM_BANKS=4 "${lib_args[@]}" --threads "$THREADS" --same-polarity --registers keep \
        -o "$work/in/$design.v" "${sources[@]}" "$harness" > "$work/synth_$design.log" 2>&1; then
        tail -20 "$work/synth_$design.log"
        echo "FAIL $name: synthesis of the $design"
        exit 1
    fi
done

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/mutant.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: reset
reset: {rst_n: 0}
reset_cycles: $MUTANT_RESET_CYCLES
golden_x: free
clock: ['clk']
constants: {scan_en: 0}
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E 'Verdict|points that differ' run.log | cut -c1-400 || true
case $status in
    0) echo "PASS $name: $top of the mutant proved equal to the RTL's after reset" ;;
    1) echo "FAIL $name: $top of the mutant differs from the RTL's after reset" ;;
    *) echo "FAIL $name: no proof (eqcheck exit $status)" ;;
esac
exit $status
