# ----------------------------------------------------------------------------
# repair.tcl : electrical and setup repair after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_scan_chains
read_constraints
set_parasitics
estimate_parasitics -placement

# Every port gets a buffer of its own. scan_en is constant under case
# analysis, and both buffer_ports and repair_design leave constant nets
# alone, so the case is lifted while the ports and the scan enable tree are
# buffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -skip_pin_swap -repair_tns 100

report_worst_slack -max
save_stage 3_3_repair
