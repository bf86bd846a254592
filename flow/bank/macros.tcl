source flow/common/floorplan_size.tcl
source flow/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_top [ord::dbu_to_microns [$core yMax]]

# PAIRS
# Each pair faces one logic channel: one macro mirrored (MY) on the west, the other in R0
# on the east, so that both pin edges (M4, the west edge in R0) open onto the channel.
# Hole list first, beside the ingress pins, then the data RAMs paired by word half: the low
# 128 bits of the even and odd halves, then the high 128 bits.
#
# Why by word half: the writer's merge and compare and the reader's landing mux work byte
# lane by byte lane on one even and one odd word. With the even pair in one channel and the
# odd pair in the next (bank-r6), every lane's write data and read data crossed the wall of
# abutting SRAMs between the channels, where M6 is the only east-west layer: global route at
# bank-r6's placement kept 964 overflowed tracks there, and 1,160 of the nets its report names
# are the write data of u_data_even_low and u_data_odd_high. Paired by half, a lane's logic
# meets both of its RAMs in one channel.
set pairs {}
foreach pattern {*hole* *data_*_low* *data_*_high*} {
  set pair [macros_matching fakeram_256x128 $pattern]
  if {[llength $pair] != 2} {
    utl::error FLW 921 "macro placement: $pattern names [llength $pair] fakeram_256x128, not a pair"
  }
  lappend pairs $pair
}
set links [macros_matching fakeram7_256x32 *link*]
if {[llength $links] != 2} {
  utl::error FLW 922 "macro placement: found [llength $links] link RAMs, not two"
}
lassign [macro_size [lindex $pairs 0 0]] data_width data_height
lassign [macro_size [lindex $links 0]] link_width link_height

# CHANNELS
# Three pair channels and the east channel share what the macros leave, each in proportion to
# the cells of the logic it serves: the classify stage and input buffer beside the hole list,
# the writer and reader, which use both halves, over the two data channels, and the free lists
# and outbound port beside the link RAMs. With equal channels the classify stage did not fit
# beside the hole list and its rebuild crossed a macro wall.
set served {{u_classify* u_input*} {u_writer* u_reader*} {u_free* u_outbound*}}
set channel_groups {0 1 1 2}
set channel_shares {1.0 0.5 0.5 1.0}

# A flat netlist names only its flops after their module, so every other cell is counted with
# the flops it feeds, found by walking back from them.
set owner [dict create]
set queue {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach patterns $served group {0 1 2} {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set owner [$inst getName] $group
        lappend queue $inst
        break
      }
    }
    if {[dict exists $owner [$inst getName]]} {
      break
    }
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    set group [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      # Clock, reset and enable nets reach thousands of pins and are left out.
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getITermCount] > 64} {
        continue
      }
      foreach driver [$net getITerms] {
        set source [$driver getInst]
        if {[$driver getIoType] ne "OUTPUT" || [dict exists $owner [$source getName]] || [[$source getMaster] isBlock]} {
          continue
        }
        dict set owner [$source getName] $group
        lappend next $source
      }
    }
  }
  set queue $next
}

set group_area {0.0 0.0 0.0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $owner [$inst getName]]} {
    continue
  }
  set group [dict get $owner [$inst getName]]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  lset group_area $group [expr {[lindex $group_area $group] + $area}]
}
set served_area {}
foreach group $channel_groups share $channel_shares {
  lappend served_area [expr {$share * [lindex $group_area $group]}]
}
set open_width [expr {$core_width - 6 * $data_width - $link_width}]
set total_area [expr {[tcl::mathop::+ {*}$served_area]}]
if {$total_area <= 0.0} {
  utl::error FLW 924 "macro placement: no cells of the classify, writer, reader, free or outbound logic"
}
set channels {}
foreach area $served_area {
  lappend channels [snap_down [expr {$open_width * $area / $total_area}] 0.054]
}

set top [expr {$core_top - $data_height}]
set x 0.0
foreach pair $pairs channel [lrange $channels 0 2] {
  lassign $pair low high
  place_on_grid $low $x $top MY
  set x [expr {$x + $data_width + $channel}]
  lassign [place_on_grid $high $x $top R0] x
  set x [expr {$x + $data_width}]
}

# LINKS
# The two link RAMs are stacked back to back with the odd pair, pins east, so that each
# output reaches the other's address across the link channel.
set link_top [lindex [place_on_grid [lindex $links 0] $x [expr {$core_top - $link_height}] MY] 1]
set link_bottom [lindex [place_on_grid [lindex $links 1] $x [expr {$link_top - $link_height}] MY] 1]
set link_x [snap_up $x 0.054]

# The gap between the stacked link RAMs is too narrow for rows, so nothing may be placed in it.
create_blockage -region [list $link_x [expr {$link_bottom + $link_height}] [expr {$link_x + $link_width}] $link_top]

utl::info FLW 923 [format "bank: channels %s um, east channel %.2f um, SRAM row from y %.2f um" \
  [lrange $channels 0 2] [expr {$core_width - $link_x - $link_width}] [snap_down $top 2.16]]
