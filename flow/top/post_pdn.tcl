# JOIN THE RELEASE'S SUPPLY
# The release spans the die's height, so the M7 straps over it meet the rest of the top's grid
# nowhere (top-r2: sign-off's grid check found u_release/VDD and VSS cut off). Its M6 supply
# pins run across its whole width, and pdn.tcl puts the top's M6 straps at the same heights.
# Each pin is joined on its west edge to the top's strap of the same net that ends in the
# channel west of it: an M6 piece from the strap's end to 0.1 um inside the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set release [$block findInst u_release]
if {$release eq "NULL"} {
  utl::error FLW 1031 "post_pdn: no instance u_release"
}
if {[$release getOrient] ne "R0"} {
  utl::error FLW 1032 "post_pdn: u_release is [$release getOrient], not R0"
}
lassign [$release getOrigin] origin_x origin_y
set west [[$release getBBox] xMin]
set channel [expr {round(10.0 * $dbu)}]
set inside [expr {round(0.1 * $dbu)}]
set overlap [expr {round(0.2 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # The release's M6 pin rectangles that touch its west edge, in the top's coordinates.
  set pins {}
  foreach iterm [$release getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m6 || [$box xMin] != 0} {
          continue
        }
        set pin [list [expr {[$box yMin] + $origin_y}] [expr {[$box yMax] + $origin_y}]]
        if {$pin ni $pins} {
          lappend pins $pin
        }
      }
    }
  }
  if {$pins eq ""} {
    utl::error FLW 1033 "post_pdn: u_release has no M6 pin of $net_name on its west edge"
  }
  # The top's M6 strap segments of the net that end in the channel west of the release.
  set ends {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} {
        continue
      }
      if {[$sbox xMax] <= $west && [$sbox xMax] >= $west - $channel} {
        set key "[$sbox yMin] [$sbox yMax]"
        if {![dict exists $ends $key] || [lindex [dict get $ends $key] 1] < [$sbox xMax]} {
          dict set ends $key [list [$sbox xMin] [$sbox xMax] $swire]
        }
      }
    }
  }
  set joined 0
  set missed {}
  foreach pin $pins {
    if {![dict exists $ends $pin]} {
      lappend missed [format "%.3f" [expr {[lindex $pin 0] / double($dbu)}]]
      continue
    }
    lassign [dict get $ends $pin] strap_x0 strap_x1 swire
    set x0 [expr {max($strap_x0, $strap_x1 - $overlap)}]
    odb::dbSBox_create $swire $m6 $x0 [lindex $pin 0] [expr {$west + $inside}] [lindex $pin 1] STRIPE
    incr joined
  }
  puts "post_pdn: $net_name: $joined of [llength $pins] release pins joined on M6"
  if {$missed ne ""} {
    puts "post_pdn: $net_name: no strap in the channel at y = [join $missed {, }] um"
  }
  if {$joined == 0} {
    utl::error FLW 1034 "post_pdn: no M6 strap of $net_name reaches the release"
  }
}
