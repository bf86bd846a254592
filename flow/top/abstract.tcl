set stage $::env(ABSTRACT_STAGE)
set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN_NAME)
set folder $::env(ABSTRACT_FOLDER)

# ONE CORNER
set kit_libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($kit_libs) [lsearch -all -inline -glob $::env(ADDITIONAL_LIBS) *fakeram*]] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the drivers are left out here.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set kept [open $::env(OBJECTS_DIR)/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $kept $line
  }
}
close $source
close $kept
read_sdc $::env(OBJECTS_DIR)/abstract_$corner.sdc

# PARASITICS
source $::env(SET_RC_TCL)
if {$stage eq "6_final" && [file exists $::env(RESULTS_DIR)/6_final.spef]} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# PLANNED INSERTION
# A placed partition has no tree yet. Its view takes the plan's insertion inside a partition
# (320 ps at the slow corner), as an ideal latency, so that its arcs and the insertion that the
# top's tree builder balances against agree. The other corners scale it by the kit's buffer
# delay (a BUFx4 chain: 0.65 typical, 0.46 fast).
set planned_insertion [dict get {slow 320 typ 208 fast 147} $corner]
if {$stage eq "3_place"} {
  set_clock_latency $planned_insertion [all_clocks]
}

# VIEWS
file mkdir $folder
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

# Before the tree is built the clock is one unbuffered net to every flop. Its wire delay went
# into the model as a clock insertion of 2.2 ns (bank), which the top then took off every
# output, so at placement the insertion is written as the planned one. The clock pin took the
# whole net's capacitance too (1.5 pF), and the top's tree drove it with a 4 ns edge, so it is
# written as the input of the root buffer that the partition's own tree will have.
if {$stage eq "3_place"} {
  set model [open $folder/${design}_$corner.lib]
  set text [read $model]
  close $model
  set root_capacitance [format %.4f [get_property [lindex [get_lib_pins */BUFx24_ASAP7_75t_R/A] 0] capacitance]]
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set name [get_full_name $port]
      set pattern {(pin\("NAME"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+}
      if {![regsub [string map [list NAME $name] $pattern] $text "\\1$root_capacitance" text]} {
        utl::error FLW 1022 "abstract: no clock pin $name in $folder/${design}_$corner.lib"
      }
    }
  }
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    utl::error FLW 1021 "abstract: no time unit in $folder/${design}_$corner.lib"
  }
  set value [format %.5f [expr {$unit eq "ps" ? $planned_insertion : $planned_insertion / 1000.0}]]
  regsub -all {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} \
    $text "\\1$value\\2$value\\3" text
  set model [open $folder/${design}_$corner.lib w]
  puts -nonewline $model $text
  close $model
}

# TIED OUTPUTS
# An output that synthesis ties to a constant has no arc in the view, so the top saw a clockless
# driver on it: u_bank0/ob_info[7] (bit 7 of source_info is never set) reached u_bank1/obf_info[7]
# as an unlisted asynchronous crossing and left that pin unconstrained. The view gives such a pin
# its constant as a function, so that the top's timer propagates it as it does a tie cell.
set tied {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set pin [$ports next]
  if {[sta::pin_direction $pin] ne "output"} {
    continue
  }
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    lappend tied [list [get_full_name $pin] $value]
  }
}
$ports finish
if {[llength $tied]} {
  set model [open $folder/${design}_$corner.lib]
  set text [read $model]
  close $model
  foreach entry $tied {
    lassign $entry name value
    set start [string first "pin(\"$name\")" $text]
    set at [string first "direction : output;" $text $start]
    if {$start < 0 || $at < 0} {
      utl::error FLW 1023 "abstract: no output pin $name in $folder/${design}_$corner.lib"
    }
    set at [expr {$at + [string length "direction : output;"]}]
    set text "[string range $text 0 [expr {$at - 1}]]\n      function : \"$value\";[string range $text $at end]"
  }
  set model [open $folder/${design}_$corner.lib w]
  puts -nonewline $model $text
  close $model
}
utl::info FLW 1024 "abstract: [llength $tied] tied outputs written as constants: [join [lmap entry $tied {join $entry =}] {, }]"

write_abstract_lef -bloat_occupied_layers $folder/$design.lef
