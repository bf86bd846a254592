source flow/common/pins.tcl
lassign [die_size] width height

# INGRESS
# The beat comes in at the west end of the spine edge and leaves through the feedthrough at the
# same height on the east edge, so that it crosses each gap to the next bank straight.
set ingress_fields {valid sop eop tag* desc* data*}
set ingress [ports_matching [lmap field $ingress_fields {string cat ig_ $field}]]
set offset [place_pins_along $ingress left 1.0 1]
place_pins_along [ports_matching {ig_credit bank_id*}] left $offset 1
place_pins_along [ports_matching [lmap field $ingress_fields {string cat igf_ $field}]] right 1.0 1

# RESET, SCAN AND CLOCK
place_pins_along [ports_matching {rst_n scan_en scan_in* scan_out*}] bottom 1.0 1
place_pins_along clk bottom [expr {$width / 2}] 1

# OUTBOUND AND RETURNS
# The outbound corner is the north end of the east edge, nearest the release. The stream of the
# bank to the west comes in at the same height on the west edge, and leaves beside the bank's own.
set outbound_fields {valid class sop eop slot* info* seq* keep* data*}
set return_fields {credit* done done_slot*}
set own [ports_matching [concat [lmap field $outbound_fields {string cat ob_ $field}] \
  [lmap field $return_fields {string cat rb_ $field}]]]
set offset [place_pins_along $own right [expr {$height - 1.0}] -1]
place_pins_along [ports_matching [concat [lmap field $outbound_fields {string cat obx_ $field}] \
  [lmap field $return_fields {string cat rbf_ $field}]]] right $offset -1
place_pins_along [ports_matching [concat [lmap field $outbound_fields {string cat obf_ $field}] \
  [lmap field $return_fields {string cat rbx_ $field}]]] left [expr {$height - 1.0}] -1
