source flow/common/pins.tcl
lassign [die_size] width height

# INGRESS
# The beat comes in at the west end of the spine edge and leaves through the feedthrough at the
# same height on the east edge, so that it crosses each gap to the next bank straight.
set ingress_fields {valid sop eop tag* desc* data*}
set ingress [ports_matching [lmap field $ingress_fields {string cat ig_ $field}]]
set offset [place_pins_along $ingress left 1.0 1]
set offset [place_pins_along [ports_matching {ig_credit bank_id*}] left $offset 1]
set ingress_east [place_pins_along [ports_matching [lmap field $ingress_fields {string cat igf_ $field}]] right 1.0 1]

# RESET, SCAN AND CLOCK
place_pins_along [ports_matching {rst_n scan_en scan_in* scan_out*}] bottom 1.0 1
place_pins_along clk bottom [expr {$width / 2}] 1

# OUTBOUND AND RETURNS
# The stream of the bank to the west comes in on the west edge right above the ingress group,
# below the SRAM row, and the bank's own stream leaves at the same height on the east edge, with
# the stream passed through (obx_*, rbf_*) above it. The release takes both at these heights.
#
# Why below the SRAM row: at the north end (bank-r6, bank-r8) the 351 nets of the outbound
# feedthrough crossed the whole SRAM row, where M6 is the only east-west layer, and took the
# tracks that the writer's nets between the two data channels need. In bank-r8's global route
# after the tree those nets went round under the RAM wall on M2 and M3, and one writer select
# net took 591 ps of wire (setup -423 ps, against -91 ps after the tree on placement
# estimates). Below the row they share the rows' M2, M4 and M6 with the ingress feedthrough.
set outbound_fields {valid class sop eop slot* info* seq* keep* data*}
set return_fields {credit* done done_slot*}
if {$offset > $::outbound_offset || $ingress_east > $::outbound_offset} {
  utl::error FLW 912 [format "pin placement: the ingress groups end at %.3f and %.3f um, above the outbound groups' start at %.3f um" \
    $offset $ingress_east $::outbound_offset]
}
set own [ports_matching [concat [lmap field $outbound_fields {string cat ob_ $field}] \
  [lmap field $return_fields {string cat rb_ $field}]]]
set through [ports_matching [concat [lmap field $outbound_fields {string cat obx_ $field}] \
  [lmap field $return_fields {string cat rbf_ $field}]]]
set east_end [place_pins_along [concat $own $through] right $::outbound_offset 1]
place_pins_along [ports_matching [concat [lmap field $outbound_fields {string cat obf_ $field}] \
  [lmap field $return_fields {string cat rbx_ $field}]]] left $::outbound_offset 1
utl::info FLW 913 [format "pin placement: outbound groups from %.3f um, east edge to %.3f um" $::outbound_offset $east_end]
