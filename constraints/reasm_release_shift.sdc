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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64}]

# ELECTRICAL
set_max_transition 120 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# The chains shift at a tenth of the functional rate, and every port gets 3.0 ns outside.
set inputs [get_ports {
  rst_n scan_en scan_in[*]
  ob?_valid ob?_class ob?_sop ob?_eop ob?_data[*] ob?_keep[*] ob?_seq[*] ob?_slot[*] ob?_info[*]
  ps?_credit sr?_valid sr?_flow[*] sr?_state[*]
  punt_tready
}]
set outputs [get_ports {
  scan_out[*]
  rb?_credit[*] rb?_done rb?_done_slot[*]
  ps?_valid ps?_sop ps?_eop ps?_data[*] ps?_keep[*] ps?_seq[*] ps?_flow[*] ps?_state[*]
  punt_tvalid punt_tdata[*] punt_tkeep[*] punt_tlast punt_tuser[*]
}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs
