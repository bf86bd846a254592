# A0 TIMING ECO
# The last hold, transition and setup misses of a routed partition are repaired on its routed
# database, as a scripted stage: flow/b0/eco.tcl under the A0 constraints, in up to ECO_ROUNDS
# rounds, each with repair, legalization that moves only new and resized cells first, an
# incremental global and detailed route of the nets whose pins changed, and a fresh extraction.
# Like the supply ECO, it edits 6_final.odb in place; the GDS is streamed again from it and its
# parasitics are extracted again for the views and flat timing. Its rounds are recorded in
# build/LEVEL/eco/rounds.tsv and the flow's reports folder (b0_round*.rpt: the script is B0's).
ECO_ROUNDS ?= 2

# $(1) work folder, $(2) design, $(3) results folder, $(4) ORFS call.
define timing_eco
	@test -f $(3)/6_final.odb || { echo "timing ECO: no routed database at $(3)/6_final.odb"; exit 1; }
	rm -rf $(1)/eco
	mkdir -p $(1)/eco
	$(4) run RUN_SCRIPT=flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=eco_a0_spef
	cp $(3)/6_final.spef $(1)/eco/routed.spef
	$(4) run RUN_SCRIPT=flow/b0/eco.tcl RUN_LOG_NAME_STEM=timing_eco B0_ROUNDS=$(ECO_ROUNDS) \
	  B0_FOLDER=$(1)/eco B0_A0_SPEF=$(1)/eco/routed.spef B0_SDC=constraints/$(2)_func.sdc B0_MOVED_SHARE=1.0
	$(4) do-gds
	$(4) run RUN_SCRIPT=flow/common/extract_spef.tcl RUN_LOG_NAME_STEM=eco_spef
	-column -t -s "$$(printf '\t')" $(1)/eco/rounds.tsv
endef

.PHONY: bank-timing-eco release-timing-eco
bank-timing-eco:
	$(call timing_eco,$(BANK_WORK),reasm_bank,$(BANK_RESULTS),$(BANK_ORFS))

release-timing-eco:
	$(call timing_eco,$(RELEASE_WORK),reasm_release,$(RELEASE_RESULTS),$(RELEASE_ORFS))
