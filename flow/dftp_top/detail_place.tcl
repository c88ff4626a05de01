# ----------------------------------------------------------------------------
# detail_place.tcl : legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
load_stage 3_3_repair
read_constraints
set_parasitics

# No cell padding: with the port-register groups the legalizer crashes in its
# padding check (placeGroups2), and the spine has room to spare.
detailed_placement
optimize_mirroring

# Legalization moves the long broadcast wires of the spine by up to 100 um, so
# setup is repaired once more on the legal placement and legalized again.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

report_worst_slack -max
save_stage 3_4_place_dp
