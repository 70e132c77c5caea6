# ==============================================================================
# eco2.mk : release 1.3 threshold swap on the 1.2 layout
# ==============================================================================

ECO2          := $(BUILD)/eco2
ECO2_PNR      := $(ECO2)/pnr
ECO2_REPORTS  := $(ECO2_PNR)/reports
ECO2_START    := $(ECO1_PNR)/6_final.odb
ECO2_TWINS    := eco/vt_twins.tsv
ECO2_SIGNOFF  := $(ECO2)/signoff-parasitics
ECO2_SPEF      = $(ECO2_SIGNOFF)/parasitics/$(1).spef

# Setup guard of the swap session and of the checks, in ps. The swap keeps
# one picosecond over the specification's +20 ps for the difference between
# its timer and sign-off's.
ECO2_SWAP_GUARD  := 21.0
ECO2_SETUP_GUARD := 20.0
ECO2_HOLD_FLOOR  := 8.7
ECO2_ROUNDS      := 3

# Setup guard of the other modes and corners, and the hold guard of each
# corner in ps, where "start" is the start database's own worst hold
ECO2_SETUP_OTHER := 0.0
ECO2_HOLD_SS      = $(ECO2_HOLD_FLOOR)
ECO2_HOLD_TT      = $(ECO2_HOLD_FLOOR)
ECO2_HOLD_FF      = start

include eco/eco2_checks.mk
include eco/leakage.mk

.PHONY: eco2 eco2-all eco2-ci eco2-twins eco2-twins-fails eco2-parasitics eco2-swap eco2-swap-fails eco2-layout eco2-views \
        eco2-timing eco2-equivalence eco2-picture eco2-leakage eco2-leakage-after

eco2: eco2-layout eco2-views eco2-timing eco2-equivalence eco2-picture eco2-leakage

eco2-all: eco2 eco2-swap-fails eco2-footprint eco2-footprint-fails eco2-gds-layers eco2-gds-layers-fails \
          eco2-lef-same eco2-lef-same-fails eco2-check eco2-check-fails eco2-leakage-fails \
          eco2-twins eco2-twins-fails

# The lock and design checks of the swap's configuration, for continuous
# integration
eco2-ci: $(ECO1_SRC)/design.json
	$(SIGNOFF) run signoff/$(TOP)_eco2.toml -j $(THREADS) --only lock,design \
	    --out $(ECO2)/signoff-ci

# ------------------------------------------------------------------------------
# Twin map
# ------------------------------------------------------------------------------

# The committed map must equal the one written from the kit
eco2-twins: eco/vt_twins.py $(ECO2_TWINS)
	@mkdir -p $(ECO2)
	python3 eco/vt_twins.py --kit $(KIT) --out $(ECO2)/vt_twins.tsv
	cmp $(ECO2)/vt_twins.tsv $(ECO2_TWINS)

# An LVT INVx1 one site wider than its twins must leave the map
eco2-twins-fails: $(ECO2)/checks/twins_broken/failed

$(ECO2)/checks/twins_broken/failed: eco/vt_twins.py
	@rm -rf $(@D) && mkdir -p $(@D)/kit/lef $(@D)/kit/lib
	ln -s $(KIT)/lib/NLDM $(@D)/kit/lib/NLDM
	ln -s $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(@D)/kit/lef/
	awk '$$1 == "MACRO" { inside = ($$2 == "INVx1_ASAP7_75t_L") } \
	    inside && $$1 == "SIZE" { $$2 = sprintf("%.3f", $$2 + 0.054); widened++ } \
	    { print } END { exit (widened != 1) }' $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    > $(@D)/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
	python3 eco/vt_twins.py --kit $(@D)/kit --out $(@D)/vt_twins.tsv > $(@D)/twins.log
	cat $(@D)/twins.log
	grep -F '211 twin sets written' $(@D)/twins.log
	grep -F 'their macros differ: INVx1' $(@D)/twins.log
	! cmp -s $(@D)/vt_twins.tsv $(ECO2_TWINS)
	@touch $@

# ------------------------------------------------------------------------------
# Sign-off parasitics of the 1.2 layout
# ------------------------------------------------------------------------------

