FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# The platform sets DONT_USE_CELLS after the design's config, so the list is given here.
# DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_WORK ?= build/top
ORFS_TOP = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(TOP_WORK) NUM_CORES=$(THREADS) \
           DONT_USE_CELLS="$(TOP_DONT_USE)" BANK_VIEWS=$(BANK_VIEWS) RELEASE_VIEWS=$(RELEASE_VIEWS)
TOP_RESULTS = $(TOP_WORK)/results/asap7/reasm_top/base

# PARTITION ABSTRACTS
BANK_CONFIG ?= flow/bank/config.mk
RELEASE_CONFIG ?= flow/release/config.mk
BANK_WORK ?= build/bank
RELEASE_WORK ?= build/release
BANK_RESULTS ?= $(BANK_WORK)/results/asap7/reasm_bank/base
RELEASE_RESULTS ?= $(RELEASE_WORK)/results/asap7/reasm_release/base
BANK_VIEWS ?= $(BANK_WORK)/abstract
RELEASE_VIEWS ?= $(RELEASE_WORK)/abstract

# Newest database of a partition: final, then clock tree, then placement.
newest_stage = $(firstword $(foreach stage,6_final 4_cts 3_place,$(if $(wildcard $(1)/$(stage).odb),$(stage))))

# One corner per openroad session: with several loaded, every view gets the slow clock-to-output.
define write_abstract
	@test -n "$(3)" || { echo "no placed database in $(2)"; exit 1; }
	@mkdir -p $(4)
	for corner in slow typ fast; do \
	  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) WORK_HOME=$(5) NUM_CORES=$(THREADS) \
	    RUN_SCRIPT=flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_STAGE=$(3) ABSTRACT_CORNER=$$corner ABSTRACT_FOLDER=$(4) run || exit 1; \
	done
endef

.PHONY: bank-abstract release-abstract
bank-abstract:
	$(call write_abstract,$(BANK_CONFIG),$(BANK_RESULTS),$(or $(ABSTRACT_SOURCE),$(call newest_stage,$(BANK_RESULTS))),$(BANK_VIEWS),$(BANK_WORK))

release-abstract:
	$(call write_abstract,$(RELEASE_CONFIG),$(RELEASE_RESULTS),$(or $(ABSTRACT_SOURCE),$(call newest_stage,$(RELEASE_RESULTS))),$(RELEASE_VIEWS),$(RELEASE_WORK))

# TOP FLOW
# The netlist alone needs no abstracts, so CI can judge the top's constraints on it.
.PHONY: top-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-final top-clean top-supply-eco
top-netlist:
	$(ORFS_TOP) do-yosys-canonicalize do-yosys

top-synth:
	$(ORFS_TOP) synth

top-floorplan:
	$(ORFS_TOP) floorplan

top-place:
	$(ORFS_TOP) place

top-cts:
	$(ORFS_TOP) cts

top-grt:
	$(ORFS_TOP) grt

top-route:
	$(ORFS_TOP) route

top-final:
	$(ORFS_TOP) finish

top-supply-eco:
	ECO_DB=$(TOP_RESULTS)/6_final.odb openroad -no_splash -exit flow/common/supply_eco.tcl

top-clean:
	$(ORFS_TOP) clean_all

# CHECKS
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb
BANK_CHECK_DB ?= $(BANK_RESULTS)/3_place.odb
RELEASE_CHECK_DB ?= $(RELEASE_RESULTS)/3_place.odb

.PHONY: top-check top-early top-report top-image top-feed-points top-feed-points-toml
top-check:
	openroad -python -no_splash -exit scripts/check_floorplan.py --top $(TOP_CHECK_DB) --bank $(BANK_CHECK_DB) \
	  --release $(RELEASE_CHECK_DB)

top-early:
	signoff run signoff/reasm_top.toml --early $(TOP_CHECK_DB)

REPORT_STAGE ?= 3_place
top-report:
	for mode in func shift; do \
	  $(ORFS_TOP) RUN_SCRIPT=flow/top/report_modes.tcl RUN_LOG_NAME_STEM=report_$$mode REPORT_STAGE=$(REPORT_STAGE) REPORT_MODE=$$mode run || exit 1; \
	done
	$(ORFS_TOP) RUN_SCRIPT=flow/common/report_place.tcl RUN_LOG_NAME_STEM=report_place run

top-image:
	openroad -python -no_splash -exit flow/common/layout_image.py $(TOP_CHECK_DB) build/reasm_top_place.png

# Feed points for signoff's power.sources from any top database with the grid (FEED_DB), printed
# as TOML. top-feed-points-toml replaces the [power] block at the end of signoff/reasm_top.toml.
FEED_DB ?= $(TOP_RESULTS)/2_floorplan.odb
top-feed-points:
	@test -f $(FEED_DB) || { echo "no database $(FEED_DB)"; exit 1; }
	@mkdir -p build
	@openroad -python -no_splash -exit flow/top/feed_points.py $(FEED_DB) >build/feed_points.log 2>&1 || \
	  { tail -3 build/feed_points.log; exit 1; }
	@sed -n '/^\[power\]/,$$p' build/feed_points.log

top-feed-points-toml:
	$(MAKE) --no-print-directory -f flow/top.mk top-feed-points FEED_DB=$(FEED_DB) >build/feed_points.toml
	@grep -q '^sources.VSS' build/feed_points.toml || { echo "no feed points from $(FEED_DB)"; exit 1; }
	sed -i '/^\[power\]/,$$d' signoff/reasm_top.toml
	cat build/feed_points.toml >>signoff/reasm_top.toml
	signoff validate signoff/reasm_top.toml

# One flow step without its prerequisites (STEP = cts, grt, route or finish), for a change
# that the earlier steps do not read.
.PHONY: top-step
top-step:
	$(ORFS_TOP) do-$(STEP)
