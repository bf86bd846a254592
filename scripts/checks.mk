FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR ?= build/checks
CHECK_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

# SLOW CORNER
# Every flavour that the flow may pick, the SRAMs and, where they exist, the partitions' slow views.
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_SLOW_LIBS ?= $(wildcard $(foreach vt,RVT LVT SLVT,$(ASAP7_NLDM)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(ASAP7_NLDM)/$(ram).lib) \
  $(wildcard build/bank/abstract/reasm_bank_slow.lib build/release/abstract/reasm_release_slow.lib)

.PHONY: reset-xcheck vt-mix hold-buffers clock-tree

reset-xcheck:
	CHECKS_DIR=$(CHECKS_DIR) scripts/reset_xcheck.sh

vt-mix:
	@mkdir -p $(CHECKS_DIR)
	DB=$(DB) $(CHECK_OPENROAD) -log $(CHECKS_DIR)/vt_mix.log scripts/check_vt_mix.tcl

hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	DB=$(DB) $(CHECK_OPENROAD) -log $(CHECKS_DIR)/hold_buffers.log scripts/check_hold_buffers.tcl

clock-tree:
	@mkdir -p $(CHECKS_DIR)
	DB=$(DB) SDC=$(SDC) SPEF=$(SPEF) LIBS="$(CHECK_SLOW_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	  $(CHECK_OPENROAD) -log $(CHECKS_DIR)/clock_tree.log scripts/check_clock_tree.tcl

# SCAN FLUSH
# DB is a placed or later database of one partition, or of the top with the partitions'
# databases in PARTITION_DBS. SIMULATOR=icarus runs it in four states.
.PHONY: scan-flush
scan-flush:
	CHECKS_DIR=$(CHECKS_DIR) FLOW_HOME=$(FLOW_HOME) scripts/scan_flush.sh $(DB) $(PARTITION_DBS)

# FLAT TIMING
# The top's final netlist with both partitions' final netlists below it, each instance with its
# own partition's extraction, in both modes at both corners, under the revision's top
# constraints (FLAT_CONSTRAINTS_MODE.sdc).
FLAT_BANK_RESULTS ?= build/bank/results/asap7/reasm_bank/base
FLAT_RELEASE_RESULTS ?= build/release/results/asap7/reasm_release/base
FLAT_TOP_RESULTS ?= build/top/results/asap7/reasm_top/base
FLAT_CONSTRAINTS ?= constraints/reasm_top
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECKS_DIR)
	@fail=0; for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner MODE=$$mode TOP_SDC=$(FLAT_CONSTRAINTS)_$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
	  TOP_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef \
	  BANK_NETLIST=$(FLAT_BANK_RESULTS)/6_final.v BANK_SPEF=$(FLAT_BANK_RESULTS)/6_final.spef \
	  RELEASE_NETLIST=$(FLAT_RELEASE_RESULTS)/6_final.v RELEASE_SPEF=$(FLAT_RELEASE_RESULTS)/6_final.spef \
	  sta -no_splash -threads 4 -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep -E "^$$mode $$corner|^missing|^no |^cannot|^parasitics|^loaded|^the annotation|^expected|^PASS|^FAIL" \
	    $(CHECKS_DIR)/flat_timing_$${mode}_$$corner.log; \
	  [ $$status -eq 0 ] || fail=1; \
	done; done; exit $$fail
