# ==============================================================================
# eco3.mk : release 1.5 synchronizer stages in LVT on the 1.3 layout
# ==============================================================================

ECO3          := $(BUILD)/eco3
ECO3_PNR      := $(ECO3)/pnr
ECO3_REPORTS  := $(ECO3_PNR)/reports
ECO3_CHECKS   := $(ECO3)/checks
ECO3_START    := $(ECO2_PNR)/6_final.odb
ECO3_START_DEF := $(ECO2_PNR)/6_final.def
ECO3_SIGNOFF  := $(ECO3)/signoff-parasitics
ECO3_SPEF      = $(ECO3_SIGNOFF)/parasitics/$(1).spef
ECO3_FLOORS   := $(ECO3)/floors

# Guards in ps. Setup and recovery at SS in the functional mode keep release
# 1.3's own guard, and 0 elsewhere. Hold and removal keep the 1.3 layout's
# own worst figure in each mode and corner ("start"), from the floor session.
ECO3_SETUP_GUARD := 20.0
ECO3_SETUP_OTHER := 0.0
ECO3_HOLD_GUARD  := start
ECO3_SYNC_VT     := L
ECO3_VIEWS       := func_SS func_TT func_FF shift_SS shift_TT shift_FF

# Port registers within 5% of the clk period of the mean arrival
ECO3_PORT_LIMIT  := 50.0

.PHONY: eco3 eco3-all signoff-eco3 eco3-ci eco3-parasitics eco3-floors eco3-swap eco3-swap-fails eco3-layout eco3-views \
        eco3-timing eco3-masks eco3-implants eco3-check eco3-check-fails eco3-equivalence eco3-leakage eco3-vt \
        eco3-ports eco3-ports-fails eco3-sync eco3-sync-fails eco3-picture

eco3: eco3-layout eco3-views eco3-timing eco3-equivalence eco3-leakage eco3-vt eco3-ports eco3-sync \
      eco3-picture

eco3-all: eco3 eco3-swap-fails eco3-masks eco3-implants eco3-check eco3-check-fails eco3-ports-fails eco3-sync-fails

# Release 1.5's sign-off alone, with release 1.1's abstract and release 1.3's
# layout and leakage
signoff-eco3: all views eco2-leakage eco3-all
	$(call signoff_config,$(TOP)_eco3)

# The lock and design checks of release 1.5's configuration, for continuous
# integration
eco3-ci: $(ECO1_SRC)/design.json
	$(SIGNOFF) run signoff/$(TOP)_eco3.toml -j $(THREADS) --only lock,design \
	    --out $(ECO3)/signoff-ci

# ------------------------------------------------------------------------------
# Sign-off parasitics of the 1.3 layout
# ------------------------------------------------------------------------------

eco3-parasitics: $(call ECO3_SPEF,SS)

$(call ECO3_SPEF,SS): $(ECO2_PNR)/6_final.def $(ECO2_PNR)/6_final.gds signoff/$(TOP)_eco2.toml
	@mkdir -p $(ECO3)
	$(SIGNOFF) run signoff/$(TOP)_eco2.toml -j $(THREADS) --only parasitics --out $(ECO3_SIGNOFF) \
	    > $(ECO3)/signoff-parasitics.log 2>&1; status=$$?; tail -n 3 $(ECO3)/signoff-parasitics.log; \
	    exit $$status
	test -s $(call ECO3_SPEF,TT) && test -s $(call ECO3_SPEF,FF)

# ------------------------------------------------------------------------------
# Timing check, one mode and corner a session
# ------------------------------------------------------------------------------

# The check reads the 1.3 layout as DEF in the stand-in timer, which times
# the port budgets' reference pins as sign-off does (tools/)
# $(call eco3_check,SWAPS,MODE,CORNER,REPORT)
eco3_check = ECO_START_DEF=$(ECO3_START_DEF) ECO_SPEF=$(call ECO3_SPEF,$(3)) ECO_TWINS=$(ECO2_TWINS) \
             ECO_SWAPS=$(1) ECO_MODE=$(2) ECO_MODE_SDC=$$(test $(2) = func && echo $(FUNC_SDC) || echo $(SHIFT_SDC)) \
             ECO_CORNER=$(3) ECO_CHECK=$(4) ECO_FLOORS=$(ECO3_FLOORS)/check.txt \
             ECO_SETUP_GUARD=$$(test $(2)_$(3) = func_SS && echo $(ECO3_SETUP_GUARD) || echo $(ECO3_SETUP_OTHER)) \
             ECO_HOLD_GUARD=$(ECO3_HOLD_GUARD) ECO_SYNC_VT=$(ECO3_SYNC_VT) \
             $(call timing_step,eco/eco3_timing.tcl,$(basename $(4)).log)

