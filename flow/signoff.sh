#!/bin/sh
# ==============================================================================
# signoff.sh
# Sign-off run and the project's own checks
# ==============================================================================
#
# Judges the delivered layout, the flow variant eco, or the variant that
# VARIANT names. RECORD=1 records the sign-off figures. Every check runs, even
# after a failure, and the script exits 1 if any of them failed. A sign-off
# verdict of OPEN (every failure on the pending list) counts as run, not as
# passed.

set -u

variant=${VARIANT:-eco}
results=build/cpr_slice/results/asap7/cpr_slice/$variant
work=build/own_checks
mkdir -p "$work"
failed=""

check() {
    name=$1
    shift
    echo "==== $name"
    if "$@" > "$work/$name.log" 2>&1; then
        echo "own check $name: pass"
    else
        echo "own check $name: FAIL (log $work/$name.log)"
        failed="$failed $name"
    fi
    tail -n 15 "$work/$name.log"
}

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# RECORD=1 writes the run's main figures to runs/signoff.csv (signoff's
# --record), which is then committed; without it the run compares them.
# SIGNOFF_JOBS sets the sign-off command's parallel jobs (4 by default; 8
# took 33 minutes against 48 on run full5's database).
record=""
if [ "${RECORD:-0}" = 1 ]; then
    record="--record"
fi

for file in "$results/6_final.odb" "$results/6_final.v" "$results/6_final.spef"; do
    if [ ! -f "$file" ]; then
        echo "signoff.sh: $file is missing"
        exit 1
    fi
done

# The sign-off command runs in the background while the own checks that do
# not need its results run beside it.
echo "==== signoff (background, log $work/signoff.log)"
signoff run signoff/cpr_slice.toml -D variant="$variant" --out build/signoff/cpr_slice -j "${SIGNOFF_JOBS:-4}" $record \
    > "$work/signoff.log" 2>&1 &
signoff_pid=$!

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

check scan_shift  python3 tests/gatesim/run.py --netlist "$results/6_final.v" \
                      --check scan --work "$work/scan_shift"
check four_state  python3 tests/gatesim/run.py --netlist "$results/6_final.v" \
                      --check xprop --work "$work/four_state"
check mbist       python3 tests/gatesim/run.py --netlist "$results/6_final.v" \
                      --check mbist --work "$work/mbist"
check shift_power python3 tests/gatesim/run.py --netlist "$results/6_final.v" \
                      --check shift_power --odb "$results/6_final.odb" \
                      --spef "$results/6_final.spef" --work "$work/shift_power"
check layout      openroad -python -no_splash -exit flow/check_final.py "$results/6_final.odb"
check floorplan   openroad -python -no_splash -exit flow/check_floorplan.py "$results/6_final.odb"
check port_clocks make -s -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" \
                      WORK_HOME="$PWD/build/cpr_slice" FLOW_VARIANT="$variant" NUM_CORES=4 run \
                      RUN_SCRIPT="$PWD/flow/check_port_clocks.tcl" RUN_LOG_NAME_STEM=check_port_clocks \
                      CHECK_ODB="$PWD/$results/6_final.odb" CHECK_SPEF="$PWD/$results/6_final.spef"
check views       make -s views VARIANT="$variant"

# Sign-off verdict
wait "$signoff_pid"
echo "==== signoff"
verdict=$(tail -n 1 "$work/signoff.log")
echo "$verdict"
case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) failed="$failed signoff" ;;
esac

# The drop map reads the activity that the sign-off run wrote.
check ir_map      make -s ir-map VARIANT="$variant" IR_DIR="$PWD/$work/ir_map"

echo "===="
if [ -n "$failed" ]; then
    echo "signoff.sh: failed:$failed"
    exit 1
fi
echo "signoff.sh: every check passed"
