include flow/common/settings.mk

export DESIGN_NAME = reasm_top
export DESIGN_NICKNAME = reasm_top

# PARTITION ABSTRACTS
# Synthesis needs only the partitions' ports, so it can run before they are placed (as in
# CI). Every later step needs the abstracts.
BANK_VIEWS ?= build/bank/abstract
RELEASE_VIEWS ?= build/release/abstract
export ADDITIONAL_LEFS = $(wildcard $(BANK_VIEWS)/reasm_bank.lef $(RELEASE_VIEWS)/reasm_release.lef)
export ADDITIONAL_LIBS = $(wildcard $(BANK_VIEWS)/reasm_bank_slow.lib $(RELEASE_VIEWS)/reasm_release_slow.lib) \
  $(PARTITION_MACROS_LIB)

# A partition that is placed but not yet routed has no GDS. Its cell then stays empty in the
# top's GDS, so that the top can be finished on placement-stage abstracts, and drc and lvs
# fail on it at sign-off.
BANK_GDS = $(wildcard $(dir $(BANK_VIEWS))results/asap7/reasm_bank/base/6_final.gds)
RELEASE_GDS = $(wildcard $(dir $(RELEASE_VIEWS))results/asap7/reasm_release/base/6_final.gds)
export ADDITIONAL_GDS = $(BANK_GDS) $(RELEASE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*$(if $(BANK_GDS),,|reasm_bank)$(if $(RELEASE_GDS),,|reasm_release)

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/reasm_bank_slow.lib $(RELEASE_VIEWS)/reasm_release_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/reasm_bank_fast.lib $(RELEASE_VIEWS)/reasm_release_fast.lib

# SYNTHESIS
# The partitions are black boxes: the abstracts' Liberty once they exist, and otherwise (as
# in CI) the ports of their RTL, for which the parser needs every module below them.
export VERILOG_FILES = rtl/reasm_pkg.sv \
                       rtl/reasm_clock_gate.sv \
                       $(sort $(wildcard rtl/top_*.sv)) \
                       rtl/reasm_top.sv
ifeq ($(words $(ADDITIONAL_LEFS)),1)
  $(error only one partition abstract in $(BANK_VIEWS) and $(RELEASE_VIEWS))
endif
ifeq ($(ADDITIONAL_LEFS),)
  export VERILOG_FILES += $(sort $(wildcard rtl/reasm_sram_*.sv rtl/bank_*.sv rtl/release_*.sv)) \
                          rtl/reasm_bank.sv rtl/reasm_release.sv
  export SYNTH_BLACKBOXES = reasm_bank reasm_release
  export SYNTH_CANONICALIZE_TCL = flow/top/blackboxes.tcl
endif
PARTITION_MACROS = fakeram_256x128 fakeram7_256x32 fakeram_256x64
export SDC_FILE = constraints/reasm_top_func.sdc
export REASM_SCAN_FREE = 1

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/top/die.tcl
export FOOTPRINT_TCL = flow/top/floorplan.tcl
export PDN_TCL = flow/top/pdn.tcl
export POST_PDN_TCL = flow/top/post_pdn.tcl

# The macro placer only checks the fixed partitions, and the release stands almost full height.
export MACRO_PLACE_HALO = 0.5 0.5
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Ports are not buffered. Most run straight to a partition pin across the 2 um east gap or
# the north margin, and a port buffer must stand on a row: for the east ports the nearest
# rows lie west of the release, so buffering turned ps1_credit into a 580 ps detour.
export DONT_BUFFER_PORTS = 1

# Timing-driven global placement stopped on RSZ-2008 (wire step options empty) at an ingress input buffer.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.55
# Regions are rectangles: the west port registers in the west strip, and the two halves of
# the ingress buffer in the north and south margins west of the channel. Global placement
# places a region's group as a domain of its own over the region's bounding box, without the
# fixed partitions: an L-shaped region for the whole ingress along the west strip and the
# margins put 10,581 of its 13,603 cells over banks 0 and 2, and detailed placement then
# stopped on DPL-0017. The regions end with global placement (post_global_place.tcl). Ahead
# of them, the reset register that synthesis shares among all partitions is cloned again for
# each partition (reset_split.tcl).
export PRE_GLOBAL_PLACE_TCL = flow/top/pre_global_place.tcl

# The resizer buffers long nets along their route, over the partitions too, and a buffer in
# the middle of a bank is 65 um (240 rows) from the nearest row. Detailed placement may move
# cells 300 rows instead of 100.
# The clock tree step erases DETAIL_PLACEMENT_ARGS, so post_cts.tcl reads the limit under a name of its own.
export REASM_MAX_DISPLACEMENT = 500 300
export DETAIL_PLACEMENT_ARGS = -max_displacement {$(REASM_MAX_DISPLACEMENT)}
export POST_DETAIL_PLACE_TCL = flow/top/repair_legal.tcl
export POST_GLOBAL_PLACE_TCL = flow/top/post_global_place.tcl

# CLOCK TREE
# The builder makes the tree of the top's own registers only, with the partitions' clock pins
# held off the net (pre_cts.tcl). In a try with the partitions' trunk built first and the
# builder given only the top's registers below it (-clk_nets), the builder's latency balancing
# took the partitions' pins from 220 and 272 ps to 454 ps. The trunk from the clock pin to a hub
# at the spine and its branches to the partitions' pins are built after it (clock_trunk.tcl),
# the branches are padded to one arrival and the top's tree is delayed into the partitions'
# flat window (clock_balance.tcl, both from post_cts.tcl). The clock rule goes on after
# repair (post_cts.tcl).
export PRE_CTS_TCL = flow/top/pre_cts.tcl
# The top's tree is built of LVT buffers as the partitions' are: with RVT BUFx4 at its upper
# levels it took 210 ps from its root to the registers in the west strip, and the registers
# came at 551 to 594 ps after the die's pin, past the flat window's 560 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export REASM_SDC = constraints/reasm_top_func.sdc
export POST_CTS_TCL = flow/top/post_cts.tcl

# GLOBAL ROUTE
# The router sees M7 over the partitions only while they pass as core-class cells
# (pre_global_route.tcl). The first full pass takes the top to GDS with whatever overflow
# remains, so that every check of a layout can run.
export PRE_GLOBAL_ROUTE_TCL = flow/top/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/top/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Antenna repair checks the placement, which fails on the partitions while they pass as
# core-class cells (DPL-0006, not on a site). The platform has no diode cell for it either.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# Without the state-return crossings the router's first iteration ends at 50,897 violations
# (top-r4; top-r2 172,170), so the top gets five iterations instead of two.
export DETAILED_ROUTE_END_ITERATION = 4

# REPORTS
export SKIP_REPORT_METRICS = 1
# The flow's own drop analysis feeds the grid at bumps of its own choosing, none of them on the
# M7 straps over the release, which meet the top's grid nowhere else, so it finds the release
# unconnected (PSM-0069). The straps are fed by the chip's M8 at the feed points that
# sign-off's ir check reads from [power], so the flow leaves the drop to that check.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
