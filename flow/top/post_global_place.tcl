# REGIONS
# Regions only steer global placement. The legalizer keeps every cell outside a region's
# group out of it, so repair and tree buffers for the cells inside found no row within reach.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source flow/top/scan_stitch.tcl
