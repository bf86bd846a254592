export PLATFORM = asap7
export NUM_CORES ?= 8

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period.
export ADDER_MAP_FILE =

# Flops and clock buffers take the first flavour.
export ASAP7_USE_VT = RVT LVT SLVT

# MACROS
PARTITION_MACROS_LEF = $(foreach macro,$(PARTITION_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PARTITION_MACROS_LIB = $(foreach macro,$(PARTITION_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(PARTITION_MACROS_LEF)
export ADDITIONAL_LIBS = $(PARTITION_MACROS_LIB)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_MACROS_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_MACROS_LIB)

# SCAN
# The func SDCs leave scan_en free when this is set, so that the flow buffers it.
export REASM_SCAN_FREE = 1

# FLOORPLAN
# Partitions and the die edge are this far apart at the top, so the release is two banks,
# the spine and both margins tall. The bank height is derived from both partitions'
# synthesized areas, so that the top closes at 1.8 : 1 (partition-plan in flow/partitions.mk).
export PARTITION_MARGIN = 11.0
PARTITION_PLAN ?= build/plan/partitions.mk
-include $(PARTITION_PLAN)
export BANK_HEIGHT
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export REMOVE_ABC_BUFFERS = 0
export SKIP_REPORT_METRICS ?= 0
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 20
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = flow/common/repair_place.tcl

# CLOCK TREE
# Timing repair waits for the SDC to be read again with the built tree (post_cts.tcl), so
# that the port budgets count from the mean clock arrival. Clock gates are split into clones
# that drive their registers directly (pre_cts.tcl), and the register tree takes the clones
# as sinks. The tree builder's own handling of gates (a tree of the gates, delay buffers in
# front of the registers) stays off, and so does its rule on the clock nets, which
# post_cts.tcl sets after repair.
export PRE_CTS_TCL = flow/common/pre_cts.tcl
# The tree is built of LVT buffers. In RVT every stage took 45 to 75 ps at the slow corner, and
# the registers sat 300 to 380 ps behind the clock pin against the window of 250 to 320 ps.
# Leaf buffers take up to 16 drivers within 25 um, and the small root buffer keeps the clock
# port's edge under 60 ps behind the BUFx2 that drives it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25
export SKIP_CTS_REPAIR_TIMING = 1
export REASM_SDC ?= constraints/$(DESIGN_NAME)_func.sdc
export POST_CTS_TCL = flow/common/post_cts.tcl

# FINISH
# The fakerams have no layout. They stay empty cells in the GDS, and sign-off reads them
# as black boxes.
export GDS_ALLOW_EMPTY = fakeram.*

# GLOBAL ROUTE
# The stock repair after global route stalled on the bank at -727 ps (bank-r1) and took an
# hour, since its setup repair is unbounded. It stays off, and the partitions repair in their
# own hook after global route instead (flow/common/post_global_route.tcl), with setup repair
# bounded as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# The first full pass stopped the router after its second iteration, so that every level
# reached GDS and sign-off within one working session, however many violations remained.
# Every level now sets its own limit (flow/bank/config.mk, flow/release/config.mk, flow/top/config.mk).
export DETAILED_ROUTE_END_ITERATION ?= 1
