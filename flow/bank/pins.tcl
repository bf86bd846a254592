source flow/common/pins.tcl
lassign [die_size] width height

# INGRESS
# The beat comes in at the spine end of the west edge and leaves through the feedthrough at the
# same height on the east edge, so that it crosses each gap to the next bank straight. The
# pins take every M4 track, so that the ingress and outbound groups both fit below the SRAM row.
set ingress_fields {valid sop eop tag* desc* data*}
set ingress [ports_matching [lmap field $ingress_fields {string cat ig_ $field}]]
set offset [place_pins_along $ingress left 1.0 1 0.048]
place_pins_along [ports_matching {ig_credit bank_id*}] left $offset 1
place_pins_along [ports_matching [lmap field $ingress_fields {string cat igf_ $field}]] right 1.0 1 0.048

# RESET, SCAN AND CLOCK
place_pins_along [ports_matching {rst_n scan_en scan_in* scan_out*}] bottom 1.0 1
place_pins_along clk bottom [expr {$width / 2}] 1

# OUTBOUND AND RETURNS
# The outbound group follows the ingress group on both edges, below the SRAM row. At the north
# end of the edges the west pins stood against the hole-list SRAM, where only M5 and M6 reach
# them, and global route of the revised bank kept 646 of its 1,369 overflowed tracks there
# after five iterations (bank-r6). The stream of the bank to the west comes in at the same
# height as the bank's own leaves, and leaves beside it.
set outbound_fields {valid class sop eop slot* info* seq* keep* data*}
set return_fields {credit* done done_slot*}
set offset [place_pins_along [ports_matching [concat [lmap field $outbound_fields {string cat ob_ $field}] \
  [lmap field $return_fields {string cat rb_ $field}]]] right $::bank_outbound_start 1 0.048]
place_pins_along [ports_matching [concat [lmap field $outbound_fields {string cat obx_ $field}] \
  [lmap field $return_fields {string cat rbf_ $field}]]] right [expr {$offset + 0.5}] 1 0.048
place_pins_along [ports_matching [concat [lmap field $outbound_fields {string cat obf_ $field}] \
  [lmap field $return_fields {string cat rbx_ $field}]]] left $::bank_outbound_start 1 0.048
