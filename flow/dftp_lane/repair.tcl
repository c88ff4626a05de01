# ----------------------------------------------------------------------------
# repair.tcl : electrical and setup repair after global placement
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/4_2_scan_chains.odb
source $platform/setRC.tcl
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $layers -clock $layers

# Synthesis joins every constant 0 into one tie net, which reaches the scan_out
# pins and flops across the lane. Each load gets a tie of its own instead.
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# Every port gets a buffer of its own, so that the top sees one known pin load
# and drive. scan_en is constant under case analysis, and both buffer_ports
# and repair_design leave constant nets alone, so the case is lifted while
# the ports and the scan enable tree are buffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -skip_pin_swap -repair_tns 100

# Timing repair resizes drivers, so slew is repaired once more.
repair_design -slew_margin 20 -cap_margin 20

report_worst_slack -max
report_tns
write_db $build/4_3_repair.odb
