# ----------------------------------------------------------------------------
# repair.tcl : electrical and setup repair after global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_place_gp
read_constraints
set_parasitics
estimate_parasitics -placement

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -repair_tns 100

report_worst_slack -max
save_stage 3_2_repair
