# ----------------------------------------------------------------------------
# patch.tcl : new cones, scan and placement on the frozen lane
# ----------------------------------------------------------------------------

set lane_corners {SS FF}
source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
source $::env(LANE_ROOT)/flow/dftp_lane/constraints.tcl
source $::env(LANE_ROOT)/flow/dftp_lane/report_state.tcl
read_db $::env(ECO_FROZEN)/6_final.odb

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 8
set touched [dict create]
set frozen_names [dict create]
foreach inst [$block getInsts] {
  dict set frozen_names [$inst getName] [[$inst getMaster] getName]
}
set added   {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc connect {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc is_signal {iterm} {
  return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan chains as built, traced back from each scan_out
# ----------------------------------------------------------------------------

# A link is the input pin at the end of a shift step: a flop's SI, or the pin
# that the last flop's output reaches through the scan_out buffer. The lists
# run from scan_in to scan_out.
proc trace_chain {chain} {
  global block
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$net getFirstOutput]
  set link [[$driver getInst] findITerm A]
  set flops {}
  set links [list $link]
  while {1} {
    set driver [[$link getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set flops [linsert $flops 0 $inst]
      set link [$inst findITerm SI]
      set links [linsert $links 0 $link]
    } elseif {[is_buffer $inst]} {
      set link [$inst findITerm A]
    } else {
      error "patch: chain $chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  if {[llength [[$link getNet] getBTerms]] == 0} {
    error "patch: chain $chain does not start at a port"
  }
  return [list $flops $links]
}

set chain_flops {}
set chain_links {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] flops links
  lappend chain_flops $flops
  lappend chain_links $links
  puts "patch: chain $chain has [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Patch from the new netlist
# ----------------------------------------------------------------------------

set patch_file [open $::env(ECO_BUILD)/cones/patch.txt]
set patch [split [string trim [read $patch_file]] "\n"]
close $patch_file

set tie_count 0
set leaf_nets [dict create]

# The net that a reference of the patch names. A port is read behind its
# input buffer, where its other loads are, and a constant gets a tie of its
# own for each pin.
proc resolve {reference} {
  global block db tie_count leaf_nets added
  if {[dict exists $leaf_nets $reference]} {
    return [dict get $leaf_nets $reference]
  }
  lassign [split $reference :] kind name
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    const {
      set master [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
      set pin    [expr {$name eq "1" ? "H" : "L"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco_tie_$tie_count]
      set net [odb::dbNet_create $block eco_tie_net_$tie_count]
      [$tie findITerm $pin] connect $net
      lappend added $tie
      incr tie_count
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "patch: no port $name"
      }
      set net [$bterm getNet]
      while {[llength [$net getITerms]] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![is_buffer $inst]} {
          break
        }
        set net [[output_iterm $inst] getNet]
      }
    }
    pin {
      set index [string last / $reference]
      set inst_name [string range $reference 4 [expr {$index - 1}]]
      set pin_name  [string range $reference [expr {$index + 1}] end]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "patch: leaf $inst_name is not in the database"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "patch: [[$inst getMaster] getName] $inst_name has no pin $pin_name"
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {\\ {}} $inst_name]_[string map {[ _ ] _} $pin_name]"]
        $iterm connect $net
      }
    }
    default {
      error "patch: unknown reference $reference"
    }
  }
  dict set leaf_nets $reference $net
  return $net
}

set removed_flops {}
set new_flops {}
set clock_of [dict create]
set cell_count 0
foreach line $patch {
  set words [split $line " "]
  switch [lindex $words 0] {
    remove {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "patch: register [lindex $words 1] to remove is not in the database"
      }
      lappend removed_flops $inst
    }
    flop {
      lassign $words - name master clock
      if {[$block findInst $name] ne "NULL"} {
        error "patch: new register $name is already in the database"
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      lappend new_flops $inst
      lappend added $inst
      dict set clock_of $name $clock
    }
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "patch: cannot create $master $name"
      }
      lappend added $inst
      incr cell_count
    }
    pin {
      lassign $words - name pin reference
      [[$block findInst $name] findITerm $pin] connect [resolve $reference]
    }
    endpoint {
      lassign $words - name pin reference
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "patch: endpoint $name is not in the database"
      }
      connect [$inst findITerm $pin] [resolve $reference]
    }
    default {
      error "patch: cannot read '$line'"
    }
  }
}
puts "patch: $cell_count gates, [llength $new_flops] registers added, [llength $removed_flops] to remove, $tie_count ties"

