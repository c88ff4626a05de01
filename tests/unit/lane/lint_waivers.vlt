`verilator_config
// Scan chains are stitched in the layout, so the lane RTL leaves scan_in open
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lane/dftp_lane.sv" -match "*scan_in*"
