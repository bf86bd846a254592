# INPUT PIN FIELDS
# The banks' streams enter the release on the west edge in two fields beside the spine, one
# above it (banks 1 and 0) and one below it (banks 3 and 2), a pin every 0.096 um on M4.
# release-r11 placed its cells there at 60 to 75% of the rows, as everywhere else, and the
# router left 1,540 violations in the upper field (M3 to M5 pin escapes, x 0.4 to 7 um, y 240 to
# 276 um). release-r8, whose fields stood at the edge's ends, had 20 to 40% there and routed
# clean. A partial blockage over each field holds global placement there to half the rows
# (tried on release-r11's database: 30 to 45% in the 6 um next to the edge); the detailed placer
# takes any blockage as a full one, so flow/release/post_global_place.tcl removes them again.
set block [ord::get_db_block]
set field_width 8.0
set field_density 50
set die [$block getDieArea]
set middle [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]
set upper {}
set lower {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ob|rb)[0-3]_} [$bterm getName]]} {
    continue
  }
  set y [ord::dbu_to_microns [[$bterm getBBox] yMin]]
  if {$y > $middle} { lappend upper $y } else { lappend lower $y }
}
if {![llength $upper] || ![llength $lower]} {
  utl::error FLW 941 "input pin fields: no bank input pins found above or below the spine"
}
foreach field [list $upper $lower] {
  set field [lsort -real $field]
  set bottom [lindex $field 0]
  set top [expr {[lindex $field end] + 0.1}]
  create_blockage -region [list 0 $bottom $field_width $top] -max_density $field_density
  utl::info FLW 942 [format "input pin field: placement held to %d%% at x 0 to %.1f um, y %.2f to %.2f um" \
    $field_density $field_width $bottom $top]
}