# Leaf polarity: the new netlist reads flops through QN, as the scan flops
# of the database do, so a leaf on another pin would need an inverter.
foreach reference [dict keys $leaf_nets] {
  if {[string match pin:* $reference] && ![regexp {/(QN|rd_out\[\d+\]|GCLK)$} $reference]} {
    error "patch: leaf $reference is read through a pin of unknown polarity"
  }
}

# ----------------------------------------------------------------------------
# Removed registers leave their chains
# ----------------------------------------------------------------------------

set removed_names {}
foreach inst $removed_flops {
  lappend removed_names [$inst getName]
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $chain_flops $chain]
  set links [lindex $chain_links $chain]
  set kept_flops {}
  set kept_links [list [lindex $links 0]]
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set flop [lindex $flops $index]
    if {[lsearch -exact $removed_names [$flop getName]] < 0} {
      lappend kept_flops $flop
      lappend kept_links [lindex $links [expr {$index + 1}]]
      continue
    }
    # The next link takes the net that reached this flop's SI.
    set next [lindex $links [expr {$index + 1}]]
    connect $next [[lindex $kept_links end] getNet]
    lset links [expr {$index + 1}] $next
    set kept_links [lreplace $kept_links end end $next]
  }
  lset chain_flops $chain $kept_flops
  lset chain_links $chain $kept_links
}
foreach inst $removed_flops {
  foreach iterm [$inst getITerms] {
    if {[is_signal $iterm]} {
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Dead cones
# ----------------------------------------------------------------------------

proc is_dead {inst} {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] in {INPUT INOUT}} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set removed_cells [open $::env(ECO_BUILD)/eco_removed.txt w]
foreach name $removed_names {
  puts $removed_cells "register $name"
}
# The sweep starts from the drivers of the nets that the patch touched. A cell
# with an open output, such as the tree's dummy loads, is never dead.
set queue {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    lappend queue [[$net getFirstOutput] getInst]
  }
}
set swept 0
while {[llength $queue] > 0} {
  set next_queue {}
  foreach inst $queue {
    if {[catch {$inst getName}] || ![is_dead $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![is_signal $iterm]} {
        continue
      }
      touch $net
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      }
    }
    puts $removed_cells "cell [$inst getName] [[$inst getMaster] getName]"
    set name [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    foreach net $inputs {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend next_queue [$driver getInst]
      }
    }
  }
  set queue $next_queue
}
close $removed_cells
set empty 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "patch: $swept dead cells removed, $empty empty nets"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Start positions: each new cell at the mean of the cells it shares nets
# with, weighted by net size, relaxed a few times so that the new cells pull
# on each other. Nets of more than 40 pins (enables, resets) are left out.
set new_names [dict create]
foreach inst $added {
  dict set new_names [$inst getName] {}
}
set neighbours [dict create]
foreach inst $added {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![is_signal $iterm]} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 40} {
      continue
    }
    set weight [expr {1.0 / max(1, [llength $pins] - 1)}]
    foreach other $pins {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend list [list $other_inst $weight]
      }
    }
  }
  dict set neighbours [$inst getName] $list
}
set position [dict create]
set core [$block getCoreArea]
set fallback [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    set sum_x 0.0
    set sum_y 0.0
    set sum_w 0.0
    foreach entry [dict get $neighbours $name] {
      lassign $entry other weight
      set other_name [$other getName]
      if {[dict exists $new_names $other_name]} {
        if {![dict exists $position $other_name]} {
          continue
        }
        lassign [dict get $position $other_name] x y
      } else {
        lassign [center $other] x y
      }
      set sum_x [expr {$sum_x + $weight * $x}]
      set sum_y [expr {$sum_y + $weight * $y}]
      set sum_w [expr {$sum_w + $weight}]
    }
    if {$sum_w > 0} {
      dict set position $name [list [expr {$sum_x / $sum_w}] [expr {$sum_y / $sum_w}]]
    } elseif {![dict exists $position $name]} {
      dict set position $name $fallback
    }
  }
}

