# After global placement, revision G: the channel region is removed before the clock tree and repair, then the
# spare clusters (REVG_SPARES) and the steps of every revision after global placement
set block [ord::get_db_block]
foreach region [$block getRegions] {
  utl::info FLW 906 "placement region [$region getName] removed after global placement"
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

if {$::env(REVG_SPARES)} {
  source $::env(FLOW_DIR)/spares_revg.tcl
} else {
  utl::warn FLW 908 "no spare clusters: REVG_SPARES is 0"
  source $::env(FLOW_DIR)/place_global.tcl
}
