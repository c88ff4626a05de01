#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the latency simulation
# ----------------------------------------------------------------------------
# Usage: run.sh [plusargs]    measure and check the bounds
#        run.sh --self-test   confirm that a broken bound or a missing figure fails

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/latency
mkdir -p "$build"

# Build
python3 "$root/tests/latency/twiddle_image.py" --out "$build"

verilator --binary --timing --assert -j 4 --timescale 1ps/1ps --top-module latency_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --Mdir "$build/obj" -o Vlatency_tb \
  "$root"/tb/models/ICGx1_ASAP7_75t_R.sv \
  "$root"/tb/models/fakeram7_128x64.sv \
  "$root"/tb/models/fakeram7_256x32.sv \
  "$root"/tb/models/fakeram_256x64.sv \
  "$root"/rtl/common/*.sv \
  "$root"/rtl/lane/*.sv \
  "$root"/rtl/top/*.sv \
  "$root"/tests/latency/latency_tb.sv > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "LATENCY_FAIL build"
  exit 1
}

simulate() {
  log=$1
  shift
  "$build/obj/Vlatency_tb" +twiddle_dir="$build" "$@" > "$log" 2>&1
}

# Self-test
if [ "${1:-}" = "--self-test" ]; then
  status=0
  for case in "+transform_bound=1000" "+scatter_bound=3" "+skip_phase=slowest"; do
    if simulate "$build/self_test.log" "$case"; then
      echo "SELF_TEST_FAIL $case passed"
      status=1
    elif grep -q "^LATENCY_FAIL" "$build/self_test.log"; then
      grep "^ERROR" "$build/self_test.log" | sed "s/^/$case: /"
      echo "SELF_TEST_PASS $case rejected"
    else
      echo "SELF_TEST_FAIL $case failed without a verdict"
      status=1
    fi
  done
  exit $status
fi

# Measurement
status=0
simulate "$build/latency.log" "$@" || status=$?
grep -E "^(NOTE|LATENCY|ERROR)" "$build/latency.log"
if [ $status -ne 0 ] || ! grep -q "^LATENCY_PASS" "$build/latency.log"; then
  echo "latency check failed, see $build/latency.log"
  exit 1
fi