ECO3_SWAP_HEADER := \# instance	master before	master after	steps	class

STAMP_eco3_swap := $(ECO3_START_DEF) $(call ECO3_SPEF,SS) $(ECO2_TWINS) $(SDC_FILES) $(SHIFT_SDC) \
                   flow/config.tcl flow/corners.tcl eco/eco2_twins.tcl eco/eco3_timing.tcl

$(STAMPS)/eco3_swap.sum: $(ECO3_START_DEF) $(call ECO3_SPEF,SS)

# The 1.3 layout timed in every mode and corner with report-only guards. Its
# hold and removal figures are the floors, and it lists the stages.
eco3-floors: $(ECO3_FLOORS)/check.txt

$(ECO3_FLOORS)/check.txt: ECO3_SETUP_GUARD := -1000
$(ECO3_FLOORS)/check.txt: ECO3_SETUP_OTHER := -1000
$(ECO3_FLOORS)/check.txt: ECO3_HOLD_GUARD  := -1000
$(ECO3_FLOORS)/check.txt: ECO3_SYNC_VT     :=
$(ECO3_FLOORS)/check.txt: $(STAMPS)/eco3_swap.sum
	@rm -rf $(@D) && mkdir -p $(@D)
	echo '$(ECO3_SWAP_HEADER)' > $(@D)/no_swaps.tsv
	for view in $(ECO3_VIEWS); do \
	    mode=$${view%_*}; corner=$${view#*_}; \
	    ECO_SYNC_LIST=$(@D)/synchronizers.txt \
	        $(call eco3_check,$(@D)/no_swaps.tsv,$${mode},$${corner},$(@D)/check_$$view.txt) || exit 1; \
	done
	test "$$(grep -c . $(@D)/synchronizers.txt)" -eq 16
	cat $(foreach view,$(ECO3_VIEWS),$(@D)/check_$(view).txt) > $@.new
	! grep -q '^FAIL' $@.new
	mv $@.new $@
	cat $@

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Every stage off LVT takes its LVT twin from the fixed map
$(ECO3_REPORTS)/swaps_1.tsv: $(ECO3_FLOORS)/check.txt $(ECO2_TWINS)
	@mkdir -p $(@D)
	echo '$(ECO3_SWAP_HEADER)' > $@.new
	awk -F '\t' 'NR == FNR { if ($$1 !~ /^(#|slvt)/) { for (column = 1; column <= 3; column++) lvt[$$column] = $$2 }; next } \
	    !($$2 in lvt) { print "eco3: no twin of " $$2 > "/dev/stderr"; exit 1 } \
	    lvt[$$2] != $$2 { print $$1 "\t" $$2 "\t" lvt[$$2] "\t1\tsynchronizer" }' \
	    $(ECO2_TWINS) $(ECO3_FLOORS)/synchronizers.txt >> $@.new
	mv $@.new $@

# A round times the swaps in every mode and corner. A shift hop from a
# swapped stage under the hold floor sends its capturing flop back to its
# release 1.2 master in the next round. Any other miss stops the ECO.
eco3-swap: $(ECO3_REPORTS)/swaps.tsv

$(ECO3_REPORTS)/swaps.tsv: $(ECO3_REPORTS)/swaps_1.tsv
	rm -f $(ECO3_REPORTS)/swaps_2.tsv $(ECO3_REPORTS)/check*
	for round in 1 2; do \
	    for view in $(ECO3_VIEWS); do \
	        mode=$${view%_*}; corner=$${view#*_}; \
	        $(call eco3_check,$(ECO3_REPORTS)/swaps_$$round.tsv,$${mode},$${corner},$(ECO3_REPORTS)/check_$${round}_$$view.txt) \
	            || exit 1; \
	    done; \
	    cat $(foreach view,$(ECO3_VIEWS),$(ECO3_REPORTS)/check_$${round}_$(view).txt) > $(ECO3_REPORTS)/check_$$round.txt; \
	    cat $(ECO3_REPORTS)/check_$$round.txt; \
	    if ! grep -q '^FAIL' $(ECO3_REPORTS)/check_$$round.txt; then \
	        cp $(ECO3_REPORTS)/swaps_$$round.tsv $@; cp $(ECO3_REPORTS)/check_$$round.txt $(ECO3_REPORTS)/check.txt; \
	        echo "eco3: stages before and after"; cut -f 1-3 $@; exit 0; \
	    fi; \
	    if grep -q '^\(stop\|synchronizer\|electrical\) ' $(ECO3_REPORTS)/check_$$round.txt || \
	       ! grep -q '^restore ' $(ECO3_REPORTS)/check_$$round.txt || test $$round -eq 2; then \
	        echo "eco3: a miss that no restore mends, see $(ECO3_REPORTS)/check_$$round.txt"; exit 1; \
	    fi; \
	    awk '$$1 == "restore" { print $$2 }' $(ECO3_REPORTS)/check_$$round.txt | sort -u > $(ECO3_REPORTS)/restore.txt; \
	    { cat $(ECO3_REPORTS)/swaps_$$round.tsv; \
	      python3 eco/eco3_restore.py --names $(ECO3_REPORTS)/restore.txt --before $(ECO1_PNR)/6_final.def \
	          --after $(ECO2_PNR)/6_final.def; } > $(ECO3_REPORTS)/swaps_2.tsv || exit 1; \
	done

# The guard must fail on a list that leaves u_core_reset_sync's first stage
# in RVT, and setup at SS with a guard of +30 ps must stop with its paths
eco3-swap-fails: $(ECO3_CHECKS)/swap_broken/failed

$(ECO3_CHECKS)/swap_broken/failed: ECO3_SETUP_GUARD := 30.0
$(ECO3_CHECKS)/swap_broken/failed: $(ECO3_REPORTS)/swaps.tsv eco/eco3_timing.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	grep -v '^u_core_reset_sync\.meta' $< > $(@D)/one_rvt.tsv
	test "$$(grep -vc '^#' $(@D)/one_rvt.tsv)" -eq "$$(( $$(grep -vc '^#' $<) - 1 ))"
	$(call eco3_check,$(@D)/one_rvt.tsv,func,TT,$(@D)/check_one_rvt.txt)
	cat $(@D)/check_one_rvt.txt
	grep -q '^FAIL  func TT' $(@D)/check_one_rvt.txt
	grep -q 'synchronizer faults *1 stages off L' $(@D)/check_one_rvt.txt
	grep -q '^synchronizer u_core_reset_sync\.meta.* DFFASRHQNx1_ASAP7_75t_R$$' $(@D)/check_one_rvt.txt
	$(call eco3_check,$<,func,SS,$(@D)/check_setup.txt)
	grep -v '^stop ' $(@D)/check_setup.txt
	grep -q '^FAIL  func SS' $(@D)/check_setup.txt
	grep -q 'setup below guard .* [1-9][0-9]* not restorable' $(@D)/check_setup.txt
	grep -q '^stop ' $(@D)/check_setup.txt
	@touch $@

# ------------------------------------------------------------------------------
# New database and its views
# ------------------------------------------------------------------------------

STAMP_eco3_finish := $(ECO3_START) $(ECO3_REPORTS)/swaps.tsv $(ECO2_TWINS) flow/config.tcl \
                     eco/eco2_twins.tcl eco/eco2_finish.tcl

$(STAMPS)/eco3_finish.sum: $(ECO3_REPORTS)/swaps.tsv

eco3-layout: $(ECO3_PNR)/6_final.gds $(ECO3_REPORTS)/stages.txt

$(ECO3_PNR)/6_final.odb: $(STAMPS)/eco3_finish.sum
	@mkdir -p $(ECO3_PNR)/logs
	rm -f $(ECO3_PNR)/reports/clock_6_final_* $(ECO3_PNR)/reports/slack_6_final_*
	PNR_DIR=$(ECO3_PNR) ECO_START_DB=$(ECO3_START) ECO_TWINS=$(ECO2_TWINS) \
	ECO_SWAPS=$(ECO3_REPORTS)/swaps.tsv \
	    $(call route_step,eco/eco2_finish.tcl,$(ECO3_PNR)/logs/eco3_finish.log)

$(ECO3_PNR)/6_final.def $(ECO3_PNR)/6_final.v $(ECO3_PNR)/6_final.spef: $(ECO3_PNR)/6_final.odb

$(ECO3_PNR)/6_final.gds: $(ECO3_PNR)/6_final.def
	$(ECO3_MAKE) gds

# Each stage with its master in the 1.3 layout and in the new one; every
# stage must be LVT
$(ECO3_REPORTS)/stages.txt: $(ECO3_PNR)/6_final.def $(ECO3_FLOORS)/check.txt
	awk 'NR == FNR { before[$$1] = $$2; next } $$1 == "-" && ($$2 in before) { print $$2 "\t" before[$$2] "\t" $$3 }' \
	    $(ECO3_FLOORS)/synchronizers.txt $< > $@.new
	cat $@.new
	test "$$(grep -c . $@.new)" -eq 16
	! awk -F '\t' '$$3 !~ /_ASAP7_75t_L$$/' $@.new | grep .
	mv $@.new $@

# The swap leaves the chains of release 1.2 as they are
$(ECO3_REPORTS)/scan_chains.txt: $(ECO3_REPORTS)/swaps.tsv $(ECO1_REPORTS)/scan_chains.txt
	cp $(ECO1_REPORTS)/scan_chains.txt $@

ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3) RTL_FILES="$(ECO1_RTL)" \
            RESET_TB=$(ECO1_SRC)/tests/reset/reset_tb.sv SCAN_TB=$(ECO1_SRC)/tests/scan/scan_flush_tb.sv \
            $(foreach file,odb def v spef,-o $(ECO3_PNR)/6_final.$(file))

eco3-views: $(ECO3_PNR)/6_final.gds $(ECO3_REPORTS)/scan_chains.txt $(ECO1_RTL)
	$(ECO3_MAKE) views handoff-checks array-check array-check-fails routed-picture

eco3-timing: $(ECO3_PNR)/6_final.odb
	$(ECO3_MAKE) clocks slack

# ------------------------------------------------------------------------------
# Footprint, masks, abstract and layout check against release 1.3
# ------------------------------------------------------------------------------

# The release 1.3 checks with the 1.3 layout as the one before. The implant
# changes must also lie inside the swapped cells.
ECO3_CHECK_MAKE = $(ECO3_MAKE) ECO2=$(ECO3) ECO2_DEF_BEFORE=$(ECO2_PNR)/6_final.def \
                  ECO2_GDS_BEFORE=$(ECO2_PNR)/6_final.gds ECO2_LEF_BEFORE=$(BUILD)/views/$(TOP).lef \
                  ECO2_SPARES=$(ECO1_PNR)/reports/spares_used.txt \
                  -o $(ECO3_REPORTS)/scan_chains.txt -o $(ECO3_PNR)/6_final.gds

ECO3_MASK_CHECKS := footprint footprint_broken gds_layers gds_layers_broken lef lef_broken

eco3-masks: eco3-views $(BUILD)/views/$(TOP).lef
	rm -rf $(addprefix $(ECO3_CHECKS)/,$(ECO3_MASK_CHECKS))
	$(ECO3_CHECK_MAKE) eco2-footprint eco2-footprint-fails eco2-gds-layers eco2-gds-layers-fails \
	    eco2-lef-same eco2-lef-same-fails

# The swapped cells' boxes come from the footprint check
eco3-implants: $(ECO3_CHECKS)/implants/passed $(ECO3_CHECKS)/implants_broken/failed

# $(call eco3_implants,AFTER_GDS,LOG)
eco3_implants = $(GDS_PYTHON) scripts/check_implant_boxes.py --before $(ECO2_PNR)/6_final.gds --after $(1) \
                --cells $(ECO3_CHECKS)/footprint/swapped_cells.txt --layers 97/0 98/0 > $(2) 2>&1

$(ECO3_CHECKS)/implants/passed: $(ECO3_PNR)/6_final.gds scripts/check_implant_boxes.py | eco3-masks
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco3_implants,$<,$(@D)/check.log); status=$$?; cat $(@D)/check.log; exit $$status
	@touch $@

