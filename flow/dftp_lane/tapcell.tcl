# ----------------------------------------------------------------------------
# tapcell.tcl : well taps and end caps
# ----------------------------------------------------------------------------

source $::env(LANE_ROOT)/flow/dftp_lane/load.tcl
read_db $build/2_2_pins.odb

# Rows stop 2 um short of every macro, which is the macros' halo. Row pieces
# under 4 um, which only the gaps between grid banks leave, are removed, because
# no supply strap reaches them.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 2.0 \
  -row_min_width 4.0

write_db $build/2_3_tapcell.odb
