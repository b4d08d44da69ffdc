#!/bin/bash
# ==============================================================================
# run.sh
# GROUP_ERRORS crossing proof, with and without the filter
# ==============================================================================

set -u
cd "$(dirname "$0")/../.."
ROOT=$PWD
HERE=$ROOT/tests/crossing_checks

WORK=$(realpath -m "${WORK:-build/crossing_checks}")

# --design proves the working tree's RTL alone
only_design=0
if [ "${1:-}" = "--design" ]; then
  only_design=1
fi

for tool in sby yosys yices-smt2 patch; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL  $tool is not installed"
    exit 1
  fi
done
rm -rf "$WORK"
mkdir -p "$WORK"

# ------------------------------------------------------------------------------
# RTL without the filter
# ------------------------------------------------------------------------------

if [ "$only_design" = 0 ]; then
  mkdir -p "$WORK/copy/rtl"
  cp rtl/cpr_regs.sv "$WORK/copy/rtl/"
  if ! patch -s -p1 -d "$WORK/copy" < "$HERE/no_filter.patch"; then
    echo "FAIL  no_filter.patch does not apply to rtl/cpr_regs.sv"
    exit 1
  fi
fi

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

prove() {
  local name=$1 source=$2
  sed -e "s|^\.\./\.\./rtl/cpr_regs\.sv|$source|" -e "s|^\.\./\.\./|$ROOT/|" \
    -e "s|^group_errors_check\.sv|$HERE/group_errors_check.sv|" \
    "$HERE/group_errors.sby" > "$WORK/$name.sby"
  sby -f -d "$WORK/$name" "$WORK/$name.sby" > "$WORK/$name.log" 2>&1
}

prove filter "$ROOT/rtl/cpr_regs.sv"
if [ "$only_design" = 0 ]; then
  prove no_filter "$WORK/copy/rtl/cpr_regs.sv"
fi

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

expect filter.log "successful proof by k-induction"
expect filter.log "DONE (PASS"
if [ "$only_design" = 0 ]; then
  expect no_filter.log "Assert failed in group_errors_check: read_held"
  expect no_filter.log "counterexample trace"
  expect no_filter.log "DONE (FAIL"
fi

echo "$missed cases missed"
[ "$missed" = 0 ]
