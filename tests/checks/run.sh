#!/usr/bin/env bash
# Each of the project's own checks must fail on a bad input.
#
#   tests/checks/run.sh BUILD [scan]
#
# BUILD is the build folder (build/mdet). The SLVT, fanout, floorplan,
# four-state and tracking-loop checks run on bad inputs made from the committed cases and from
# BUILD/global_place.odb; with "scan" the scan shift simulation also runs on
# a reordered chain list against BUILD/place.odb (about four minutes). A check
# that passes on its bad input, or a missing input, fails this script.
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${1:?usage: tests/checks/run.sh BUILD [scan]}
work=$build/checks
mkdir -p "$work"
status=0

expect_fail() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "checks: $name passed on its bad input"
        status=1
    elif grep -q "FAIL" "$work/$name.log"; then
        echo "checks: $name fails on its bad input ($(grep 'FAIL' "$work/$name.log" | tail -1))"
    else
        echo "checks: $name stopped without a verdict (see $work/$name.log)"
        status=1
    fi
}

need() {
    [ -e "$1" ] || { echo "checks: missing input $1"; status=1; return 1; }
}

PYODB="openroad -python -no_init -exit"

expect_fail slvt python3 scripts/slvt_share.py tests/cases/checks/slvt_heavy.v

if need "$build/global_place.odb"; then
    $PYODB tests/checks/bad_inputs.py fanout "$build/global_place.odb" "$work/fanout.odb" > "$work/fanout_input.log" 2>&1 \
        || { echo "checks: could not write the fanout bad input"; status=1; }
    expect_fail fanout $PYODB scripts/fanout_report.py "$work/fanout.odb"
    $PYODB tests/checks/bad_inputs.py floorplan "$build/global_place.odb" "$work/floorplan.odb" > "$work/floorplan_input.log" 2>&1 \
        || { echo "checks: could not write the floorplan bad input"; status=1; }
    expect_fail floorplan $PYODB scripts/check_floorplan.py "$work/floorplan.odb" "$build/synth.v"
fi

# The core reset never reaches the core, so its registers stay unknown
sed 's/core_rst <= ~release_delay;/core_rst <= 1'"'"'b0;  \/\/ bad input/' rtl/mdet_reset_sync.sv > "$work/mdet_reset_sync.sv"
if cmp -s rtl/mdet_reset_sync.sv "$work/mdet_reset_sync.sv"; then
    echo "checks: the four-state bad input did not change the RTL"
    status=1
else
    FOUR_STATE_WORK="$work/four_state" expect_fail four_state scripts/four_state.sh --replace rtl/mdet_reset_sync.sv "$work/mdet_reset_sync.sv"
fi

# The model without the norm step drifts past one active LSB within 10,000 runs
expect_fail tracking_loop python3 scripts/tracking_loop.py --no-norm-correction --steps 2000 \
    --study-delays 15 --runs 10000

# The write_go proof must fail on a mutant that does change the history unit
expect_fail formal_write_go tests/formal/write_go/run.sh --bad "$work/formal_write_go"

if [ "${2:-}" = scan ] && need "$build/place.odb" && need "$build/scan_chains.txt"; then
    python3 tests/checks/bad_inputs.py chains "$build/scan_chains.txt" "$work/scan_chains.txt"
    expect_fail scan_shift python3 scripts/scan_shift.py "$build/place.odb" "$work/scan_chains.txt" --work "$work/scan"
fi

if [ $status -eq 0 ]; then
    echo "checks: PASS"
else
    echo "checks: FAIL"
fi
exit $status
