# ----------------------------------------------------------------------------
# floorplan.tcl : lane outline, rows and macro placement
# ----------------------------------------------------------------------------

set lane_read_lef 1
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl

read_verilog $build/1_synth.v
link_design dftp_lane
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Cell area counts every flop at the size of its scan twin, which replaces it
# after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization 0.54
set aspect      1.14
set margin      2.16
set row_height  0.27
set site_width  0.054

# The outline was derived from the first complete netlist and is held, so that
# the top can build on it. Every run prints the outline that 54% would give
# for the netlist at hand.
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  175.716
set core_height 154.440
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set derived     [expr {ceil(sqrt($core_area / $aspect) / $row_height) * $row_height}]
puts [format "lane outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %.1f%%, 54%% would give %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] \
  [expr {ceil($core_area / $derived / $site_width) * $site_width}] $derived]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Instances of one macro, in the order of their bank numbers
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set data_banks    [instances_of fakeram7_128x64]
set twiddle_banks [instances_of fakeram_256x64]
set grid_banks    [instances_of fakeram7_256x32]
if {[llength $data_banks] != 8 || [llength $twiddle_banks] != 2 || [llength $grid_banks] != 4} {
  error "lane macros: [llength $data_banks] data, [llength $twiddle_banks] twiddle, [llength $grid_banks] grid banks"
}

set data_width    16.72
set data_height   21.60
set data_gap       0.54
set twiddle_width 16.72
set grid_width     8.36
set grid_height   42.00
set grid_gap      10.00
set twiddle_gap   10.00

set core_left   $margin
set core_bottom $margin
set core_right  [expr {$margin + $core_width}]
set core_top    [expr {$margin + $core_height}]

# Grid banks in two pairs in the north-east corner, the banks of a pair facing
# each other across a channel that holds their pin logic, the pairs back to back
set grid_row_width [expr {4 * $grid_width + 2 * $grid_gap}]
set grid_left      [expr {$core_right - $grid_row_width}]
set grid_bottom    [expr {$core_top - $grid_height}]
foreach name $grid_banks offset {0 1 2 3} channels {0 1 1 2} orient {MY R0 MY R0} {
  set x [expr {$grid_left + $offset * $grid_width + $channels * $grid_gap}]
  place_macro -macro_name $name -location [list $x $grid_bottom] -orientation $orient
}

# Buffer 0 in the west column (mirrored) and buffer 1 in the east column, bank 0
# at the top, so that both columns face the processing element between them.
# The banks of a column stand two rows apart, because rd_out[0] lies 48 nm
# above a bank's lower edge, and with abutted banks no wire into it could keep
# its spacing to the obstruction of the bank below.
set east_column [expr {$grid_left - $data_width}]
foreach name $data_banks index {0 1 2 3 4 5 6 7} {
  set y [expr {$core_bottom + (3 - $index % 4) * ($data_height + $data_gap)}]
  if {$index < 4} {
    place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_column $y] -orientation R0
  }
}

# Twiddle tables at the south end of the processing element, pins facing each other
set centre [expr {($core_left + $data_width + $east_column) / 2}]
place_macro -macro_name [lindex $twiddle_banks 0] \
  -location [list [expr {$centre - $twiddle_gap / 2 - $twiddle_width}] $core_bottom] -orientation MY
place_macro -macro_name [lindex $twiddle_banks 1] \
  -location [list [expr {$centre + $twiddle_gap / 2}] $core_bottom] -orientation R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Every macro keeps a ring free of cells, which holds the wires into the SRAM
# pins. The rows stop 2 um from the macro once the taps are placed, and the
# blockage stops 0.1 um short of that, clear of the end caps.
set halo 1.9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set ring [expr {round($halo * $dbu)}]
  set x1 [expr {max([$box xMin] - $ring, round($core_left * $dbu))}]
  set y1 [expr {max([$box yMin] - $ring, round($core_bottom * $dbu))}]
  set x2 [expr {min([$box xMax] + $ring, round($core_right * $dbu))}]
  set y2 [expr {min([$box yMax] + $ring, round($core_top * $dbu))}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}

write_db $build/2_1_floorplan.odb
