# Legal placement of the global-placement database, for the floorplan rules in CI

# CI holds the floorplan, pin and scan rules (flow/check_floorplan.py) to
# the global placement made legal, without the placement stage's repair,
# which takes most of that stage's 25 minutes. The placed database of the
# flow itself is held to the same rules by the own checks of make signoff.
# Reads CI_IN_ODB, writes CI_OUT_ODB.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CI_IN_ODB)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
# check_placement stops the run on any placement violation.
check_placement -verbose
write_db $::env(CI_OUT_ODB)
