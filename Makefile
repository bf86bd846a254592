SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

.PHONY: all sim bench early ci signoff clean-build
all: ci

include flow/partitions.mk
include flow/vt_eco.mk
include flow/top.mk
include flow/handoff.mk
include flow/b0.mk
-include model/model.mk
include scripts/checks.mk

# SIMULATION
TESTS = workload latency reset overlap holes pool reopen onebank sameslot returns config order
SIM_DIR = build/sim

$(SIM_DIR)/Vreasm_tb: rtl/*.sv tb/*.sv tb/models/*.sv
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) -Mdir $(SIM_DIR) -Irtl \
	  rtl/reasm_pkg.sv $(filter-out rtl/reasm_pkg.sv,$(wildcard rtl/*.sv)) tb/models/*.sv tb/*.sv \
	  --top-module reasm_tb -o Vreasm_tb

sim: $(SIM_DIR)/Vreasm_tb
	@fail=0; for test in $(TESTS); do \
	  $(SIM_DIR)/Vreasm_tb +test=$$test +period_ns=1 > $(SIM_DIR)/$$test.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$test.log | tail -n 1); \
	  printf '%-10s %s\n' $$test "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || fail=1; \
	done; exit $$fail

# SIGN-OFF GROUPS USED ON EVERY LANDING
bench:
	signoff run signoff/reasm_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-top

# Constraints and taps of every level, on the placed partitions and the top's netlist.
early:
	signoff run signoff/reasm_bank.toml --early $(BANK_RESULTS)/3_place.odb --out build/signoff/early-bank
	signoff run signoff/reasm_release.toml --early $(RELEASE_RESULTS)/3_place.odb --out build/signoff/early-release
	signoff run signoff/reasm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early-top

# CONTINUOUS INTEGRATION
# CI builds in folders of its own: the bank through global placement, the release and the
# top to their netlists. Its floorplan skips the stock timing repair, which sizes cells on
# wire-load estimates for three minutes and which global placement partly undoes.
# REMOVE_ABC_BUFFERS=1 removes the synthesis buffers there instead, as timing-driven
# placement does first anyway. Global placement runs without timing, because no CI check
# reads its slack and the timing-driven passes took 7 to 22 minutes of a loaded machine.
CI_WORK = build/ci
CI_ARGS = BANK_WORK=$(CI_WORK)/bank RELEASE_WORK=$(CI_WORK)/release TOP_WORK=$(CI_WORK)/top \
  PARTITION_PLAN=$(CI_WORK)/plan.mk FLOW_ARGS='REMOVE_ABC_BUFFERS=1 GPL_TIMING_DRIVEN=0'

.PHONY: ci-levels ci-bank ci-release ci-top
ci:
	$(MAKE) --no-print-directory -k -j4 $(CI_ARGS) bench ci-levels

ci-levels: ci-bank ci-release ci-top

ci-bank: bank-global-place
	signoff run signoff/reasm_bank.toml --early $(BANK_RESULTS)/3_3_place_gp.odb --out build/signoff/ci-early-bank
	openroad -python -no_splash -exit scripts/check_floorplan.py --bank $(BANK_RESULTS)/3_3_place_gp.odb

ci-release: release-synth
	signoff run signoff/reasm_release.toml --early $(RELEASE_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-release

ci-top: top-netlist
	signoff run signoff/reasm_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci-early-top

# FULL BUILD AND SIGN-OFF
# Every level from a clean checkout to GDS, the partitions' views one corner a session, then the
# sign-off command on each level and the project's own checks, for A0 and then for B0's ECO on
# A0's routed levels (flow/b0.mk). A failing step stops nothing after it, so that one run gives
# every figure, and the target fails at the end.
BANK_FINAL = $(BANK_RESULTS)/6_final.odb
RELEASE_FINAL = $(RELEASE_RESULTS)/6_final.odb
TOP_FINAL = $(TOP_RESULTS)/6_final.odb
B0_BANK_RESULTS = $(B0_WORK)/bank/results/asap7/reasm_bank/base
B0_RELEASE_RESULTS = $(B0_WORK)/release/results/asap7/reasm_release/base
B0_TOP_RESULTS = $(B0_WORK)/top/results/asap7/reasm_top/base

.PHONY: build-levels signoff-runs own-checks own-checks-a0 own-checks-b0
build-levels:
	$(MAKE) -f flow/partitions.mk bank-place release-place THREADS=$(THREADS)
	$(MAKE) -f flow/partitions.mk bank-final release-final THREADS=$(THREADS)
	$(MAKE) -f flow/partitions.mk bank-supply-eco release-supply-eco
	$(MAKE) bank-vt-eco release-vt-eco THREADS=$(THREADS)
	$(MAKE) -f flow/top.mk bank-abstract release-abstract THREADS=$(THREADS)
	$(MAKE) -f flow/top.mk top-place THREADS=$(THREADS)
	$(MAKE) -f flow/top.mk top-final THREADS=$(THREADS)
	$(MAKE) -f flow/top.mk top-supply-eco

signoff-runs:
	@fail=0; for level in reasm_bank reasm_release reasm_top; do \
	  signoff run signoff/$$level.toml --out build/signoff/$$level || fail=1; \
	done; exit $$fail

# The checks of one revision's final databases: $(1) checks folder, $(2) bank, $(3) release and
# $(4) top results, $(5) the revision's part of the constraint names (reasm_LEVEL$(5)_MODE.sdc).
define level_checks
	@fail=0; \
	for db in $(2)/6_final.odb $(3)/6_final.odb $(4)/6_final.odb; do \
	  $(MAKE) --no-print-directory vt-mix DB=$$db CHECKS_DIR=$(1) || fail=1; \
	  $(MAKE) --no-print-directory hold-buffers DB=$$db CHECKS_DIR=$(1) || fail=1; \
	done; \
	$(MAKE) --no-print-directory scan-flush DB=$(2)/6_final.odb CHECKS_DIR=$(1) || fail=1; \
	$(MAKE) --no-print-directory scan-flush DB=$(3)/6_final.odb CHECKS_DIR=$(1) || fail=1; \
	$(MAKE) --no-print-directory scan-flush DB=$(4)/6_final.odb PARTITION_DBS="$(2)/6_final.odb $(3)/6_final.odb" \
	  CHECKS_DIR=$(1) || fail=1; \
	$(MAKE) --no-print-directory clock-tree DB=$(2)/6_final.odb SDC=constraints/reasm_bank$(5)_func.sdc \
	  SPEF=$(2)/6_final.spef INSERTION_LIMIT=320 CHECKS_DIR=$(1) || fail=1; \
	$(MAKE) --no-print-directory clock-tree DB=$(3)/6_final.odb SDC=constraints/reasm_release$(5)_func.sdc \
	  SPEF=$(3)/6_final.spef INSERTION_LIMIT=320 CHECKS_DIR=$(1) || fail=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_BANK_RESULTS=$(2) FLAT_RELEASE_RESULTS=$(3) FLAT_TOP_RESULTS=$(4) \
	  FLAT_CONSTRAINTS=constraints/reasm_top$(5) CHECKS_DIR=$(1) || fail=1; \
	exit $$fail
endef

own-checks:
	@fail=0; \
	$(MAKE) --no-print-directory own-checks-a0 || fail=1; \
	$(MAKE) --no-print-directory reset-xcheck || fail=1; \
	$(MAKE) --no-print-directory -f flow/top.mk top-check TOP_CHECK_DB=$(TOP_FINAL) BANK_CHECK_DB=$(BANK_FINAL) \
	  RELEASE_CHECK_DB=$(RELEASE_FINAL) || fail=1; \
	exit $$fail

own-checks-a0:
	$(call level_checks,$(CHECKS_DIR),$(BANK_RESULTS),$(RELEASE_RESULTS),$(TOP_RESULTS),)

own-checks-b0:
	$(call level_checks,$(CHECKS_DIR)/b0,$(B0_BANK_RESULTS),$(B0_RELEASE_RESULTS),$(B0_TOP_RESULTS),_b0)

signoff: build-levels
	@fail=0; $(MAKE) --no-print-directory signoff-runs || fail=1; \
	$(MAKE) --no-print-directory own-checks || fail=1; \
	$(MAKE) --no-print-directory -f flow/b0.mk b0-signoff THREADS=$(THREADS) || fail=1; \
	$(MAKE) --no-print-directory own-checks-b0 || fail=1; exit $$fail

clean-build:
	rm -rf build/*
