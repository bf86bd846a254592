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

# CLOCK RULE
# With the double-width rule on the clock nets, the router relaxed it net by net in rounds
# of extra iterations. Without it on the leaf nets it still had not finished after another
# 15 minutes, so the first full pass routes the top's clock nets at single width.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
utl::info FLW 972 "clock rule: taken off $relaxed clock nets"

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
