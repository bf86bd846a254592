# VT ECO
# The last setup misses of a routed partition are closed by moving the cells on their paths to
# a faster flavour of the same footprint (flow/common/vt_eco.tcl). The routing stays as it is.
# Like the supply ECO, it edits 6_final.odb in place; the GDS is streamed again from it and its
# parasitics are extracted again for the views and flat timing. Its log is the flow's
# 6_vt_eco.log, with the swaps and the slack before and after.
VT_ECO_SETUP_MARGIN ?= 0
VT_ECO_HOLD_MARGIN ?= 0

# Failing endpoints taken per round. The bank misses on thousands of endpoints in the writer's
# compare landing (3,139 in bank-r13), so each of its rounds takes them all; the release's few
# misses take the script's default.
BANK_VT_ECO_PATHS ?= 4000
RELEASE_VT_ECO_PATHS ?= 20

# $(1) ORFS call, $(2) results folder, $(3) design, $(4) endpoints per round.
define vt_eco
	@test -f $(2)/6_final.odb || { echo "vt eco: no routed database at $(2)/6_final.odb"; exit 1; }
	$(1) run RUN_SCRIPT=flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco VT_ECO_SDC=constraints/$(3)_func.sdc \
	  VT_ECO_SETUP_MARGIN=$(VT_ECO_SETUP_MARGIN) VT_ECO_HOLD_MARGIN=$(VT_ECO_HOLD_MARGIN) VT_ECO_PATHS=$(4)
	$(1) do-gds
	$(1) run RUN_SCRIPT=flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=6_vt_eco_spef
endef

.PHONY: bank-vt-eco release-vt-eco
bank-vt-eco:
	$(call vt_eco,$(BANK_ORFS),$(BANK_RESULTS),reasm_bank,$(BANK_VT_ECO_PATHS))

release-vt-eco:
	$(call vt_eco,$(RELEASE_ORFS),$(RELEASE_RESULTS),reasm_release,$(RELEASE_VT_ECO_PATHS))
