# ------------------------------------------------------------------------------
# dftp_lane_eco.toml : sign-off configuration of the lane's gain ECO
# ------------------------------------------------------------------------------

include = "signoff/dftp_lane.limits.toml"
design  = "$eco_design"

patience = 4

# The design description of the patched copy is written by make lane-eco-design.
[vars]
eco_build  = "build/dftp_lane_eco"
eco_design = "build/eco/dftp_lane_eco.json"

[files]
synth = "$eco_build/1_synth.v"
odb   = "$eco_build/6_final.odb"
gds   = "$eco_build/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen lane
# ------------------------------------------------------------------------------

# The ECO changes the logic and places new cells among the frozen ones, so
# only the ports, pins, outline and clock tree are held. The tree gains the
# new flops as sinks, and leaf buffers of their own for the ungated ones, and
# loses the 32 flops of scaled.
[frozen]
start  = "build/dftp_lane/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_registers.stage_gain*", "u_registers.g_descriptor*gain*", "u_buffer_control.g_context*gain*",
          "u_mapper.block_gain*", "u_mapper.shifted_gain*", "u_mapper.g_gain*", "u_mapper.scaled*",
          "eco_gain_leaf*"]
reason = "the gain registers join the clock tree and the scaled register leaves it, and new leaf buffers under the mapper's branch clock the ungated gain flops (Design Review, section 5, finding 2)"

# At most 3% of the frozen lane's 69,323 cells may move
[[goal]]
figure = "cells_moved"
max    = 2079

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dftp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dftp_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.030, 0.489]
output_ns = [0.0, 0.489]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.030, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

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

[sim]
models = ["tb/models/ICGx1_ASAP7_75t_R.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by location after global placement; the ECO's new flops are swapped and stitched by its own stage"
