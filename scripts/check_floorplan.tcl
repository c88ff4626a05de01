# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed database against floorplan and scan targets
# ----------------------------------------------------------------------------

# CHECK_LEVEL=NAME [CHECK_ODB=FILE] [CHECK_CONFIG=FILE] openroad -exit -no_init scripts/check_floorplan.tcl
# Exits 1 on any miss, or when the database or a setting cannot be read.

# ----------------------------------------------------------------------------
# Targets by level
# ----------------------------------------------------------------------------

# Utilization counts cells, taps and the macros that reach into the core, over
# the core (the top's core is its spine, beside the lanes). The lane is sized
# at 54%, and placement adds repair buffers, the per-flop SI ties that the
# stitching removes, and the taps (3 to 5 points), so the placed figure may lie
# 2 points below and 6 above.
set levels {
  dftp_lane {
    odb           build/dftp_lane/4_placed.odb
    config        flow/dftp_lane/config.mk
    utilization   54.0
    below         2.0
    above         6.0
    halo          2.0
    orientations  {R0 MY}
    top_layer     M6
    supply_layer  M6
    scan_cells    {SDFH*}
    plain_flops   {DFFHQN* DFFHQx4*}
    chains        8
    edges {
      west  {sym_*}
      east  {rdo_*}
      north {clk rst_n scan_* cfg_* ctl_* xbar_*}
    }
  }
  dftp_top {
    odb           build/dftp_top/2_4_scan.odb
    config        flow/dftp_top/config.mk
    utilization   {}
    halo          1.0
    keepouts      0
    orientations  {R0 MX}
    top_layer     M7
    supply_layer  M9
    scan_cells    {SDFH*}
    plain_flops   {DFFHQN* DFFHQx4*}
    channel       12.0
    aspect        {1.8 2.3}
    lanes {
      u_lane0 R0 u_lane1 R0 u_lane2 R0 u_lane3 R0
      u_lane4 MX u_lane5 MX u_lane6 MX u_lane7 MX
    }
    edges {
      west  {sym_*}
      east  {grid_* ifft_req}
      south {clk rst_n reg_* rst_reg_n scan_*}
    }
  }
}

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "dftp_lane"}]
set overrides {}
foreach {variable key} {CHECK_ODB odb CHECK_CONFIG config} {
  if {[info exists ::env($variable)]} {
    dict set overrides $key $::env($variable)
  }
}
if {![dict exists $levels $level]} {
  puts "check_floorplan: no targets for level $level"
  exit 1
}
set target [dict merge [dict get $levels $level] $overrides]

set failures 0
proc result {ok what} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

set settings {}
if {[catch {open [dict get $target config]} file]} {
  puts "check_floorplan: $file"
  exit 1
}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $file
foreach key {MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    result 0 "[dict get $target config] sets $key"
  }
}
if {[dict exists $settings MAX_ROUTING_LAYER]} {
  set layer [dict get $settings MAX_ROUTING_LAYER]
  result [expr {$layer eq [dict get $target top_layer]}] "flow top routing layer $layer, target [dict get $target top_layer]"
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {[catch {read_db [dict get $target odb]} message]} {
  puts "check_floorplan: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] > [$core xMin] && [$box yMax] > [$core yMin] &&
        [$box xMin] < [$core xMax] && [$box yMin] < [$core yMax]} {
      set macro_area [expr {$macro_area + $area}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict get $target utilization] eq ""} {
  puts [format "     utilization %.1f%%, no target" $utilization]
} else {
  set low  [expr {[dict get $target utilization] - [dict get $target below]}]
  set high [expr {[dict get $target utilization] + [dict get $target above]}]
  result [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%%, target %.1f%% within %.1f to %.1f" $utilization [dict get $target utilization] $low $high]
}

# Macros: orientation, and a halo without rows
set halo [expr {round([dict get $target halo] * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set orient [$inst getOrient]
  if {$orient ni [dict get $target orientations]} {
    result 0 "macro $name in $orient"
  }
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set rect [$row getBBox]
    if {[$rect xMin] < [$box xMax] + $halo && [$rect xMax] > [$box xMin] - $halo &&
        [$rect yMin] < [$box yMax] + $halo && [$rect yMax] > [$box yMin] - $halo} {
      result 0 "macro $name has row [$row getName] inside its halo"
      break
    }
  }
}
result [expr {$macros > 0}] "$macros macros in [join [dict get $target orientations] {, }] with halos"
if {![dict exists $target keepouts] || [dict get $target keepouts]} {
  result [expr {[llength [$block getBlockages]] > 0}] "[llength [$block getBlockages]] placement keep-outs"
}

# Top outline, lane orientations and channels
if {[dict exists $target lanes]} {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  lassign [dict get $target aspect] low high
  result [expr {$aspect >= $low && $aspect <= $high}] [format "aspect ratio %.2f, target %.1f to %.1f" $aspect $low $high]

  set columns {}
  dict for {name orient} [dict get $target lanes] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result 0 "lane $name is missing"
      continue
    }
    result [expr {[$inst getOrient] eq $orient}] "lane $name in [$inst getOrient], target $orient"
    set box [$inst getBBox]
    dict lappend columns [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set widest 0.0
  dict for {row spans} $columns {
    set spans [lsort -integer -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      set gap [expr {double([lindex $spans $i 0] - [lindex $spans $i-1 1]) / $dbu}]
      set widest [expr {max($widest, $gap)}]
      if {$gap <= 0.0} {
        result 0 [format "lanes overlap in the row at %.2f um" [expr {double($row) / $dbu}]]
      }
    }
  }
  result [expr {$widest > 0.0 && $widest <= [dict get $target channel]}] \
    [format "widest channel %.2f um, limit %.1f" $widest [dict get $target channel]]
}

# Pins: edge of every signal pin, highest layer of every pin
set top_number    [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        result 0 "pin $name on $layer"
      }
      set edge ""
      if {[$box xMin] <= [$die xMin]} { set edge west }
      if {[$box xMax] >= [$die xMax]} { set edge east }
      if {[$box yMax] >= [$die yMax]} { set edge north }
      if {[$box yMin] <= [$die yMin]} { set edge south }
      set expected ""
      dict for {side patterns} [dict get $target edges] {
        foreach pattern $patterns {
          if {[string match $pattern $name] && $expected eq ""} {
            set expected $side
          }
        }
      }
      if {$expected eq "" || $edge ne $expected} {
        result 0 "pin $name on the [expr {$edge eq {} ? {inside} : $edge}] edge, expected [expr {$expected eq {} ? {none} : $expected}]"
      }
    }
  }
}
result [expr {[dict keys $supply_layers] eq [list [dict get $target supply_layer]]}] \
  "supply pins on [join [dict keys $supply_layers] {, }], target [dict get $target supply_layer]"
