source flow/top/clock_trunk.tcl
source flow/top/clock_balance.tcl

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(REASM_SDC)
estimate_parasitics -placement

# EAST AND NORTH INPUTS OF THE RELEASE
# The scanner credits, the state returns and punt_tready run from their ports straight to the
# release's pins on its east and north edges. No row lies east or north of the release, so
# their hold buffers stood west of it and each net crossed the release twice: in top-r3 that
# was 1,235 buffers and most of global route's overflow. Their hold is left to the tree
# (the release's clock pin against the top's registers), and is reported open meanwhile.
set release_inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(sr[01]_|ps[01]_credit|punt_tready)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] eq "u_release"} {
      lappend release_inputs [$net getName]
      break
    }
  }
}
if {![llength $release_inputs]} {
  utl::error FLW 1042 "post_cts: no input port runs straight to u_release"
}
utl::info FLW 1043 "post_cts: [llength $release_inputs] release input nets kept out of repair"
set_dont_touch [get_nets $release_inputs]

# REPAIR
# The gate clones of an ingress entry stand in both margins, a bank apart, and their shared
# enable net reached 140 fF and a 3.2 ns edge in top-r2, which only repair_design mends.
repair_design_helper
# Hold repair on the west inputs needs about 85 ps a bit at the fast corner (top-r4: the tree's
# 600 ps under the 5% derates, against a reference register's early edge), which took ten
# BUFx2 a bit, 3,104 cells in the 8.6 um west strip, and most of global route's overflow.
# The kit's delay cell HB4xp67 gives about 34 ps against BUFx2's 13 ps for 1.4 times the area,
# so hold repair may use it; the platform's list keeps it out of every other step.
set hold_cells [get_lib_cells */HB4xp67_ASAP7_75t_R]
unset_dont_use $hold_cells
repair_timing_helper
set_dont_use $hold_cells
unset_dont_touch [get_nets $release_inputs]
detailed_placement -max_displacement $::env(REASM_MAX_DISPLACEMENT)
check_placement -verbose

# CLOCK NETS
# Double spacing from M5 to M7, at the minimum width: the kit's deck allows no M5 to M7 shape
# whose width across is an even multiple of the layer's minimum (rules M5.W.3 to M7.W.3), and
# the technology's width tables allow nothing between the minimum and five times it (as in
# flow/common/post_cts.tcl). The rule goes on after repair, which can stop on nets that carry
# one (ODB-0445).
# In top-r6 and top-r7 the rule was assigned to all clocks and reached no net, so it is now
# set on every net of the clock network, from the port through buffers and gates.
create_ndr -name clock_double -spacing {M5:M7 *2}
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_double]
if {$rule eq "NULL"} {
  set rule [[ord::get_db_tech] findNonDefaultRule clock_double]
}
set ruled 0
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  $net setNonDefaultRule $rule
  incr ruled
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
if {$ruled < 10} {
  utl::error FLW 1060 "clock nets: the double-spacing rule reached only $ruled nets"
}
utl::info FLW 1061 "clock nets: double spacing on $ruled nets"

# SUPPLY
global_connect
