# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# WEST PORT REGION
# The region kept the west port registers in the strip during global placement, and the
# legalizer keeps every other cell out of it. Clock and hold buffers for those registers then
# found no row within reach (DPL-0036 on three leaf buffers), so the region goes now that
# the registers are placed.
set block [ord::get_db_block]
set region [$block findRegion west_ports]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
