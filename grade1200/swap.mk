# ==============================================================================
# swap.mk : threshold swap of the 1.2 GHz grade's routed layout
# ==============================================================================

G12_SWAP          := $(G12)/swap
G12_SWAP_PNR      := $(G12_SWAP)/pnr
G12_SWAP_REPORTS  := $(G12_SWAP_PNR)/reports
G12_SWAP_STAMPS   := $(G12_SWAP)/stamps
G12_SWAP_START    := $(G12_PNR)/6_final.odb
G12_SWAP_SIGNOFF  := $(G12_SWAP)/signoff-parasitics
G12_SWAP_SPEF      = $(G12_SWAP_SIGNOFF)/parasitics/$(1).spef
G12_SWAP_SDC      := $(G12_SDC) constraints/func.sdc $(wildcard constraints/*.tcl) $(SHIFT_SDC)

# Guards in ps, in the swap timer's terms. On the routed layout of run r27
# the timer read setup at SS 0.1 ps under sign-off (g1200-swap-start), so
# setup keeps the +10 ps of the specification with no allowance. Each hold
# floor is the unswapped layout's own worst hold in that mode and corner
# ("start"), from the floor session, so that a rebuilt layout brings its own
# floors.
G12_SWAP_SETUP    := 10.0
G12_SWAP_HOLD_SS  := start
G12_SWAP_HOLD_TT  := start
G12_SWAP_HOLD_FF  := start

# Every synchronizer stage in LVT, which meets the specification's MTBF
# requirement where RVT does not (section 15.6). The reset synchronizers'
# stages are routed in RVT and are moved to LVT in every round.
G12_SWAP_SYNC_VT  := L

.PHONY: g1200-swap-parasitics g1200-swap-start g1200-swap g1200-swap-fails g1200-swap-layout \
        g1200-swap-views g1200-swap-timing g1200-swap-masks g1200-swap-check g1200-swap-check-fails \
        g1200-swap-equivalence g1200-swap-picture g1200-swap-leakage

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

STAMP_g1200_swap   := $(G12_SWAP_START) $(call G12_SWAP_SPEF,SS) $(ECO2_TWINS) $(G12_SWAP_SDC) \
                      flow/config.tcl $(G12_OVERLAY) flow/corners.tcl eco/eco2_twins.tcl eco/eco2_swap.tcl \
                      grade1200/swap_timing.tcl
STAMP_g1200_finish := $(G12_SWAP_START) $(G12_SWAP_REPORTS)/swaps.tsv $(ECO2_TWINS) flow/config.tcl \
                      $(G12_OVERLAY) eco/eco2_twins.tcl eco/eco2_finish.tcl

$(G12_SWAP_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_$*) > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

$(G12_SWAP_STAMPS)/g1200_swap.sum: $(call G12_SWAP_SPEF,SS)
$(G12_SWAP_STAMPS)/g1200_finish.sum: $(G12_SWAP_REPORTS)/swaps.tsv

# ------------------------------------------------------------------------------
# Sign-off parasitics of the routed layout
# ------------------------------------------------------------------------------

g1200-swap-parasitics: $(call G12_SWAP_SPEF,SS)

$(call G12_SWAP_SPEF,SS): $(G12_PNR)/6_final.def $(G12_PNR)/6_final.gds $(G12_CONFIG)
	@mkdir -p $(G12_SWAP)
	$(SIGNOFF) run $(G12_CONFIG) -D layout=$(G12_PNR) -j $(THREADS) --only parasitics \
	    --out $(G12_SWAP_SIGNOFF) \
	    > $(G12_SWAP)/signoff-parasitics.log 2>&1; status=$$?; tail -n 3 $(G12_SWAP)/signoff-parasitics.log; \
	    exit $$status
	test -s $(call G12_SWAP_SPEF,TT) && test -s $(call G12_SWAP_SPEF,FF)

# ------------------------------------------------------------------------------
# Swap rounds with the grade's guards
# ------------------------------------------------------------------------------

# The release 1.3 rules and swap session run here on the grade's layout,
# its parasitics, constraints and guards, with the grade's own timing check.
# A flop swap moves the clock arrivals and so the port budgets' reference
# register, which no undo on a failing path follows, and the rounds may take
# longer to settle than release 1.3's.
G12_SWAP_FLOORS := $(G12_SWAP)/floors
G12_SWAP_RULES  := $(G12_SWAP_REPORTS)/swaps.tsv $(G12_SWAP_FLOORS)/check.txt $(G12_SWAP)/start/passed \
                   $(G12_SWAP)/checks/swap_broken/failed

$(G12_SWAP_RULES): ECO2_START       := $(G12_SWAP_START)
$(G12_SWAP_RULES): ECO2_SIGNOFF     := $(G12_SWAP_SIGNOFF)
$(G12_SWAP_RULES): ECO2_PNR         := $(G12_SWAP_PNR)
$(G12_SWAP_RULES): ECO2_REPORTS     := $(G12_SWAP_REPORTS)
$(G12_SWAP_RULES): ECO2_SWAP_GUARD  := $(G12_SWAP_SETUP)
$(G12_SWAP_RULES): ECO2_SETUP_GUARD := $(G12_SWAP_SETUP)
$(G12_SWAP_RULES): ECO2_HOLD_SS     := $(G12_SWAP_HOLD_SS)
$(G12_SWAP_RULES): ECO2_HOLD_TT     := $(G12_SWAP_HOLD_TT)
$(G12_SWAP_RULES): ECO2_HOLD_FF     := $(G12_SWAP_HOLD_FF)
$(G12_SWAP_RULES): FUNC_SDC         := $(G12_SDC)
$(G12_SWAP_RULES): FLOW_OVERLAY     := $(G12_OVERLAY)
$(G12_SWAP_RULES): ECO2_TIMING      := grade1200/swap_timing.tcl
$(G12_SWAP_RULES): ECO2_HELD_START  := $(G12_SWAP_FLOORS)/synchronizers.txt
$(G12_SWAP_RULES): ECO2_FORCED      := $(G12_SWAP_FLOORS)/sync_forced.tsv
$(G12_SWAP_RULES): ECO2_ROUNDS      := 5
$(G12_SWAP_RULES): export ECO_FLOORS  := $(G12_SWAP_FLOORS)/check.txt
$(G12_SWAP_REPORTS)/swaps.tsv $(G12_SWAP)/checks/swap_broken/failed: export ECO_SYNC_VT := $(G12_SWAP_SYNC_VT)

# The unswapped layout timed in every mode and corner with report-only
# guards. Its hold figures are the floors. Its synchronizer stages are held
# from the swap session, and those off the allowed threshold are moved to it.
$(G12_SWAP_FLOORS)/check.txt: ECO2_SETUP_GUARD := -1000
$(G12_SWAP_FLOORS)/check.txt: ECO2_SETUP_OTHER := -1000
$(G12_SWAP_FLOORS)/check.txt: ECO2_HOLD_SS     := -1000
$(G12_SWAP_FLOORS)/check.txt: ECO2_HOLD_TT     := -1000
$(G12_SWAP_FLOORS)/check.txt: ECO2_HOLD_FF     := -1000
$(G12_SWAP_FLOORS)/check.txt: $(G12_SWAP_STAMPS)/g1200_swap.sum
	@rm -rf $(@D) && mkdir -p $(@D)
	echo "# instance	master before	master after	steps	class" > $(@D)/no_swaps.tsv
	for view in $(ECO2_VIEWS); do \
	    mode=$${view%_*}; corner=$${view#*_}; \
	    ECO_SYNC_LIST=$(@D)/synchronizers.txt ECO_SYNC_VT= \
	        $(call eco2_check,$(@D)/no_swaps.tsv,$${mode},$${corner},$(@D)/check_$$view.txt) || exit 1; \
	done
	test "$$(grep -c . $(@D)/synchronizers.txt)" -eq 16
	awk -F '\t' '{ vt = $$2; sub(/.*_/, "", vt); if (index(" $(G12_SWAP_SYNC_VT) ", " " vt " ") == 0) { \
	               twin = $$2; sub(/_[A-Z]+$$/, "_$(firstword $(G12_SWAP_SYNC_VT))", twin); \
	               print $$1 "\t" $$2 "\t" twin "\t1\tsynchronizer" } }' \
	    $(@D)/synchronizers.txt > $(@D)/sync_forced.tsv
	cat $(@D)/sync_forced.tsv
	cat $(foreach view,$(ECO2_VIEWS),$(@D)/check_$(view).txt) > $@.new
	! grep -q '^FAIL' $@.new
	mv $@.new $@

# The unswapped layout timed in every mode and corner, with its figures set
# against a whole sign-off run of that layout, which a fresh build does not
# have yet, so this target stands apart from g1200-swap-all
G12_SWAP_SIGNOFF_REPORT ?= $(G12)/signoff/report.json

g1200-swap-start: $(G12_SWAP)/start/passed

$(G12_SWAP)/start/passed: $(G12_SWAP_FLOORS)/check.txt scripts/timer_offset.py
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/timer_offset.py --check $< --signoff $(G12_SWAP_SIGNOFF_REPORT) > $(@D)/offset.txt
	cat $(@D)/offset.txt
	@touch $@

g1200-swap: $(G12_SWAP_REPORTS)/swaps.tsv

$(G12_SWAP_REPORTS)/swaps.tsv: $(G12_SWAP_STAMPS)/g1200_swap.sum $(G12_SWAP_FLOORS)/check.txt
	$(eco2_rounds)

# Guards over the swapped layout's own slack must fail and name swaps to
# undo: setup at SS in the functional mode, setup of the other views at TT
# in the functional mode, and the hold floor of each corner. The swap list
# with every synchronizer stage in RVT must fail on those 16 stages and undo
# the 12 that it swapped.
G12_SWAP_BROKEN := $(G12_SWAP)/checks/swap_broken

g1200-swap-fails: $(G12_SWAP_BROKEN)/failed

$(G12_SWAP_BROKEN)/failed: ECO2_SETUP_GUARD := 60.0
$(G12_SWAP_BROKEN)/failed: ECO2_SETUP_OTHER := 200.0
$(G12_SWAP_BROKEN)/failed: ECO2_HOLD_SS     := 40.0
$(G12_SWAP_BROKEN)/failed: ECO2_HOLD_TT     := 30.0
$(G12_SWAP_BROKEN)/failed: ECO2_HOLD_FF     := 20.0
$(G12_SWAP_BROKEN)/failed: $(G12_SWAP_REPORTS)/swaps.tsv grade1200/swap_timing.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	for view in func_SS func_TT shift_TT shift_FF; do \
	    mode=$${view%_*}; corner=$${view#*_}; \
	    $(call eco2_check,$<,$${mode},$${corner},$(@D)/check_$$view.txt) || exit 1; \
	    cat $(@D)/check_$$view.txt | grep -v '^undo '; \
	    grep -q "^FAIL  $$mode $$corner" $(@D)/check_$$view.txt || exit 1; \
	    grep -q '^undo ' $(@D)/check_$$view.txt || exit 1; \
	done
	grep -q 'max below guard .* [1-9][0-9]* swapped instances' $(@D)/check_func_SS.txt
	grep -q 'max below guard .* [1-9][0-9]* swapped instances' $(@D)/check_func_TT.txt
	grep -q 'min below guard' $(@D)/check_func_SS.txt
	grep -q 'min below guard' $(@D)/check_shift_TT.txt
	grep -q 'min below guard' $(@D)/check_shift_FF.txt
	cut -f 1 $(G12_SWAP_FLOORS)/synchronizers.txt > $(@D)/sync_names.txt
	awk -F '\t' '$$2 ~ /_L$$/ { twin = $$2; sub(/_L$$/, "_R", twin); print $$1 "\t" $$2 "\t" twin "\t1\tflop" }' \
	    $(G12_SWAP_FLOORS)/synchronizers.txt > $(@D)/sync_rvt.tsv
	grep -v -F -f $(@D)/sync_names.txt $< | cat - $(@D)/sync_rvt.tsv > $(@D)/sync_swaps.tsv
	$(call eco2_check,$(@D)/sync_swaps.tsv,func,TT,$(@D)/check_sync_func_TT.txt)
	grep -v '^undo ' $(@D)/check_sync_func_TT.txt
	grep -q 'synchronizer faults *16 stages off L' $(@D)/check_sync_func_TT.txt
	test "$$(grep -A1 '^synchronizer ' $(@D)/check_sync_func_TT.txt | grep -c '^undo ')" -eq 12
	@touch $@

# ------------------------------------------------------------------------------
# Swapped database and threshold shares
# ------------------------------------------------------------------------------

g1200-swap-layout: $(G12_SWAP_PNR)/6_final.gds $(G12_SWAP_REPORTS)/vt_swap.txt

$(G12_SWAP_PNR)/6_final.odb: $(G12_SWAP_STAMPS)/g1200_finish.sum
	rm -f $(G12_SWAP_REPORTS)/clock_6_final_* $(G12_SWAP_REPORTS)/slack_6_final_*
	PNR_DIR=$(G12_SWAP_PNR) ECO_START_DB=$(G12_SWAP_START) ECO_TWINS=$(ECO2_TWINS) \
	ECO_SWAPS=$(G12_SWAP_REPORTS)/swaps.tsv FLOW_OVERLAY=$(G12_OVERLAY) \
	    $(call route_step,eco/eco2_finish.tcl,$(G12_SWAP_PNR)/logs/eco2_finish.log)

$(G12_SWAP_PNR)/6_final.def $(G12_SWAP_PNR)/6_final.v $(G12_SWAP_PNR)/6_final.spef: $(G12_SWAP_PNR)/6_final.odb

$(G12_SWAP_PNR)/6_final.gds: $(G12_SWAP_PNR)/6_final.def
	$(G12_SWAP_MAKE) gds

# The specification's SLVT limit on the final layout
$(G12_SWAP_REPORTS)/vt_swap.txt: $(G12_SWAP_PNR)/6_final.odb flow/vt_report.tcl grade1200/swap_vt.tcl
	PNR_DIR=$(G12_SWAP_PNR) FLOW_OVERLAY=$(G12_OVERLAY) \
	    $(call route_step,grade1200/swap_vt.tcl,$(G12_SWAP_PNR)/logs/vt_swap.log)
	cat $@

# ------------------------------------------------------------------------------
# Views and the project's checks on the swapped layout
# ------------------------------------------------------------------------------

# The swap leaves the grade's chains as they are
$(G12_SWAP_REPORTS)/scan_chains.txt: $(G12_SWAP_REPORTS)/swaps.tsv $(G12_REPORTS)/scan_chains.txt
	cp $(G12_REPORTS)/scan_chains.txt $@

G12_SWAP_MAKE = $(MAKE) --no-print-directory BUILD=$(G12_SWAP) G12=$(G12_SWAP)/g1200 RTL_FILES="$(G12_RTL)" \
                FUNC_SDC=$(G12_SDC) FUNC_SDC_READS="$(G12_SDC_READS)" FLOW_OVERLAY=$(G12_OVERLAY) \
                RESET_TB=$(G12_SRC)/tests/reset/reset_tb.sv SCAN_TB=$(G12_SRC)/tests/scan/scan_flush_tb.sv \
                RESET_CLK_MINIMUM=$(G12_RESET_MINIMUM) \
                $(foreach file,odb def v spef,-o $(G12_SWAP_PNR)/6_final.$(file))

# The mask and abstract checks of release 1.3 compare with the grade's
# routed layout and with the release 1.1 abstract. Their make takes the
# swap's folder for release 1.3's, whose chain report rule would then start
# the release 1.2 ECO on the swapped layout, so the report is kept as made.
G12_SWAP_CHECK_MAKE = $(G12_SWAP_MAKE) ECO2=$(G12_SWAP) ECO2_DEF_BEFORE=$(G12_PNR)/6_final.def \
                      ECO2_GDS_BEFORE=$(G12_PNR)/6_final.gds ECO2_LEF_BEFORE=$(BUILD)/views/$(TOP).lef \
                      -o $(G12_SWAP_REPORTS)/scan_chains.txt -o $(G12_SWAP_PNR)/6_final.gds

g1200-swap-views: $(G12_SWAP_PNR)/6_final.gds $(G12_SWAP_REPORTS)/scan_chains.txt
	$(G12_SWAP_MAKE) views handoff-checks array-check array-check-fails routed-picture

g1200-swap-timing: $(G12_SWAP_PNR)/6_final.odb
	$(G12_SWAP_MAKE) clocks slack

# Footprint, implant masks and the abstract, each with its failing case.
# Their make holds the swapped layout's files as old (-o), so it would keep
# the results of an earlier swap: they are removed and made again.
G12_SWAP_MASK_CHECKS := footprint footprint_broken gds_layers gds_layers_broken lef lef_broken

g1200-swap-masks: g1200-swap-views $(BUILD)/views/$(TOP).lef
	rm -rf $(addprefix $(G12_SWAP)/checks/,$(G12_SWAP_MASK_CHECKS))
	$(G12_SWAP_CHECK_MAKE) eco2-footprint eco2-footprint-fails eco2-gds-layers eco2-gds-layers-fails \
	    eco2-lef-same eco2-lef-same-fails

# ------------------------------------------------------------------------------
# Layout check
# ------------------------------------------------------------------------------

# The grade puts no spare to use
G12_SWAP_CHECK := $(G12_SWAP)/checks/layout
G12_SWAP_CHECK_BROKEN := $(G12_SWAP)/checks/layout_broken

g1200-swap-check: $(G12_SWAP_CHECK)/passed
g1200-swap-check-fails: $(G12_SWAP_CHECK_BROKEN)/failed

$(G12_SWAP_CHECK)/passed: $(G12_SWAP_PNR)/6_final.def scripts/check_layout.py flow/config.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/check_layout.py --def $< --config flow/config.tcl > $(@D)/check.log; \
	    status=$$?; cat $(@D)/check.log; exit $$status
	@touch $@

# A die one row taller must fail on the outline and on clk, which is then
# off the middle of the west edge, and on nothing else. An untouched spare
# gate listed as used must fail on that gate alone.
$(G12_SWAP_CHECK_BROKEN)/failed: $(G12_SWAP_PNR)/6_final.def scripts/check_layout.py flow/config.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 103950 ) ;/' $< > $(@D)/tall.def
	! python3 scripts/check_layout.py --def $(@D)/tall.def --config flow/config.tcl > $(@D)/tall.log
	grep -F 'FAIL  die is the frozen outline' $(@D)/tall.log
	grep -F 'FAIL  clk at the middle of the west edge' $(@D)/tall.log
	test "$$(grep -c '^FAIL  ' $(@D)/tall.log)" -eq 2
	rm $(@D)/tall.def
	awk '$$1 == "-" && $$2 ~ /^spare_[0-9]+_gate/ { print $$2; exit }' $< > $(@D)/listed.txt
	test -s $(@D)/listed.txt
	! python3 scripts/check_layout.py --def $< --config flow/config.tcl --used-spares $(@D)/listed.txt \
	    > $(@D)/listed.log
	grep -F "FAIL  used spares driven and driving a load  ($$(cat $(@D)/listed.txt)/Y drives nothing)" \
	    $(@D)/listed.log
	test "$$(grep -c '^FAIL  ' $(@D)/listed.log)" -eq 1
	@touch $@

# ------------------------------------------------------------------------------
# Equivalence with the grade's sources
# ------------------------------------------------------------------------------

g1200-swap-equivalence: $(G12_SWAP)/equivalence/passed

$(G12_SWAP)/equivalence/passed: EQ_DIR := $(G12_SWAP)/equivalence
$(G12_SWAP)/equivalence/passed: EQ_NETLIST := $(G12_SWAP_PNR)/6_final.v
$(G12_SWAP)/equivalence/passed: EQ_STAGES := $(G12)/synth/stages
$(G12_SWAP)/equivalence/passed: RTL_FILES := $(G12_RTL)
$(G12_SWAP)/equivalence/passed: $(G12_SWAP_PNR)/6_final.v $(G12)/synth/$(TOP).v $(EQ_INPUTS)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(eq_reference)
	$(eq_netlist)
	$(eq_job)
	$(eq_run)
	@touch $@

# ------------------------------------------------------------------------------
# Threshold maps
# ------------------------------------------------------------------------------

g1200-swap-picture: $(G12_SWAP)/$(TOP)_$(G12_NAME)_swap.png $(G12_SWAP)/$(TOP)_$(G12_NAME)_thresholds.png

$(G12_SWAP)/$(TOP)_$(G12_NAME)_swap.png: $(G12_SWAP_PNR)/6_final.def eco/eco2_picture.py
	$(call threshold_map,$<,$(G12_SWAP_REPORTS)/thresholds_full.png,$@)

$(G12_SWAP)/$(TOP)_$(G12_NAME)_thresholds.png: $(G12_SWAP_REPORTS)/swaps.tsv eco/eco2_picture.py
	$(call threshold_map,$(G12_PNR)/6_final.def,$(G12_SWAP_REPORTS)/thresholds_routed_full.png,$@)

# ------------------------------------------------------------------------------
# Leakage against release 1.1
# ------------------------------------------------------------------------------

g1200-swap-leakage: $(G12_SWAP)/leakage/leakage.txt $(G12_SWAP)/leakage/routed/leakage.txt

# Release 1.1's layout holds the cells of release 1.2, whose leakage the
# specification's target of 60% counts from. That target holds at 1.0 GHz
# alone, so the 1.2 GHz grade's ratio has none.
G12_LEAKAGE_OPTIONS := --no-target

$(G12_SWAP)/leakage/leakage_%.tsv: FUNC_SDC := $(G12_SDC)
$(G12_SWAP)/leakage/routed/leakage_%.tsv: FUNC_SDC := $(G12_SDC)
$(G12_SWAP)/leakage/leakage.txt: LEAKAGE_OPTIONS := --before $(RELEASE11_LEAKAGE)/leakage.json $(G12_LEAKAGE_OPTIONS)
$(G12_SWAP)/leakage/leakage.txt: $(RELEASE11_LEAKAGE)/leakage.json

$(eval $(call leakage_rules,$(G12_SWAP)/leakage,$(G12_SWAP_PNR)/6_final.odb,$(G12_SWAP_PNR)/6_final.def,,,$(G12_SWAP_PNR)/6_final.odb))

# The grade's routed layout before the swap
$(eval $(call leakage_rules,$(G12_SWAP)/leakage/routed,$(G12_PNR)/6_final.odb,$(G12_PNR)/6_final.def,,,))
