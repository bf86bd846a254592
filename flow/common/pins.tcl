# OUTBOUND HEIGHT
# A bank's outbound groups start this far above its spine edge (0 in the bank's own frame), on
# both of its long edges, and the release's inputs for banks 1 and 3 stand at the same heights.
# The ingress groups below them (329 and 326 pins at 0.096 um from 1.0 um) end at 32.6 um.
set ::outbound_offset 34.0

# Port names for a list of patterns, in pattern order and bit order. A pattern that
# matches no port stops the flow.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    lappend all [$bterm getName]
  }
  foreach pattern $patterns {
    set found [lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
    if {![llength $found]} {
      utl::error FLW 911 "pin placement: no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

# Places pins one after another along an edge, two routing tracks apart, starting at
# offset um from the edge's lower or left end and going in direction (1 or -1). Bottom
# and top pins are on M5, left and right pins on M4. Returns the offset after the last pin.
proc place_pins_along {names edge offset direction {step 0.096}} {
  lassign [die_size] width height
  foreach name $names {
    switch $edge {
      bottom - top {
        set x [expr {0.012 + 0.048 * round(($offset - 0.012) / 0.048)}]
        set y [expr {$edge eq "bottom" ? 0.0 : $height}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
      }
      left - right {
        set x [expr {$edge eq "left" ? 0.0 : $width}]
        set y [expr {0.012 + 0.048 * round(($offset - 0.012) / 0.048)}]
        place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.192 0.024} -force_to_die_boundary
      }
    }
    set offset [expr {$offset + $direction * $step}]
  }
  return $offset
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
}