# No wire changes, so the swap is timed on the parasitics that sign-off
# extracts from the 1.2 layout, at each corner
eco2-parasitics: $(call ECO2_SPEF,SS)

$(call ECO2_SPEF,SS): $(ECO1_PNR)/6_final.def $(ECO1_PNR)/6_final.gds signoff/$(TOP)_eco1.toml
	@mkdir -p $(ECO2)
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(THREADS) --only parasitics --out $(ECO2_SIGNOFF) \
	    > $(ECO2)/signoff-parasitics.log 2>&1; status=$$?; tail -n 3 $(ECO2)/signoff-parasitics.log; \
	    exit $$status
	test -s $(call ECO2_SPEF,TT) && test -s $(call ECO2_SPEF,FF)

# ------------------------------------------------------------------------------
# Swap and its checks
# ------------------------------------------------------------------------------

# $(call eco2_swap,ROUND): the swap session, with the instances held so far
eco2_swap = ECO_START_DB=$(ECO2_START) ECO_SPEF=$(call ECO2_SPEF,SS) ECO_TWINS=$(ECO2_TWINS) \
            ECO_SETUP_GUARD=$(ECO2_SWAP_GUARD) ECO_HELD=$(ECO2_REPORTS)/held.txt \
            ECO_SWAPS=$(ECO2_REPORTS)/swaps_$(1).tsv \
            $(call route_step,eco/eco2_swap.tcl,$(ECO2_PNR)/logs/eco2_swap_$(1).log)

# $(call eco2_check,SWAPS,MODE,CORNER,REPORT): one mode and corner. Setup
# holds +20 ps at SS in the functional mode and 0 elsewhere. Hold at FF may
# not be worse than the 1.2 layout's, and elsewhere keeps the 1.2 figure of
# 8.7 ps.
eco2_check = ECO_START_DB=$(ECO2_START) ECO_SPEF=$(call ECO2_SPEF,$(3)) ECO_TWINS=$(ECO2_TWINS) \
             ECO_SWAPS=$(1) ECO_MODE=$(2) ECO_MODE_SDC=$$(test $(2) = func && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) \
             ECO_CORNER=$(3) ECO_CHECK=$(4) \
             ECO_SETUP_GUARD=$$(test $(2)_$(3) = func_SS && echo $(ECO2_SETUP_GUARD) || echo $(ECO2_SETUP_OTHER)) \
             ECO_HOLD_GUARD=$$(case $(3) in (SS) echo $(ECO2_HOLD_SS);; (TT) echo $(ECO2_HOLD_TT);; (*) echo $(ECO2_HOLD_FF);; esac) \
             $(call route_step,$(ECO2_TIMING),$(basename $(4)).log)

ECO2_TIMING := eco/eco2_timing.tcl
ECO2_VIEWS  := func_SS func_TT func_FF shift_SS shift_TT shift_FF

STAMP_eco2_swap := $(ECO2_START) $(call ECO2_SPEF,SS) $(ECO2_TWINS) $(SDC_FILES) $(SHIFT_SDC) \
                   flow/config.tcl flow/corners.tcl eco/eco2_twins.tcl eco/eco2_swap.tcl eco/eco2_timing.tcl

$(STAMPS)/eco2_swap.sum: $(ECO2_START) $(call ECO2_SPEF,SS)

eco2-swap: $(ECO2_REPORTS)/swaps.tsv

