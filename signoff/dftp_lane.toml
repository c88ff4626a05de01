# ------------------------------------------------------------------------------
# dftp_lane.toml : sign-off configuration of the lane partition
# ------------------------------------------------------------------------------

include = "signoff/dftp_lane.limits.toml"
design  = "designs/dftp_lane.json"

# The lane's bench is the top's, with all eight lanes simulated.
patience = 4

# A lane built in another folder is judged with -D lane_build=FOLDER.
[vars]
lane_build = "build/dftp_lane"

[files]
synth = "$lane_build/1_synth.v"
odb   = "$lane_build/6_final.odb"
gds   = "$lane_build/6_final.gds"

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

# The top's share of each register-to-register path across the lane edge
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
reason = "scan flops replace the plain flops after the floorplan and the chains are stitched by location after global placement"
