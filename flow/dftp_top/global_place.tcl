# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 2_4_scan
read_constraints
set_parasitics

set_core lanes
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1
set_core rows

save_stage 3_1_place_gp
