# ==============================================================================
# mtbf.mk : synchronizer MTBF of every layout
# ==============================================================================

MTBF          := $(BUILD)/mtbf
MTBF_MEASURED := metastability/tau_t0.tsv
MTBF_LAYOUTS  := release_1.1 release_1.2 release_1.3 release_1.5 grade_routed grade_swapped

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
# layout keeps the wires, and so the parasitics, of its routed one. Release
# 1.5 is named in its own make include.
$(MTBF)/release_1.1/sync_mtbf.txt:   MTBF_PNR := $(PNR)
$(MTBF)/release_1.2/sync_mtbf.txt:   MTBF_PNR := $(ECO1_PNR)
$(MTBF)/release_1.3/sync_mtbf.txt:   MTBF_PNR := $(ECO2_PNR)
$(MTBF)/grade_routed/sync_mtbf.txt:  MTBF_PNR := $(G12_PNR)
$(MTBF)/grade_swapped/sync_mtbf.txt: MTBF_PNR := $(G12_SWAP_PNR)

$(MTBF)/release_%/sync_mtbf.txt:     MTBF_SDC := $(FUNC_SDC)
$(MTBF)/grade_%/sync_mtbf.txt:       MTBF_SDC := $(G12_SDC)

$(MTBF)/release_1.1/sync_mtbf.txt:   | $(PNR)/6_final.odb
$(MTBF)/release_1.2/sync_mtbf.txt:   | $(ECO1_PNR)/6_final.odb
$(MTBF)/release_1.3/sync_mtbf.txt:   | $(ECO2_PNR)/6_final.odb
$(MTBF)/grade_routed/sync_mtbf.txt:  | $(G12_PNR)/6_final.odb
$(MTBF)/grade_swapped/sync_mtbf.txt: | $(G12_SWAP_PNR)/6_final.odb

$(MTBF)/%/sync_mtbf.txt: $(MTBF_MEASURED) scripts/sync_timing.tcl scripts/sync_mtbf.py
	$(call sync_settle,$(MTBF_PNR)/6_final.odb,$(MTBF_PNR)/6_final.spef,$(MTBF_SDC),$(MTBF_PNR),$(@D))
	python3 scripts/sync_mtbf.py --timing $(@D)/sync_timing.tsv --metastability $(MTBF_MEASURED) \
	    --layout $* --out $@

sync-mtbf: $(foreach layout,$(MTBF_LAYOUTS),$(MTBF)/$(layout)/sync_mtbf.txt)
	@grep -H '^\(PASS\|FAIL\)  SS' $^