# Each round swaps with the held instances left out and times the result in
# every mode and corner. Swaps on the paths that break a guard are held in
# the next round.
define eco2_rounds
@rm -rf $(ECO2_REPORTS) && mkdir -p $(ECO2_REPORTS) $(ECO2_PNR)/logs
@echo "# instances held at their 1.2 master" > $(ECO2_REPORTS)/held.txt
$(if $(ECO2_HELD_START),cat $(ECO2_HELD_START) >> $(ECO2_REPORTS)/held.txt)
for round in $$(seq 1 $(ECO2_ROUNDS)); do \
    $(call eco2_swap,$$round) || exit 1; \
    $(if $(ECO2_FORCED),cat $(ECO2_FORCED) >> $(ECO2_REPORTS)/swaps_$$round.tsv; )\
    grep '^swap:' $(ECO2_PNR)/logs/eco2_swap_$$round.log; \
    for view in $(ECO2_VIEWS); do \
        mode=$${view%_*}; corner=$${view#*_}; \
        $(call eco2_check,$(ECO2_REPORTS)/swaps_$$round.tsv,$${mode},$${corner},$(ECO2_REPORTS)/check_$${round}_$$view.txt) \
            || exit 1; \
    done; \
    cat $(foreach view,$(ECO2_VIEWS),$(ECO2_REPORTS)/check_$${round}_$(view).txt) \
        > $(ECO2_REPORTS)/check_$$round.txt; \
    grep -v '^undo ' $(ECO2_REPORTS)/check_$$round.txt; \
    if ! grep -q '^FAIL' $(ECO2_REPORTS)/check_$$round.txt; then \
        cp $(ECO2_REPORTS)/swaps_$$round.tsv $@; \
        cp $(ECO2_REPORTS)/check_$$round.txt $(ECO2_REPORTS)/check.txt; \
        exit 0; \
    fi; \
    sed -n 's/^undo //p' $(ECO2_REPORTS)/check_$$round.txt | sort -u >> $(ECO2_REPORTS)/held.txt; \
done; \
echo "swap: guards still broken after $(ECO2_ROUNDS) rounds"; exit 1
endef

$(ECO2_REPORTS)/swaps.tsv: $(STAMPS)/eco2_swap.sum
	$(eco2_rounds)

# Guards over the swapped layout's own slack must fail and name swaps to
# undo: setup at 25 ps at SS in the functional mode, and a hold floor of
# 30 ps at TT in shift mode
eco2-swap-fails: $(ECO2)/checks/swap_broken/failed

$(ECO2)/checks/swap_broken/failed: ECO2_SETUP_GUARD := 25.0
$(ECO2)/checks/swap_broken/failed: ECO2_HOLD_FLOOR := 30.0
$(ECO2)/checks/swap_broken/failed: $(ECO2_REPORTS)/swaps.tsv eco/eco2_timing.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco2_check,$<,func,SS,$(@D)/check_func_SS.txt)
	grep -F 'FAIL  func SS' $(@D)/check_func_SS.txt
	grep -q 'max below guard .* [1-9][0-9]* swapped instances' $(@D)/check_func_SS.txt
	grep -q '^undo ' $(@D)/check_func_SS.txt
	$(call eco2_check,$<,shift,TT,$(@D)/check_shift_TT.txt)
	grep -F 'FAIL  shift TT' $(@D)/check_shift_TT.txt
	grep -q 'min below guard' $(@D)/check_shift_TT.txt
	grep -q '^undo ' $(@D)/check_shift_TT.txt
	@touch $@

# ------------------------------------------------------------------------------
# Swapped database
# ------------------------------------------------------------------------------

STAMP_eco2_finish := $(ECO2_START) $(ECO2_REPORTS)/swaps.tsv $(ECO2_TWINS) flow/config.tcl \
                     eco/eco2_twins.tcl eco/eco2_finish.tcl

$(STAMPS)/eco2_finish.sum: $(ECO2_REPORTS)/swaps.tsv

eco2-layout: $(ECO2_PNR)/6_final.odb

$(ECO2_PNR)/6_final.odb: $(STAMPS)/eco2_finish.sum
	rm -f $(ECO2_PNR)/reports/clock_6_final_* $(ECO2_PNR)/reports/slack_6_final_*
	PNR_DIR=$(ECO2_PNR) ECO_START_DB=$(ECO2_START) ECO_TWINS=$(ECO2_TWINS) \
	ECO_SWAPS=$(ECO2_REPORTS)/swaps.tsv \
	    $(call route_step,eco/eco2_finish.tcl,$(ECO2_PNR)/logs/eco2_finish.log)