# Filler and decaps leave the whole core, so that the new cells, and the
# buffers that repair adds along their nets, find free sites next to where
# they belong. The rows are filled again before the detailed route.
set spacer_file [open $::env(ECO_BUILD)/eco_removed.txt a]
set spacers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $spacer_file "spacer [$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    incr spacers
  }
}
close $spacer_file
puts "patch: $spacers filler and decap cells removed"

# Every other cell is locked while the given ones are legalized from their
# start points, so that only they move, and set back to its own status after.
proc legalize_only {insts points} {
  global block
  set free [dict create]
  foreach inst $insts {
    dict set free [$inst getName] {}
  }
  set status [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set status [$inst getName] PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $insts {
    lassign [dict get $points [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {name state} $status {
    [$block findInst $name] setPlacementStatus $state
  }
  check_placement -verbose
}

# The ungated new flops (the mapper's gain, product and carry registers) get
# leaf buffers of their own. Every frozen leaf beside them already holds the
# 24 flops of a tree cluster, and with the new flops added to them the
# product registers were clocked late against the tx_word leaves that
# capture their paths. The flops are split across the longer side of their
# box into groups of at most a given size, as even as the count allows.
proc cluster {flops points size} {
  set count [llength $flops]
  set parts [expr {($count + $size - 1) / $size}]
  if {$parts <= 1} {
    return [list $flops]
  }
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [dict get $points [$inst getName]] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [dict get $points [$inst getName]] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set cut [expr {$count * ($parts / 2) / $parts}]
  return [concat [cluster [lrange $sorted 0 [expr {$cut - 1}]] $points $size] \
                 [cluster [lrange $sorted $cut end] $points $size]]
}

# The new leaves hang from the mapper's branch, the net that drives most of
# the leaves of tx_word, so that the product paths into tx_word share their
# clock down to the branch buffer. A leaf on the next branch cost the low
# carry flops 9 ps of reconvergence credit (run L17a).
set branch_count [dict create]
foreach inst [$block getInsts] {
  if {[string match u_mapper.tx_word* [$inst getName]]} {
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    dict incr branch_count [[[$leaf getInst] findITerm A] getNet]
  }
}
set branch ""
dict for {net count} $branch_count {
  if {$branch eq "" || $count > [dict get $branch_count $branch]} {
    set branch $net
  }
}
if {$branch eq ""} {
  error "patch: no clock branch found for tx_word"
}

# The groups hold at most 24 flops, as the tree's clusters do. Each leaf
# takes the master of the branch buffer (BUFx12), one size up from the
# tree's leaves, because it sits at the far end of the branch net with 22 or
# 23 flops, while the tx_word leaves carry 16 to 24. Buffers with a larger
# input (BUFx12f, BUFx16f) made the whole branch 1.5 ps slower.
set leaf_master [[[$branch getFirstOutput] getInst] getMaster]
set ungated_flops {}
foreach inst $new_flops {
  if {[string match port:* [dict get $clock_of [$inst getName]]]} {
    lappend ungated_flops $inst
  }
}
set leaf_buffers {}
set groups {}
if {[llength $ungated_flops] > 0} {
  set groups [cluster $ungated_flops $position 24]
}
foreach group $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $group {
    lassign [dict get $position [$inst getName]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set index [llength $leaf_buffers]
  set buffer [odb::dbInst_create $block $leaf_master eco_gain_leaf_$index]
  set net [odb::dbNet_create $block eco_gain_leaf_${index}_clk]
  $net setSigType CLOCK
  connect [$buffer findITerm A] $branch
  connect [$buffer findITerm Y] $net
  foreach inst $group {
    connect [$inst findITerm CLK] $net
  }
  lappend leaf_buffers $buffer
  dict set position [$buffer getName] [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  puts "patch: eco_gain_leaf_$index clocks [llength $group] flops from [$branch getName]"
}

# The leaf buffers are legalized with the new cells, so that they find
# sites among their flops. Placed after them, they landed up to 9 um away.
legalize_only [concat $added $leaf_buffers] $position

set distance 0.0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [center $inst] cx cy
  set distance [expr {max($distance, (abs($cx - $x) + abs($cy - $y)) / $dbu)}]
}
puts [format "patch: %d new cells placed, largest shift from start %.1f um" [llength $added] $distance]

# ----------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ----------------------------------------------------------------------------

# A gated new flop joins the nearest leaf of its gate's tree.
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[output_iterm $inst] getNet] ne "NULL"} {
        lappend queue [[output_iterm $inst] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net [center [[$net getFirstOutput] getInst]]]
    }
  }
  return $leaves
}

set tree_cache [dict create]
set gained_leaves [dict create]
foreach inst $new_flops {
  set source [dict get $clock_of [$inst getName]]
  if {[string match port:* $source]} {
    continue
  }
  if {![dict exists $tree_cache $source]} {
    set gate [$block findInst [string map {[ \\[ ] \\]} $source]]
    if {$gate eq "NULL"} {
      error "patch: clock gate $source is not in the database"
    }
    dict set tree_cache $source [tree_leaves [[$gate findITerm GCLK] getNet]]
  }
  lassign [center $inst] x y
  set best ""
  set best_distance 1e30
  foreach leaf [dict get $tree_cache $source] {
    lassign $leaf net point
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "patch: no clock leaf for [$inst getName] on $source"
  }
  connect [$inst findITerm CLK] $best
  dict set gained_leaves [$best getName] $best
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_flops $inst] < 0} {
    lappend flops $inst
  }
}
foreach inst $new_flops {
  lassign [center $inst] x y
  set best ""
  set best_distance 1e30
  foreach flop $flops {
    lassign [center $flop] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $flop
    }
  }
  connect [$inst findITerm SE] [[$best findITerm SE] getNet]
}

