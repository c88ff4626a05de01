# ----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/3_pdn.odb
source $platform/setRC.tcl
read_sdc $::env(LANE_ROOT)/constraints/dftp_lane_func.sdc

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $layers -clock $layers

# Buffers from synthesis are rebuilt by repair_design on placed wires.
remove_buffers

global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

write_db $build/4_1_global_place.odb
