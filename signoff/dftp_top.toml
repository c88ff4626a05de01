# ------------------------------------------------------------------------------
# dftp_top.toml : sign-off configuration of the top level
# ------------------------------------------------------------------------------

include = "signoff/dftp_top.limits.toml"
design  = "designs/dftp_top.json"

# CI times the top on the placed lane's views (build/dftp_lane/views_placed).
[vars]
lane_views = "build/dftp_lane/views"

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

# In functional mode scan_out carries the last flop of lane 7's chain, which
# no receiver samples, so its budget only bounds the wire to the south edge.
[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.100]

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
# Power
# ------------------------------------------------------------------------------

# The top is fed through flip-chip bumps on M9, not along every strap. Each
# rail has a bump every 40 um in both directions, centred on one of its own
# M9 straps, and the VSS bumps sit 10 um east and 20 um north of the VDD
# bumps. A bump's 16 um pad is modelled by three feed points 6 um apart on
# the strap under it.
[power]
sources.VDD = [
  ["M9",  15.08,  17.87], ["M9",  15.08,  23.87], ["M9",  15.08,  29.87],
  ["M9",  55.08,  17.87], ["M9",  55.08,  23.87], ["M9",  55.08,  29.87],
  ["M9",  95.08,  17.87], ["M9",  95.08,  23.87], ["M9",  95.08,  29.87],
  ["M9", 135.08,  17.87], ["M9", 135.08,  23.87], ["M9", 135.08,  29.87],
  ["M9", 175.08,  17.87], ["M9", 175.08,  23.87], ["M9", 175.08,  29.87],
  ["M9", 215.08,  17.87], ["M9", 215.08,  23.87], ["M9", 215.08,  29.87],
  ["M9", 255.08,  17.87], ["M9", 255.08,  23.87], ["M9", 255.08,  29.87],
  ["M9", 295.08,  17.87], ["M9", 295.08,  23.87], ["M9", 295.08,  29.87],
  ["M9", 335.08,  17.87], ["M9", 335.08,  23.87], ["M9", 335.08,  29.87],
  ["M9", 375.08,  17.87], ["M9", 375.08,  23.87], ["M9", 375.08,  29.87],
  ["M9", 415.08,  17.87], ["M9", 415.08,  23.87], ["M9", 415.08,  29.87],
  ["M9", 455.08,  17.87], ["M9", 455.08,  23.87], ["M9", 455.08,  29.87],
  ["M9", 495.08,  17.87], ["M9", 495.08,  23.87], ["M9", 495.08,  29.87],
  ["M9", 535.08,  17.87], ["M9", 535.08,  23.87], ["M9", 535.08,  29.87],
  ["M9", 575.08,  17.87], ["M9", 575.08,  23.87], ["M9", 575.08,  29.87],
  ["M9", 615.08,  17.87], ["M9", 615.08,  23.87], ["M9", 615.08,  29.87],
  ["M9", 655.08,  17.87], ["M9", 655.08,  23.87], ["M9", 655.08,  29.87],
  ["M9", 695.08,  17.87], ["M9", 695.08,  23.87], ["M9", 695.08,  29.87],
  ["M9", 735.08,  17.87], ["M9", 735.08,  23.87], ["M9", 735.08,  29.87],
  ["M9",  15.08,  57.87], ["M9",  15.08,  63.87], ["M9",  15.08,  69.87],
  ["M9",  55.08,  57.87], ["M9",  55.08,  63.87], ["M9",  55.08,  69.87],
  ["M9",  95.08,  57.87], ["M9",  95.08,  63.87], ["M9",  95.08,  69.87],
  ["M9", 135.08,  57.87], ["M9", 135.08,  63.87], ["M9", 135.08,  69.87],
  ["M9", 175.08,  57.87], ["M9", 175.08,  63.87], ["M9", 175.08,  69.87],
  ["M9", 215.08,  57.87], ["M9", 215.08,  63.87], ["M9", 215.08,  69.87],
  ["M9", 255.08,  57.87], ["M9", 255.08,  63.87], ["M9", 255.08,  69.87],
  ["M9", 295.08,  57.87], ["M9", 295.08,  63.87], ["M9", 295.08,  69.87],
  ["M9", 335.08,  57.87], ["M9", 335.08,  63.87], ["M9", 335.08,  69.87],
  ["M9", 375.08,  57.87], ["M9", 375.08,  63.87], ["M9", 375.08,  69.87],
  ["M9", 415.08,  57.87], ["M9", 415.08,  63.87], ["M9", 415.08,  69.87],
  ["M9", 455.08,  57.87], ["M9", 455.08,  63.87], ["M9", 455.08,  69.87],
  ["M9", 495.08,  57.87], ["M9", 495.08,  63.87], ["M9", 495.08,  69.87],
  ["M9", 535.08,  57.87], ["M9", 535.08,  63.87], ["M9", 535.08,  69.87],
  ["M9", 575.08,  57.87], ["M9", 575.08,  63.87], ["M9", 575.08,  69.87],
  ["M9", 615.08,  57.87], ["M9", 615.08,  63.87], ["M9", 615.08,  69.87],
  ["M9", 655.08,  57.87], ["M9", 655.08,  63.87], ["M9", 655.08,  69.87],
  ["M9", 695.08,  57.87], ["M9", 695.08,  63.87], ["M9", 695.08,  69.87],
  ["M9", 735.08,  57.87], ["M9", 735.08,  63.87], ["M9", 735.08,  69.87],
  ["M9",  15.08,  97.87], ["M9",  15.08, 103.87], ["M9",  15.08, 109.87],
  ["M9",  55.08,  97.87], ["M9",  55.08, 103.87], ["M9",  55.08, 109.87],
  ["M9",  95.08,  97.87], ["M9",  95.08, 103.87], ["M9",  95.08, 109.87],
  ["M9", 135.08,  97.87], ["M9", 135.08, 103.87], ["M9", 135.08, 109.87],
  ["M9", 175.08,  97.87], ["M9", 175.08, 103.87], ["M9", 175.08, 109.87],
  ["M9", 215.08,  97.87], ["M9", 215.08, 103.87], ["M9", 215.08, 109.87],
  ["M9", 255.08,  97.87], ["M9", 255.08, 103.87], ["M9", 255.08, 109.87],
  ["M9", 295.08,  97.87], ["M9", 295.08, 103.87], ["M9", 295.08, 109.87],
  ["M9", 335.08,  97.87], ["M9", 335.08, 103.87], ["M9", 335.08, 109.87],
  ["M9", 375.08,  97.87], ["M9", 375.08, 103.87], ["M9", 375.08, 109.87],
  ["M9", 415.08,  97.87], ["M9", 415.08, 103.87], ["M9", 415.08, 109.87],
  ["M9", 455.08,  97.87], ["M9", 455.08, 103.87], ["M9", 455.08, 109.87],
  ["M9", 495.08,  97.87], ["M9", 495.08, 103.87], ["M9", 495.08, 109.87],
  ["M9", 535.08,  97.87], ["M9", 535.08, 103.87], ["M9", 535.08, 109.87],
  ["M9", 575.08,  97.87], ["M9", 575.08, 103.87], ["M9", 575.08, 109.87],
  ["M9", 615.08,  97.87], ["M9", 615.08, 103.87], ["M9", 615.08, 109.87],
  ["M9", 655.08,  97.87], ["M9", 655.08, 103.87], ["M9", 655.08, 109.87],
  ["M9", 695.08,  97.87], ["M9", 695.08, 103.87], ["M9", 695.08, 109.87],
  ["M9", 735.08,  97.87], ["M9", 735.08, 103.87], ["M9", 735.08, 109.87],
  ["M9",  15.08, 137.87], ["M9",  15.08, 143.87], ["M9",  15.08, 149.87],
  ["M9",  55.08, 137.87], ["M9",  55.08, 143.87], ["M9",  55.08, 149.87],
  ["M9",  95.08, 137.87], ["M9",  95.08, 143.87], ["M9",  95.08, 149.87],
  ["M9", 135.08, 137.87], ["M9", 135.08, 143.87], ["M9", 135.08, 149.87],
  ["M9", 175.08, 137.87], ["M9", 175.08, 143.87], ["M9", 175.08, 149.87],
  ["M9", 215.08, 137.87], ["M9", 215.08, 143.87], ["M9", 215.08, 149.87],
  ["M9", 255.08, 137.87], ["M9", 255.08, 143.87], ["M9", 255.08, 149.87],
  ["M9", 295.08, 137.87], ["M9", 295.08, 143.87], ["M9", 295.08, 149.87],
  ["M9", 335.08, 137.87], ["M9", 335.08, 143.87], ["M9", 335.08, 149.87],
  ["M9", 375.08, 137.87], ["M9", 375.08, 143.87], ["M9", 375.08, 149.87],
  ["M9", 415.08, 137.87], ["M9", 415.08, 143.87], ["M9", 415.08, 149.87],
  ["M9", 455.08, 137.87], ["M9", 455.08, 143.87], ["M9", 455.08, 149.87],
  ["M9", 495.08, 137.87], ["M9", 495.08, 143.87], ["M9", 495.08, 149.87],
  ["M9", 535.08, 137.87], ["M9", 535.08, 143.87], ["M9", 535.08, 149.87],
  ["M9", 575.08, 137.87], ["M9", 575.08, 143.87], ["M9", 575.08, 149.87],
  ["M9", 615.08, 137.87], ["M9", 615.08, 143.87], ["M9", 615.08, 149.87],
  ["M9", 655.08, 137.87], ["M9", 655.08, 143.87], ["M9", 655.08, 149.87],
  ["M9", 695.08, 137.87], ["M9", 695.08, 143.87], ["M9", 695.08, 149.87],
  ["M9", 735.08, 137.87], ["M9", 735.08, 143.87], ["M9", 735.08, 149.87],
  ["M9",  15.08, 177.87], ["M9",  15.08, 183.87], ["M9",  15.08, 189.87],
  ["M9",  55.08, 177.87], ["M9",  55.08, 183.87], ["M9",  55.08, 189.87],
  ["M9",  95.08, 177.87], ["M9",  95.08, 183.87], ["M9",  95.08, 189.87],
  ["M9", 135.08, 177.87], ["M9", 135.08, 183.87], ["M9", 135.08, 189.87],
  ["M9", 175.08, 177.87], ["M9", 175.08, 183.87], ["M9", 175.08, 189.87],
  ["M9", 215.08, 177.87], ["M9", 215.08, 183.87], ["M9", 215.08, 189.87],
  ["M9", 255.08, 177.87], ["M9", 255.08, 183.87], ["M9", 255.08, 189.87],
  ["M9", 295.08, 177.87], ["M9", 295.08, 183.87], ["M9", 295.08, 189.87],
  ["M9", 335.08, 177.87], ["M9", 335.08, 183.87], ["M9", 335.08, 189.87],
  ["M9", 375.08, 177.87], ["M9", 375.08, 183.87], ["M9", 375.08, 189.87],
  ["M9", 415.08, 177.87], ["M9", 415.08, 183.87], ["M9", 415.08, 189.87],
  ["M9", 455.08, 177.87], ["M9", 455.08, 183.87], ["M9", 455.08, 189.87],
  ["M9", 495.08, 177.87], ["M9", 495.08, 183.87], ["M9", 495.08, 189.87],
  ["M9", 535.08, 177.87], ["M9", 535.08, 183.87], ["M9", 535.08, 189.87],
  ["M9", 575.08, 177.87], ["M9", 575.08, 183.87], ["M9", 575.08, 189.87],
  ["M9", 615.08, 177.87], ["M9", 615.08, 183.87], ["M9", 615.08, 189.87],
  ["M9", 655.08, 177.87], ["M9", 655.08, 183.87], ["M9", 655.08, 189.87],
  ["M9", 695.08, 177.87], ["M9", 695.08, 183.87], ["M9", 695.08, 189.87],
  ["M9", 735.08, 177.87], ["M9", 735.08, 183.87], ["M9", 735.08, 189.87],
  ["M9",  15.08, 217.87], ["M9",  15.08, 223.87], ["M9",  15.08, 229.87],
  ["M9",  55.08, 217.87], ["M9",  55.08, 223.87], ["M9",  55.08, 229.87],
  ["M9",  95.08, 217.87], ["M9",  95.08, 223.87], ["M9",  95.08, 229.87],
  ["M9", 135.08, 217.87], ["M9", 135.08, 223.87], ["M9", 135.08, 229.87],
  ["M9", 175.08, 217.87], ["M9", 175.08, 223.87], ["M9", 175.08, 229.87],
  ["M9", 215.08, 217.87], ["M9", 215.08, 223.87], ["M9", 215.08, 229.87],
  ["M9", 255.08, 217.87], ["M9", 255.08, 223.87], ["M9", 255.08, 229.87],
  ["M9", 295.08, 217.87], ["M9", 295.08, 223.87], ["M9", 295.08, 229.87],
  ["M9", 335.08, 217.87], ["M9", 335.08, 223.87], ["M9", 335.08, 229.87],
  ["M9", 375.08, 217.87], ["M9", 375.08, 223.87], ["M9", 375.08, 229.87],
  ["M9", 415.08, 217.87], ["M9", 415.08, 223.87], ["M9", 415.08, 229.87],
  ["M9", 455.08, 217.87], ["M9", 455.08, 223.87], ["M9", 455.08, 229.87],
  ["M9", 495.08, 217.87], ["M9", 495.08, 223.87], ["M9", 495.08, 229.87],
  ["M9", 535.08, 217.87], ["M9", 535.08, 223.87], ["M9", 535.08, 229.87],
  ["M9", 575.08, 217.87], ["M9", 575.08, 223.87], ["M9", 575.08, 229.87],
  ["M9", 615.08, 217.87], ["M9", 615.08, 223.87], ["M9", 615.08, 229.87],
  ["M9", 655.08, 217.87], ["M9", 655.08, 223.87], ["M9", 655.08, 229.87],
  ["M9", 695.08, 217.87], ["M9", 695.08, 223.87], ["M9", 695.08, 229.87],
  ["M9", 735.08, 217.87], ["M9", 735.08, 223.87], ["M9", 735.08, 229.87],
  ["M9",  15.08, 257.87], ["M9",  15.08, 263.87], ["M9",  15.08, 269.87],
  ["M9",  55.08, 257.87], ["M9",  55.08, 263.87], ["M9",  55.08, 269.87],
  ["M9",  95.08, 257.87], ["M9",  95.08, 263.87], ["M9",  95.08, 269.87],
  ["M9", 135.08, 257.87], ["M9", 135.08, 263.87], ["M9", 135.08, 269.87],
  ["M9", 175.08, 257.87], ["M9", 175.08, 263.87], ["M9", 175.08, 269.87],
  ["M9", 215.08, 257.87], ["M9", 215.08, 263.87], ["M9", 215.08, 269.87],
  ["M9", 255.08, 257.87], ["M9", 255.08, 263.87], ["M9", 255.08, 269.87],
  ["M9", 295.08, 257.87], ["M9", 295.08, 263.87], ["M9", 295.08, 269.87],
  ["M9", 335.08, 257.87], ["M9", 335.08, 263.87], ["M9", 335.08, 269.87],
  ["M9", 375.08, 257.87], ["M9", 375.08, 263.87], ["M9", 375.08, 269.87],
  ["M9", 415.08, 257.87], ["M9", 415.08, 263.87], ["M9", 415.08, 269.87],
  ["M9", 455.08, 257.87], ["M9", 455.08, 263.87], ["M9", 455.08, 269.87],
  ["M9", 495.08, 257.87], ["M9", 495.08, 263.87], ["M9", 495.08, 269.87],
  ["M9", 535.08, 257.87], ["M9", 535.08, 263.87], ["M9", 535.08, 269.87],
  ["M9", 575.08, 257.87], ["M9", 575.08, 263.87], ["M9", 575.08, 269.87],
  ["M9", 615.08, 257.87], ["M9", 615.08, 263.87], ["M9", 615.08, 269.87],
  ["M9", 655.08, 257.87], ["M9", 655.08, 263.87], ["M9", 655.08, 269.87],
  ["M9", 695.08, 257.87], ["M9", 695.08, 263.87], ["M9", 695.08, 269.87],
  ["M9", 735.08, 257.87], ["M9", 735.08, 263.87], ["M9", 735.08, 269.87],
  ["M9",  15.08, 297.87], ["M9",  15.08, 303.87], ["M9",  15.08, 309.87],
  ["M9",  55.08, 297.87], ["M9",  55.08, 303.87], ["M9",  55.08, 309.87],
  ["M9",  95.08, 297.87], ["M9",  95.08, 303.87], ["M9",  95.08, 309.87],
  ["M9", 135.08, 297.87], ["M9", 135.08, 303.87], ["M9", 135.08, 309.87],
  ["M9", 175.08, 297.87], ["M9", 175.08, 303.87], ["M9", 175.08, 309.87],
  ["M9", 215.08, 297.87], ["M9", 215.08, 303.87], ["M9", 215.08, 309.87],
  ["M9", 255.08, 297.87], ["M9", 255.08, 303.87], ["M9", 255.08, 309.87],
  ["M9", 295.08, 297.87], ["M9", 295.08, 303.87], ["M9", 295.08, 309.87],
  ["M9", 335.08, 297.87], ["M9", 335.08, 303.87], ["M9", 335.08, 309.87],
  ["M9", 375.08, 297.87], ["M9", 375.08, 303.87], ["M9", 375.08, 309.87],
  ["M9", 415.08, 297.87], ["M9", 415.08, 303.87], ["M9", 415.08, 309.87],
  ["M9", 455.08, 297.87], ["M9", 455.08, 303.87], ["M9", 455.08, 309.87],
  ["M9", 495.08, 297.87], ["M9", 495.08, 303.87], ["M9", 495.08, 309.87],
  ["M9", 535.08, 297.87], ["M9", 535.08, 303.87], ["M9", 535.08, 309.87],
  ["M9", 575.08, 297.87], ["M9", 575.08, 303.87], ["M9", 575.08, 309.87],
  ["M9", 615.08, 297.87], ["M9", 615.08, 303.87], ["M9", 615.08, 309.87],
  ["M9", 655.08, 297.87], ["M9", 655.08, 303.87], ["M9", 655.08, 309.87],
  ["M9", 695.08, 297.87], ["M9", 695.08, 303.87], ["M9", 695.08, 309.87],
  ["M9", 735.08, 297.87], ["M9", 735.08, 303.87], ["M9", 735.08, 309.87],
  ["M9",  15.08, 337.87], ["M9",  15.08, 343.87], ["M9",  15.08, 349.87],
  ["M9",  55.08, 337.87], ["M9",  55.08, 343.87], ["M9",  55.08, 349.87],
  ["M9",  95.08, 337.87], ["M9",  95.08, 343.87], ["M9",  95.08, 349.87],
  ["M9", 135.08, 337.87], ["M9", 135.08, 343.87], ["M9", 135.08, 349.87],
  ["M9", 175.08, 337.87], ["M9", 175.08, 343.87], ["M9", 175.08, 349.87],
  ["M9", 215.08, 337.87], ["M9", 215.08, 343.87], ["M9", 215.08, 349.87],
  ["M9", 255.08, 337.87], ["M9", 255.08, 343.87], ["M9", 255.08, 349.87],
  ["M9", 295.08, 337.87], ["M9", 295.08, 343.87], ["M9", 295.08, 349.87],
  ["M9", 335.08, 337.87], ["M9", 335.08, 343.87], ["M9", 335.08, 349.87],
  ["M9", 375.08, 337.87], ["M9", 375.08, 343.87], ["M9", 375.08, 349.87],
  ["M9", 415.08, 337.87], ["M9", 415.08, 343.87], ["M9", 415.08, 349.87],
  ["M9", 455.08, 337.87], ["M9", 455.08, 343.87], ["M9", 455.08, 349.87],
  ["M9", 495.08, 337.87], ["M9", 495.08, 343.87], ["M9", 495.08, 349.87],
  ["M9", 535.08, 337.87], ["M9", 535.08, 343.87], ["M9", 535.08, 349.87],
  ["M9", 575.08, 337.87], ["M9", 575.08, 343.87], ["M9", 575.08, 349.87],
  ["M9", 615.08, 337.87], ["M9", 615.08, 343.87], ["M9", 615.08, 349.87],
  ["M9", 655.08, 337.87], ["M9", 655.08, 343.87], ["M9", 655.08, 349.87],
  ["M9", 695.08, 337.87], ["M9", 695.08, 343.87], ["M9", 695.08, 349.87],
  ["M9", 735.08, 337.87], ["M9", 735.08, 343.87], ["M9", 735.08, 349.87],
]

