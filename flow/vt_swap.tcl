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

# Every cell of the worst path to each failing setup endpoint, from the
# launching flop to the capturing one, clock tree aside
proc speed_up_setup_paths {corner passes} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set swapped 0
    foreach path_end [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max 0] {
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
# endpoint, whose output keeps the setup margin at every corner. The launching
# flop and the clock tree stay as they are. The paths are read to names
# before any slack is asked for or any cell swapped, because either leaves the
# found paths stale.
proc slow_down_hold_paths {corner setup_margin passes} {
  set total 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set outputs {}
      foreach pin [lreverse [lrange [[$path_end path] pins] 0 end-1]] {
        if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
          break
        }
        set inst [get_cells -of_objects $pin]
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
        if {$setup_slack ne "" && $setup_slack > $setup_margin} {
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
