export DESIGN_NAME = reasm_release
export DESIGN_NICKNAME = reasm_release

include flow/common/settings.mk

# A run synthesizes its own copy of rtl/, taken when it starts.
export PARTITION_RTL = build/release/rtl
export VERILOG_FILES = $(PARTITION_RTL)/reasm_pkg.sv $(PARTITION_RTL)/reasm_release.sv \
  $(sort $(wildcard $(PARTITION_RTL)/release_*.sv)) $(PARTITION_RTL)/reasm_sram_256x64.sv \
  $(PARTITION_RTL)/reasm_clock_gate.sv
export SDC_FILE = constraints/reasm_release_func.sdc
export SYNTH_CANONICALIZE_TCL = flow/release/synth_canonicalize.tcl
export PARTITION_MACROS = fakeram_256x64

# FLOORPLAN
# The planning factor is the partition plan's, below the routed target by the growth after the
# floorplan (flow/common/partition_plan.py).
export PARTITION_UTILIZATION = $(RELEASE_UTILIZATION)
export PRE_FLOORPLAN_TCL = flow/release/floorplan.tcl
export FOOTPRINT_TCL = flow/release/pins.tcl
export MACRO_PLACEMENT_TCL = flow/release/macros.tcl
export PDN_TCL = flow/common/pdn.tcl
# The first M5 straps stood 0.3 um from the west edge, where the pins' M4 wires on the rail
# rows ran into their via stacks (a quarter of release-r4's 30,346 router violations). At
# 1.65 um every strap is at least 1.65 um from the west edge and 3.0 um from the east.
export PDN_M5_OFFSET = 1.65

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
# Global placement leaves half the rows free beside the input pin fields, and the hook after it
# lifts that hold before it stitches the chains.
export PRE_GLOBAL_PLACE_TCL = flow/release/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/release/post_global_place.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = flow/release/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/common/post_global_route.tcl

# DETAILED ROUTE
# As the bank: the router's own limit. release-r5's eight iterations ended at 14,693 on a
# global route that had hidden its overflow (flow/release/pre_global_route.tcl).
export DETAILED_ROUTE_END_ITERATION = 19
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
