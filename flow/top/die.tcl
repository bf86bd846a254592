set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION SIZES
set bank_master [[$block findInst u_bank0] getMaster]
set release_master [[$block findInst u_release] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set release_width [expr {[$release_master getWidth] / double($dbu)}]
set release_height [expr {[$release_master getHeight] / double($dbu)}]

# GRID
# Every edge sits on the row height (0.27 um) in y and on a whole number of M5 tracks (0.048 um) in x.
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
set row 0.27
set column 0.432

# HEIGHT
# North margin, spine and south margin each carry one east-west bus of about 340 nets.
set margin [snap_up 11.0 $row]
set height [expr {3 * $margin + 2 * $bank_height}]
set release_gap_least 1.08
if {$release_height + 2 * $release_gap_least > $height} {
  set height [snap_up [expr {$release_height + 2 * $release_gap_least}] $row]
  set margin [expr {($height - 2 * $bank_height) / 3.0}]
}

# WIDTH
# The die is 1.8 times as wide as tall. What the partitions leave of the width goes to the west strip (ingress
# registers), the channel between the bank columns (clock trunk, outbound buses of banks 0 and 2), the gap in
# front of the release (outbound buses of banks 1 and 3 and the streams of banks 0 and 2 behind them) and the east
# edge (scanner pins only). Each gets at least its floor and none more than 11.664 um (27 steps, under 12).
# A floor of 7.776 um leaves rows at least 5.4 um wide inside the macro halos, so that one M5 strap
# (5.4 um pitch) always reaches them.
set floors [dict create west 7.776 channel 8.64 release 7.776 east 2.16]
set least [tcl::mathop::+ {*}[dict values $floors]]
set width [snap_up [expr {1.8 * $height}] $column]

# SPINE EXPERIMENT
# REASM_SPINE (um) makes the spine that tall and the die taller by the difference, at the width
# above. It breaks the 12 um gap rule and serves only to measure the spine that routing needs.
set spine $margin
if {[info exists ::env(REASM_SPINE)] && $::env(REASM_SPINE) ne ""} {
  set spine [snap_up $::env(REASM_SPINE) $row]
  set height [expr {$height + $spine - $margin}]
}
set spare [expr {$width - 2 * $bank_width - $release_width}]
# The bank height is chosen from both partitions' areas so that this holds (partition-plan).
if {$spare < $least || $spare > 3 * 11.664 + 12.0} {
  utl::error FLW 961 [format "the partitions leave %.3f um of a %.3f um die at 1.8 : 1, not %.3f to %.3f um" \
    $spare $width $least [expr {3 * 11.664 + 12.0}]]
}

# The west strip carries the ingress fan-out to banks 0 and 2 north and south of the spine, the
# largest north-south demand of the die, so it takes the widest gap. With 9.072 um (top-r9) the
# global router ran out of north-south tracks there and 582 edges overflowed beside the banks.
set west_strip [expr {min(11.664, floor(($spare - $least + [dict get $floors west]) / $column + 1e-6) * $column)}]

# GLOBAL-ROUTE CELLS
# The global router reaches a west-edge pin of a partition only from the cell west of the one that
# holds it, and it sees no track into a cell that the partition's obstruction covers. Each west
# edge therefore lies 0.08 to 0.33 um into a 0.57 um cell (the router's cell on this stack, counted
# from the die's origin), so that its pins (0.192 um deep) and the obstruction's 0.072 um margin
# stay in that cell. Of the channel and release gaps that allow this, the pair with the larger
# narrower gap is taken. post_global_route.tcl checks the edges on the router's own grid.
set gcell 0.57
proc gcell_offset {x gcell} {
  return [expr {$x - floor($x / $gcell + 1e-9) * $gcell}]
}
proc edge_fits {x gcell} {
  set offset [gcell_offset $x $gcell]
  return [expr {$offset >= 0.08 && $offset <= 0.33}]
}
if {![edge_fits $west_strip $gcell]} {
  utl::error FLW 962 [format "bank 0's west edge at %.3f um lies %.3f um into its global-route cell" \
    $west_strip [gcell_offset $west_strip $gcell]]
}
set best {}
for {set channel [dict get $floors channel]} {$channel <= 11.664 + 1e-6} {set channel [expr {$channel + $column}]} {
  set east_column_x [expr {$west_strip + $bank_width + $channel}]
  if {![edge_fits $east_column_x $gcell]} {
    continue
  }
  for {set release_gap [dict get $floors release]} {$release_gap <= 11.664 + 1e-6} \
      {set release_gap [expr {$release_gap + $column}]} {
    set east_gap [expr {$spare - $west_strip - $channel - $release_gap}]
    if {$east_gap < [dict get $floors east] - 1e-6 || ![edge_fits [expr {$east_column_x + $bank_width + $release_gap}] $gcell]} {
      continue
    }
    set score [expr {min($channel, $release_gap) + 0.001 * $release_gap}]
    if {$best eq "" || $score > [lindex $best 0]} {
      set best [list $score $channel $release_gap]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 963 "no channel and release gap put the partitions' west edges 0.08 to 0.33 um into a global-route cell"
}
lassign $best score channel release_gap
set east_gap [expr {$width - $west_strip - 2 * $bank_width - $channel - $release_gap - $release_width}]

# PARTITION ORIGINS
set bank_west_x $west_strip
set bank_east_x [expr {$west_strip + $bank_width + $channel}]
set release_x [expr {$bank_east_x + $bank_width + $release_gap}]
set south_row_y $margin
set north_row_y [expr {$margin + $spine + $bank_height}]
set release_y [expr {floor(($height - $release_height) / 2.0 / $row) * $row}]

set ::top_plan [dict create \
  width $width height $height margin $margin \
  west_strip $west_strip channel $channel release_gap $release_gap east_gap $east_gap \
  u_bank0 [list $bank_west_x $north_row_y R0] \
  u_bank1 [list $bank_east_x $north_row_y R0] \
  u_bank2 [list $bank_west_x $south_row_y MX] \
  u_bank3 [list $bank_east_x $south_row_y MX] \
  u_release [list $release_x $release_y R0]]

puts [format "Partitions: bank %.3f x %.3f um, release %.3f x %.3f um" $bank_width $bank_height $release_width $release_height]
puts [format "Die %.3f x %.3f um (ratio %.3f), margins %.3f um" $width $height [expr {$width / $height}] $margin]
puts [format "West strip %.3f, channel %.3f, release gap %.3f, east gap %.3f um" $west_strip $channel $release_gap $east_gap]

# The core keeps one row of clearance from the die edge for the pins, and ends just past the release:
# rows in the thin east strip would reach no strap.
set core_inset $row
set core_east [expr {$release_x + $release_width + $row}]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "$core_inset $core_inset $core_east [expr {$height - $core_inset}]"