$(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.v $(ECO2_PNR)/6_final.spef: $(ECO2_PNR)/6_final.odb

# ------------------------------------------------------------------------------
# Views, project checks and reports on the swapped layout
# ------------------------------------------------------------------------------

# The swap leaves the chains of release 1.2 as they are
$(ECO2_REPORTS)/scan_chains.txt: $(ECO2_REPORTS)/swaps.tsv $(ECO1_REPORTS)/scan_chains.txt
	cp $(ECO1_REPORTS)/scan_chains.txt $@

ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2) RTL_FILES="$(ECO1_RTL)" \
            RESET_TB=$(ECO1_SRC)/tests/reset/reset_tb.sv SCAN_TB=$(ECO1_SRC)/tests/scan/scan_flush_tb.sv \
            $(foreach file,odb def v spef,-o $(ECO2_PNR)/6_final.$(file))

eco2-views: $(ECO2_PNR)/6_final.odb $(ECO2_REPORTS)/scan_chains.txt $(ECO1_RTL)
	$(ECO2_MAKE) gds views handoff-checks array-check array-check-fails routed-picture

eco2-timing: $(ECO2_PNR)/6_final.odb
	$(ECO2_MAKE) clocks slack

# Threshold maps of the 1.2 and 1.3 layouts
ECO2_MAP_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(KIT)/lef/fakeram7_64x28.lef $(KIT)/lef/fakeram_256x64.lef

# $(call threshold_map,DEF,FULL_PNG,PNG)
threshold_map = $(GDS_PYTHON) eco/eco2_picture.py --def $(1) $(addprefix --lef ,$(ECO2_MAP_LEFS)) \
                --png $(2) && $(IMAGE) $(2) -resize 800x -colors 16 $(3)

eco2-picture: $(ECO2)/$(TOP)_eco2.png $(ECO2)/$(TOP)_eco1_thresholds.png

$(ECO2)/$(TOP)_eco2.png: $(ECO2_PNR)/6_final.def eco/eco2_picture.py
	$(call threshold_map,$<,$(ECO2_REPORTS)/thresholds_full.png,$@)

$(ECO2)/$(TOP)_eco1_thresholds.png: $(ECO2_REPORTS)/swaps.tsv eco/eco2_picture.py
	$(call threshold_map,$(ECO1_PNR)/6_final.def,$(ECO2_REPORTS)/thresholds_1.2_full.png,$@)

# ------------------------------------------------------------------------------
# Equivalence of the swapped netlist and the patched RTL
# ------------------------------------------------------------------------------

eco2-equivalence: $(ECO2)/equivalence/passed

# As for release 1.2, the flag's spare flop takes the register's name in the
# job's copy of the netlist
$(ECO2)/equivalence/passed: EQ_DIR := $(ECO2)/equivalence
$(ECO2)/equivalence/passed: EQ_NETLIST := $(ECO2_PNR)/6_final.v
$(ECO2)/equivalence/passed: EQ_STAGES := $(ECO1)/synth/stages
$(ECO2)/equivalence/passed: RTL_FILES := $(ECO1_RTL)
$(ECO2)/equivalence/passed: $(ECO2_PNR)/6_final.v $(ECO1)/synth/$(TOP).v $(EQ_INPUTS)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(eq_reference)
	$(eq_netlist)
	grep -q '^ *SDFHx1_ASAP7_75t_[LRS]*L* spare_10_flop0 ' $(EQ_DIR)/in/netlist.v
	sed -i 's/ spare_10_flop0 / \\u_regs.out_clip$$_SDFFE_PP0P_  /' $(EQ_DIR)/in/netlist.v
	$(eq_job)
	$(eq_run)
	@touch $@

# ------------------------------------------------------------------------------
# Leakage before and after
# ------------------------------------------------------------------------------

eco2-leakage: eco2-leakage-before eco2-leakage-after

eco2-leakage-after: $(ECO2)/leakage/after/leakage.txt

$(eval $(call leakage_rules,$(ECO2)/leakage/after,$(ECO2_PNR)/6_final.odb,$(ECO2_PNR)/6_final.def,$(ECO1)/pnr/reports/spares_used.txt,$(LEAKAGE_BEFORE)/leakage.json,$(ECO2_PNR)/6_final.odb))
