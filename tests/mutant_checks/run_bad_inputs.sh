#!/bin/bash
# ==============================================================================
# run_bad_inputs.sh
# Clock gate watch and swap proof on broken RTL
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
ROOT=$PWD
HERE=$ROOT/tests/mutant_checks

WORK=$(realpath -m "${WORK:-build/mutant_checks}")
JOBS=${JOBS:-3}
PERIOD_NS=0.96969

for tool in verilator sby yosys-abc python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool is not installed"
    exit 1
  fi
done
rm -rf "$WORK"
mkdir -p "$WORK"

# ------------------------------------------------------------------------------
# Broken copies of the RTL
# ------------------------------------------------------------------------------

# Each copy changes one line, and the script stops if that line has moved.
copy_rtl() {
  mkdir -p "$WORK/$1/rtl"
  cp rtl/*.sv "$WORK/$1/rtl/"
}

patch_line() {
  local file=$1 old=$2 new=$3
  if ! grep -qF "$old" "$file"; then
    echo "FAIL  no line '$old' in $file"
    exit 1
  fi
  python3 - "$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
open(path, "w").write(text.replace(old, new, 1))
EOF
}

# Smoother stage 3 gates open whenever the reset is low
copy_rtl gate_reset_inverted
patch_line "$WORK/gate_reset_inverted/rtl/cpr_rts.sv" \
  ".enable(s2_valid), .reset(rst)," ".enable(s2_valid), .reset(!rst),"

# Every gate on an ICG cell type that the bench does not watch
copy_rtl gate_unwatched
patch_line "$WORK/gate_unwatched/rtl/clock_gate.sv" "ICGx1_ASAP7_75t_L" "ICGx1_ASAP7_75t_R"
sed 's/ICGx1_ASAP7_75t_L/ICGx1_ASAP7_75t_R/' sim/asap7_cells.v > "$WORK/gate_unwatched/cells.v"
cp sim/asap7_cells.v "$WORK/gate_reset_inverted/cells.v"

# The full flag rises at every address 7 modulo 32, so the write bank fills
# long before the read bank is read out. One flag per group (say at address
# 39) would keep the groups 240 cycles apart and break nothing.
copy_rtl bank_full_early
patch_line "$WORK/bank_full_early/rtl/cpr_seq.sv" \
  "write_address_next == 8'(LAST_ADDRESS);" "write_address_next[4:0] == 5'd7;"

# ------------------------------------------------------------------------------
# Clock gate watch on the broken gates
# ------------------------------------------------------------------------------

RTL_FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

bench() {
  local name=$1
  local sources=()
  for path in $RTL_FILES; do
    sources+=("$WORK/$name/rtl/$(basename "$path")")
  done
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module cpr_slice_tb --Mdir "$WORK/$name/obj" -o bench -j "$JOBS" --build-jobs "$JOBS" \
    --x-initial unique --x-assign unique \
    "$WORK/$name/cells.v" sim/fakeram_256x64.v sim/fakeregfile_64x64.v "${sources[@]}" \
    tb/cpr_slice_tb.sv tb/clock_gate_watch.sv > "$WORK/$name/build.log" 2>&1
  timeout 120 "$WORK/$name/obj/bench" +test=stop_end +seed=3 +period_ns=$PERIOD_NS > "$WORK/$name/bench.log" 2>&1
}

bench gate_reset_inverted
bench gate_unwatched

# ------------------------------------------------------------------------------
# Swap proof, clean and on the early full flag
# ------------------------------------------------------------------------------

prove() {
  local name=$1 source=$2
  shift 2
  sed -e "s|^\.\./\.\./rtl/cpr_seq\.sv|$source|" -e "s|^swap_property\.sv|$HERE/swap_property.sv|" \
    "$@" "$HERE/seq_swap.sby" > "$WORK/$name.sby"
  sby -f -d "$WORK/$name" "$WORK/$name.sby" > "$WORK/$name.log" 2>&1
}

prove swap_clean "$ROOT/rtl/cpr_seq.sv"

# The early full flag is searched for by bounded model checking over 48
# cycles. pdr passed its 15 minute time-out on this copy once the group format
# register was added to cpr_seq, while bmc3 finds the failure in seconds.
prove swap_bank_full_early "$WORK/bank_full_early/rtl/cpr_seq.sv" \
  -e "s|^mode prove|mode bmc\ndepth 48|" -e "s|^abc pdr|abc bmc3|"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

missed=0
expect() {
  local log=$1 text=$2
  if grep -qF -- "$text" "$WORK/$log"; then
    echo "PASS  $log: $(grep -m1 -F -- "$text" "$WORK/$log")"
  else
    echo "FAIL  $log does not say '$text'"
    missed=$((missed + 1))
  fi
}

expect gate_reset_inverted/bench.log "gated clock edges after power-up while every enable and reset was low, the first at cpr_slice_tb.dut.g_lane["
expect gate_reset_inverted/bench.log "u_rts.u_gate_s3.u_icg.u_watch"
expect gate_reset_inverted/bench.log "BENCH FAIL"
expect gate_unwatched/bench.log "0 clock gates are watched, expected 119"
expect gate_unwatched/bench.log "BENCH FAIL"
expect swap_clean.log "DONE (PASS"
expect swap_bank_full_early.log "Assert failed in cpr_seq"
expect swap_bank_full_early.log "DONE (FAIL"

echo "$missed cases missed"
[ "$missed" = 0 ]
