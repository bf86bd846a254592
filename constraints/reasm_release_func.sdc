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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64}]

# ELECTRICAL
set_max_transition 120 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORTS
# Every port is registered on both sides of the boundary. The bank crossings are gaps of at most
# 12 um to bank 1 or 3, so the top keeps 600 ps of each cycle for the bank, the gap and skew,
# which leaves 370 ps here after uncertainty. Reset and scan come from the top's own registers
# beside the release and take the same budget. With 150 ps here, as first planned, the first
# flop of a scan chain (SI setup about 170 ps at the slow corner) and the reset register (its
# clock 38 ps ahead of the mean) had no room for the delay that their hold needs (release-r12
# and release-r13).
#
# The scanner, state-return and punt ports pass through the top as wires to the die's pins,
# which stand opposite the release's pins across one margin (at most 12 um). Their budget
# outside is the specification's at the die pin and at least 100 ps for that wire and its
# buffer: 550 ps on punt gives 650, and the scanner and state-return ports (400 and 450 ps)
# take the 600 ps of a crossing. With 820 outside (release-r8) punt_tready had 150 ps here for
# its buffer, one gate and the enable of the punt output's clock gates, whose clock pins sit
# 68 ps ahead of the mean arrival, and missed by 103.9 ps; the scanner and punt outputs
# missed by up to 18.0 ps.
set crossing_inputs [get_ports {
  ob?_valid ob?_class ob?_sop ob?_eop ob?_data[*] ob?_keep[*] ob?_seq[*] ob?_slot[*] ob?_info[*]
}]
set crossing_outputs [get_ports {rb?_credit[*] rb?_done rb?_done_slot[*]}]
set scan_inputs [get_ports {rst_n scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set state_inputs [get_ports {ps?_credit sr?_valid sr?_flow[*] sr?_state[*]}]
set scanner_outputs [get_ports {ps?_valid ps?_sop ps?_eop ps?_data[*] ps?_keep[*] ps?_seq[*] ps?_flow[*] ps?_state[*]}]
set punt_inputs [get_ports {punt_tready}]
set punt_outputs [get_ports {punt_tvalid punt_tdata[*] punt_tkeep[*] punt_tlast punt_tuser[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 600 $crossing_inputs
set_input_delay {*}$outside -min 0 $crossing_inputs
set_output_delay {*}$outside -max 600 $crossing_outputs
set_output_delay {*}$outside -min 0 $crossing_outputs
set_input_delay {*}$outside -max 600 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 600 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
set_input_delay {*}$outside -max 600 $state_inputs
set_input_delay {*}$outside -min 0 $state_inputs
set_output_delay {*}$outside -max 600 $scanner_outputs
set_output_delay {*}$outside -min 0 $scanner_outputs
set_input_delay {*}$outside -max 650 $punt_inputs
set_input_delay {*}$outside -min 0 $punt_inputs
set_output_delay {*}$outside -max 650 $punt_outputs
set_output_delay {*}$outside -min 0 $punt_outputs