# ----------------------------------------------------------------------------
# New flops into the chains
# ----------------------------------------------------------------------------

# Each new flop goes to the shortest chain in turn, so that lengths stay
# within one of each other, and within a chain it follows its nearest member.
# Among the chains with room, the nearest is taken first.
set lengths {}
foreach flops $chain_flops {
  lappend lengths [llength $flops]
}
set quota [lrepeat $chains 0]
set current $lengths
foreach inst $new_flops {
  set shortest 0
  for {set chain 1} {$chain < $chains} {incr chain} {
    if {[lindex $current $chain] < [lindex $current $shortest]} {
      set shortest $chain
    }
  }
  lset current $shortest [expr {[lindex $current $shortest] + 1}]
  lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
}

set pairs {}
foreach inst $new_flops {
  lassign [center $inst] x y
  for {set chain 0} {$chain < $chains} {incr chain} {
    set best 1e30
    set best_index 0
    set index 0
    foreach flop [lindex $chain_flops $chain] {
      lassign [center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best} {
        set best $distance
        set best_index $index
      }
      incr index
    }
    lappend pairs [list $best $inst $chain $best_index]
  }
}
set assigned [dict create]
set after [dict create]
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair distance inst chain index
  if {[dict exists $assigned [$inst getName]] || [lindex $quota $chain] == 0} {
    continue
  }
  dict set assigned [$inst getName] $chain
  lset quota $chain [expr {[lindex $quota $chain] - 1}]
  dict lappend after "$chain $index" $inst
}

# A group of new flops behind one member is chained in order of distance
# from it, then joined to the member's next link.
dict for {key group} $after {
  lassign $key chain index
  set member [lindex $chain_flops $chain $index]
  set next_link [lindex $chain_links $chain [expr {$index + 1}]]
  lassign [center $member] x y
  set keyed {}
  foreach inst $group {
    lassign [center $inst] fx fy
    lappend keyed [list [expr {abs($fx - $x) + abs($fy - $y)}] $inst]
  }
  set net [$next_link getNet]
  foreach entry [lsort -real -index 0 $keyed] {
    set inst [lindex $entry 1]
    connect [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan_q"]
      [$inst findITerm QN] connect $net
    }
  }
  connect $next_link $net
}

set chain_file [open $::env(ECO_BUILD)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [trace_chain $chain] flops links
  foreach flop $flops {
    puts $chain_file "$chain [$flop getName]"
  }
  puts "patch: chain $chain has [llength $flops] flops"
}
close $chain_file

# ----------------------------------------------------------------------------
# Repair of the new logic on placement parasitics
# ----------------------------------------------------------------------------

