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

# PARTITION EDGES
# M7 is free over the partitions but M6 is not, so a net that runs north-south on an M7 track just
# inside a partition's west or east edge can only leave it through a V6 cut onto the partition's M6.
# The global router's cells straddle the edges and offer such tracks, and in top-r8 the detailed
# router took them along bank 0's west edge and left six V6 shorts to the bank's M6 supply pins.
# M7 is blocked from 0.1 um outside each side edge to 0.6 um inside it (the V6 landing, its M6 end
# spacing and one global-route cell), so that every track there comes down outside the partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set outside [expr {round(0.1 * $dbu)}]
set inside [expr {round(0.6 * $dbu)}]
set edge_blocks 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ni $::partition_masters} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [expr {[$box xMin] - $outside}] [$box yMin] \
    [expr {[$box xMin] + $inside}] [$box yMax]
  odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $inside}] [$box yMin] \
    [expr {[$box xMax] + $outside}] [$box yMax]
  incr edge_blocks 2
}
utl::info FLW 976 "partition edges: $edge_blocks M7 blockages"

# CLOCK RULE
# The clock nets keep the double spacing that post_cts.tcl gave them, the only rule at the top
# (the tree builder adds none). post_global_route.tcl counts them again after the router.
set ::clock_rule_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ::clock_rule_nets
  }
}
if {$::clock_rule_nets < 10} {
  utl::error FLW 972 "clock rule: only $::clock_rule_nets nets carry it before global route"
}
utl::info FLW 973 "clock rule: $::clock_rule_nets clock nets at double spacing before global route"

# CONGESTION
# The flow's incremental route after power recovery does not pass -allow_congestion, so it
# stopped the first full pass with GRT-0116 after the main route had accepted the overflow.
rename global_route reasm_global_route
proc global_route {args} {
  if {"-start_incremental" ni $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  reasm_global_route {*}$args
}
