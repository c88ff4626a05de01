# ----------------------------------------------------------------------------
# Makefile : Quiltra-DFTP build, checks and sign-off
# ----------------------------------------------------------------------------

NUM_CORES    ?= 4
LANE_THREADS ?= $(NUM_CORES)
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_OUT  := build/signoff

.DEFAULT_GOAL := all

include flow/lane.mk
include flow/top.mk

.PHONY: all model bench mutants latency resetx unit lane top early top-early check top-check ci signoff clean

# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

all: lane top

lane: lane-place lane-views

top: top-place top-report top-picture

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------

model:
	python3 model/run_checks.py

bench:
	signoff run signoff/dftp_lane.toml --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/dftp_lane.bench -j $(NUM_CORES)
	signoff run signoff/dftp_top.toml --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/dftp_top.bench -j $(NUM_CORES)

# The mutation draw of the top covers the lane's modules too, so CI runs it at
# the top only. The lane's own draw runs with the full sign-off.
mutants:
	signoff run signoff/dftp_top.toml --only mutants \
	  --out $(SIGNOFF_OUT)/dftp_top.mutants -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# Own simulations and unit tests
# ----------------------------------------------------------------------------

latency:
	tests/latency/run.sh

resetx:
	tests/reset_x/run.sh

unit:
	tests/unit/engine/run.sh
	tests/unit/pe/run.sh
	tests/unit/lane/run.sh
	$(MAKE) -C tests/unit/top test

# ----------------------------------------------------------------------------
# Early sign-off and floorplan checks
# ----------------------------------------------------------------------------

# The top is not placed in CI, so its early run reads the synthesized netlist.
early: lane-early top-early

top-early: $(TOP_BUILD)/synth.v $(LANE_VIEW_FILES)
	signoff run signoff/dftp_top.toml --early $< --out $(SIGNOFF_OUT)/dftp_top.early -j $(NUM_CORES)

check: lane-check top-check

top-check: $(TOP_BUILD)/2_4_scan.odb
	CHECK_LEVEL=dftp_top CHECK_ODB=$< openroad -exit -no_init scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

ci: bench mutants model latency resetx lane-place early check

signoff: all
	@echo "make signoff: both levels end at detailed placement, with no clock tree,"
	@echo "routing or GDS yet, so no full sign-off run can be made."
	@exit 1

clean: top-clean
	rm -rf build/dftp_lane $(SIGNOFF_OUT)
