# ----------------------------------------------------------------------------
# vt_swap.tcl : SLVT swaps for routed databases
# ----------------------------------------------------------------------------

# The three Vt flavours of a cell differ only in their implant, so a swap
# keeps every pin and wire, and nothing is routed again. repair_timing's own
# Vt move stops in the global router's callback on a database that was not
# globally routed in the session, so the swaps are made here.

proc swap_to_slvt {inst} {
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $cell -> base]} {
    return 0
  }
  replace_cell $inst ${base}SL
  puts "eco: [get_full_name $inst] $cell -> ${base}SL"
  return 1
}

# Every cell of the worst path to each setup endpoint below the target slack,
# from the capturing flop back to the launching one or to the input port,
# clock tree aside
proc speed_up_setup_paths {corner passes {target 0}} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max $target] {
      foreach pin [[$path_end path] pins] {
        if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
          break
        }
        incr swapped [swap_to_slvt [get_cells -of_objects $pin]]
        if {[get_property $pin lib_pin_name] eq "CLK"} {
          break
        }
      }
    }
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts "eco: $total cells swapped for setup"
}

# The driver of every net whose load sees too slow an edge
proc speed_up_slow_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set slew_report [sta::redirect_string_end]
  set swapped 0
  foreach line [split $slew_report "\n"] {
    if {![regexp {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $pin_name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      incr swapped [swap_to_slvt [get_cells -of_objects $driver]]
    }
  }
  puts "eco: $swapped drivers swapped for slew"
}

proc swap_to_slower {inst} {
  set cell [get_property $inst ref_name]
  if {[regexp {^(.*_ASAP7_75t_)SL$} $cell -> base]} {
    set slower ${base}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $cell -> base]} {
    set slower ${base}R
  } else {
    return 0
  }
  replace_cell $inst $slower
  puts "eco: [get_full_name $inst] $cell -> $slower"
  return 1
}

# One gate of the worst path to each failing hold endpoint, nearest the
# endpoint, that is not at its slowest flavour and whose output keeps the
# setup margin at every corner. Where no gate qualifies, the launching flop
# is taken under the same rule (run T19: three register-port read paths whose
# gates were all at RVT). The clock tree stays as it is. A path lists its pins
# from the endpoint back to the clock source, so the walk starts past the
# endpoint and stops at the launching flop. The paths are read to names before
# any slack is asked for or any cell swapped, because either leaves the found
# paths stale.
proc slow_down_hold_paths {corner setup_margin passes} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set outputs {}
      foreach pin [lrange [[$path_end path] pins] 1 end] {
        if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
          break
        }
        set inst [get_cells -of_objects $pin]
        if {[regexp {^(DFF|SDF)} [get_property $inst ref_name]] &&
            [get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin]
        }
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|dftp_lane)} [get_property $inst ref_name]] ||
            [regexp {^(clkbuf|clkload|delaybuf)} [get_full_name $inst]]} {
          break
        }
        if {[get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend paths $outputs
    }
    set chosen {}
    foreach outputs $paths {
      foreach pin_name $outputs {
        set setup_slack [get_property [get_pins $pin_name] slack_max]
        set cell [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name]
        if {$setup_slack ne "" && $setup_slack > $setup_margin && ![string match *_ASAP7_75t_R $cell]} {
          set name [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
          if {[lsearch -exact $chosen $name] < 0} {
            lappend chosen $name
          }
          break
        }
      }
    }
    set swapped 0
    foreach name $chosen {
      incr swapped [swap_to_slower [get_cells $name]]
    }
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts "eco: $total cells swapped for hold"
}

# ----------------------------------------------------------------------------
# Lane clock arrival
# ----------------------------------------------------------------------------

proc worst_path_slack {delay corner args} {
  set path_ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 \
                   -endpoint_path_count 1 {*}$args]
  if {[llength $path_ends] == 0} {
    return 1e6
  }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

# The first pins past the buffers of a clock net, which are the clock sinks
# that a buffer feeds
proc clock_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set output [get_pins -of_objects $driver -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^BUF} [get_property $cell ref_name]]} {
        lappend queue $cell
      } else {
        lappend sinks [get_full_name $load]
      }
    }
  }
  return $sinks
}

