# ----------------------------------------------------------------------------
# scan_chains.tcl : eight lane scan chains stitched by location
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/4_1_global_place.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 8

# ----------------------------------------------------------------------------
# Scan flops and their placed centres
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst \
    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
set count [llength $flops]
puts "scan: $count scan flops"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The lane is cut into eight vertical stripes of equal flop count, one chain a
# stripe in the order of the scan pins on the north edge. Each chain runs down
# the west half of its stripe and back up the east half, so that it starts and
# ends near the north edge. Inside a half it snakes across bands of 2.7 um.
set band 2.7
set by_x [lsort -real -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set sequence {}
  foreach part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] direction {down up} {
    set keyed {}
    foreach flop $part {
      set row [expr {int([lindex $flop 2] / $band)}]
      if {$direction eq "down"} {
        set row [expr {-$row}]
      }
      set x [expr {($row % 2) ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend keyed [list $row $x [lindex $flop 0]]
    }
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend sequence [lindex $entry 2]
    }
  }
  lappend order $sequence
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# The scan flops have QN only, so each link inverts. The per-flop ties that
# the swap left on the SI pins go, and each chain ends on its scan_out port,
# which synthesis had driven from the shared constant net.
proc remove_if_tie_only {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }

  set length 0
  foreach flop [lindex $order $chain] {
    set si [$flop findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL"} {
      remove_if_tie_only $old
    }
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $net
    }
    puts $chain_file "$chain [$flop getName]"
    incr length
  }

  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    remove_if_tie_only $old
  }
  $scan_out connect $net
  puts "scan: chain $chain has $length flops"
}
close $chain_file

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set left 0
foreach inst [$block getInsts] {
  if {[string match *_si_tie [$inst getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan: $left scan inputs still tied"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "scan: scan_out\[$chain\] has $drivers drivers"
  }
}

write_db $build/4_2_scan_chains.odb
