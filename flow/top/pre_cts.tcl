# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# PARTITION CLOCK PINS
# The tree builder balances the partitions' pins against the top's registers with their
# abstract latency, which put the top's flops 1,000 ps after the pin in top-r7. The pins
# leave the clock net here, the builder makes the tree of the top's own registers, and the
# partitions get a trunk of their own afterwards (clock_trunk.tcl, from post_cts.tcl).
set block [ord::get_db_block]
set ::partition_clock_pins {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_release} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1051 "partition clock: no instance $name"
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 1052 "partition clock: $name has no connected clk pin"
  }
  lappend ::partition_clock_pins $name
  $pin disconnect
}
utl::info FLW 1053 "partition clock: [llength $::partition_clock_pins] partition clock pins held off the tree"
