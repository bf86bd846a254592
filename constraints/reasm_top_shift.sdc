# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The fakerams ship only a typical view. They appear here when the partitions are read flat.
foreach ram [get_lib_cells -quiet */fakeram*] {
  set_timing_derate -early 0.90 -cell_delay $ram
  set_timing_derate -late 1.10 -cell_delay $ram
}

# TRANSITION
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# SCAN
# The synthesized netlist has no scan flops yet, so it is read with scan_en free. Read flat, the
# partitions' scan flops are held too.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  # Scan enable is high for the whole mode. It is held on the scan flops' own SE pins, not on
  # the port: held there it reached every clock gate's test enable too, the timer then passes no
  # clock edge through a gate, and every register behind a gate went untimed. At the gates
  # scan_en is timed like any other input.
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  # Read flat, the unused feedthroughs of banks 0 and 2 have their gates' enables tied low by
  # the top, and the timer holds a gate shut on a low enable whatever its test enable. Every
  # gate is open in shift, so the gates' functional enables are taken as don't-care.
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {punt_tvalid punt_tdata* punt_tkeep* punt_tlast punt_tuser*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# EVERY PORT
set data_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 3000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
