# ==============================================================================
# eco2_checks.mk : release 1.3 threshold-swap checks against 1.2
# ==============================================================================

TOP               ?= pensford_dpd
BUILD             ?= build
FLOW_HOME         ?= /opt/orfs/flow
GDS_PYTHON        ?= $(or $(PYTHON_EXE),python3)
ECO1              ?= $(BUILD)/eco1
ECO2              ?= $(BUILD)/eco2

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

ECO2_DEF_BEFORE   ?= $(ECO1)/pnr/6_final.def
ECO2_DEF          ?= $(ECO2)/pnr/6_final.def
ECO2_GDS_BEFORE   ?= $(ECO1)/pnr/6_final.gds
ECO2_GDS          ?= $(ECO2)/pnr/6_final.gds
ECO2_LEF_BEFORE   ?= $(BUILD)/views/$(TOP).lef
ECO2_LEF          ?= $(ECO2)/views/$(TOP).lef
ECO2_SPARES       ?= $(ECO1)/pnr/reports/spares_used.txt
ECO2_CELL_LEFS    ?= $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO2_LAYER_FILES  ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
                     $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO2_IMPLANTS     ?= SLVT LVT
ECO2_CHECKS       := $(ECO2)/checks
ECO2_SWAPPED      := $(ECO2_CHECKS)/footprint/swapped_cells.txt

# The 1.1 and 1.2 files are read but are no prerequisites, so that a check
# never starts an earlier flow again. The scripts fail where one is missing.

# $(call eco2_footprint,AFTER_DEF,DIR,LOG)
eco2_footprint = python3 scripts/check_footprint.py --before $(ECO2_DEF_BEFORE) --after $(1) \
                 --lef $(ECO2_CELL_LEFS) --report $(2)/swaps.txt --swapped $(2)/swapped_cells.txt \
                 > $(3) 2>&1

# $(call eco2_compare_gds,AFTER_GDS,REPORT,LOG)
eco2_compare_gds = $(GDS_PYTHON) scripts/compare_gds_layers.py --before $(ECO2_GDS_BEFORE) --after $(1) \
                   $(addprefix --layers ,$(ECO2_LAYER_FILES)) --allow $(ECO2_IMPLANTS) \
                   --same-counts --text-inside $(ECO2_SWAPPED) --report $(2) > $(3) 2>&1

# $(call eco2_gds_with_box,IN,OUT,LAYER,DATATYPE)
eco2_gds_with_box = $(GDS_PYTHON) -c 'import sys, klayout.db as db; \
                    layout = db.Layout(); layout.read(sys.argv[1]); \
                    layer = layout.layer(int(sys.argv[3]), int(sys.argv[4])); \
                    layout.top_cell().shapes(layer).insert(db.DBox(10.0, 0.3, 10.1, 0.8)); \
                    layout.write(sys.argv[2])' $(1) $(2) $(3) $(4)

# A copy of the first M1 shape of the layout laid on itself in the top cell
# leaves the merged M1 the same and adds one shape. A text STRAY on the M1
# pin layer lies in the south margin, where no cell is placed.
# $(call eco2_gds_with_faults,IN,OUT)
eco2_gds_with_faults = $(GDS_PYTHON) -c 'import sys, klayout.db as db; \
                       layout = db.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
                       m1 = layout.layer(19, 0); first = top.begin_shapes_rec(m1); \
                       top.shapes(m1).insert(first.shape().polygon.transformed(first.trans())); \
                       top.shapes(layout.layer(30, 0)).insert(db.DBox(10.0, 0.3, 10.1, 0.8)); \
                       top.shapes(layout.layer(19, 251)).insert(db.DText("STRAY", 10.05, 0.55)); \
                       layout.write(sys.argv[2])' $(1) $(2)

# $(call eco2_check_layout,SPARE_OPTION,LOG)
eco2_check_layout = python3 scripts/check_layout.py --def $(ECO2_DEF) --config flow/config.tcl \
                    $(1) > $(2) 2>&1

.PHONY: eco2-footprint eco2-footprint-fails eco2-gds-layers eco2-gds-layers-fails \
        eco2-lef-same eco2-lef-same-fails eco2-check eco2-check-fails

eco2-footprint: $(ECO2_CHECKS)/footprint/passed
eco2-footprint-fails: $(ECO2_CHECKS)/footprint_broken/failed
eco2-gds-layers: $(ECO2_CHECKS)/gds_layers/passed
eco2-gds-layers-fails: $(ECO2_CHECKS)/gds_layers_broken/failed
eco2-lef-same: $(ECO2_CHECKS)/lef/passed
eco2-lef-same-fails: $(ECO2_CHECKS)/lef_broken/failed
eco2-check: $(ECO2_CHECKS)/layout/passed
eco2-check-fails: $(ECO2_CHECKS)/layout_broken/failed