source $platform/setRC.tcl
read_lane_constraints
set_lane_dont_use
set_routing_layers -signal $layers -clock M4-M6

# The buffer chains that ABC strung on the gain bits (six BUFx2 in series
# on each shifted_gain bit, 330 ps) go, so that repair builds trees of its
# own from the placed loads.
set chain_buffers {}
foreach inst $added {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend chain_buffers [$inst getName]
  }
}
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
}
puts "patch: [llength $chain_buffers] synthesis buffers removed from the new cones"

# Flops that drive a new cone with four loads or more take the SLVT flavour,
# since the scan flops are barred from repair.
set fast_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFHx\d_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL" || ![dict exists $touched [$net getName]] || [llength [$net getITerms]] < 5} {
    continue
  }
  $inst swapMaster [$db findMaster ${base}SL]
  incr fast_flops
}
puts "patch: $fast_flops flops on new cones swapped to SLVT"

# The product registers launch the carry-propagate add into tx_word, the
# longest new path, so they take SLVT too, and hold repair pads their scan
# links, which are new nets. The swap is made here because in the route
# stage, under the incremental global route, it stops repair with EST-0104
# (run L17b).
set product_flops 0
foreach inst $new_flops {
  if {[string match u_mapper.g_gain* [$inst getName]] &&
      [regexp {^(SDFHx\d_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> base]} {
    $inst swapMaster [$db findMaster ${base}SL]
    incr product_flops
  }
}
puts "patch: $product_flops product registers swapped to SLVT"

# The frozen flops on a gated leaf that gains new flops are clocked later,
# so the scan links into them are freed for hold repair with new buffers.
# They are freed after the swaps above, which would otherwise take the
# flops that drive them for drivers of new cones (run L17e).
set freed_links 0
dict for {name net} $gained_leaves {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set link [$inst findITerm SI]
    if {$link ne "NULL" && [$link getNet] ne "NULL"} {
      touch [$link getNet]
      incr freed_links
    }
  }
}
puts "patch: [dict size $gained_leaves] gated leaves gained new flops, $freed_links scan links into them freed"

# Clock arrival of the new leaves
estimate_parasitics -placement
set reference 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_mapper.tx_word* [$inst getName]]} {
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    set reference [expr {$reference + [get_property [get_pins [[$leaf getInst] getName]/Y] arrival_max_rise]}]
    incr count
  }
}
set reference [expr {$reference / $count}]
foreach buffer $leaf_buffers {
  puts [format "patch: %s arrives at %.1f ps, the leaves of tx_word at %.1f ps on average" [$buffer getName] \
    [get_property [get_pins [$buffer getName]/Y] arrival_max_rise] $reference]
}

# Every untouched net is held, and every frozen cell without a pin on a
# touched net, so that repair works only on the new cones, their leaf nets
# and the changed scan links. A buffer in front of a pin needs its cell free.
foreach inst [$block getInsts] {
  if {![dict exists $frozen_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[is_signal $iterm]} {
        touch [$iterm getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $frozen_names [$inst getName]] || [[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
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
  $inst setDoNotTouch [expr {!$free}]
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
set reports $::env(ECO_BUILD)/reports
file mkdir $reports
report_state $reports/5_5_patch_before.rpt

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 15 -max_buffer_percent 40
report_state $reports/5_5_patch_after.rpt

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# New and resized cells are legalized with every other cell locked.
set status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_names $name] && [dict get $frozen_names $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    dict set status $name PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Lists for the later stages
# ----------------------------------------------------------------------------

global_connect

# Nets of the new cells count as touched, the ones that repair made too.
set file [open $::env(ECO_BUILD)/eco_cells.txt w]
set new_count 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen_names [$inst getName]] && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    puts $file [$inst getName]
    incr new_count
    foreach iterm [$inst getITerms] {
      if {[is_signal $iterm]} {
        touch [$iterm getNet]
      }
    }
  }
}
close $file
puts "patch: $new_count new cells after repair"
set file [open $::env(ECO_BUILD)/eco_nets.txt w]
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    puts $file $name
  }
}
close $file
puts "patch: [dict size $touched] nets touched"

write_db $::env(ECO_BUILD)/5_5_patch.odb
