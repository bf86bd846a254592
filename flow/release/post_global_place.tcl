# The pin fields' partial blockages (flow/release/pre_global_place.tcl) served global placement
# only: the detailed placer would empty them.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != 2} {
  utl::error FLW 943 "input pin fields: removed $removed partial blockages, not 2"
}
source flow/common/scan_stitch.tcl