# A box on the LVT implant in the south margin, outside every cell, must fail
$(ECO3_CHECKS)/implants_broken/failed: $(ECO3_PNR)/6_final.gds scripts/check_implant_boxes.py | eco3-masks
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco2_gds_with_box,$<,$(@D)/lvt_box.gds,98,0)
	! $(call eco3_implants,$(@D)/lvt_box.gds,$(@D)/check.log)
	cat $(@D)/check.log
	grep -q '^FAIL  98/0 changed outside the swapped cells' $(@D)/check.log
	rm $(@D)/lvt_box.gds
	@touch $@

eco3-check: eco3-views
	rm -rf $(ECO3_CHECKS)/layout
	$(ECO3_CHECK_MAKE) eco2-check

eco3-check-fails: eco3-views
	rm -rf $(ECO3_CHECKS)/layout_broken
	$(ECO3_CHECK_MAKE) eco2-check-fails

# ------------------------------------------------------------------------------
# Equivalence with the release 1.2 RTL
# ------------------------------------------------------------------------------

eco3-equivalence: $(ECO3)/equivalence/passed

# As for releases 1.2 and 1.3, the flag's spare flop takes the register's
# name in the job's copy of the netlist
$(ECO3)/equivalence/passed: EQ_DIR := $(ECO3)/equivalence
$(ECO3)/equivalence/passed: EQ_NETLIST := $(ECO3_PNR)/6_final.v
$(ECO3)/equivalence/passed: EQ_STAGES := $(ECO1)/synth/stages
$(ECO3)/equivalence/passed: RTL_FILES := $(ECO1_RTL)
$(ECO3)/equivalence/passed: $(ECO3_PNR)/6_final.v $(ECO1)/synth/$(TOP).v $(EQ_INPUTS)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(eq_reference)
	$(eq_netlist)
	grep -q '^ *SDFHx1_ASAP7_75t_[LRS]*L* spare_10_flop0 ' $(EQ_DIR)/in/netlist.v
	sed -i 's/ spare_10_flop0 / \\u_regs.out_clip$$_SDFFE_PP0P_  /' $(EQ_DIR)/in/netlist.v
	$(eq_job)
	$(eq_run)
	@touch $@

