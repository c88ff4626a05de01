# ----------------------------------------------------------------------------
# top.mk : build rules of the dftp_top level
# ----------------------------------------------------------------------------

TOP_BUILD   := build/dftp_top
TOP_SCRATCH := build/top_flow
TOP_FLOW    := flow/dftp_top
TOP_ORFS    := $(TOP_SCRATCH)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/dftp_top/base
TOP_CONFIG  := $(TOP_FLOW)/config.mk

TOP_RTL   := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC   := constraints/dftp_top_func.sdc constraints/dftp_top_shift.sdc
TOP_LANE_DIR   ?= build/dftp_lane/views
TOP_LANE_VIEWS := $(TOP_LANE_DIR)/dftp_lane.lef $(TOP_LANE_DIR)/dftp_lane_ss.lib

# Yosys maps flops to DFFHQx4 unless barred, and that cell has no scan twin.
# The platform assigns DONT_USE_CELLS outright, so the list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ENV := PROJECT_DIR=$(CURDIR) TOP_BUILD=$(CURDIR)/$(TOP_BUILD) \
           LANE_VIEW_DIR=$(abspath $(TOP_LANE_DIR)) FLOW_HOME=$(FLOW_HOME) \
           NUM_CORES=$(NUM_CORES)

# One OpenROAD session per stage, each from the previous database
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ENV) openroad -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
	@grep -E "^\[(WARNING|ERROR)" $(TOP_BUILD)/logs/$(1).log | sort | uniq -c | sort -rn | head -8 || true
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_LANE_VIEWS)
	@mkdir -p $(TOP_BUILD)
	rm -rf $(TOP_ORFS)
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(CURDIR)/$(TOP_ORFS) \
	  LANE_VIEW_DIR=$(abspath $(TOP_LANE_DIR)) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" synth
	cp $(TOP_RESULTS)/1_2_yosys.v $@
	cp $(TOP_ORFS)/reports/asap7/dftp_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

# ----------------------------------------------------------------------------
# Floorplan, grid and placement
# ----------------------------------------------------------------------------

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/load.tcl
	$(call top_stage,floorplan)

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb $(TOP_FLOW)/pins.tcl
	$(call top_stage,pins)

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/2_2_pins.odb $(TOP_FLOW)/pdn.tcl
	$(call top_stage,pdn)

$(TOP_BUILD)/2_4_scan.odb: $(TOP_BUILD)/2_3_pdn.odb $(TOP_FLOW)/scan.tcl
	$(call top_stage,scan)

$(TOP_BUILD)/3_1_place_gp.odb: $(TOP_BUILD)/2_4_scan.odb $(TOP_FLOW)/global_place.tcl $(TOP_SDC)
	$(call top_stage,global_place)

$(TOP_BUILD)/3_2_repair.odb: $(TOP_BUILD)/3_1_place_gp.odb $(TOP_FLOW)/repair.tcl
	$(call top_stage,repair)

$(TOP_BUILD)/3_3_place_dp.odb: $(TOP_BUILD)/3_2_repair.odb $(TOP_FLOW)/detail_place.tcl
	$(call top_stage,detail_place)

$(TOP_BUILD)/reports/placed_timing.rpt: $(TOP_BUILD)/3_3_place_dp.odb $(TOP_FLOW)/report.tcl
	$(call top_stage,report)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/3_3_place_dp.odb $(TOP_FLOW)/picture.tcl
	@mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/picture.log; exit 1; }
	test -s $@

.PHONY: top-synth top-floorplan top-place top-report top-picture
top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_4_scan.odb
top-place:     $(TOP_BUILD)/3_3_place_dp.odb
top-report:    $(TOP_BUILD)/reports/placed_timing.rpt
top-picture:   $(TOP_BUILD)/placed.png

.PHONY: top-clean
top-clean:
	rm -rf $(TOP_BUILD) $(TOP_SCRATCH)/orfs
