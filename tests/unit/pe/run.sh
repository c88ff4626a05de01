#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the processing element unit test
# ----------------------------------------------------------------------------
# Usage: [TWIDDLE_OFFSET=n] run.sh [--broken-rounding]
set -e
offset=${TWIDDLE_OFFSET:-5}

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/pe/offset$offset
mkdir -p "$build"

# Vectors
python3 "$root/tests/unit/pe/pe_vectors.py" --output "$build/vectors.hex" "$@"

# Simulator
verilator --binary --timing -j 4 --threads 1 -Wno-fatal \
  --top-module tb_dftp_lane_pe -GTWIDDLE_OFFSET="$offset" -Mdir "$build/obj" \
  "$root"/rtl/lane/dftp_lane_pe*.sv "$root/tests/unit/pe/tb_dftp_lane_pe.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

"$build/obj/Vtb_dftp_lane_pe" +vectors="$build/vectors.hex"
