# ------------------------------------------------------------------------------
# dftp_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/dftp_top.limits.toml"
design  = "designs/dftp_top.json"

# Eight lanes and their 112 SRAMs are simulated as RTL in every bench run.
patience = 4

[files]
synth = "build/dftp_top/synth.v"
odb   = "build/dftp_top/6_final.odb"
gds   = "build/dftp_top/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dftp_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dftp_top_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# sym_ready takes the share of the period that the stream inputs take.
[[timing.port]]
name      = ["sym_ready"]
modes     = ["func"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.330]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.330]

# Shift runs every clock at 10 ns. The functional ports keep their budgets in
# ns, and the scan ports take 3 ns each side of the chains.
[[timing.port]]
name      = ["scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["sym_valid", "sym_last", "sym_data"]
modes     = ["shift"]
input_ns  = [0.0, 0.330]

[[timing.port]]
name      = ["sym_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["ifft_req"]
modes     = ["shift"]
input_ns  = [0.0, 0.370]

[[timing.port]]
name      = ["grid_*"]
modes     = ["shift"]
output_ns = [0.0, 0.370]

[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = ["reg_ack", "reg_rdata"]
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "dftp_lane"
lef  = "build/dftp_lane/views/dftp_lane.lef"
gds  = "build/dftp_lane/6_final.gds"
lib  = { slow = "build/dftp_lane/views/dftp_lane_ss.lib", typical = "build/dftp_lane/views/dftp_lane_tt.lib", fast = "build/dftp_lane/views/dftp_lane_ff.lib" }

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_host.host_req_q"]
reason = "register request, held until acknowledged, into the two-stage synchronizer of the core half"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_core.ack_q", "u_reg_core.busy_q"]
reason = "core acknowledge and busy levels into the two-stage synchronizers of the register clock half"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_host.command_we_q", "u_reg_host.command_addr_q", "u_reg_host.command_wdata_q"]
reason = "access held stable from before the request rises until the acknowledge returns, and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.rdata_q", "u_reg_core.abort_q"]
reason = "read data and abort flag held stable while the acknowledge is high, and taken by the register clock half on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_reg_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "rst_reg_n"]
modes  = ["shift"]
reason = "test mode holds the synchronized resets inactive, so the pins reach no register that shift uses"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains through the top and the lanes are stitched after placement"