# ------------------------------------------------------------------------------
# Footprint
# ------------------------------------------------------------------------------

# swaps.txt, the swap counts by step, class and master, goes with the mask
# order. swapped_cells.txt gives the mask check the boxes of the swapped cells.
$(ECO2_CHECKS)/footprint/passed: $(ECO2_DEF) scripts/check_footprint.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco2_footprint,$(ECO2_DEF),$(@D),$(@D)/check.log); \
	    status=$$?; cat $(@D)/check.log; exit $$status
	@touch $@

# In a copy of the 1.2 DEF, the first INVx2_ASAP7_75t_L resized to
# INVx1_ASAP7_75t_R must fail alone, while the first AOI21x1_ASAP7_75t_L,
# swapped to its RVT twin in the same copy, passes. In a second copy, the
# first SDFHx1_ASAP7_75t_L moved east by one site must fail alone.
$(ECO2_CHECKS)/footprint_broken/failed: scripts/check_footprint.py
	@rm -rf $(@D) && mkdir -p $(@D)
	awk '$$1 == "-" && $$3 == "INVx2_ASAP7_75t_L" && !resized { $$3 = "INVx1_ASAP7_75t_R"; resized = $$2 } \
	    $$1 == "-" && $$3 == "AOI21x1_ASAP7_75t_L" && !swapped { $$3 = "AOI21x1_ASAP7_75t_R"; swapped = 1 } \
	    { print } END { print resized > "/dev/stderr"; exit !(resized && swapped) }' \
	    $(ECO2_DEF_BEFORE) > $(@D)/resized.def 2> $(@D)/resized.txt
	! $(call eco2_footprint,$(@D)/resized.def,$(@D),$(@D)/resized.log)
	grep -F "FAIL  $$(cat $(@D)/resized.txt) resized: INVx2_ASAP7_75t_L to INVx1_ASAP7_75t_R" \
	    $(@D)/resized.log
	test "$$(grep -c '^FAIL  ' $(@D)/resized.log)" -eq 1
	grep -q '^AOI21x1_ASAP7_75t_L  *AOI21x1_ASAP7_75t_R  *1$$' $(@D)/swaps.txt
	rm $(@D)/resized.def
	awk '$$1 == "-" && $$3 == "SDFHx1_ASAP7_75t_L" && !moved { \
	        for (field = 4; field < NF; field++) if ($$field == "PLACED") { $$(field + 2) += 54; moved = $$2 } } \
	    { print } END { print moved > "/dev/stderr"; exit !moved }' \
	    $(ECO2_DEF_BEFORE) > $(@D)/moved.def 2> $(@D)/moved.txt
	! $(call eco2_footprint,$(@D)/moved.def,$(@D),$(@D)/moved.log)
	grep -F "FAIL  $$(cat $(@D)/moved.txt) moved: PLACED" $(@D)/moved.log
	test "$$(grep -c '^FAIL  ' $(@D)/moved.log)" -eq 1
	rm $(@D)/moved.def
	@touch $@

# ------------------------------------------------------------------------------
# Mask layers
# ------------------------------------------------------------------------------

# Only the SLVT (97/0) and LVT (98/0) implants may change. The RVT layouts of
# some kit cells carry fewer M1 pin texts than their LVT and SLVT twins, so
# text differences inside swapped cells are listed as a note and do not fail.
# changed_layers.txt goes with the mask order.
$(ECO2_CHECKS)/gds_layers/passed: $(ECO2_GDS) $(ECO2_CHECKS)/footprint/passed scripts/compare_gds_layers.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco2_compare_gds,$(ECO2_GDS),$(@D)/changed_layers.txt,$(@D)/compare.log); \
	    status=$$?; cat $(@D)/compare.log; exit $$status
	@touch $@

