foreach master $::partition_masters {
  $master setType BLOCK
}

# CLOCK RULE
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr kept
  }
}
if {$kept != $::clock_rule_nets} {
  utl::error FLW 974 "clock rule: $kept nets carry it after global route, $::clock_rule_nets before"
}
utl::info FLW 975 "clock rule: $kept clock nets at double spacing after global route"