# ------------------------------------------------------------------------------
# Leakage, thresholds and the picture
# ------------------------------------------------------------------------------

# Against release 1.3, and against release 1.2 with release 1.3's target
eco3-leakage: $(ECO3)/leakage/leakage.txt $(ECO3)/leakage/target/leakage.txt

$(ECO3)/leakage/leakage.txt: LEAKAGE_OPTIONS := --no-target

$(eval $(call leakage_rules,$(ECO3)/leakage,$(ECO3_PNR)/6_final.odb,$(ECO3_PNR)/6_final.def,$(ECO1)/pnr/reports/spares_used.txt,$(ECO2)/leakage/after/leakage.json,$(ECO3_PNR)/6_final.odb))
$(eval $(call leakage_rules,$(ECO3)/leakage/target,$(ECO3_PNR)/6_final.odb,$(ECO3_PNR)/6_final.def,$(ECO1)/pnr/reports/spares_used.txt,$(LEAKAGE_BEFORE)/leakage.json,$(ECO3_PNR)/6_final.odb))

eco3-vt: $(ECO3_REPORTS)/vt_swap.txt

$(ECO3_REPORTS)/vt_swap.txt: $(ECO3_PNR)/6_final.odb flow/vt_report.tcl eco/eco3_vt.tcl
	PNR_DIR=$(ECO3_PNR) $(call route_step,eco/eco3_vt.tcl,$(ECO3_PNR)/logs/vt_swap.log)
	cat $@