# In a copy of the 1.3 GDS, a box on M3, a second copy of an M1 shape and a
# text outside the cells must each fail on its own layer and on no other. A
# box on the SLVT implant must pass, with one SLVT shape more than the 1.3 GDS.
$(ECO2_CHECKS)/gds_layers_broken/failed: $(ECO2_GDS) $(ECO2_CHECKS)/footprint/passed scripts/compare_gds_layers.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco2_gds_with_faults,$(ECO2_GDS),$(@D)/faults.gds)
	! $(call eco2_compare_gds,$(@D)/faults.gds,$(@D)/faults_changed.txt,$(@D)/faults.log)
	grep -F 'FAIL  30/0 M3 drawing changed, outside $(ECO2_IMPLANTS)  (XOR 0.0500 um2, shapes' $(@D)/faults.log
	grep 'FAIL  19/0 M1 drawing changed, outside $(ECO2_IMPLANTS)  (shapes [0-9]* to [0-9]*)$$' $(@D)/faults.log
	grep -F 'FAIL  19/251 M1 pin changed, outside $(ECO2_IMPLANTS)  (1 texts differ outside the swapped cells, first +STRAY at (40200, 2200))' \
	    $(@D)/faults.log
	test "$$(grep -c '^FAIL  ' $(@D)/faults.log)" -eq 3
	rm $(@D)/faults.gds
	$(call eco2_gds_with_box,$(ECO2_GDS),$(@D)/slvt_box.gds,97,0)
	$(call eco2_compare_gds,$(@D)/slvt_box.gds,$(@D)/slvt_changed.txt,$(@D)/slvt.log)
	grep 'PASS  changed layers within $(ECO2_IMPLANTS): .*SLVT drawing' $(@D)/slvt.log
	grep '^97/0  SLVT drawing  XOR' $(@D)/slvt_changed.txt
	test "$$(awk '$$1 == "97/0" { print $$5 }' $(@D)/slvt.log)" \
	    -eq "$$(( $$(awk '$$1 == "97/0" { print $$5 }' $(@D)/faults.log) + 1 ))"
	rm $(@D)/slvt_box.gds
	@touch $@

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# The top keeps the 1.1 abstract
$(ECO2_CHECKS)/lef/passed: $(ECO2_LEF) scripts/compare_lef.py
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/compare_lef.py --before $(ECO2_LEF_BEFORE) --after $(ECO2_LEF) > $(@D)/compare.log; \
	    status=$$?; cat $(@D)/compare.log; exit $$status
	@touch $@

# fwd_out_tdata[5] moved north by 0.48 um must fail on that one line
$(ECO2_CHECKS)/lef_broken/failed: scripts/compare_lef.py
	@rm -rf $(@D) && mkdir -p $(@D)
	awk -v CONVFMT=%.4f '$$1 == "PIN" { inside = ($$2 == "fwd_out_tdata[5]") } \
	    inside && $$1 == "RECT" { $$3 += 0.48; $$5 += 0.48; moved++ } \
	    { print } END { exit (moved != 1) }' $(ECO2_LEF_BEFORE) > $(@D)/moved_pin.lef
	! python3 scripts/compare_lef.py --before $(ECO2_LEF_BEFORE) --after $(@D)/moved_pin.lef \
	    > $(@D)/compare.log
	grep -F 'FAIL  abstracts differ outside comment lines (-1 +1)' $(@D)/compare.log
	@touch $@

# ------------------------------------------------------------------------------
# Layout check
# ------------------------------------------------------------------------------

# The swap puts no further spare to use, so the 1.2 list holds
$(ECO2_CHECKS)/layout/passed: $(ECO2_DEF) scripts/check_layout.py flow/config.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco2_check_layout,--used-spares $(ECO2_SPARES),$(@D)/check.log); \
	    status=$$?; cat $(@D)/check.log; exit $$status
	@touch $@

# Without the list, the used spares must fail on their untied inputs and on
# the chain that passes through a spare flop, and on nothing else. With the
# list and one untouched spare gate added, that gate must fail alone.
$(ECO2_CHECKS)/layout_broken/failed: $(ECO2_DEF) scripts/check_layout.py flow/config.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	! $(call eco2_check_layout,,$(@D)/no_list.log)
	grep -F 'FAIL  spare inputs tied low' $(@D)/no_list.log
	grep 'FAIL  sixteen chains from scan_in to scan_out .* through unlisted spare spare_' $(@D)/no_list.log
	test "$$(grep -c '^FAIL  ' $(@D)/no_list.log)" -eq 2
	awk 'NR == FNR { sub(/#.*/, ""); if (NF) used[$$1] = 1; next } \
	    $$1 == "-" && $$2 ~ /^spare_[0-9]+_gate/ && !($$2 in used) { print $$2; exit }' \
	    $(ECO2_SPARES) $(ECO2_DEF) > $(@D)/untouched.txt
	test -s $(@D)/untouched.txt
	{ cat $(ECO2_SPARES); echo; cat $(@D)/untouched.txt; } > $(@D)/wrong_list.txt
	! $(call eco2_check_layout,--used-spares $(@D)/wrong_list.txt,$(@D)/wrong_list.log)
	grep -F "FAIL  used spares driven and driving a load  ($$(cat $(@D)/untouched.txt)/Y drives nothing)" \
	    $(@D)/wrong_list.log
	test "$$(grep -c '^FAIL  ' $(@D)/wrong_list.log)" -eq 1
	@touch $@
