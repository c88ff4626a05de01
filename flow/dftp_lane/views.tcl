# ----------------------------------------------------------------------------
# views.tcl : abstract LEF, timing model and SPEF of the routed lane
# ----------------------------------------------------------------------------

# One corner a session, because with several corners loaded every model gets
# the slow corner's clock-to-output.
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl

# Extracted wires of the routed database. An earlier database, which CI uses
# to build the top before the lane is routed, has estimated wires instead, and
# ideal clocks until it has a tree.
set views $::env(LANE_VIEWS)
set name  $::env(LANE_VIEW_NAME)
file mkdir $views

# The extractor's own annotation left some nets without wires: the clock
# net's 11.2 fF read as none, so the model gave clk 2.9 fF and a latency of
# 91/109 ps at FF against 14.1 fF and 119/162 ps, and hold at FF read
# -23.5 ps against +6.0 ps with the same wires read from SPEF, which is what
# the lane's own ECO and sign-off see. The top's clock drivers of the lanes
# and the lanes' latency were judged on the wrong figures, which flat timing
# showed (runs F2, F3). The wires are therefore written out and read back.
set routed [expr {![info exists ::env(LANE_VIEW_DB)]}]
if {$routed} {
  read_db $build/6_final.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set wires $views/${name}_[string tolower $corner]_wires.spef
  write_spef $wires
  read_spef $wires
  file delete $wires
} else {
  read_db $::env(LANE_VIEW_DB)
  source $platform/setRC.tcl
}

# The SDC is read without set_driving_cell, because write_timing_model would
# add the driver's delay to every arc.
set lane_views 1
set ::clock_tree_built 1
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc
if {!$routed} {
  estimate_parasitics -placement
}
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# Input edges
# The model is written at an 80 ps edge on the data inputs for setup and at a
# sharp edge for hold, and its Liberty bars slower edges at those pins, so the
# top must buffer its wires into the lane. The input hold buffers of the lane
# are slow gates: the west inputs of run L13 took 26 ps longer at an 80 ps
# edge than at a sharp one, and 93 ps longer at the 272 ps edge that a top
# wire gave them in flat timing (run F4), which the model did not show.
set input_edge 80
set data_inputs [all_inputs -no_clocks]
set_input_transition -max $input_edge $data_inputs
set_input_transition -min 0 $data_inputs

set library $views/${name}_[string tolower $corner].lib
write_timing_model -library_name ${name}_[string tolower $corner] -cell_name dftp_lane $library

set data_names {}
foreach port $data_inputs {
  lappend data_names [get_full_name $port]
}
set file [open $library]
set lines [split [read $file] "\n"]
close $file
set file [open $library w]
set pin ""
set limited 0
foreach line $lines {
  puts $file $line
  regexp {^\s*(?:pin|bus)\("([^"]+)"\)} $line -> pin
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [lsearch -exact $data_names $pin] >= 0} {
    puts $file "${indent}max_transition : $input_edge;"
    incr limited
  }
}
close $file
if {$limited != [llength $data_inputs]} {
  error "views: $limited input pins limited in $library, [llength $data_inputs] data inputs"
}
puts "views: $limited input pins limited to $input_edge ps"

# The abstract is replaced only when its text changes, because the top's
# floorplan, and every stage after it, depends on the file.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef.new
  set same 0
  if {[file exists $views/$name.lef]} {
    set old [open $views/$name.lef]
    set new [open $views/$name.lef.new]
    set same [expr {[read $old] eq [read $new]}]
    close $old
    close $new
  }
  if {$same} {
    file delete $views/$name.lef.new
    puts "views: abstract unchanged"
  } else {
    file rename -force $views/$name.lef.new $views/$name.lef
  }
}
if {$corner eq "SS" && $routed} {
  write_verilog $views/$name.v
  write_spef $views/$name.spef
  write_sdc -no_timestamp $views/${name}_func.sdc
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
