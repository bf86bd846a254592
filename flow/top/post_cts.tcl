# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only now that the tree is built.
set ::clock_tree_built 1
read_sdc $::env(REASM_SDC)
estimate_parasitics -placement

# REPAIR
# The gate clones of an ingress entry stand in both margins, a bank apart, and their shared
# enable net reached 140 fF and a 3.2 ns edge in top-r2, which only repair_design mends.
repair_design_helper
repair_timing_helper
detailed_placement -max_displacement $::env(REASM_MAX_DISPLACEMENT)
check_placement -verbose

# CLOCK NETS
# Double width and spacing from M5 to M7. The rule goes on after repair, which can stop on
# nets that carry one (ODB-0445).
create_ndr -name clock_double -spacing {M5:M7 *2} -width {M5:M7 *2}
assign_ndr -ndr clock_double -all_clocks

# SUPPLY
global_connect
