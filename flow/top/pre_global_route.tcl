# PARTITIONS
# The global router blocks every routing layer over a block-class instance, whatever its
# obstructions say, so M7 over the partitions came out with no capacity and the top's
# north-south nets had to detour through the channels. The partitions pass as core-class
# cells while the router runs, which leaves their M1 to M6 obstructions in force and M7
# free. post_global_route.tcl sets the class back.
set ::partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $::partition_masters $master] < 0} {
    lappend ::partition_masters $master
    $master setType CORE
  }
}
if {[llength $::partition_masters] != 2} {
  utl::error FLW 971 "partitions: found [llength $::partition_masters] partition masters, expected 2"
}
