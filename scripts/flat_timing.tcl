proc finish {passed} {
  puts [expr {$passed ? "PASS" : "FAIL"}]
  exit [expr {$passed ? 0 : 1}]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "missing setting $name"
    finish 0
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    puts "missing file $path"
    finish 0
  }
  return $path
}

# LIBRARIES
# Every flavour the flow may pick, in the releases that the platform reads, at the corner asked
# for, and the SRAMs' typical views. The partitions' own views are left out, so that the
# netlists below link as hierarchy.
set corner [setting CORNER]
set mode [setting MODE]
set constraints [need_file [setting TOP_SDC]]
set corner_tag [dict get {slow SS fast FF} $corner]
set nldm [setting FLOW_HOME]/platforms/asap7/lib/NLDM
set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $groups {
    read_liberty [need_file $nldm/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_$release]
  }
}
foreach ram {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty [need_file $nldm/$ram.lib]
}

# NETLISTS
read_verilog [need_file [setting BANK_NETLIST]]
read_verilog [need_file [setting RELEASE_NETLIST]]
read_verilog [need_file [setting TOP_NETLIST]]
link_design reasm_top
foreach cell {reasm_bank reasm_release} {
  if {[get_cells -quiet -hierarchical -filter "ref_name == $cell"] eq ""} {
    puts "no instance of $cell in the top netlist"
    finish 0
  }
}

# PARASITICS
# Each partition's extraction goes on each of its instances, and the top's on its own nets.
read_spef [need_file [setting TOP_SPEF]]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank [need_file [setting BANK_SPEF]]
}
read_spef -path u_release [need_file [setting RELEASE_SPEF]]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Every loaded net must carry extracted parasitics, or the figures below mean nothing. A driver
# with no load (the tree's dummy loads, unused SRAM outputs) has no wire, so it has none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "cannot read the parasitic annotation report"
  finish 0
}
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated*" $name]} {
    break
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    puts "cannot find the unannotated driver $name"
    finish 0
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
if {$listed != $unannotated} {
  puts "the annotation report lists $listed of $unannotated unannotated drivers"
  finish 0
}
puts [format "parasitics: %d drivers without, %d of them with loads, %d partly annotated" \
  $unannotated [llength $loaded] $partial]
if {[llength $loaded] > 0 || $partial > 0} {
  puts "loaded drivers without parasitics: [lrange $loaded 0 9]"
  finish 0
}

# SLACK
set passed 1
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  puts [format "%s %s %s: worst %.1f ps, total %.1f ps" $mode $corner $check $worst $total]
  if {$worst < 0} {
    set passed 0
  }
  report_checks -path_delay $side -group_path_count 5 -format end
}
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# INSERTION AND SKEW
# Flat, from the clock pin to every flop and SRAM in every level. The latest arrival comes from the
# late analysis and the earliest from the early one. The limits are the slow corner's.
set clock [get_clocks clk]
set late {}
set early {}
set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
foreach ram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks [get_pins [get_full_name $ram]/clk]
}
# A sink behind a clock gate whose enable and test enable are both held at 0 in this mode (the
# unused feedthroughs of banks 0 and 2, whose inputs the top ties off) gets no clock by design. It is
# counted as stopped, and every other sink without a clock fails.
proc stopped_by_gate {pin} {
  for {set step 0} {$step < 30} {incr step} {
    set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [expr {[sta::pin_sim_logic_value [get_pins $name/ENA]] eq "0" && [sta::pin_sim_logic_value [get_pins $name/SE]] eq "0"}]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin $inputs
  }
  return 0
}
set unclocked 0
set stopped 0
foreach pin $sinks {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    if {[stopped_by_gate $pin]} {
      incr stopped
    } else {
      incr unclocked
      if {$unclocked <= 10} {
        puts "unclocked: [get_full_name $pin]"
      }
    }
    continue
  }
  lappend late [sta::time_sta_ui [$path arrival]]
  lappend early [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]]
}
if {$late eq ""} {
  puts "no clocked flop or SRAM"
  finish 0
}
set latest [tcl::mathfunc::max {*}$late]
set skew [expr {$latest - [tcl::mathfunc::min {*}$early]}]
puts [format "%s %s clock: sinks %d, stopped by a gate held off %d, unclocked %d, insertion max %.1f ps, skew %.1f ps" \
  $mode $corner [llength $late] $stopped $unclocked $latest $skew]
if {$unclocked > 0 || ($corner eq "slow" && ($latest > 590 || $skew > 100))} {
  set passed 0
}
finish $passed