eco3-picture: $(ECO3)/$(TOP)_eco3.png

$(ECO3)/$(TOP)_eco3.png: $(ECO3_PNR)/6_final.def eco/eco2_picture.py
	$(call threshold_map,$<,$(ECO3_REPORTS)/thresholds_full.png,$@)

# ------------------------------------------------------------------------------
# Port registers and synchronizer MTBF
# ------------------------------------------------------------------------------

# $(call eco3_ports,LIMIT,DIR)
eco3_ports = PNR_DIR=$(ECO3_PNR) FUNC_SDC=$(FUNC_SDC) PORT_DB=$(ECO3_PNR)/6_final.odb \
             PORT_SPEF=$(ECO3_PNR)/6_final.spef PORT_LIMIT=$(1) PORT_REPORT=$(2)/port_registers.txt \
             $(call route_step,scripts/port_registers.tcl,$(2)/port_registers.log)

eco3-ports: $(ECO3_PNR)/6_final.odb scripts/port_registers.tcl
	@mkdir -p $(ECO3)/ports
	$(call eco3_ports,$(ECO3_PORT_LIMIT),$(ECO3)/ports)
	cat $(ECO3)/ports/port_registers.txt

# A limit of 2 ps, under the layout's worst offset, must stop the check
eco3-ports-fails: $(ECO3_PNR)/6_final.odb scripts/port_registers.tcl
	@rm -rf $(ECO3)/ports/broken && mkdir -p $(ECO3)/ports/broken
	! $(call eco3_ports,2.00,$(ECO3)/ports/broken)
	grep -q '^FAIL  .* off the mean$$' $(ECO3)/ports/broken/port_registers.txt

