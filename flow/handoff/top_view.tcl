set design $::env(DESIGN_NAME)
set stage $::env(HANDOFF_STAGE)
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)

# ONE CORNER
# The partitions are cells of their own timing views, at this corner only. The SRAM views
# are loaded for the flow's SDC, which derates them.
set kit_libs [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set sram_libs [lsearch -all -inline -glob $::env(ADDITIONAL_LIBS) *fakeram*]
foreach lib [concat $::env($kit_libs) $sram_libs $::env(HANDOFF_PARTITION_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# CONSTRAINTS
# As for the partitions' views, the drivers are left out, because write_timing_model counts a
# port's driving cell into every arc.
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set kept [open $::env(OBJECTS_DIR)/handoff_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $kept $line
  }
}
close $source
close $kept
read_sdc $::env(OBJECTS_DIR)/handoff_$corner.sdc

# PARASITICS
source $::env(SET_RC_TCL)
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
if {$stage ne "3_place"} {
  set_propagated_clock [all_clocks]
}

# VIEWS
file mkdir $folder
write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/$design.lef