# Clock pins of the flops behind a set of clock sinks, through clock gates
proc sink_flop_clocks {sinks} {
  set clocks {}
  foreach sink $sinks {
    set cell [get_cells -of_objects [get_pins $sink]]
    if {[regexp {^ICG} [get_property $cell ref_name]]} {
      set clocks [concat $clocks [sink_flop_clocks [clock_sinks $cell]]]
    } elseif {[regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
      lappend clocks $sink
    }
  }
  return $clocks
}

# Setup out of and hold into the flops behind a set of clock sinks
proc sink_flop_slacks {clocks hold_corner setup_corner} {
  if {[llength $clocks] == 0} {
    return {1e6 1e6}
  }
  set flops [get_cells -of_objects [get_pins $clocks]]
  set data [get_pins -of_objects $flops -filter "direction == input && name != CLK && name != SE"]
  return [list [worst_path_slack max $setup_corner -from [get_pins $clocks]] \
               [worst_path_slack min $hold_corner -to $data]]
}

# A lane whose outputs reach the top's flops too early at the fast corner
# takes its clock later. The buffers on its clock path that feed lane clock
# pins alone are swapped to slower flavours one step at a time, nearest the
# lane first, and then the first buffer above them that also clocks other
# sinks (run T25: u_lane5 shares its leaf with the clock gates of its own
# crossbar queue). A step is undone when a lane behind the buffer loses the
# setup margin on its outputs at the slow corner or the hold margin on its
# inputs, or a flop behind the other sinks the setup margin of the paths it
# launches or the hold margin of those it captures, or less where it had less
# before. The port budgets count from the clock pin of a register near the
# mean arrival, which may sit behind a slowed buffer, and no step is undone
# for that (run T25 lost 8 ps of setup on the west inputs so).
proc delay_lane_clocks {hold_corner setup_corner hold_margin setup_margin} {
  set lane_pins {}
  set floors {}
  foreach lane [get_cells -filter "ref_name == dftp_lane"] {
    set name [get_full_name $lane]
    lappend lane_pins $name/clk
    set inputs [get_pins $name/* -filter "direction == input && name != clk"]
    dict set floors $name setup [expr {min($setup_margin, [worst_path_slack max $setup_corner -from [get_pins $name/clk]])}]
    dict set floors $name hold  [expr {min($hold_margin, [worst_path_slack min $hold_corner -to $inputs])}]
  }
  set total 0
  foreach lane [get_cells -filter "ref_name == dftp_lane"] {
    set lane_name [get_full_name $lane]
    set clock_pin [get_pins $lane_name/clk]
    set buffers {}
    set pin $clock_pin
    while {1} {
      set net [get_nets -of_objects $pin]
      set inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      if {![regexp {^BUF} [get_property $inst ref_name]]} {
        break
      }
      set lanes {}
      set others {}
      foreach sink [clock_sinks $inst] {
        if {$sink in $lane_pins} {
          lappend lanes [get_full_name [get_cells -of_objects [get_pins $sink]]]
        } else {
          lappend others $sink
        }
      }
      if {[llength $lanes] == 0} {
        break
      }
      set clocks [sink_flop_clocks $others]
      lappend buffers [list [get_full_name $inst] $lanes $clocks [sink_flop_slacks $clocks $hold_corner $setup_corner]]
      if {[llength $others] > 0} {
        break
      }
      set pin [get_pins [get_full_name $inst]/A]
    }
    set hold_out [worst_path_slack min $hold_corner -from $clock_pin]
    foreach entry $buffers {
      lassign $entry name lanes clocks floors_before
      lassign $floors_before setup_before hold_before
      while {$hold_out < $hold_margin} {
        set cell [get_property [get_cells $name] ref_name]
        if {![swap_to_slower [get_cells $name]]} {
          break
        }
        set undo 0
        foreach other $lanes {
          set inputs [get_pins $other/* -filter "direction == input && name != clk"]
          set setup_out [worst_path_slack max $setup_corner -from [get_pins $other/clk]]
          set hold_in   [worst_path_slack min $hold_corner -to $inputs]
          if {$setup_out < [dict get $floors $other setup] || $hold_in < [dict get $floors $other hold]} {
            puts [format "eco: %s back to %s, %s setup out %.1f ps, hold in %.1f ps" $name $cell $other $setup_out $hold_in]
            set undo 1
            break
          }
        }
        lassign [sink_flop_slacks $clocks $hold_corner $setup_corner] setup_flops hold_flops
        if {!$undo && ($setup_flops < min($setup_margin, $setup_before) || $hold_flops < min($hold_margin, $hold_before))} {
          puts [format "eco: %s back to %s, other sinks setup out %.1f ps, hold in %.1f ps" $name $cell $setup_flops $hold_flops]
          set undo 1
        }
        if {$undo} {
          replace_cell [get_cells $name] $cell
          break
        }
        incr total
        set hold_out [worst_path_slack min $hold_corner -from $clock_pin]
      }
    }
    puts [format "eco: %s hold out %.1f ps" $lane_name $hold_out]
  }
  puts "eco: $total lane clock buffers swapped"
}

# ----------------------------------------------------------------------------
# Capture clock arrival
# ----------------------------------------------------------------------------

# A setup endpoint that stays below zero with every gate of its path at SLVT
# takes its clock later. Its leaf buffer goes to a slower flavour one step at
# a time, and a step is undone when a flop on that leaf loses the hold margin
# of the paths it captures, or the setup margin of the paths it launches less
# the allowance, or less where it had less before. Paths that the allowance
# lets fall below zero are left to a following speed_up_setup_paths.
proc delay_capture_clocks {setup_corner hold_corner setup_margin hold_margin {allowance 0}} {
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -scenes $setup_corner -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
  }
  set total 0
  set done {}
  foreach endpoint $endpoints {
    set flop [get_cells -of_objects [get_pins $endpoint]]
    set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set leaf_name [get_full_name $leaf]
    if {![regexp {^BUF} [get_property $leaf ref_name]] || $leaf_name in $done} {
      continue
    }
    lappend done $leaf_name
    set floors {}
    foreach sink [clock_sinks $leaf] {
      set cell [get_cells -of_objects [get_pins $sink]]
      set inputs [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
      set setup_out [worst_path_slack max $setup_corner -from [get_pins $sink]]
      set hold_in [expr {[llength $inputs] > 0 ? [worst_path_slack min $hold_corner -to $inputs] : 1e6}]
      lappend floors [list $sink $inputs [expr {min($setup_margin, $setup_out) - $allowance}] [expr {min($hold_margin, $hold_in)}]]
    }
    set slack [worst_path_slack max $setup_corner -to [get_pins $endpoint]]
    while {$slack < 0} {
      set cell [get_property $leaf ref_name]
      if {![swap_to_slower $leaf]} {
        break
      }
      set undo 0
      foreach floor $floors {
        lassign $floor sink inputs setup_floor hold_floor
        set setup_out [worst_path_slack max $setup_corner -from [get_pins $sink]]
        set hold_in [expr {[llength $inputs] > 0 ? [worst_path_slack min $hold_corner -to $inputs] : 1e6}]
        if {$setup_out < $setup_floor || $hold_in < $hold_floor} {
          puts [format "eco: %s back to %s, %s setup out %.1f ps, hold in %.1f ps" $leaf_name $cell $sink $setup_out $hold_in]
          set undo 1
          break
        }
      }
      if {$undo} {
        replace_cell $leaf $cell
        break
      }
      incr total
      set slack [worst_path_slack max $setup_corner -to [get_pins $endpoint]]
    }
    puts [format "eco: %s setup %.1f ps" $endpoint $slack]
  }
  puts "eco: $total capture clock buffers swapped"
}
