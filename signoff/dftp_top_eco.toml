# ------------------------------------------------------------------------------
# dftp_top_eco.toml : sign-off configuration of the top with the gain ECO
# ------------------------------------------------------------------------------

include = "signoff/dftp_top_common.toml"
design  = "$eco_design"

# The design description of the patched copy is written by make top-eco-design.
[vars]
lane_views = "build/dftp_lane_eco/views"
lane_gds   = "build/dftp_lane_eco/6_final.gds"
eco_design = "build/eco/dftp_top_eco.json"

# The top's own RTL is unchanged, so its synthesized netlist is the frozen one.
[files]
synth = "build/dftp_top/synth.v"
odb   = "build/dftp_top_eco/6_final.odb"
gds   = "build/dftp_top_eco/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen top
# ------------------------------------------------------------------------------

# The top's ECO swaps threshold flavours on the frozen top's routed database
# and moves nothing, so every cell keeps its place and the wires stay. Its
# lane clock walk sets the flavour of the leaf buffers above the lanes for the
# ECO lane's edge timing, so those masters may differ from the frozen top's.
[frozen]
start  = "build/dftp_top/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["clkbuf_leaf_*_clk"]
reason = "the top's ECO only swaps threshold flavours, on the frozen top's routed wires, the leaf buffers above the lanes among them"
