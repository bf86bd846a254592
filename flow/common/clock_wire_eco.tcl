# CLOCK WIRE ECO
# Brings a routed partition's clock trunk nets to the double-width rule of
# flow/common/post_cts.tcl as it now stands: double spacing on M5 and M6, double width on M6
# only. The rule ECO_RULE gets the minimum width on ECO_RULE_LAYER, and every net that carries
# the rule is routed again; so is each net named in ECO_PIN_NETS. Every other wire stays as
# routed: the nets' wires are destroyed between an incremental global route's start and end, and
# the detailed router then routes only what is missing. The database and its DEF are written in
# place, and the flow streams the GDS anew from them.
#
# Why (bank-r4's sign-off, drc and routing): the kit's deck allows no bend and no M5 shape of an
# even multiple of the minimum width lying across. Where a double-width M5 stub joined two
# stacked vias, and where the clk port's double-width wire left its minimum-width pin, the shapes
# broke both rules (9 markers on three nets). Routed again at double width, the same nets gave
# the router's own 'Rect Only' markers on new stubs (9, on two nets).
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_DB)] 6_final.sdc
source $::env(FASTROUTE_TCL)
source_step_tcl PRE GLOBAL_ROUTE

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RULE
set rule [$block findNonDefaultRule $::env(ECO_RULE)]
if {$rule eq "NULL"} {
  utl::error FLW 1101 "clock wire ECO: no rule $::env(ECO_RULE)"
}
set layer [$tech findLayer $::env(ECO_RULE_LAYER)]
set layer_rule [$rule getLayerRule $layer]
if {$layer eq "NULL" || $layer_rule eq "NULL"} {
  utl::error FLW 1102 "clock wire ECO: rule $::env(ECO_RULE) has no entry for $::env(ECO_RULE_LAYER)"
}
set old_width [$layer_rule getWidth]
$layer_rule setWidth [$layer getWidth]
utl::info FLW 1103 [format "clock wire ECO: %s on %s from %.3f to %.3f um wide, spacing %.3f um" \
  $::env(ECO_RULE) $::env(ECO_RULE_LAYER) [ord::dbu_to_microns $old_width] \
  [ord::dbu_to_microns [$layer getWidth]] [ord::dbu_to_microns [$layer_rule getSpacing]]]

set nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 1104 "clock wire ECO: net [$net getName] has no wire to replace"
    }
    lappend nets $net
  }
}
if {![llength $nets]} {
  utl::error FLW 1105 "clock wire ECO: no net carries $::env(ECO_RULE)"
}
set rule_nets [llength $nets]

# ECO_PIN_NETS names pins (instance/pin) whose nets are routed again too: a first attempt
# stopped on such a pin with no access point (DRT-1231), though its net was not touched, and the
# router finds one once the net's wires are gone.
if {[info exists ::env(ECO_PIN_NETS)]} {
  # Split on blanks, not read as a Tcl list, since the names hold escaped brackets.
  foreach pin [regexp -all -inline {\S+} $::env(ECO_PIN_NETS)] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1106 "clock wire ECO: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1107 "clock wire ECO: no net on $pin"
    }
    set net [$iterm getNet]
    if {$net ni $nets && [$net getWire] ne "NULL"} {
      lappend nets $net
      utl::info FLW 1108 "clock wire ECO: [$net getName] on $pin is routed again"
    }
  }
}

# ROUTE
# The router computes pin access with the fill cells gone, as in the flow's routing step; with
# them in place one flop's scan-enable pin had no access point (DRT-1231). They go in again after.
remove_fillers
global_route -start_incremental
foreach net $nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

set args {}
if {[info exists ::env(VIA_IN_PIN_MIN_LAYER)]} { lappend args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER) }
if {[info exists ::env(VIA_IN_PIN_MAX_LAYER)]} { lappend args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER) }
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_clock_eco.rpt -droute_end_iter 10 -verbose 1 {*}$args

filler_placement $::env(FILL_CELLS)
global_connect
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1109 "clock wire ECO: net [$net getName] was not routed again"
  }
}
write_db $::env(ECO_DB)
write_def $::env(ECO_DEF)
utl::info FLW 1110 "clock wire ECO: [llength $nets] nets routed again, $rule_nets of them under $::env(ECO_RULE)"
