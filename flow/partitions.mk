FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan twin.
PARTITION_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Work folders, so that CI and a full run can stand side by side. FLOW_ARGS passes settings
# to every step of both partitions. The flow's own steps must run one at a time, also under
# make -j, so each call takes -j1.
BANK_WORK ?= build/bank
RELEASE_WORK ?= build/release
FLOW_ARGS ?=

PARTITION_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(PARTITION_DONT_USE)' PARTITION_PLAN=$(PARTITION_PLAN) $(FLOW_ARGS)
BANK_ORFS = $(PARTITION_ORFS) DESIGN_CONFIG=flow/bank/config.mk WORK_HOME=$(BANK_WORK) PARTITION_RTL=$(BANK_WORK)/rtl
RELEASE_ORFS = $(PARTITION_ORFS) DESIGN_CONFIG=flow/release/config.mk WORK_HOME=$(RELEASE_WORK) \
  PARTITION_RTL=$(RELEASE_WORK)/rtl

BANK_RESULTS = $(BANK_WORK)/results/asap7/reasm_bank/base
RELEASE_RESULTS = $(RELEASE_WORK)/results/asap7/reasm_release/base

# The flow stops on a constraint that names nothing and on an unconstrained endpoint, in
# either mode.
CHECK_SDC = run RUN_SCRIPT=flow/common/check_sdc.tcl

# Macros must be legal and every supply pin and strap connected.
CHECK_PLACE = run RUN_SCRIPT=flow/common/check_global_place.tcl RUN_LOG_NAME_STEM=check_place

# PARTITION PLAN
# The bank height follows from both partitions' synthesized areas, so both floorplans wait
# for both syntheses.
PARTITION_PLAN ?= build/plan/partitions.mk

.PHONY: partition-plan
partition-plan: bank-synth release-synth
	@mkdir -p $(dir $(PARTITION_PLAN))
	openroad -python -no_splash -exit flow/common/partition_plan.py $(BANK_RESULTS)/1_synth.odb \
	  $(RELEASE_RESULTS)/1_synth.odb $(PARTITION_PLAN)

.PHONY: bank-rtl bank-synth bank-floorplan bank-global-place bank-place bank-report bank-report-tree bank-image bank-clean
.PHONY: bank-check-func bank-check-shift bank-check-place
.PHONY: release-rtl release-synth release-floorplan release-place release-report release-image release-clean
.PHONY: release-cts release-grt release-route release-final bank-cts bank-grt bank-route bank-final
.PHONY: bank-supply-eco release-supply-eco bank-clock-eco
.PHONY: release-check-func release-check-shift

# BANK
# Each run synthesizes a copy of rtl/ taken when it starts, so that edits made during a
# long run don't restart it halfway. Only files whose content changed are copied.
bank-rtl:
	mkdir -p $(BANK_WORK)/rtl
	rsync -r --checksum --delete --include='*.sv' --exclude='*' rtl/ $(BANK_WORK)/rtl/
	cd $(BANK_WORK)/rtl && md5sum *.sv > ../rtl.md5

bank-synth: bank-rtl
	$(BANK_ORFS) synth

bank-floorplan: partition-plan
	$(BANK_ORFS) floorplan

# CI stops at global placement, once the chains are stitched, and runs there in one session.
BANK_CHECK_DB ?= $(BANK_RESULTS)/3_place.odb

bank-global-place: partition-plan
	$(BANK_ORFS) run RUN_SCRIPT=flow/common/floorplan_to_global_place.tcl RUN_LOG_NAME_STEM=floorplan_to_global_place
	$(MAKE) --no-print-directory -f flow/partitions.mk BANK_CHECK_DB=$(BANK_RESULTS)/3_3_place_gp.odb \
	  bank-check-func bank-check-shift bank-check-place

bank-place: bank-floorplan
	$(BANK_ORFS) place
	$(MAKE) --no-print-directory -f flow/partitions.mk bank-check-func bank-check-shift bank-check-place
	$(MAKE) --no-print-directory -f flow/partitions.mk bank-report

bank-check-func:
	$(BANK_ORFS) $(CHECK_SDC) RUN_LOG_NAME_STEM=check_sdc_func CHECK_SDC=constraints/reasm_bank_func.sdc \
	  CHECK_DATABASE=$(BANK_CHECK_DB)

bank-check-shift:
	$(BANK_ORFS) $(CHECK_SDC) RUN_LOG_NAME_STEM=check_sdc_shift CHECK_SDC=constraints/reasm_bank_shift.sdc \
	  CHECK_DATABASE=$(BANK_CHECK_DB)

bank-check-place:
	$(BANK_ORFS) $(CHECK_PLACE) CHECK_DATABASE=$(BANK_CHECK_DB)

# Later stages start from the database of the one before and do not look back at the plan.
bank-cts:
	$(BANK_ORFS) cts

bank-grt:
	$(BANK_ORFS) grt

bank-route:
	$(BANK_ORFS) route

bank-final:
	$(BANK_ORFS) finish

