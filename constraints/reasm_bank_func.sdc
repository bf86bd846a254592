# CLOCK
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# MODE
# The flow reads this file with REASM_SCAN_FREE set, so that scan_en is buffered like any
# other net (16,468 scan inputs in the release) and shift paths get hold repair too. There
# scan_en is a static mode pin, and its paths are not timed.
if {[info exists ::env(REASM_SCAN_FREE)]} {
  set_false_path -from [get_ports scan_en]
} else {
  # Functional mode: scan_en is low. Shift has its own mode.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their arcs take 10% on each side.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ELECTRICAL
set_max_transition 120 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# Every port is registered on both sides of the boundary. A crossing to the neighbouring bank,
# the release or the top's ingress register is a gap of at most 12 um, so the top keeps 600 ps
# of each cycle for the far partition, the gap and skew, which leaves 370 ps here after
# uncertainty. ig_credit runs along the spine to the top's west strip, so it keeps the top
# 820 ps and 150 ps here. Reset and scan come from the top's own registers beside the bank and
# take the budget of a crossing: with 150 ps here the first flop of a scan chain (SI setup about
# 170 ps at the slow corner) and a reset register clocked ahead of the mean had no room for the
# delay that their hold needs (release-r12 and release-r13).
set crossing_inputs [get_ports {
  ig_valid ig_sop ig_eop ig_tag[*] ig_desc[*] ig_data[*]
  rb_credit[*] rb_done rb_done_slot[*]
  obf_valid obf_class obf_sop obf_eop obf_data[*] obf_keep[*] obf_seq[*] obf_slot[*] obf_info[*]
  rbf_credit[*] rbf_done rbf_done_slot[*]
}]
set crossing_outputs [get_ports {
  igf_valid igf_sop igf_eop igf_tag[*] igf_desc[*] igf_data[*]
  ob_valid ob_class ob_sop ob_eop ob_data[*] ob_keep[*] ob_seq[*] ob_slot[*] ob_info[*]
  obx_valid obx_class obx_sop obx_eop obx_data[*] obx_keep[*] obx_seq[*] obx_slot[*] obx_info[*]
  rbx_credit[*] rbx_done rbx_done_slot[*]
}]
set inputs [get_ports {bank_id[*]}]
set outputs [get_ports {ig_credit}]
set scan_inputs [get_ports {rst_n scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $crossing_inputs
set_input_delay {*}$outside -min 0 $crossing_inputs
set_output_delay {*}$outside -max 600 $crossing_outputs
set_output_delay {*}$outside -min 0 $crossing_outputs
set_input_delay {*}$outside -max 820 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 820 $outputs
set_output_delay {*}$outside -min 0 $outputs
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
