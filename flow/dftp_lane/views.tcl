# ----------------------------------------------------------------------------
# views.tcl : abstract LEF and timing model of the placed lane
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded every model gets
# the slow corner's clock-to-output.
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
# The placed database, or an earlier one for a first look at the outline
read_db [expr {[info exists ::env(LANE_VIEW_DB)] ? $::env(LANE_VIEW_DB) : "$build/4_placed.odb"}]
source $platform/setRC.tcl

set lane_views 1
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc
estimate_parasitics -placement

set views $::env(LANE_VIEWS)
set name  $::env(LANE_VIEW_NAME)
file mkdir $views
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name dftp_lane \
  $views/${name}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
