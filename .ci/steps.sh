#!/usr/bin/env bash
# CI steps, run by `make ci`. Each step logs to build/ci/; the last line counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -40 "build/ci/$name.log"
    fi
}
# A bad case passes when its command fails and prints the expected FAIL line.
fails_with() {
    local expected=$1
    shift
    local output
    output=$("$@" 2>&1)
    local status=$?
    echo "$output"
    [ $status -ne 0 ] && grep -q "^FAIL $expected" <<< "$output"
}

# function: lock, design, bench, mutants and coverage
step function signoff run signoff/tufa_crt.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j 8

# own simulation checks
step four-state make sim4
step bank-counts make lint-banks

# flow at full size through detailed routing and its ECO, the gate and the equivalence of the last netlist
step flow make flow
step flow-gate make gate
step flow-gate-bad-case fails_with flow_unmatched_constraint make gate CASE=tests/cases/flow_gate_unmatched.mk
step equivalence make equiv

# constraints and taps on the placed design
step early make early

# floorplan and scan targets, and the check's own bad case
step floorplan make check-floorplan CHECK_PENDING=signoff/pending
step pending-bad-case fails_with pending_pin_sides make check-floorplan \
    CHECK_PENDING=tests/cases/floorplan_pending_passing.txt
step floorplan-bad-case fails_with signal_layers make check-floorplan \
    CHECK_SETTINGS="flow/settings.mk tests/cases/floorplan_signal_on_m8.mk"
step outline-bad-case fails_with frozen_outline make check-floorplan \
    CHECK_SETTINGS="flow/settings.mk tests/cases/floorplan_other_outline.mk"

# spare cells on the final layout, and the check's bad case
step spares make check-spares
step spares-bad-case fails_with spare_reach make check-spares CASE=tests/cases/spares_sparse.mk

# run records come from clean trees only
step records-bad-case fails_with excerpt make check-farthest-bank CASE=tests/cases/farthest_bank_dirty_layout_tree.mk

# the metal-only change on the final layout: its netlist against the changed RTL, and the base
# layers against the final layout
step metal-change make eco-layout
step metal-change-checks signoff run signoff/tufa_crt_waited.toml --only equiv,rtl,frozen --out build/signoff/ci-metal

# Both decoder faults of a level side by side: a stuck net in bank 1's decoder and one in the
# waiting table's link decoder, each of which capture must catch.
decoder_faults() {
    local banks=$1
    shift
    local status=0
    fails_with capture make check-scan CASE=tests/cases/scan_fault_bank.mk "$@" > build/ci/fault_bank$banks.log 2>&1 &
    local bank=$!
    fails_with capture make check-scan CASE=tests/cases/scan_fault_waitq.mk "$@" > build/ci/fault_waitq$banks.log 2>&1 &
    local waitq=$!
    wait $bank || status=1
    wait $waitq || status=1
    grep -h -E '^(decoder of|FAIL capture|scan check)' build/ci/fault_bank$banks.log build/ci/fault_waitq$banks.log
    return $status
}

# scan shift and capture on the final layout in test mode, the capture's bad case and the decoder faults
step scan make check-scan
step scan-capture-bad-case fails_with capture make check-scan CASE=tests/cases/scan_gate_changed.mk
step scan-decoder-faults decoder_faults 4

# the eight-bank derivative: function at 8 banks, the flow through detailed routing and its ECO,
# the gate, the equivalence of the last netlist, the early sign-off run, the floorplan check
# with its outline's bad case, and the scan check
step function8 signoff run signoff/tufa_crt8.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function8 -j 8
step four-state8 make sim4 LEVEL=tufa_crt8
step flow8 make flow LEVEL=tufa_crt8
step flow-gate8 make gate LEVEL=tufa_crt8
step equivalence8 make equiv LEVEL=tufa_crt8
step early8 make early LEVEL=tufa_crt8
step floorplan8 make check-floorplan LEVEL=tufa_crt8 CHECK_PENDING=signoff/pending
step outline-bad-case8 fails_with frozen_outline make check-floorplan LEVEL=tufa_crt8 \
    CHECK_SETTINGS="flow/settings.mk flow/tufa_crt8.mk tests/cases/floorplan8_other_outline.mk"

# scan capture of the derivative in test mode, without delays (make signoff runs it with them),
# and its decoder faults
step final8 make final LEVEL=tufa_crt8
step scan8 make check-scan LEVEL=tufa_crt8 SCAN_CORNER=
step scan-decoder-faults8 decoder_faults 8 LEVEL=tufa_crt8

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