# The tree's do-not-touch buffers missed global_connect, and the M5 straps' stubs beyond their last
# via go (flow/common/supply_eco.tcl). The GDS is streamed again from the edited database.
bank-supply-eco:
	ECO_DB=$(BANK_RESULTS)/6_final.odb ECO_DEF=$(BANK_RESULTS)/6_final.def STRAP_LAYER=M5 \
	  openroad -no_splash -exit flow/common/supply_eco.tcl
	$(BANK_ORFS) do-gds

# Kept for the record of bank-r4e, whose database was built before flow/common/post_cts.tcl set
# the minimum width; a build from this flow needs no such ECO, and make signoff runs none.
# The clock trunk nets broke the deck's M5 rules at double width (bank-r4): the rule's M5 width
# goes to the minimum, as flow/common/post_cts.tcl now sets it, and every trunk net is routed
# again (flow/common/clock_wire_eco.tcl). The GDS is streamed again from the edited database,
# and its parasitics are extracted again (flow/common/extract_spef.tcl).
# A first attempt stopped on the pin below with no access point (DRT-1231); its net is routed
# again too. The dollar is doubled twice: the flow's own make reads the name once more.
BANK_ECO_PIN_NETS = u_classify.snapshot_next\[112\]$$$$_DFF_P_/SE
bank-clock-eco:
	$(BANK_ORFS) run RUN_SCRIPT=flow/common/clock_wire_eco.tcl RUN_LOG_NAME_STEM=6_clock_eco \
	  ECO_DB=$(BANK_RESULTS)/6_final.odb ECO_DEF=$(BANK_RESULTS)/6_final.def \
	  ECO_RULE=clock_double ECO_RULE_LAYER=M5 ECO_PIN_NETS='$(BANK_ECO_PIN_NETS)'
	$(BANK_ORFS) do-gds
	$(BANK_ORFS) run RUN_SCRIPT=flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=6_clock_eco_spef

bank-report:
	$(BANK_ORFS) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report

# Slack, clock arrivals and tree cells of one stage (REPORT_STAGE=4_cts or 5_1_grt).
REPORT_STAGE ?= 4_cts
bank-report-tree:
	$(BANK_ORFS) run RUN_SCRIPT=flow/bank/report_tree.tcl RUN_LOG_NAME_STEM=$(REPORT_STAGE)_tree REPORT_STAGE=$(REPORT_STAGE)

bank-image:
	openroad -python -no_splash -exit flow/common/layout_image.py $(BANK_RESULTS)/3_place.odb build/reasm_bank_place.png

bank-clean:
	$(BANK_ORFS) clean_all

# RELEASE
release-rtl:
	mkdir -p $(RELEASE_WORK)/rtl
	rsync -r --checksum --delete --include='*.sv' --exclude='*' rtl/ $(RELEASE_WORK)/rtl/
	cd $(RELEASE_WORK)/rtl && md5sum *.sv > ../rtl.md5

release-synth: release-rtl
	$(RELEASE_ORFS) synth

release-floorplan: partition-plan
	$(RELEASE_ORFS) floorplan

RELEASE_CHECK_DB ?= $(RELEASE_RESULTS)/3_place.odb

release-place: release-floorplan
	$(RELEASE_ORFS) place
	$(MAKE) --no-print-directory -f flow/partitions.mk release-check-func release-check-shift release-check-place
	$(MAKE) --no-print-directory -f flow/partitions.mk release-report

release-check-func:
	$(RELEASE_ORFS) $(CHECK_SDC) RUN_LOG_NAME_STEM=check_sdc_func CHECK_SDC=constraints/reasm_release_func.sdc \
	  CHECK_DATABASE=$(RELEASE_CHECK_DB)

release-check-shift:
	$(RELEASE_ORFS) $(CHECK_SDC) RUN_LOG_NAME_STEM=check_sdc_shift CHECK_SDC=constraints/reasm_release_shift.sdc \
	  CHECK_DATABASE=$(RELEASE_CHECK_DB)

release-check-place:
	$(RELEASE_ORFS) $(CHECK_PLACE) CHECK_DATABASE=$(RELEASE_CHECK_DB)

release-cts:
	$(RELEASE_ORFS) cts

release-grt:
	$(RELEASE_ORFS) grt

release-route:
	$(RELEASE_ORFS) route

release-final:
	$(RELEASE_ORFS) finish

release-supply-eco:
	ECO_DB=$(RELEASE_RESULTS)/6_final.odb ECO_DEF=$(RELEASE_RESULTS)/6_final.def STRAP_LAYER=M5 \
	  openroad -no_splash -exit flow/common/supply_eco.tcl
	$(RELEASE_ORFS) do-gds

release-report:
	$(RELEASE_ORFS) run RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report

release-image:
	openroad -python -no_splash -exit flow/common/layout_image.py $(RELEASE_RESULTS)/3_place.odb build/reasm_release_place.png

release-clean:
	$(RELEASE_ORFS) clean_all

include flow/eco.mk
