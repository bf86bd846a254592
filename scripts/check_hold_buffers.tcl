proc finish {passed} {
  puts [expr {$passed ? "PASS" : "FAIL"}]
  exit [expr {$passed ? 0 : 1}]
}

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# DATABASE
if {[ord::get_db_block] eq "NULL" && [info exists ::env(DB)]} {
  if {[catch {read_db $::env(DB)} message]} {
    puts "cannot read $::env(DB): $message"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "no database"
  finish 0
}

# AREAS
# repair_timing names each buffer it adds for hold holdN, behind the module path when the netlist
# keeps its hierarchy. The hold mending after it (flow/common/mend_hold.tcl) names its delay
# cells hold_mend_TAG_N, and insert_buffer appends a count of its own to N. Taps, fill and
# decaps are left out of the total, as are macros.
set pattern {(^|/)hold([0-9]+|_mend_[A-Za-z0-9]+_[0-9]+)$}
set cells 0
set cell_area 0.0
set buffers 0
set buffer_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp $pattern [$inst getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + [area $master]}]
  }
}

# REPORT
puts "block [$block getName], hold buffers named by $pattern"
if {$cells == 0} {
  puts "no standard cells"
  finish 0
}
set limit [expr {[info exists ::env(HOLD_LIMIT)] ? $::env(HOLD_LIMIT) : 10.0}]
set share [expr {100.0 * $buffer_area / $cell_area}]
puts [format "standard cells %d, %.1f um2" $cells $cell_area]
puts [format "hold buffers %d, %.1f um2" $buffers $buffer_area]
puts [format "hold buffer area %.2f%% of cell area (limit below %.1f%%)" $share $limit]
finish [expr {$share < $limit}]