set wrong_layer 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia] == 0 && [[$shape getTechLayer] getRoutingLevel] > $top_number} {
        incr wrong_layer
      }
    }
  }
}
result [expr {$wrong_layer == 0}] "signal wires above [dict get $target top_layer]: $wrong_layer"

# Scan: every flop is a scan flop
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern [dict get $target scan_cells] {
    if {[string match $pattern $master]} { incr scan_flops }
  }
  foreach pattern [dict get $target plain_flops] {
    if {[string match $pattern $master]} { incr plain_flops }
  }
}
result [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flops, $plain_flops flops without scan"

# Chains: each scan_out traced back over SI pins to its own scan_in, every
# scan flop on exactly one chain, and the chains within one flop of equal
if {[dict exists $target chains]} {
  set chains [dict get $target chains]
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set in  [$block findBTerm "scan_in\[$chain\]"]
    if {$out eq "NULL" || $in eq "NULL"} {
      result 0 "chain $chain: no scan_in or scan_out port"
      continue
    }
    set net [$out getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      if {[lsearch -exact [$net getBTerms] $in] >= 0} {
        set reached 1
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict incr on_chain [$inst getName]
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match {BUF*} $master] || [string match {HB*} $master] || [string match {DLL*} $master]} {
        set net [[$inst findITerm [expr {[string match DLL* $master] ? "D" : "A"}]] getNet]
      } else {
        break
      }
    }
    result $reached "chain $chain: $length scan flops from scan_out\[$chain\] back to scan_in\[$chain\]"
    lappend lengths $length
  }
  # The top cuts each lane's scan_in in functional mode. That holds only if
  # scan_in reaches nothing but one SI pin, and every SE pin hangs on
  # scan_en through buffers alone.
  proc loads_through_buffers {net} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend loads {*}[loads_through_buffers [[[$iterm getInst] findITerm Y] getNet]]
      } else {
        lappend loads "$master/[[$iterm getMTerm] getName]"
      }
    }
    return $loads
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in [$block findBTerm "scan_in\[$chain\]"]
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
      continue
    }
    set loads [loads_through_buffers [$in getNet]]
    result [expr {[llength $loads] == 1 && [string match SDFH*/SI [lindex $loads 0]]}] \
      "scan_in\[$chain\] reaches only one SI pin: $loads"
  }
  set enable_loads [loads_through_buffers [[$block findBTerm scan_en] getNet]]
  set se_pins [llength [lsearch -all -glob $enable_loads SDFH*/SE]]
  result [expr {$se_pins == $scan_flops}] "$se_pins of $scan_flops SE pins on scan_en through buffers"

  set twice 0
  dict for {name count} $on_chain {
    if {$count > 1} { incr twice }
  }
  result [expr {[dict size $on_chain] == $scan_flops && $twice == 0}] \
    "[dict size $on_chain] of $scan_flops scan flops on a chain, $twice on more than one"
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] "chain lengths differ by $spread flops"
  }
}

puts [expr {$failures ? "check_floorplan $level: $failures failed" : "check_floorplan $level: all passed"}]
exit [expr {$failures ? 1 : 0}]
