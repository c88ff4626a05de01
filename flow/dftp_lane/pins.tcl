# ----------------------------------------------------------------------------
# pins.tcl : lane pins by interface and edge
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/2_1_floorplan.odb

set die    [[ord::get_db_block] getDieArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Span of an edge between two fractions of its length
proc span {edge from to} {
  global width height
  set length [expr {$edge in {top bottom} ? $width : $height}]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# Symbol input, west edge near the north-west corner
set_io_pin_constraint -region [span left 0.68 0.97] \
  -pin_names [get_ports {sym_valid sym_last sym_data[*] sym_credit}]

# Readout, east edge near the north-east corner
set_io_pin_constraint -region [span right 0.68 0.97] \
  -pin_names [get_ports {rdo_start rdo_buffer rdo_valid rdo_data[*] rdo_done}]

# North edge, west to east: register bus, control, clock, reset and scan, then
# the crossbar source above the mapper and the sink above the grid banks.
set_io_pin_constraint -region [span top 0.03 0.30] \
  -pin_names [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}]
set_io_pin_constraint -region [span top 0.30 0.45] \
  -pin_names [get_ports {ctl_* clk rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -region [span top 0.45 0.66] \
  -pin_names [get_ports {xbar_tx_valid xbar_tx_dest[*] xbar_tx_word[*] xbar_tx_credit}]
set_io_pin_constraint -region [span top 0.66 0.97] \
  -pin_names [get_ports {xbar_rx_valid xbar_rx_word[*]}]

set_routing_layers -signal $layers -clock $layers
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $build/2_2_pins.odb
