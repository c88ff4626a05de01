# ----------------------------------------------------------------------------
# constraints.tcl : flow constraints of the lane after the clock tree
# ----------------------------------------------------------------------------

# The functional SDC with the port budgets at the mean clock arrival. Scan
# enable and test mode are freed here, in the flow only, so that the shift
# paths into the SI pins are timed and get hold repair. Both are static in
# each sign-off mode, which sets them by case analysis.
proc read_lane_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set_false_path -from [get_ports {scan_en scan_mode}]
}

# Cells kept out of repair. The hold buffers HB1xp67 to HB4xp67 are freed from
# the platform's xp bar, so hold repair needs fewer cells.
proc set_lane_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
  unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
}
