# ----------------------------------------------------------------------------
# top_eco.mk : the top's ECO on the gain ECO's lane views
# ----------------------------------------------------------------------------

# The top keeps the frozen top's routed wires. Its own ECO stage runs again
# from the routed database with the ECO lane's models, so that the Vt swaps
# for setup, slew and hold follow the lane's new edge timing, and its final
# and GDS stages follow. No cell moves and no wire changes.
ECO_LANE_DIR   ?= build/dftp_lane_eco
ECO_LANE_VIEWS ?= $(ECO_LANE_DIR)/views
ECO_LANE_GDS   ?= $(ECO_LANE_DIR)/6_final.gds
TOP_ECO_BUILD  ?= build/dftp_top_eco

TOP_ECO_ENV := PROJECT_DIR=$(CURDIR) TOP_BUILD=$(CURDIR)/$(TOP_ECO_BUILD) \
               LANE_VIEW_DIR=$(abspath $(ECO_LANE_VIEWS)) FLOW_HOME=$(FLOW_HOME) \
               NUM_CORES=$(NUM_CORES)
ECO_LANE_VIEW_FILES := $(ECO_LANE_VIEWS)/dftp_lane.lef \
                       $(foreach corner,ss tt ff,$(ECO_LANE_VIEWS)/dftp_lane_$(corner).lib)

define top_eco_stage
	@mkdir -p $(TOP_ECO_BUILD)/logs $(TOP_ECO_BUILD)/reports
	$(TOP_ECO_ENV) openroad -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW)/$(1).tcl \
	  > $(TOP_ECO_BUILD)/logs/$(1).log 2>&1 || { tail -30 $(TOP_ECO_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: top-eco

top-eco: $(TOP_ECO_BUILD)/6_final.gds

# Routed wires and their extraction from the frozen top
$(TOP_ECO_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.odb
	@mkdir -p $(@D)
	cp $< $@

$(TOP_ECO_BUILD)/5_3_eco.spef: $(TOP_BUILD)/5_3_eco.spef
	@mkdir -p $(@D)
	cp $< $@

# The abstract must be the frozen one, since the outline and pins are held.
$(TOP_ECO_BUILD)/5_3_eco.odb: $(TOP_ECO_BUILD)/5_2_route.odb $(TOP_ECO_BUILD)/5_3_eco.spef $(TOP_FLOW)/eco.tcl \
                              flow/vt_swap.tcl $(TOP_SDC) $(ECO_LANE_VIEW_FILES)
	cmp $(ECO_LANE_VIEWS)/dftp_lane.lef $(TOP_LANE_DIR)/dftp_lane.lef
	$(call top_eco_stage,eco)

$(TOP_ECO_BUILD)/6_final.odb: $(TOP_ECO_BUILD)/5_3_eco.odb $(TOP_FLOW)/final.tcl
	$(call top_eco_stage,final)

$(TOP_ECO_BUILD)/6_final.gds: $(TOP_ECO_BUILD)/6_final.odb $(ECO_LANE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_ECO_BUILD)/klayout.lyt \
	  --lef-files $(filter-out %/dftp_lane.lef,$(TOP_GDS_LEFS)) $(abspath $(ECO_LANE_VIEWS))/dftp_lane.lef \
	  --reference-dir $(abspath $(TOP_ECO_BUILD))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=dftp_top \
	  -rd in_def=$(TOP_ECO_BUILD)/6_final.def \
	  -rd in_files="$(filter-out %/6_final.gds,$(TOP_GDS_CELLS)) $(abspath $(ECO_LANE_GDS))" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_ECO_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_ECO_BUILD)/logs/gds.log; exit 1; }

# Design description of the patched copy for signoff/dftp_top_eco.toml
.PHONY: top-eco-design
top-eco-design: build/eco/dftp_top_eco.json

build/eco/dftp_top_eco.json: $(ECO_SRC)/.patched flow/dftp_lane_eco/design.py
	python3 flow/dftp_lane_eco/design.py $(ECO_SRC)/designs/dftp_top.json $(ECO_SRC) $@
