# ==============================================================================
# mtbf.mk : synchronizer MTBF of every layout
# ==============================================================================

MTBF          := $(BUILD)/mtbf
MTBF_MEASURED := metastability/tau_t0.tsv
MTBF_LAYOUTS  := release_1.1 grade_1000_routed grade_1000_swapped grade_1200_routed grade_1200_swapped

.PHONY: sync-mtbf

# $(call sync_settle,DB,SPEF,SDC,PNR_DIR,OUT_DIR): the settling table, one
# session a corner
define sync_settle
@mkdir -p $(5)
for corner in SS TT FF; do \
    PNR_DIR=$(4) FUNC_SDC=$(3) SYNC_DB=$(1) SYNC_SPEF=$(2) SYNC_CORNER=$$corner \
    SYNC_TABLE=$(5)/sync_timing_$$corner.tsv \
        $(call route_step,scripts/sync_timing.tcl,$(5)/sync_timing_$$corner.log) || exit 1; \
done
{ head -n 1 $(5)/sync_timing_SS.tsv; \
  for corner in SS TT FF; do tail -n +2 $(5)/sync_timing_$$corner.tsv; done; } > $(5)/sync_timing.tsv
endef

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

# Each layout is read as built and never rebuilt from here. A swapped
# layout keeps the wires, and so the parasitics, of its routed one.
# Release 1.1's layout is the reference of both grades.
$(MTBF)/release_1.1/sync_mtbf.txt:        MTBF_PNR := $(PNR)
$(MTBF)/grade_1000_routed/sync_mtbf.txt:  MTBF_PNR := $(BUILD)/g1000/pnr
$(MTBF)/grade_1000_swapped/sync_mtbf.txt: MTBF_PNR := $(BUILD)/g1000/swap/pnr
$(MTBF)/grade_1200_routed/sync_mtbf.txt:  MTBF_PNR := $(G12_PNR)
$(MTBF)/grade_1200_swapped/sync_mtbf.txt: MTBF_PNR := $(G12_SWAP_PNR)

$(MTBF)/release_%/sync_mtbf.txt:          MTBF_SDC := $(FUNC_SDC)
$(MTBF)/grade_1000_%/sync_mtbf.txt:       MTBF_SDC := $(FUNC_SDC)
$(MTBF)/grade_1200_%/sync_mtbf.txt:       MTBF_SDC := $(G12_SDC)

$(MTBF)/release_1.1/sync_mtbf.txt:        | $(PNR)/6_final.odb
$(MTBF)/grade_1000_routed/sync_mtbf.txt:  | $(BUILD)/g1000/pnr/6_final.odb
$(MTBF)/grade_1000_swapped/sync_mtbf.txt: | $(BUILD)/g1000/swap/pnr/6_final.odb
$(MTBF)/grade_1200_routed/sync_mtbf.txt:  | $(G12_PNR)/6_final.odb
$(MTBF)/grade_1200_swapped/sync_mtbf.txt: | $(G12_SWAP_PNR)/6_final.odb

$(MTBF)/%/sync_mtbf.txt: $(MTBF_MEASURED) scripts/sync_timing.tcl scripts/sync_mtbf.py
	$(call sync_settle,$(MTBF_PNR)/6_final.odb,$(MTBF_PNR)/6_final.spef,$(MTBF_SDC),$(MTBF_PNR),$(@D))
	python3 scripts/sync_mtbf.py --timing $(@D)/sync_timing.tsv --metastability $(MTBF_MEASURED) \
	    --layout $* --out $@

sync-mtbf: $(foreach layout,$(MTBF_LAYOUTS),$(MTBF)/$(layout)/sync_mtbf.txt)
	@grep -H '^\(PASS\|FAIL\)  SS' $^
