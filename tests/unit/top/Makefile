# ----------------------------------------------------------------------------
# Makefile : top unit test with lane stand-ins
# ----------------------------------------------------------------------------

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/top/unit

SOURCES := tb_top_pkg.sv \
           $(ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv \
           $(wildcard $(ROOT)/rtl/common/*.sv) \
           $(wildcard $(ROOT)/rtl/top/*.sv) \
           lane_standin/dftp_lane.sv \
           tb_dftp_top.sv

.PHONY: test fail-demo clean

$(BUILD)/Vtb_dftp_top: $(SOURCES)
	verilator --binary --timing -j 4 --top-module tb_dftp_top \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY \
	  --Mdir $(BUILD) -o Vtb_dftp_top $(SOURCES)

test: $(BUILD)/Vtb_dftp_top
	$(BUILD)/Vtb_dftp_top

fail-demo: $(BUILD)/Vtb_dftp_top
	! $(BUILD)/Vtb_dftp_top +wrong_expectation

clean:
	rm -rf $(BUILD)
