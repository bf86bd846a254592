source flow/common/floorplan_size.tcl
source flow/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# STATE RAMS
# Two pairs against the east edge, flush with it, one pair in each corner, pins facing west:
# the RAMs of banks 0 and 1 in the north-east corner, those of banks 2 and 3 in the
# south-east corner.
#
# Why: release-r5 stood the four RAMs in one column down the middle, 17 of the 64 um of
# width over 172 um of the height, and its router left 14,693 violations after eight
# iterations, 12,900 of them beside the column at y 100 to 200 um, on the nets of the input
# run buffers, the crossbar and the punt buffers. Global route with the bank's reserves
# (flow/bank/pre_global_route.tcl) showed why: on release-r5's tree-step database it still had
# 10,020 overflowed tiles after 20 extra iterations, 10,000 of them vertical, in a band across
# the whole width at y 100 to 200 um, where the four bank inputs' run heads meet the crossbar
# and its scanner ports and the south inputs' punt heads pass north. The RAMs carry only
# 64-bit state. In the corners they leave that band its whole width: the same global route
# had 4 overflowed tiles after 20 extra iterations (release-r6). The scanner and state-return
# pins (east edge, y 104 to 200 um) lie between the pairs, and the punt pins on the north
# edge end at x 36 um, short of the north-east pair.
set rams [macros_matching fakeram_256x64 *]
if {[llength $rams] != 4} {
  utl::error FLW 931 "macro placement: found [llength $rams] state RAMs, not four"
}
lassign [macro_size [lindex $rams 0]] ram_width ram_height
set pitch [snap_up $ram_height 2.16]
set x [snap_down [expr {$core_width - $ram_width}] 0.054]

# North-east: bank 0's RAM at the top, bank 1's below it.
set north_top [snap_down [expr {$core_top - $ram_height}] 2.16]
# South-east: bank 2's RAM at the bottom, bank 3's above it, as the banks' pins run.
set south_bottom [snap_up $core_bottom 2.16]
set places [list \
  [lindex $rams 0] $north_top \
  [lindex $rams 1] [expr {$north_top - $pitch}] \
  [lindex $rams 2] $south_bottom \
  [lindex $rams 3] [expr {$south_bottom + $pitch}]]
foreach {ram y} $places {
  place_on_grid $ram $x $y R0
}

# Rows are cut in the gap between the RAMs of a pair, and nothing may be placed in it.
foreach {lower upper} [list [lindex $rams 1] [lindex $rams 0] [lindex $rams 2] [lindex $rams 3]] {
  set low [[$block findInst $lower] getBBox]
  set high [[$block findInst $upper] getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$low xMin]] [ord::dbu_to_microns [$low yMax]] \
    [ord::dbu_to_microns [$low xMax]] [ord::dbu_to_microns [$high yMin]]]
}

set north_low [ord::dbu_to_microns [[[$block findInst [lindex $rams 1]] getBBox] yMin]]
set south_high [ord::dbu_to_microns [[[$block findInst [lindex $rams 3]] getBBox] yMax]]
utl::info FLW 932 [format "release: RAM pairs against the east edge at x %.3f um, south pair to y %.2f um, north pair from y %.2f um" \
  $x $south_high $north_low]
