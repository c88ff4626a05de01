#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : four-state reset simulation in Icarus Verilog
# ----------------------------------------------------------------------------
# Usage: run.sh [plusargs]    check that no control output is unknown
#        run.sh --self-test   confirm that an undriven input fails the check

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/reset_x
mkdir -p "$build"

# Build
# Icarus notes constant selects in always_comb as "sorry" (it widens the
# sensitivity list only) and assertion tasks in always_ff, so both stay in
# the build log.
iverilog -g2012 -o "$build/reset_x_tb.vvp" -s reset_x_tb \
  "$root"/tests/reset_x/reset_x_tb.sv \
  "$root"/tb/models/ICGx1_ASAP7_75t_R.sv \
  "$root"/tb/models/fakeram7_128x64.sv \
  "$root"/tb/models/fakeram7_256x32.sv \
  "$root"/tb/models/fakeram_256x64.sv \
  "$root"/rtl/common/*.sv \
  "$root"/rtl/lane/*.sv \
  "$root"/rtl/top/*.sv > "$build/build.log" 2>&1 || {
  grep -v "sorry: constant selects" "$build/build.log" | tail -n 40
  echo "RESET_X_FAIL build"
  exit 1
}

simulate() {
  log=$1
  shift
  vvp -n "$build/reset_x_tb.vvp" "$@" > "$log" 2>&1
}

# Self-test
if [ "${1:-}" = "--self-test" ]; then
  status=0
  for case in "+float=sym_valid" "+float=ifft_req" "+lane_check_cycle=7"; do
    if simulate "$build/self_test.log" "$case"; then
      echo "SELF_TEST_FAIL $case passed"
      status=1
    elif grep -q "^RESET_X_FAIL" "$build/self_test.log"; then
      grep -m 3 "^ERROR" "$build/self_test.log" | sed "s/^/$case: /"
      echo "SELF_TEST_PASS $case rejected"
    else
      echo "SELF_TEST_FAIL $case failed without a verdict"
      status=1
    fi
  done
  exit $status
fi

# Check
status=0
simulate "$build/reset_x.log" "$@" || status=$?
grep -E "^(NOTE|ERROR|RESET_X)" "$build/reset_x.log"
if [ $status -ne 0 ] || ! grep -q "^RESET_X_PASS" "$build/reset_x.log"; then
  echo "reset check failed, see $build/reset_x.log"
  exit 1
fi