sources.VSS = [
  ["M9",  25.08,  37.87], ["M9",  25.08,  43.87], ["M9",  25.08,  49.87],
  ["M9",  65.08,  37.87], ["M9",  65.08,  43.87], ["M9",  65.08,  49.87],
  ["M9", 105.08,  37.87], ["M9", 105.08,  43.87], ["M9", 105.08,  49.87],
  ["M9", 145.08,  37.87], ["M9", 145.08,  43.87], ["M9", 145.08,  49.87],
  ["M9", 185.08,  37.87], ["M9", 185.08,  43.87], ["M9", 185.08,  49.87],
  ["M9", 225.08,  37.87], ["M9", 225.08,  43.87], ["M9", 225.08,  49.87],
  ["M9", 265.08,  37.87], ["M9", 265.08,  43.87], ["M9", 265.08,  49.87],
  ["M9", 305.08,  37.87], ["M9", 305.08,  43.87], ["M9", 305.08,  49.87],
  ["M9", 345.08,  37.87], ["M9", 345.08,  43.87], ["M9", 345.08,  49.87],
  ["M9", 385.08,  37.87], ["M9", 385.08,  43.87], ["M9", 385.08,  49.87],
  ["M9", 425.08,  37.87], ["M9", 425.08,  43.87], ["M9", 425.08,  49.87],
  ["M9", 465.08,  37.87], ["M9", 465.08,  43.87], ["M9", 465.08,  49.87],
  ["M9", 505.08,  37.87], ["M9", 505.08,  43.87], ["M9", 505.08,  49.87],
  ["M9", 545.08,  37.87], ["M9", 545.08,  43.87], ["M9", 545.08,  49.87],
  ["M9", 585.08,  37.87], ["M9", 585.08,  43.87], ["M9", 585.08,  49.87],
  ["M9", 625.08,  37.87], ["M9", 625.08,  43.87], ["M9", 625.08,  49.87],
  ["M9", 665.08,  37.87], ["M9", 665.08,  43.87], ["M9", 665.08,  49.87],
  ["M9", 705.08,  37.87], ["M9", 705.08,  43.87], ["M9", 705.08,  49.87],
  ["M9", 745.08,  37.87], ["M9", 745.08,  43.87], ["M9", 745.08,  49.87],
  ["M9",  25.08,  77.87], ["M9",  25.08,  83.87], ["M9",  25.08,  89.87],
  ["M9",  65.08,  77.87], ["M9",  65.08,  83.87], ["M9",  65.08,  89.87],
  ["M9", 105.08,  77.87], ["M9", 105.08,  83.87], ["M9", 105.08,  89.87],
  ["M9", 145.08,  77.87], ["M9", 145.08,  83.87], ["M9", 145.08,  89.87],
  ["M9", 185.08,  77.87], ["M9", 185.08,  83.87], ["M9", 185.08,  89.87],
  ["M9", 225.08,  77.87], ["M9", 225.08,  83.87], ["M9", 225.08,  89.87],
  ["M9", 265.08,  77.87], ["M9", 265.08,  83.87], ["M9", 265.08,  89.87],
  ["M9", 305.08,  77.87], ["M9", 305.08,  83.87], ["M9", 305.08,  89.87],
  ["M9", 345.08,  77.87], ["M9", 345.08,  83.87], ["M9", 345.08,  89.87],
  ["M9", 385.08,  77.87], ["M9", 385.08,  83.87], ["M9", 385.08,  89.87],
  ["M9", 425.08,  77.87], ["M9", 425.08,  83.87], ["M9", 425.08,  89.87],
  ["M9", 465.08,  77.87], ["M9", 465.08,  83.87], ["M9", 465.08,  89.87],
  ["M9", 505.08,  77.87], ["M9", 505.08,  83.87], ["M9", 505.08,  89.87],
  ["M9", 545.08,  77.87], ["M9", 545.08,  83.87], ["M9", 545.08,  89.87],
  ["M9", 585.08,  77.87], ["M9", 585.08,  83.87], ["M9", 585.08,  89.87],
  ["M9", 625.08,  77.87], ["M9", 625.08,  83.87], ["M9", 625.08,  89.87],
  ["M9", 665.08,  77.87], ["M9", 665.08,  83.87], ["M9", 665.08,  89.87],
  ["M9", 705.08,  77.87], ["M9", 705.08,  83.87], ["M9", 705.08,  89.87],
  ["M9", 745.08,  77.87], ["M9", 745.08,  83.87], ["M9", 745.08,  89.87],
  ["M9",  25.08, 117.87], ["M9",  25.08, 123.87], ["M9",  25.08, 129.87],
  ["M9",  65.08, 117.87], ["M9",  65.08, 123.87], ["M9",  65.08, 129.87],
  ["M9", 105.08, 117.87], ["M9", 105.08, 123.87], ["M9", 105.08, 129.87],
  ["M9", 145.08, 117.87], ["M9", 145.08, 123.87], ["M9", 145.08, 129.87],
  ["M9", 185.08, 117.87], ["M9", 185.08, 123.87], ["M9", 185.08, 129.87],
  ["M9", 225.08, 117.87], ["M9", 225.08, 123.87], ["M9", 225.08, 129.87],
  ["M9", 265.08, 117.87], ["M9", 265.08, 123.87], ["M9", 265.08, 129.87],
  ["M9", 305.08, 117.87], ["M9", 305.08, 123.87], ["M9", 305.08, 129.87],
  ["M9", 345.08, 117.87], ["M9", 345.08, 123.87], ["M9", 345.08, 129.87],
  ["M9", 385.08, 117.87], ["M9", 385.08, 123.87], ["M9", 385.08, 129.87],
  ["M9", 425.08, 117.87], ["M9", 425.08, 123.87], ["M9", 425.08, 129.87],
  ["M9", 465.08, 117.87], ["M9", 465.08, 123.87], ["M9", 465.08, 129.87],
  ["M9", 505.08, 117.87], ["M9", 505.08, 123.87], ["M9", 505.08, 129.87],
  ["M9", 545.08, 117.87], ["M9", 545.08, 123.87], ["M9", 545.08, 129.87],
  ["M9", 585.08, 117.87], ["M9", 585.08, 123.87], ["M9", 585.08, 129.87],
  ["M9", 625.08, 117.87], ["M9", 625.08, 123.87], ["M9", 625.08, 129.87],
  ["M9", 665.08, 117.87], ["M9", 665.08, 123.87], ["M9", 665.08, 129.87],
  ["M9", 705.08, 117.87], ["M9", 705.08, 123.87], ["M9", 705.08, 129.87],
  ["M9", 745.08, 117.87], ["M9", 745.08, 123.87], ["M9", 745.08, 129.87],
  ["M9",  25.08, 157.87], ["M9",  25.08, 163.87], ["M9",  25.08, 169.87],
  ["M9",  65.08, 157.87], ["M9",  65.08, 163.87], ["M9",  65.08, 169.87],
  ["M9", 105.08, 157.87], ["M9", 105.08, 163.87], ["M9", 105.08, 169.87],
  ["M9", 145.08, 157.87], ["M9", 145.08, 163.87], ["M9", 145.08, 169.87],
  ["M9", 185.08, 157.87], ["M9", 185.08, 163.87], ["M9", 185.08, 169.87],
  ["M9", 225.08, 157.87], ["M9", 225.08, 163.87], ["M9", 225.08, 169.87],
  ["M9", 265.08, 157.87], ["M9", 265.08, 163.87], ["M9", 265.08, 169.87],
  ["M9", 305.08, 157.87], ["M9", 305.08, 163.87], ["M9", 305.08, 169.87],
  ["M9", 345.08, 157.87], ["M9", 345.08, 163.87], ["M9", 345.08, 169.87],
  ["M9", 385.08, 157.87], ["M9", 385.08, 163.87], ["M9", 385.08, 169.87],
  ["M9", 425.08, 157.87], ["M9", 425.08, 163.87], ["M9", 425.08, 169.87],
  ["M9", 465.08, 157.87], ["M9", 465.08, 163.87], ["M9", 465.08, 169.87],
  ["M9", 505.08, 157.87], ["M9", 505.08, 163.87], ["M9", 505.08, 169.87],
  ["M9", 545.08, 157.87], ["M9", 545.08, 163.87], ["M9", 545.08, 169.87],
  ["M9", 585.08, 157.87], ["M9", 585.08, 163.87], ["M9", 585.08, 169.87],
  ["M9", 625.08, 157.87], ["M9", 625.08, 163.87], ["M9", 625.08, 169.87],
  ["M9", 665.08, 157.87], ["M9", 665.08, 163.87], ["M9", 665.08, 169.87],
  ["M9", 705.08, 157.87], ["M9", 705.08, 163.87], ["M9", 705.08, 169.87],
  ["M9", 745.08, 157.87], ["M9", 745.08, 163.87], ["M9", 745.08, 169.87],
  ["M9",  25.08, 197.87], ["M9",  25.08, 203.87], ["M9",  25.08, 209.87],
  ["M9",  65.08, 197.87], ["M9",  65.08, 203.87], ["M9",  65.08, 209.87],
  ["M9", 105.08, 197.87], ["M9", 105.08, 203.87], ["M9", 105.08, 209.87],
  ["M9", 145.08, 197.87], ["M9", 145.08, 203.87], ["M9", 145.08, 209.87],
  ["M9", 185.08, 197.87], ["M9", 185.08, 203.87], ["M9", 185.08, 209.87],
  ["M9", 225.08, 197.87], ["M9", 225.08, 203.87], ["M9", 225.08, 209.87],
  ["M9", 265.08, 197.87], ["M9", 265.08, 203.87], ["M9", 265.08, 209.87],
  ["M9", 305.08, 197.87], ["M9", 305.08, 203.87], ["M9", 305.08, 209.87],
  ["M9", 345.08, 197.87], ["M9", 345.08, 203.87], ["M9", 345.08, 209.87],
  ["M9", 385.08, 197.87], ["M9", 385.08, 203.87], ["M9", 385.08, 209.87],
  ["M9", 425.08, 197.87], ["M9", 425.08, 203.87], ["M9", 425.08, 209.87],
  ["M9", 465.08, 197.87], ["M9", 465.08, 203.87], ["M9", 465.08, 209.87],
  ["M9", 505.08, 197.87], ["M9", 505.08, 203.87], ["M9", 505.08, 209.87],
  ["M9", 545.08, 197.87], ["M9", 545.08, 203.87], ["M9", 545.08, 209.87],
  ["M9", 585.08, 197.87], ["M9", 585.08, 203.87], ["M9", 585.08, 209.87],
  ["M9", 625.08, 197.87], ["M9", 625.08, 203.87], ["M9", 625.08, 209.87],
  ["M9", 665.08, 197.87], ["M9", 665.08, 203.87], ["M9", 665.08, 209.87],
  ["M9", 705.08, 197.87], ["M9", 705.08, 203.87], ["M9", 705.08, 209.87],
  ["M9", 745.08, 197.87], ["M9", 745.08, 203.87], ["M9", 745.08, 209.87],
  ["M9",  25.08, 237.87], ["M9",  25.08, 243.87], ["M9",  25.08, 249.87],
  ["M9",  65.08, 237.87], ["M9",  65.08, 243.87], ["M9",  65.08, 249.87],
  ["M9", 105.08, 237.87], ["M9", 105.08, 243.87], ["M9", 105.08, 249.87],
  ["M9", 145.08, 237.87], ["M9", 145.08, 243.87], ["M9", 145.08, 249.87],
  ["M9", 185.08, 237.87], ["M9", 185.08, 243.87], ["M9", 185.08, 249.87],
  ["M9", 225.08, 237.87], ["M9", 225.08, 243.87], ["M9", 225.08, 249.87],
  ["M9", 265.08, 237.87], ["M9", 265.08, 243.87], ["M9", 265.08, 249.87],
  ["M9", 305.08, 237.87], ["M9", 305.08, 243.87], ["M9", 305.08, 249.87],
  ["M9", 345.08, 237.87], ["M9", 345.08, 243.87], ["M9", 345.08, 249.87],
  ["M9", 385.08, 237.87], ["M9", 385.08, 243.87], ["M9", 385.08, 249.87],
  ["M9", 425.08, 237.87], ["M9", 425.08, 243.87], ["M9", 425.08, 249.87],
  ["M9", 465.08, 237.87], ["M9", 465.08, 243.87], ["M9", 465.08, 249.87],
  ["M9", 505.08, 237.87], ["M9", 505.08, 243.87], ["M9", 505.08, 249.87],
  ["M9", 545.08, 237.87], ["M9", 545.08, 243.87], ["M9", 545.08, 249.87],
  ["M9", 585.08, 237.87], ["M9", 585.08, 243.87], ["M9", 585.08, 249.87],
  ["M9", 625.08, 237.87], ["M9", 625.08, 243.87], ["M9", 625.08, 249.87],
  ["M9", 665.08, 237.87], ["M9", 665.08, 243.87], ["M9", 665.08, 249.87],
  ["M9", 705.08, 237.87], ["M9", 705.08, 243.87], ["M9", 705.08, 249.87],
  ["M9", 745.08, 237.87], ["M9", 745.08, 243.87], ["M9", 745.08, 249.87],
  ["M9",  25.08, 277.87], ["M9",  25.08, 283.87], ["M9",  25.08, 289.87],
  ["M9",  65.08, 277.87], ["M9",  65.08, 283.87], ["M9",  65.08, 289.87],
  ["M9", 105.08, 277.87], ["M9", 105.08, 283.87], ["M9", 105.08, 289.87],
  ["M9", 145.08, 277.87], ["M9", 145.08, 283.87], ["M9", 145.08, 289.87],
  ["M9", 185.08, 277.87], ["M9", 185.08, 283.87], ["M9", 185.08, 289.87],
  ["M9", 225.08, 277.87], ["M9", 225.08, 283.87], ["M9", 225.08, 289.87],
  ["M9", 265.08, 277.87], ["M9", 265.08, 283.87], ["M9", 265.08, 289.87],
  ["M9", 305.08, 277.87], ["M9", 305.08, 283.87], ["M9", 305.08, 289.87],
  ["M9", 345.08, 277.87], ["M9", 345.08, 283.87], ["M9", 345.08, 289.87],
  ["M9", 385.08, 277.87], ["M9", 385.08, 283.87], ["M9", 385.08, 289.87],
  ["M9", 425.08, 277.87], ["M9", 425.08, 283.87], ["M9", 425.08, 289.87],
  ["M9", 465.08, 277.87], ["M9", 465.08, 283.87], ["M9", 465.08, 289.87],
  ["M9", 505.08, 277.87], ["M9", 505.08, 283.87], ["M9", 505.08, 289.87],
  ["M9", 545.08, 277.87], ["M9", 545.08, 283.87], ["M9", 545.08, 289.87],
  ["M9", 585.08, 277.87], ["M9", 585.08, 283.87], ["M9", 585.08, 289.87],
  ["M9", 625.08, 277.87], ["M9", 625.08, 283.87], ["M9", 625.08, 289.87],
  ["M9", 665.08, 277.87], ["M9", 665.08, 283.87], ["M9", 665.08, 289.87],
  ["M9", 705.08, 277.87], ["M9", 705.08, 283.87], ["M9", 705.08, 289.87],
  ["M9", 745.08, 277.87], ["M9", 745.08, 283.87], ["M9", 745.08, 289.87],
  ["M9",  25.08, 317.87], ["M9",  25.08, 323.87], ["M9",  25.08, 329.87],
  ["M9",  65.08, 317.87], ["M9",  65.08, 323.87], ["M9",  65.08, 329.87],
  ["M9", 105.08, 317.87], ["M9", 105.08, 323.87], ["M9", 105.08, 329.87],
  ["M9", 145.08, 317.87], ["M9", 145.08, 323.87], ["M9", 145.08, 329.87],
  ["M9", 185.08, 317.87], ["M9", 185.08, 323.87], ["M9", 185.08, 329.87],
  ["M9", 225.08, 317.87], ["M9", 225.08, 323.87], ["M9", 225.08, 329.87],
  ["M9", 265.08, 317.87], ["M9", 265.08, 323.87], ["M9", 265.08, 329.87],
  ["M9", 305.08, 317.87], ["M9", 305.08, 323.87], ["M9", 305.08, 329.87],
  ["M9", 345.08, 317.87], ["M9", 345.08, 323.87], ["M9", 345.08, 329.87],
  ["M9", 385.08, 317.87], ["M9", 385.08, 323.87], ["M9", 385.08, 329.87],
  ["M9", 425.08, 317.87], ["M9", 425.08, 323.87], ["M9", 425.08, 329.87],
  ["M9", 465.08, 317.87], ["M9", 465.08, 323.87], ["M9", 465.08, 329.87],
  ["M9", 505.08, 317.87], ["M9", 505.08, 323.87], ["M9", 505.08, 329.87],
  ["M9", 545.08, 317.87], ["M9", 545.08, 323.87], ["M9", 545.08, 329.87],
  ["M9", 585.08, 317.87], ["M9", 585.08, 323.87], ["M9", 585.08, 329.87],
  ["M9", 625.08, 317.87], ["M9", 625.08, 323.87], ["M9", 625.08, 329.87],
  ["M9", 665.08, 317.87], ["M9", 665.08, 323.87], ["M9", 665.08, 329.87],
  ["M9", 705.08, 317.87], ["M9", 705.08, 323.87], ["M9", 705.08, 329.87],
  ["M9", 745.08, 317.87], ["M9", 745.08, 323.87], ["M9", 745.08, 329.87],
]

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
lef  = "$lane_views/dftp_lane.lef"
gds  = "build/dftp_lane/6_final.gds"
lib  = { slow = "$lane_views/dftp_lane_ss.lib", typical = "$lane_views/dftp_lane_tt.lib", fast = "$lane_views/dftp_lane_ff.lib" }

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
from   = ["scan_lockup_0_reg", "scan_lockup_1_reg"]
reason = "scan shift path only: the lockup latch after the reg_clk flops feeds a lane's scan_in, which reaches only an SI pin that scan_en holds off in functional mode"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_lane*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains through the top and the lanes are stitched after placement; the stitching drives the lanes' scan inputs, which the RTL ties low and which reach only SI pins that scan_en holds off in functional mode, so they are compared at their RTL value"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, transparent while their clock is low: one after each lane's chain but the last, on clk, and one where a chain passes from reg_clk flops to clk flops, on reg_clk"
