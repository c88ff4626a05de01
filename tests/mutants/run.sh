#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : side-by-side runs and proofs of the surviving mutants
# ----------------------------------------------------------------------------
# Usage: run.sh               every survivor check, original against mutant
#        run.sh --self-test   the same checks on observable mutants, which must fail
#        run.sh --end-ok      the engine idle mutant against the credit hold rule

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
build=$root/build/mutants
mkdir -p "$build"

for tool in verilator yosys sby yices-smt2 python3; do
  command -v "$tool" >/dev/null || { echo "MUTANT_CHECK_FAIL $tool is not installed"; exit 1; }
done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each check prints MUTANT_CHECK_PASS or MUTANT_CHECK_FAIL with its name. A
# build error, a crash or a proof that ends undecided prints a failure too.

side_by_side() {
  name=$1
  mutant=$2
  top=$3
  shift 3
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  files=$(python3 "$here/mutate.py" "$mutant" "$work/rtl") || { echo "MUTANT_CHECK_FAIL $name: $files"; return; }
  if ! verilator --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$work/obj" "$@" $files "$here/$top.sv" \
       > "$work/build.log" 2>&1; then
    tail -20 "$work/build.log"
    echo "MUTANT_CHECK_FAIL $name: build"
    return
  fi
  "$work/obj/V$top" > "$work/run.log" 2>&1
  grep -E "^(N=|[a-z_]+: |MUTANT_CHECK)" "$work/run.log" | sed "s/^MUTANT_CHECK_\(PASS\|FAIL\) [a-z_]*/MUTANT_CHECK_\1 $name/"
  grep -q "^MUTANT_CHECK_" "$work/run.log" || echo "MUTANT_CHECK_FAIL $name: no verdict, see $work/run.log"
}

proof() {
  name=$1
  mutant=$2
  top=$3
  depth=$4
  shift 4
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  files=$(python3 "$here/mutate.py" "$mutant" "$work/rtl") || { echo "MUTANT_CHECK_FAIL $name: $files"; return; }
  sources="$here/$top.sv $* $files"
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang --top $top $(for file in $sources; do basename "$file"; done | tr '\n' ' ')"
    echo "prep -top $top"
    echo "memory_map"
    echo "opt_clean"
    echo "setundef -zero -init"
    echo
    echo "[files]"
    for file in $sources; do echo "$file"; done
  } > "$work/$name.sby"
  (cd "$work" && timeout 1800 sby -f "$name.sby" > sby.log 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -1)
  grep -E "summary: (engine|successful|Elapsed)|Assert failed|induction" "$work/sby.log" | head -8 | sed 's/^/  /'
  if [ "$status" = "PASS" ]; then
    echo "MUTANT_CHECK_PASS $name: proved, depth $depth"
  else
    echo "MUTANT_CHECK_FAIL $name: proof ${status:-did not finish}, see $work/sby.log"
  fi
}

# The clock gates of the lane never close in the proofs. Their registers then
# load in every cycle, which the free inputs allow anyway.
cat > "$build/clock_gate_open.sv" <<'EOF'
module dftp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_en,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
EOF

lane=$root/rtl/lane

# The self-test runs the proofs deeper, so that their base case reaches the
# cycle in which the observable mutant shows and returns a counterexample.
run_checks() {
  suffix=$1
  address=$2
  gather=$3
  scatter=$4
  token=$5
  deeper=$6
  side_by_side "output_address$suffix" "$address" output_address_tb "$lane/dftp_lane_size_table.sv" \
    "$lane/dftp_lane_output_address.sv"
  side_by_side "scatter$suffix" "$scatter" scatter_tb "$lane/dftp_lane_size_table.sv" \
    "$lane"/dftp_lane_engine_*.sv "$lane"/dftp_lane_pe*.sv "$lane/dftp_lane_engine.sv" \
    "$root/tests/unit/engine/engine_bank_model.sv"
  proof "gather$suffix" "$gather" gather_proof $((8 + deeper)) "$lane/dftp_lane_engine_sequencer.sv" \
    "$lane/dftp_lane_size_table.sv" "$lane/dftp_lane_engine_gather.sv"
  proof "token_pop$suffix" "$token" token_proof $((4 + deeper)) "$lane/dftp_lane_input_writer.sv" \
    "$lane/dftp_lane_slot_address.sv" "$lane/dftp_lane_buffer_control.sv" "$lane/dftp_lane_mapper.sv" \
    "$lane/dftp_lane_output_address.sv" "$lane/dftp_lane_size_table.sv" "$build/clock_gate_open.sv"
}

# The engine idle mutant is observable. Its run reports where, and passes only
# when the original keeps the credit hold rule and the mutant breaks it. It
# builds a whole lane twice and stays out of the default run.
if [ "${1:-}" = "--end-ok" ]; then
  work=$build/end_ok
  rm -rf "$work"
  mkdir -p "$work"
  files=$(python3 "$here/mutate.py" end_ok "$work/rtl") || { echo "MUTANT_CHECK_FAIL end_ok: $files"; exit 1; }
  verilator --binary --timing -j 1 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module end_ok_tb \
    -Mdir "$work/obj" "$root"/tb/models/*.sv "$root"/rtl/common/*.sv "$lane"/*.sv \
    "$root/rtl/top/dftp_stream_channel.sv" $files "$here/end_ok_tb.sv" > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    echo "MUTANT_CHECK_FAIL end_ok: build"
    exit 1
  }
  "$work/obj/Vend_ok_tb" > "$work/run.log" 2>&1
  grep -E "^(end_ok|MUTANT)" "$work/run.log"
  grep -q "^MUTANT_" "$work/run.log" || echo "MUTANT_CHECK_FAIL end_ok: no verdict, see $work/run.log"
  grep -q "^MUTANT_CAUGHT end_ok" "$work/run.log"
  exit $?
fi

if [ "${1:-}" = "--self-test" ]; then
  run_checks _self_test output_address_bit1 gather_buffer1 scatter_slot token_block 24 > "$build/self_test.log" 2>&1
  cat "$build/self_test.log"
  # A rejected observable mutant counts as a passed self-test
  passed=$(grep -c "^MUTANT_CHECK_FAIL" "$build/self_test.log")
  failed=$(grep -c "^MUTANT_CHECK_PASS" "$build/self_test.log")
else
  run_checks "" output_address gather scatter token_pop 0 > "$build/checks.log" 2>&1
  cat "$build/checks.log"
  passed=$(grep -c "^MUTANT_CHECK_PASS" "$build/checks.log")
  failed=$(grep -c "^MUTANT_CHECK_FAIL" "$build/checks.log")
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 4 ]
