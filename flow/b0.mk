FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# B0 STEPPING
# B0 is an ECO on the routed A0 databases: A0's RTL, flow and build stay as they are. Each level's
# database is copied into build/b0/LEVEL, extracted as A0's baseline, repaired in rounds by
# flow/b0/eco.tcl, streamed to GDS, and given its views. B0 changes no function, so there is no
# patch in eco/ for make to apply.
B0_WORK ?= build/b0
B0_ROUNDS ?= 3
B0_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

BANK_WORK ?= build/bank
RELEASE_WORK ?= build/release
TOP_WORK ?= build/top
A0_BANK_RESULTS = $(BANK_WORK)/results/asap7/reasm_bank/base
A0_RELEASE_RESULTS = $(RELEASE_WORK)/results/asap7/reasm_release/base
A0_TOP_RESULTS = $(TOP_WORK)/results/asap7/reasm_top/base

B0_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(B0_DONT_USE)'
B0_BANK_ORFS = $(B0_ORFS) DESIGN_CONFIG=flow/bank/config.mk WORK_HOME=$(B0_WORK)/bank
B0_RELEASE_ORFS = $(B0_ORFS) DESIGN_CONFIG=flow/release/config.mk WORK_HOME=$(B0_WORK)/release
# The top reads the B0 partitions' views and GDS.
B0_TOP_ORFS = $(B0_ORFS) DESIGN_CONFIG=flow/top/config.mk WORK_HOME=$(B0_WORK)/top \
  BANK_VIEWS=$(B0_WORK)/bank/abstract RELEASE_VIEWS=$(B0_WORK)/release/abstract

# ONE LEVEL
# $(1) level, $(2) design, $(3) A0 results, $(4) ORFS call. flow/b0/eco.tcl runs up to B0_ROUNDS
# rounds in one session, and stops once a round leaves no hold, slew or setup miss (the file clean). A level that is still not clean goes on to its GDS
# and views, so that its figures can be judged, and the target fails at the end.
define b0_level
	@test -f $(3)/6_final.odb || { echo "b0-$(1): no routed A0 database at $(3)/6_final.odb"; exit 1; }
	rm -rf $(B0_WORK)/$(1)
	mkdir -p $(B0_WORK)/$(1)/results/asap7/$(2)/base $(B0_WORK)/$(1)/rounds
	cp $(3)/6_final.odb $(3)/6_final.sdc $(B0_WORK)/$(1)/results/asap7/$(2)/base/
	$(4) run RUN_SCRIPT=flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=b0_a0_spef
	cp $(B0_WORK)/$(1)/results/asap7/$(2)/base/6_final.spef $(B0_WORK)/$(1)/rounds/a0.spef
	$(4) run RUN_SCRIPT=flow/b0/eco.tcl RUN_LOG_NAME_STEM=b0_eco B0_ROUNDS=$(B0_ROUNDS) \
	  B0_FOLDER=$(B0_WORK)/$(1)/rounds B0_A0_SPEF=$(B0_WORK)/$(1)/rounds/a0.spef B0_SDC=constraints/$(2)_b0_func.sdc
	$(4) do-gds
	-column -t -s "$$(printf '\t')" $(B0_WORK)/$(1)/rounds/rounds.tsv
endef

define b0_clean
	@test -f $(B0_WORK)/$(1)/rounds/clean || { echo "b0-$(1): misses left after $(B0_ROUNDS) rounds"; exit 1; }
endef

# One corner per openroad session: with several loaded, every view gets the slow clock-to-output.
define b0_views
	@mkdir -p $(B0_WORK)/$(1)/abstract
	for corner in slow typ fast; do \
	  $(2) RUN_SCRIPT=flow/top/abstract.tcl RUN_LOG_NAME_STEM=b0_abstract_$$corner ABSTRACT_STAGE=6_final \
	    ABSTRACT_CORNER=$$corner ABSTRACT_FOLDER=$(B0_WORK)/$(1)/abstract run || exit 1; \
	done
endef

.PHONY: b0-bank-eco b0-release-eco b0-top-eco b0-bank b0-release b0-top b0-signoff
b0-bank-eco:
	$(call b0_level,bank,reasm_bank,$(A0_BANK_RESULTS),$(B0_BANK_ORFS))
	$(call b0_views,bank,$(B0_BANK_ORFS))
	$(call b0_clean,bank)

b0-release-eco:
	$(call b0_level,release,reasm_release,$(A0_RELEASE_RESULTS),$(B0_RELEASE_ORFS))
	$(call b0_views,release,$(B0_RELEASE_ORFS))
	$(call b0_clean,release)

# The top is repaired on the B0 partitions' views, so they come first.
b0-top-eco:
	@test -f $(B0_WORK)/bank/abstract/reasm_bank_fast.lib -a -f $(B0_WORK)/release/abstract/reasm_release_fast.lib || \
	  { echo "b0-top: build the B0 partitions first (b0-bank-eco, b0-release-eco)"; exit 1; }
	$(call b0_level,top,reasm_top,$(A0_TOP_RESULTS),$(B0_TOP_ORFS))
	$(call b0_clean,top)

# SIGN-OFF
# Each level is its own run; the top's check 'levels' needs the partitions' B0 runs.
b0-bank: b0-bank-eco
	signoff run signoff/reasm_bank_b0.toml --record

b0-release: b0-release-eco
	signoff run signoff/reasm_release_b0.toml --record

b0-top: b0-top-eco
	signoff run signoff/reasm_top_b0.toml --record

# Every level, then every run and the frozen items that [frozen] cannot name. A failing step
# stops nothing after it, and the target fails at the end.
b0-signoff:
	@fail=0; \
	$(MAKE) --no-print-directory -f flow/b0.mk b0-bank THREADS=$(THREADS) || fail=1; \
	$(MAKE) --no-print-directory -f flow/b0.mk b0-release THREADS=$(THREADS) || fail=1; \
	$(MAKE) --no-print-directory -f flow/b0.mk b0-top THREADS=$(THREADS) || fail=1; \
	$(MAKE) --no-print-directory -f flow/b0.mk b0-frozen || fail=1; \
	exit $$fail

# FROZEN ITEMS
# SRAMs and partitions, the supply grid and the clock nets' wiring, against A0
# (scripts/check_frozen.py).
.PHONY: b0-frozen
b0-frozen:
	@fail=0; \
	for level in bank:reasm_bank release:reasm_release top:reasm_top; do \
	  work=$${level%%:*}; design=$${level##*:}; \
	  a0=$$(case $$work in bank) echo $(A0_BANK_RESULTS);; release) echo $(A0_RELEASE_RESULTS);; top) echo $(A0_TOP_RESULTS);; esac); \
	  openroad -python -no_splash -exit scripts/check_frozen.py $$a0/6_final.odb \
	    $(B0_WORK)/$$work/results/asap7/$$design/base/6_final.odb || fail=1; \
	done; exit $$fail
