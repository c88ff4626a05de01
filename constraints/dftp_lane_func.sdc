# ----------------------------------------------------------------------------
# dftp_lane_func.sdc : lane partition, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

create_clock -name clk -period 813.8 [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# Test controls are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and limits
# ----------------------------------------------------------------------------

# The abstract views are written without a driving cell, because
# write_timing_model would add its delay to every arc of the model.
if {![info exists ::lane_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]
set_max_transition 160.0 [current_design]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64 */fakeram7_256x32}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Top share of each register-to-register path across the lane edge
set top_share_max 489.0
set top_hold_in    30.0
set top_hold_out    0.0

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# symbol input, west
set_input_delay  {*}$outside -max $top_share_max [get_ports {sym_valid sym_last sym_data[*]}]
set_input_delay  {*}$outside -min $top_hold_in   [get_ports {sym_valid sym_last sym_data[*]}]
set_output_delay {*}$outside -max $top_share_max [get_ports sym_credit]
set_output_delay {*}$outside -min $top_hold_out  [get_ports sym_credit]

# crossbar source and sink, north
set_output_delay {*}$outside -max $top_share_max [get_ports {xbar_tx_valid xbar_tx_dest[*] xbar_tx_word[*]}]
set_output_delay {*}$outside -min $top_hold_out  [get_ports {xbar_tx_valid xbar_tx_dest[*] xbar_tx_word[*]}]
set_input_delay  {*}$outside -max $top_share_max [get_ports {xbar_tx_credit xbar_rx_valid xbar_rx_word[*]}]
set_input_delay  {*}$outside -min $top_hold_in   [get_ports {xbar_tx_credit xbar_rx_valid xbar_rx_word[*]}]

# register bus, north
set_input_delay  {*}$outside -max $top_share_max [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min $top_hold_in   [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $top_share_max [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min $top_hold_out  [get_ports {cfg_ack cfg_rdata[*]}]

# symbol control, north
set_input_delay  {*}$outside -max $top_share_max [get_ports {ctl_grant ctl_grant_buffer}]
set_input_delay  {*}$outside -min $top_hold_in   [get_ports {ctl_grant ctl_grant_buffer}]
set_output_delay {*}$outside -max $top_share_max [get_ports {ctl_eos ctl_ready}]
set_output_delay {*}$outside -min $top_hold_out  [get_ports {ctl_eos ctl_ready}]

# readout, east
set_input_delay  {*}$outside -max $top_share_max [get_ports {rdo_start rdo_buffer}]
set_input_delay  {*}$outside -min $top_hold_in   [get_ports {rdo_start rdo_buffer}]
set_output_delay {*}$outside -max $top_share_max [get_ports {rdo_valid rdo_data[*] rdo_done}]
set_output_delay {*}$outside -min $top_hold_out  [get_ports {rdo_valid rdo_data[*] rdo_done}]

# reset, north
set_input_delay  {*}$outside -max $top_share_max [get_ports rst_n]
set_input_delay  {*}$outside -min $top_hold_in   [get_ports rst_n]

# scan chains, north
set_input_delay  {*}$outside -max $top_share_max [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $top_hold_in   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share_max [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $top_hold_out  [get_ports {scan_out[*]}]
