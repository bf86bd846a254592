# SUPPLY PINS
# global_connect skips cells marked do-not-touch, and the tree's buffers were marked before
# the clock-tree step connected its cells, so their supply pins stayed on no net. The cells
# sit on the rails, so only the netlist changes. The mark is lifted while they are connected.
read_db $::env(ECO_DB)
set marked {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend marked $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $marked {
  $inst setDoNotTouch 1
}

set open 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 1021 "supply pins: $open still on no net"
}

# STRAP ENDS
# In a partition the supply straps are also cut back to their outermost vias
# (flow/common/strap_ends.tcl). The database is then written out again as DEF, from which the
# flow streams the GDS anew.
if {[info exists ::env(STRAP_LAYER)]} {
  source [file join [file dirname [info script]] strap_ends.tcl]
  trim_strap_ends $::env(STRAP_LAYER)
}
write_db $::env(ECO_DB)
if {[info exists ::env(ECO_DEF)]} {
  write_def $::env(ECO_DEF)
}
utl::info FLW 1022 "supply pins: every cell's supply pins are on a net ([llength $marked] do-not-touch cells connected)"
