# ----------------------------------------------------------------------------
# load.tcl : libraries and parasitics of one corner
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set build    $::env(LANE_BUILD)
set corner   [expr {[info exists ::env(LANE_CORNER)] ? $::env(LANE_CORNER) : "SS"}]
set macros   {fakeram7_128x64 fakeram_256x64 fakeram7_256x32}
set layers   $::env(LANE_ROUTING_LAYERS)
set_thread_count $::env(LANE_THREADS)

# Physical views, only for a stage that starts from the netlist
if {[info exists lane_read_lef]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
}

# Timing views
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
