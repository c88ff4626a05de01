#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the lane unit test with Icarus Verilog
# ----------------------------------------------------------------------------
# Usage: run.sh [simulator plusargs]
# ENGINE_FILES replaces the engine, processing element and address
# generator sources of rtl/lane.

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/lane
mkdir -p "$build"

python3 "$root/tests/unit/lane/make_vectors.py" --out "$build/vectors"

default_engine=$(ls "$root"/rtl/lane/dftp_lane_engine*.sv "$root"/rtl/lane/dftp_lane_pe*.sv \
  "$root"/rtl/lane/dftp_lane_size_*.sv "$root"/rtl/lane/dftp_lane_slot_address.sv \
  "$root"/rtl/lane/dftp_lane_output_address.sv 2>/dev/null || true)
engine_files=${ENGINE_FILES:-$default_engine}
iverilog -g2012 -o "$build/tb_dftp_lane.vvp" -s tb_dftp_lane \
  $engine_files \
  "$root"/tb/models/ICGx1_ASAP7_75t_R.sv \
  "$root"/tb/models/fakeram7_128x64.sv \
  "$root"/tb/models/fakeram_256x64.sv \
  "$root"/tb/models/fakeram7_256x32.sv \
  "$root"/rtl/common/dftp_clock_gate.sv \
  "$root"/rtl/lane/dftp_ram_128x64.sv \
  "$root"/rtl/lane/dftp_ram_256x64.sv \
  "$root"/rtl/lane/dftp_ram_256x32.sv \
  "$root"/rtl/lane/dftp_lane.sv \
  "$root"/rtl/lane/dftp_lane_input_queue.sv \
  "$root"/rtl/lane/dftp_lane_input_writer.sv \
  "$root"/rtl/lane/dftp_lane_buffer_control.sv \
  "$root"/rtl/lane/dftp_lane_buffers.sv \
  "$root"/rtl/lane/dftp_lane_twiddle.sv \
  "$root"/rtl/lane/dftp_lane_mapper.sv \
  "$root"/rtl/lane/dftp_lane_registers.sv \
  "$root"/rtl/lane/dftp_lane_grid.sv \
  "$root"/tests/unit/lane/tb_dftp_lane.sv

cd "$build"
vvp -n tb_dftp_lane.vvp "$@" | tee tb_dftp_lane.log
grep -q "^PASS" tb_dftp_lane.log
