# ----------------------------------------------------------------------------
# dftp_top_func.sdc : top level, functional mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period   813.8 [get_ports clk]
create_clock -name reg_clk -period 10000.0 [get_ports reg_clk]

set_clock_uncertainty -setup 25.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk reg_clk}]

# Test controls are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Clock crossings and asynchronous inputs
# ----------------------------------------------------------------------------

# The register request and acknowledge cross between reg_clk and clk through
# two-stage synchronizers, and the address, write data and read data are held
# stable while they cross. One clk period bounds every crossing wire so that the
# held bits settle before the synchronized qualifier, and hold is not checked
# because the two clocks have no phase relation.
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold                      -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 813.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold                      -from [get_clocks clk] -to [get_clocks reg_clk]

# The reset pins are asynchronous and reach only the first stage of their
# reset synchronizers. The bound of one core clock period keeps the pin wire
# short, and hold is not checked because the pin has no clock.
set_max_delay 813.8 -ignore_clock_latency -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold                      -from [get_ports {rst_n rst_reg_n}]

# ----------------------------------------------------------------------------
# Scan paths through the lanes
# ----------------------------------------------------------------------------

# Each lane's scan_in pin reaches only the SI pin of the first flop of its
# chain, and scan_en holds every SE pin at 0 in this mode, so no functional
# path passes it. The lane's timing model cannot carry that case analysis, so
# the paths from clk into the pins are cut here. check_floorplan.tcl proves
# both facts on the lane. The two reg_clk lockup latches into u_lane0 keep the
# bound of the crossing above. Until the chains are stitched the pins are tied
# low and no path reaches them, so the cut is made only once a register
# drives them.
set scan_link [get_nets -quiet -of_objects [get_pins u_lane0/scan_in[0]]]
set scan_drivers [get_pins -quiet -of_objects $scan_link -filter "direction == output"]
if {[llength $scan_drivers] > 0 && [llength [get_cells -quiet -of_objects $scan_drivers -filter "ref_name =~ TIE*"]] == 0} {
  set_false_path -from [get_clocks clk] -to [get_pins u_lane*/scan_in*]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge     [at_mean_arrival clk]
set register_edge [at_mean_arrival reg_clk]

# symbol streams, west
set_input_delay  {*}$core_edge -max 330.0 [get_ports {sym_valid[*] sym_last[*] sym_data[*]}]
set_input_delay  {*}$core_edge -min   0.0 [get_ports {sym_valid[*] sym_last[*] sym_data[*]}]
set_output_delay {*}$core_edge -max 330.0 [get_ports {sym_ready[*]}]
set_output_delay {*}$core_edge -min   0.0 [get_ports {sym_ready[*]}]

# grid output and IFFT request, east
set_input_delay  {*}$core_edge -max 370.0 [get_ports ifft_req]
set_input_delay  {*}$core_edge -min   0.0 [get_ports ifft_req]
set_output_delay {*}$core_edge -max 370.0 [get_ports {grid_avail grid_valid grid_data[*]}]
set_output_delay {*}$core_edge -min   0.0 [get_ports {grid_avail grid_valid grid_data[*]}]

# register port, south
set_input_delay  {*}$register_edge -max 5000.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$register_edge -min    0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$register_edge -max 5000.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_edge -min    0.0 [get_ports {reg_ack reg_rdata[*]}]

# scan chains, south. In this mode scan_out carries the QN of the last flop
# of lane 7's chain, which no receiver samples, so its budget only bounds the
# wire from lane 7 to the south edge.
set_input_delay  {*}$core_edge -max 330.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_edge -min   0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 100.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min   0.0 [get_ports {scan_out[*]}]
