source flow/common/pins.tcl
lassign [die_size] width height

# BANK OUTBOUND AND RETURNS
# Banks 1 and 3 face the release across the gap, each with its own stream just below its SRAM
# row, above its ingress feedthrough, and the stream of the bank beside it (0 or 2) next to it,
# further from the spine. The pins sit at the heights of the bank
# pins they meet, from the top's die rule (die.tcl): the die is three margins and two banks tall,
# and the release stands centred in it.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set bank_height $::env(BANK_HEIGHT)
set margin [snap_up $::env(PARTITION_MARGIN) 0.27]
set die_height [expr {3 * $margin + 2 * $bank_height}]
if {$height + 2 * 1.08 > $die_height} {
  set die_height [snap_up [expr {$height + 2 * 1.08}] 0.27]
  set margin [expr {($die_height - 2 * $bank_height) / 3.0}]
}
set release_y [expr {floor(($die_height - $height) / 2.0 / 0.27) * 0.27}]

proc bank_group {bank} {
  return [ports_matching [list ob${bank}_valid ob${bank}_class ob${bank}_sop ob${bank}_eop ob${bank}_slot* \
    ob${bank}_info* ob${bank}_seq* ob${bank}_keep* ob${bank}_data* rb${bank}_credit* rb${bank}_done rb${bank}_done_slot*]]
}

# Bank 1 stands in R0 with its spine edge at the top of the spine, so its groups rise from
# there; bank 3 is mirrored (MX) below the spine, so its groups fall from its spine edge. In
# each bank the stream it passes through (bank 0's or 2's) follows its own.
set offset [expr {$die_height - $margin - $bank_height + $::outbound_offset - $release_y}]
foreach bank {1 0} {
  set offset [place_pins_along [bank_group $bank] left $offset 1]
}
set offset [expr {$margin + $bank_height - $::outbound_offset - $release_y}]
foreach bank {3 2} {
  set offset [place_pins_along [bank_group $bank] left $offset -1]
}

# SPINE
# Clock, reset and scan come in at the middle of the west edge.
set spine [ports_matching {rst_n scan_en scan_in* scan_out*}]
set half [expr {[llength $spine] / 2}]
place_pins_along [lrange $spine 0 [expr {$half - 1}]] left [expr {$height / 2 + 0.096}] 1
place_pins_along clk left [expr {$height / 2}] 1
place_pins_along [lrange $spine $half end] left [expr {$height / 2 - 0.096}] -1

# SCANNERS AND STATE RETURN
# Port 0 above the middle of the east edge, port 1 below it.
place_pins_along [ports_matching {ps0_* sr0_*}] right [expr {$height / 2 + 0.5}] 1
place_pins_along [ports_matching {ps1_* sr1_*}] right [expr {$height / 2 - 0.5}] -1

# PUNT
# The whole stream leaves by the north edge, on every other M5 track if the width allows.
set punt [ports_matching {punt_*}]
set step [expr {($width - 2.0) / [llength $punt] >= 0.096 ? 0.096 : 0.048}]
place_pins_along $punt top 1.0 1 $step
