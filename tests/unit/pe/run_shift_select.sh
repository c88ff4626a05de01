#!/bin/sh
# ----------------------------------------------------------------------------
# run_shift_select.sh : build and run the shift selection unit test
# ----------------------------------------------------------------------------
# Usage: run_shift_select.sh [--broken-threshold]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/pe/shift_select
mkdir -p "$build"

# Vectors
python3 "$root/tests/unit/pe/shift_vectors.py" --output "$build/vectors.hex" "$@"

# Simulator
verilator --binary --timing -j 4 --threads 1 -Wno-fatal \
  --top-module tb_dftp_lane_pe_shift_select -Mdir "$build/obj" \
  "$root/rtl/lane/dftp_lane_pe_shift_select.sv" "$root/tests/unit/pe/tb_dftp_lane_pe_shift_select.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/Vtb_dftp_lane_pe_shift_select" +vectors="$build/vectors.hex"
