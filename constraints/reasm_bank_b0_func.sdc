source constraints/reasm_bank_func.sdc

# B0
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 80 [current_design]
