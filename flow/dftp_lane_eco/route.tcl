# ----------------------------------------------------------------------------
# route.tcl : repair of the new logic, then incremental route
# ----------------------------------------------------------------------------

set lane_corners {SS FF}
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
source $::env(LANE_ROOT)/flow/dftp_lane/constraints.tcl
source $::env(LANE_ROOT)/flow/dftp_lane/report_state.tcl
read_db $build/5_5_patch.odb
source $platform/setRC.tcl
read_lane_constraints
set_lane_dont_use
set_routing_layers -signal $layers -clock M4-M6
set_global_routing_layer_adjustment $layers 0.25
set reports $build/reports
file mkdir $reports

set block [ord::get_db_block]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}

set new_cells [dict create]
foreach name [read_names $build/eco_cells.txt] {
  dict set new_cells $name 1
}
set touched [dict create]
foreach name [read_names $build/eco_nets.txt] {
  dict set touched $name 1
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Every signal net loses its wires, clock nets included, and the whole lane
# is routed again from one global route, as in the frozen flow. The global
# router skips a net that keeps its wires and counts them as blockage, so in
# run L18 it routed only the 3,608 touched and clock nets, around the frozen
# wires, and the detailed route on those guides stood at 12,612 markers after
# its third pass against 755 in the frozen lane's route.
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "route: wires of $cleared nets removed"

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_6_congestion.rpt \
  -critical_nets_percentage 10 -verbose
global_route -start_incremental

# ----------------------------------------------------------------------------
# Repair confined to the new logic
# ----------------------------------------------------------------------------

# Every untouched net is held, and every frozen cell that has no pin on a
# touched net, so that repair sizes and buffers only the new cones, their
# leaf nets and the scan links that changed. The frozen cells on touched nets
# stay free, because a buffer in front of a pin needs its cell free.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      set free 1
      break
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "route: $held_cells cells and $held_nets nets held"

estimate_parasitics -global_routing
report_state $reports/5_6_route_before.rpt

# The setup margin covers what the new paths lose between this repair and
# the incremental route after it, 17 to 21 ps in runs L15, L17a and L17c,
# as the new cells are legalized and their nets routed.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 30 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 12 -max_buffer_percent 40

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells that repair added join the new ones. Frozen cells that repair
# resized may move as well, and the rest stay locked while they are
# legalized.
proc legalize_new_cells {} {
  global block masters new_cells
  set status [dict create]
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_cells $name]} {
      continue
    }
    if {![dict exists $masters $name]} {
      if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        dict set new_cells $name 1
      }
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status $name PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  puts "route: $resized frozen cells resized"
  detailed_placement
  dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
  }
  check_placement -verbose
  puts "route: [dict size $new_cells] new cells after repair"
}

legalize_new_cells
global_route -end_incremental -congestion_report_file $reports/5_6_congestion_repair.rpt
estimate_parasitics -global_routing
report_state $reports/5_6_route_legalized.rpt

# Legalization and the reroute that follows it left new nets up to 193 ps
# and frozen nets up to 172 ps against the 160 ps slew limit in run L19,
# because the frozen nets now take new global routes. A second repair runs
# on the whole lane, with nothing held.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
legalize_new_cells
global_route -end_incremental -congestion_report_file $reports/5_6_congestion_repair.rpt
estimate_parasitics -global_routing
report_state $reports/5_6_route_after.rpt

set file [open $build/eco_cells_route.txt w]
puts $file [join [dict keys $new_cells] "\n"]
close $file

# ----------------------------------------------------------------------------
# Filler, decaps and detailed route
# ----------------------------------------------------------------------------

set fillers {}
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt {L R SL} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILLER_ $fillers
check_placement
global_connect

detailed_route \
  -output_drc $reports/5_6_route_drc.rpt -drc_report_iter_step 5 \
  -droute_end_iter 20 -verbose 1

check_antennas -report_file $reports/5_6_antennas.rpt

write_db $build/5_6_route.odb
