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

# Timing views: one corner, or with lane_corners set, every corner it names
# in a multi-corner session
source $platform/liberty_suppressions.tcl
if {[info exists lane_corners]} {
  define_corners {*}[string tolower $lane_corners]
}
foreach lib_corner [expr {[info exists lane_corners] ? $lane_corners : [list $corner]}] {
  set corner_flag [expr {[info exists lane_corners] ? [list -corner [string tolower $lib_corner]] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${lib_corner}_nldm_2\[0-2\]*.lib*]] {
      read_liberty {*}$corner_flag $lib
    }
  }
  foreach macro $macros {
    read_liberty {*}$corner_flag $platform/lib/NLDM/$macro.lib
  }
}
