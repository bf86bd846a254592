export DESIGN_NAME = reasm_bank
export DESIGN_NICKNAME = reasm_bank

include flow/common/settings.mk

# SYNTHESIS
# The bank is mapped flat. Its worst paths cross the writer, the outbound arbiter, the reader
# and the free lists in one cycle, and a mapping per module times every module input as if
# it arrived with the clock. On the netlist of commit 2513fd8, flat against hierarchical
# mapping gave -119 against -212 ps of setup slack at synthesis, -27.9 against -35.9 ns of
# total slack and 65,659 against 70,578 cells.
export SYNTH_HIERARCHICAL = 0

# A run synthesizes its own copy of rtl/, taken when it starts.
export PARTITION_RTL = build/bank/rtl
export VERILOG_FILES = $(PARTITION_RTL)/reasm_pkg.sv $(PARTITION_RTL)/reasm_bank.sv \
  $(sort $(wildcard $(PARTITION_RTL)/bank_*.sv)) $(PARTITION_RTL)/reasm_sram_256x128.sv \
  $(PARTITION_RTL)/reasm_sram_256x32.sv $(PARTITION_RTL)/reasm_clock_gate.sv
export SDC_FILE = constraints/reasm_bank_func.sdc
export PARTITION_MACROS = fakeram_256x128 fakeram7_256x32

# FLOORPLAN
# The planning factor is the partition plan's, below the routed target by the growth after the
# floorplan (flow/common/partition_plan.py).
export PARTITION_UTILIZATION = $(BANK_UTILIZATION)
export PRE_FLOORPLAN_TCL = flow/bank/floorplan.tcl
export FOOTPRINT_TCL = flow/bank/pins.tcl
export MACRO_PLACEMENT_TCL = flow/bank/macros.tcl
export PDN_TCL = flow/common/pdn.tcl
# Pins on both edges meet the straps' via stacks when a strap lies within a micron of an edge.
# At the default 0.3 um that was the west edge (bank-r13, 42 router violations, 12 shorts to VSS),
# and at 1.65 um the east edge (bank-r14, 503 violations at x 266.19 to 266.31 um).
export PDN_M5_OFFSET = centre

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/bank/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/post_global_route.tcl
# The bank's setup misses at global route are logic depth (the writer's compare into the
# reader's task clock gates, about 30 levels) that repair does not mend. Setup repair there took
# about 20 s an iteration (bank-r9: -218 ps before it, -259 ps after 15), and its iteration
# bound did not stop it (81 at 30), so the bank repairs only transitions and hold after
# global route.
export REASM_GRT_SETUP_ITERATIONS = 0

# CLOCK TREE
# The tree builder adds an H-tree level while a region holds more than 15 leaf clusters. At
# 16 drivers within 25 um the bank's 1,954 gate clones and free buffers made 140 clusters and
# a fourth level, and the registers sat 268 to 344 ps behind the clock pin. At 20 within 30 um
# they make 112 and the tree keeps three levels.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_size 20 -sink_clustering_max_diameter 30

# DETAILED ROUTE
# Two iterations left 6,397 violations spread over the whole bank (bank-r2), and sign-off
# found 310 shorts and 77 rule markers. The router now runs until it has none, or for at
# most 20 iterations.
export DETAILED_ROUTE_END_ITERATION = 19