# The column must meet the specification's MTBF at SS
ECO3_SYNC := $(ECO3)/sync

eco3-sync: $(ECO3_SYNC)/sync_mtbf.txt

$(ECO3_SYNC)/sync_mtbf.txt: $(ECO3_PNR)/6_final.odb scripts/sync_timing.tcl scripts/sync_mtbf.py $(MTBF_MEASURED)
	$(call sync_settle,$(ECO3_PNR)/6_final.odb,$(ECO3_PNR)/6_final.spef,$(FUNC_SDC),$(ECO3_PNR),$(@D))
	python3 scripts/sync_mtbf.py --timing $(@D)/sync_timing.tsv --metastability $(MTBF_MEASURED) \
	    --layout release_1.5 --enforce --out $@.new
	mv $@.new $@
	cat $@

# Each stop of the report on its bad input: release 1.3's own table under
# the requirement, a table without its TT rows, a synchronizer without an
# event rate, and a first stage whose master has no measured tau
ECO3_SYNC_BROKEN := $(ECO3_CHECKS)/sync_broken
eco3_sync_report = python3 scripts/sync_mtbf.py --timing $(1) --metastability $(MTBF_MEASURED) \
                   --layout $(2) --enforce --out $(ECO3_SYNC_BROKEN)/$(2).txt > $(ECO3_SYNC_BROKEN)/$(2).log 2>&1

eco3-sync-fails: $(ECO3_SYNC_BROKEN)/failed

$(ECO3_SYNC_BROKEN)/failed: $(ECO3_SYNC)/sync_mtbf.txt $(MTBF)/release_1.3/sync_mtbf.txt scripts/sync_mtbf.py
	@rm -rf $(@D) && mkdir -p $(@D)
	! $(call eco3_sync_report,$(MTBF)/release_1.3/sync_timing.tsv,release_1.3)
	grep -q '^FAIL  SS  column MTBF' $(@D)/release_1.3.txt
	grep -q 'misses 1000 years at SS' $(@D)/release_1.3.log
	awk -F '\t' '$$8 != "TT"' $(ECO3_SYNC)/sync_timing.tsv > $(@D)/no_tt.tsv
	! $(call eco3_sync_report,$(@D)/no_tt.tsv,no_tt)
	grep -q 'no settling time of .* at TT' $(@D)/no_tt.log
	awk -F '\t' 'BEGIN { OFS = "\t" } { print } NR == 2 { $$1 = "u_spare_sync"; print }' \
	    $(ECO3_SYNC)/sync_timing.tsv > $(@D)/no_rate.tsv
	! $(call eco3_sync_report,$(@D)/no_rate.tsv,no_rate)
	grep -q 'no event rate for u_spare_sync' $(@D)/no_rate.log
	awk -F '\t' 'BEGIN { OFS = "\t" } $$1 == "u_apb.u_cdc.u_req_sync" { $$5 = "SDFHx2_ASAP7_75t_L" } { print }' \
	    $(ECO3_SYNC)/sync_timing.tsv > $(@D)/no_tau.tsv
	! $(call eco3_sync_report,$(@D)/no_tau.tsv,no_tau)
	grep -q 'no measured tau of SDFHx2_ASAP7_75t_L' $(@D)/no_tau.log
	@touch $@

# The release 1.5 layout in the MTBF report of every layout
$(MTBF)/release_1.5/sync_mtbf.txt: MTBF_PNR := $(ECO3_PNR)
$(MTBF)/release_1.5/sync_mtbf.txt: | $(ECO3_PNR)/6_final.odb
