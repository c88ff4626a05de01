#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the transform engine unit test
# ----------------------------------------------------------------------------
# Usage: run.sh [--wrong-slot-map] [size ...]
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/transform/unit/engine
mkdir -p "$build"

# Vectors. With --wrong-slot-map the input words are loaded in a plain
# interleaved map, and the test must then report mismatches.
options=""
if [ "$1" = "--wrong-slot-map" ]; then
  options="--wrong-slot-map"
  shift
fi
if [ $# -gt 0 ]; then
  options="$options --sizes $*"
fi
python3 "$root/tests/unit/engine/engine_vectors.py" --output "$build/vectors.txt" $options

# Simulator
verilator --binary --timing --assert -j 4 --threads 1 -Wno-fatal \
  --top-module tb_dftp_lane_engine -Mdir "$build/obj" \
  "$root"/rtl/lane/dftp_lane_engine*.sv "$root/rtl/lane/dftp_lane_size_table.sv" \
  "$root"/rtl/lane/dftp_lane_pe*.sv \
  "$root/tests/unit/engine/engine_bank_model.sv" "$root/tests/unit/engine/tb_dftp_lane_engine.sv" \
  > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

# Address generators of the input writer and the mapper
python3 "$root/tests/unit/engine/address_vectors.py" --output "$build/addresses.txt" ${options%%--sizes*}
verilator --binary --timing -j 4 --threads 1 -Wno-fatal \
  --top-module tb_dftp_lane_addresses -Mdir "$build/obj_addresses" \
  "$root/rtl/lane/dftp_lane_slot_address.sv" "$root/rtl/lane/dftp_lane_output_address.sv" \
  "$root/rtl/lane/dftp_lane_size_table.sv" "$root/tests/unit/engine/tb_dftp_lane_addresses.sv" \
  > "$build/build_addresses.log" 2>&1 || { tail -30 "$build/build_addresses.log"; exit 1; }

"$build/obj/Vtb_dftp_lane_engine" +vectors="$build/vectors.txt" > "$build/run.log" 2>&1 || true
"$build/obj_addresses/Vtb_dftp_lane_addresses" +vectors="$build/addresses.txt" > "$build/run_addresses.log" 2>&1 || true
grep -v "^- " "$build/run.log"
grep -v "^- " "$build/run_addresses.log"
grep -q "^PASSED" "$build/run.log"
grep -q "^PASSED" "$build/run_addresses.log"
