# After global placement, revision E: the channel region has served its purpose once the cells stand in the
# channel. It is removed before the clock tree and repair, whose new cells belong to no group and would
# otherwise be kept out of it, and the spare clusters follow.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  utl::info FLW 906 "placement region [$region getName] removed after global placement"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/spares_logic.tcl
