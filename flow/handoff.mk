FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# REVISION AND WORK FOLDERS
# A revision's hand-off reads the routed levels in its own work folders and writes under
# build/handoff/REVISION. handoff-a0 names the A0 folders. Another revision calls the
# generic target with its own, for example
#   $(MAKE) -f flow/handoff.mk handoff HANDOFF_REVISION=b0 HANDOFF_BANK_WORK=build/b0/bank \
#     HANDOFF_RELEASE_WORK=build/b0/release HANDOFF_TOP_WORK=build/b0/top
HANDOFF_REVISION ?= a0
HANDOFF_BANK_WORK ?= build/bank
HANDOFF_RELEASE_WORK ?= build/release
HANDOFF_TOP_WORK ?= build/top
HANDOFF_VARIANT ?= base
HANDOFF_STAGE ?= 6_final
HANDOFF_OUT ?= build/handoff/$(HANDOFF_REVISION)
HANDOFF_CORNERS ?= slow typ fast
HANDOFF_MODES ?= func shift
HANDOFF_CONSTRAINTS ?= constraints

HANDOFF_BANK_CONFIG ?= flow/bank/config.mk
HANDOFF_RELEASE_CONFIG ?= flow/release/config.mk
HANDOFF_TOP_CONFIG ?= flow/top/config.mk

HANDOFF_BANK_RESULTS = $(HANDOFF_BANK_WORK)/results/asap7/reasm_bank/$(HANDOFF_VARIANT)
HANDOFF_RELEASE_RESULTS = $(HANDOFF_RELEASE_WORK)/results/asap7/reasm_release/$(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS = $(HANDOFF_TOP_WORK)/results/asap7/reasm_top/$(HANDOFF_VARIANT)

# Every view is written by the flow's own run target, one openroad session each, so that the
# platform's settings and the level's config are those of the build.
HANDOFF_RUN = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(THREADS) FLOW_VARIANT=$(HANDOFF_VARIANT)
HANDOFF_BANK_RUN = $(HANDOFF_RUN) DESIGN_CONFIG=$(HANDOFF_BANK_CONFIG) WORK_HOME=$(HANDOFF_BANK_WORK)
HANDOFF_RELEASE_RUN = $(HANDOFF_RUN) DESIGN_CONFIG=$(HANDOFF_RELEASE_CONFIG) WORK_HOME=$(HANDOFF_RELEASE_WORK)
HANDOFF_TOP_RUN = $(HANDOFF_RUN) DESIGN_CONFIG=$(HANDOFF_TOP_CONFIG) WORK_HOME=$(HANDOFF_TOP_WORK) \
  BANK_VIEWS=$(HANDOFF_OUT)/bank RELEASE_VIEWS=$(HANDOFF_OUT)/release

.PHONY: handoff-a0 handoff handoff-bank handoff-release handoff-top
handoff-a0:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff HANDOFF_REVISION=a0 HANDOFF_BANK_WORK=build/bank \
	  HANDOFF_RELEASE_WORK=build/release HANDOFF_TOP_WORK=build/top HANDOFF_OUT=build/handoff/a0

# The top's timing views and constraints read the partitions' views, so the partitions go first.
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-bank handoff-release
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-top

# PARTITIONS
# Arguments: run command, results folder, module, output folder.
# The timing views and abstracts come from flow/top/abstract.tcl, the script that writes the
# top's own partition views, one corner a session. Its SDC is the flow's, without drivers.
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same extraction.
define handoff_partition
	@test -f $(2)/$(HANDOFF_STAGE).odb || { echo "handoff: no $(2)/$(HANDOFF_STAGE).odb"; exit 1; }
	@mkdir -p $(4)
	cp $(2)/$(HANDOFF_STAGE).odb $(4)/$(3).odb
	cp $(2)/$(HANDOFF_STAGE).gds $(4)/$(3).gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(2)/$(HANDOFF_STAGE).spef $(4)/$(3)_$$corner.spef || exit 1; \
	  $(1) RUN_SCRIPT=flow/top/abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract_$$corner ABSTRACT_STAGE=$(HANDOFF_STAGE) \
	    ABSTRACT_CORNER=$$corner ABSTRACT_FOLDER=$(4) run || exit 1; \
	done
	$(1) RUN_SCRIPT=flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist HANDOFF_STAGE=$(HANDOFF_STAGE) \
	  HANDOFF_FOLDER=$(4) run
	for mode in $(HANDOFF_MODES); do \
	  $(1) RUN_SCRIPT=flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode HANDOFF_STAGE=$(HANDOFF_STAGE) \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/$(3)_$$mode.sdc HANDOFF_FOLDER=$(4) run || exit 1; \
	done
endef

handoff-bank:
	$(call handoff_partition,$(HANDOFF_BANK_RUN),$(HANDOFF_BANK_RESULTS),reasm_bank,$(HANDOFF_OUT)/bank)

handoff-release:
	$(call handoff_partition,$(HANDOFF_RELEASE_RUN),$(HANDOFF_RELEASE_RESULTS),reasm_release,$(HANDOFF_OUT)/release)

# TOP
# The GDS is the merged one, with both partitions' layouts in it.
handoff-top:
	@test -f $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).odb || { echo "handoff: no $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).odb"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do for level in bank release; do \
	  test -f $(HANDOFF_OUT)/$$level/reasm_$${level}_$$corner.lib || { echo "handoff: no $$level view at $$corner in $(HANDOFF_OUT)"; exit 1; }; \
	done; done
	@mkdir -p $(HANDOFF_OUT)/top
	cp $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).odb $(HANDOFF_OUT)/top/reasm_top.odb
	cp $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).gds $(HANDOFF_OUT)/top/reasm_top.gds
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_RESULTS)/$(HANDOFF_STAGE).spef $(HANDOFF_OUT)/top/reasm_top_$$corner.spef || exit 1; \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/handoff/top_view.tcl RUN_LOG_NAME_STEM=handoff_view_$$corner \
	    HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_CORNER=$$corner HANDOFF_FOLDER=$(HANDOFF_OUT)/top \
	    HANDOFF_PARTITION_LIBS="$(HANDOFF_OUT)/bank/reasm_bank_$$corner.lib $(HANDOFF_OUT)/release/reasm_release_$$corner.lib" \
	    run || exit 1; \
	done
	$(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/handoff/netlist.tcl RUN_LOG_NAME_STEM=handoff_netlist HANDOFF_STAGE=$(HANDOFF_STAGE) \
	  HANDOFF_FOLDER=$(HANDOFF_OUT)/top run
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_TOP_RUN) RUN_SCRIPT=flow/handoff/constraints.tcl RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)/reasm_top_$$mode.sdc \
	    HANDOFF_FOLDER=$(HANDOFF_OUT)/top \
	    HANDOFF_PARTITION_LIBS="$(HANDOFF_OUT)/bank/reasm_bank_slow.lib $(HANDOFF_OUT)/release/reasm_release_slow.lib" \
	    run || exit 1; \
	done
