# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
set_max_transition -clock_path 60 [get_clocks clk]

# MODE
# The synthesized netlist has no scan flops yet, so it is read with scan_en free.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  # Scan enable is high for the whole mode. It is held on the scan flops' own SE pins, not on
  # the port: held there it reached every clock gate's test enable too, the timer then passes no
  # clock edge through a gate, and every register behind a gate went untimed. At the gates
  # scan_en is timed like any other input.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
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
# The chains shift at a tenth of the functional rate, and every port gets 3.0 ns outside.
set inputs [get_ports {
  rst_n scan_en scan_in[*]
  bank_id[*]
  ig_valid ig_sop ig_eop ig_tag[*] ig_desc[*] ig_data[*]
  rb_credit[*] rb_done rb_done_slot[*]
  obf_valid obf_class obf_sop obf_eop obf_data[*] obf_keep[*] obf_seq[*] obf_slot[*] obf_info[*]
  rbf_credit[*] rbf_done rbf_done_slot[*]
}]
set outputs [get_ports {
  scan_out[*]
  ig_credit
  igf_valid igf_sop igf_eop igf_tag[*] igf_desc[*] igf_data[*]
  ob_valid ob_class ob_sop ob_eop ob_data[*] ob_keep[*] ob_seq[*] ob_slot[*] ob_info[*]
  obx_valid obx_class obx_sop obx_eop obx_data[*] obx_keep[*] obx_seq[*] obx_slot[*] obx_info[*]
  rbx_credit[*] rbx_done rbx_done_slot[*]
}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
