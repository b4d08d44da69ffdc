#!/bin/bash
# ==============================================================================
# run.sh
# GROUP_ERRORS crossing proof and its bad inputs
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
# Bad inputs
# ------------------------------------------------------------------------------

bad_inputs="no_mask mask_without_register two_samples_agree"

if [ "$only_design" = 0 ]; then
  for name in $bad_inputs; do
    mkdir -p "$WORK/rtl_$name/rtl"
    cp rtl/cpr_regs.sv "$WORK/rtl_$name/rtl/"
    if ! patch -s -p1 -d "$WORK/rtl_$name" < "$HERE/$name.patch"; then
      echo "FAIL  $name.patch does not apply to rtl/cpr_regs.sv"
      exit 1
    fi
  done
fi

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Further arguments override parameters of group_errors_check.
prove() {
  local name=$1 source=$2 overrides=""
  shift 2
  for parameter in "$@"; do
    overrides="$overrides -G $parameter"
  done
  sed -e "s|^\.\./\.\./rtl/cpr_regs\.sv|$source|" -e "s|^\.\./\.\./|$ROOT/|" \
    -e "s|^group_errors_check\.sv|$HERE/group_errors_check.sv|" \
    -e "s|--top group_errors_check|&$overrides|" \
    "$HERE/group_errors.sby" > "$WORK/$name.sby"
  sby -f -d "$WORK/$name" "$WORK/$name.sby" > "$WORK/$name.log" 2>&1
}

prove design "$ROOT/rtl/cpr_regs.sv"

# The recency bound one pclk cycle shorter, and release 1.1's rule with the
# clk reset idle, so that each fails on read_recent alone.
if [ "$only_design" = 0 ]; then
  prove recent_3 "$ROOT/rtl/cpr_regs.sv" RECENT_CYCLES=3
  prove no_mask "$WORK/rtl_no_mask/rtl/cpr_regs.sv"
  prove mask_without_register "$WORK/rtl_mask_without_register/rtl/cpr_regs.sv"
  prove two_samples_agree "$WORK/rtl_two_samples_agree/rtl/cpr_regs.sv" CLEARS=0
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

# A bad input must fail in the base case on its own assertion and on no
# other. Induction steps can start from unreachable states, so their failures
# are not counted.
expect_failure() {
  local log=$1 assertion=$2 failed
  failed=$(grep -E "basecase: .*Assert failed in" "$WORK/$log" | sed 's/.*Assert failed in //' | sort -u)
  if [ "$failed" = "group_errors_check: $assertion" ]; then
    echo "PASS  $log: base case fails on $assertion alone"
  else
    echo "FAIL  $log does not fail on $assertion alone (fails on: ${failed:-nothing})"
    missed=$((missed + 1))
  fi
  expect "$log" "counterexample trace [basecase]"
  expect "$log" "DONE (FAIL"
}

expect design.log "successful proof by k-induction"
expect design.log "DONE (PASS"
if [ "$only_design" = 0 ]; then
  expect_failure recent_3.log read_recent
  expect_failure no_mask.log read_held
  expect_failure mask_without_register.log read_held
  expect_failure two_samples_agree.log read_recent
fi

echo "$missed cases missed"
[ "$missed" = 0 ]
