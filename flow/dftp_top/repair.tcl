# ----------------------------------------------------------------------------
# repair.tcl : electrical and setup repair after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_scan_chains
read_constraints
set_parasitics
estimate_parasitics -placement

# scan_en is constant under case analysis, and repair_design leaves constant
# nets alone, so the case is lifted while the scan enable tree is buffered.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -skip_pin_swap -repair_tns 100

report_worst_slack -max
save_stage 3_3_repair
