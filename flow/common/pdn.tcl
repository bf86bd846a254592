# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Rails on M1 and M2, M5 straps across them and M6 straps on top, which carry the pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# PDN_M5_OFFSET moves the M5 straps off an edge whose M4 pins would meet their via stacks.
# With "centre" the pairs that fit with 1 um clear of both core edges are centred in the core,
# so that neither edge's pins meet a strap. The offset is the first strap's centre.
set m5_offset 0.3
if {[info exists ::env(PDN_M5_OFFSET)]} { set m5_offset $::env(PDN_M5_OFFSET) }
if {$m5_offset eq "centre"} {
  set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
  set pair_width [expr {0.12 + 0.072 + 0.12}]
  set pairs [expr {int(floor(($core_width - $pair_width - 2.0) / 5.4)) + 1}]
  set m5_offset [expr {($core_width - $pair_width - 5.4 * ($pairs - 1)) / 2.0 + 0.06}]
  utl::info FLW 930 [format "M5 straps: %d pairs from %.3f um in a core %.3f um wide" $pairs $m5_offset $core_width]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAM supplies are M4 bars across each macro. M5 straps over the macro reach them
# and join the M6 straps above.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
