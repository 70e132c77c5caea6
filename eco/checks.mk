# ==============================================================================
# checks.mk : release 1.2 layout checks against release 1.1
# ==============================================================================

TOP               ?= pensford_dpd
BUILD             ?= build
PNR               ?= $(BUILD)/pnr
FLOW_HOME         ?= /opt/orfs/flow
GDS_PYTHON        ?= $(or $(PYTHON_EXE),python3)
ECO1              ?= $(BUILD)/eco1

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

ECO1_GDS_BEFORE   ?= $(PNR)/6_final.gds
ECO1_GDS          ?= $(ECO1)/pnr/6_final.gds
ECO1_LEF_BEFORE   ?= $(BUILD)/views/$(TOP).lef
ECO1_LEF          ?= $(ECO1)/views/$(TOP).lef
ECO1_DEF          ?= $(ECO1)/pnr/6_final.def
ECO1_SPARES       ?= $(ECO1)/pnr/reports/spares_used.txt
ECO1_LAYER_FILES  ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
                     $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
ECO1_METAL_LAYERS ?= M2 M3 M4 M5 V1 V2 V3 V4
ECO1_CHECKS       := $(ECO1)/checks

# The 1.1 files are read but are no prerequisites, so that a check never
# starts the 1.1 flow again. The scripts fail where one is missing.

# $(call compare_gds,BEFORE,AFTER,REPORT,LOG)
compare_gds = $(GDS_PYTHON) scripts/compare_gds_layers.py --before $(1) --after $(2) \
              $(addprefix --layers ,$(ECO1_LAYER_FILES)) --allow $(ECO1_METAL_LAYERS) \
              --report $(3) > $(4) 2>&1

# $(call gds_with_box,IN,OUT,LAYER,DATATYPE)
gds_with_box = $(GDS_PYTHON) -c 'import sys, klayout.db as db; \
               layout = db.Layout(); layout.read(sys.argv[1]); \
               layer = layout.layer(int(sys.argv[3]), int(sys.argv[4])); \
               layout.top_cell().shapes(layer).insert(db.DBox(10.0, 0.3, 10.1, 0.8)); \
               layout.write(sys.argv[2])' $(1) $(2) $(3) $(4)

# $(call check_eco_layout,SPARE_OPTION,LOG)
check_eco_layout = python3 scripts/check_layout.py --def $(ECO1_DEF) --config flow/config.tcl \
                   $(1) > $(2) 2>&1

.PHONY: eco1-gds-layers eco1-gds-layers-fails eco1-lef-same eco1-lef-same-fails \
        eco1-check eco1-check-fails

eco1-gds-layers: $(ECO1_CHECKS)/gds_layers/passed
eco1-gds-layers-fails: $(ECO1_CHECKS)/gds_layers_broken/failed
eco1-lef-same: $(ECO1_CHECKS)/lef/passed
eco1-lef-same-fails: $(ECO1_CHECKS)/lef_broken/failed
eco1-check: $(ECO1_CHECKS)/layout/passed
eco1-check-fails: $(ECO1_CHECKS)/layout_broken/failed

# ------------------------------------------------------------------------------
# Mask layers
# ------------------------------------------------------------------------------

# Only M2 to M5 and V1 to V4 may change. changed_layers.txt goes with the
# mask order.
$(ECO1_CHECKS)/gds_layers/passed: $(ECO1_GDS) scripts/compare_gds_layers.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call compare_gds,$(ECO1_GDS_BEFORE),$(ECO1_GDS),$(@D)/changed_layers.txt,$(@D)/compare.log); \
	    status=$$?; cat $(@D)/compare.log; exit $$status
	@touch $@

# A box of 0.1 x 0.5 um near the south edge, clear of the wiring, on M6
# (60/0) must fail on that layer alone. The same box on M3 (30/0) must pass
# and be listed, so the failure comes from the layer and not from the copy.
$(ECO1_CHECKS)/gds_layers_broken/failed: scripts/compare_gds_layers.py
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call gds_with_box,$(ECO1_GDS_BEFORE),$(@D)/m6_box.gds,60,0)
	! $(call compare_gds,$(ECO1_GDS_BEFORE),$(@D)/m6_box.gds,$(@D)/m6_changed.txt,$(@D)/m6.log)
	grep -F 'FAIL  60/0 M6 drawing changed' $(@D)/m6.log
	test "$$(grep -c '^FAIL  ' $(@D)/m6.log)" -eq 1
	grep '^60/0  M6 drawing ' $(@D)/m6_changed.txt
	rm $(@D)/m6_box.gds
	$(call gds_with_box,$(ECO1_GDS_BEFORE),$(@D)/m3_box.gds,30,0)
	$(call compare_gds,$(ECO1_GDS_BEFORE),$(@D)/m3_box.gds,$(@D)/m3_changed.txt,$(@D)/m3.log)
	grep -F 'PASS  changed layers within $(ECO1_METAL_LAYERS): M3 drawing' $(@D)/m3.log
	test "$$(grep -vc '^#' $(@D)/m3_changed.txt)" -eq 1
	rm $(@D)/m3_box.gds
	@touch $@

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

# The top keeps the 1.1 abstract
$(ECO1_CHECKS)/lef/passed: $(ECO1_LEF) scripts/compare_lef.py
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/compare_lef.py --before $(ECO1_LEF_BEFORE) --after $(ECO1_LEF) > $(@D)/compare.log; \
	    status=$$?; cat $(@D)/compare.log; exit $$status
	@touch $@

# fwd_out_tdata[5] moved north by 0.48 um must fail on that one line
$(ECO1_CHECKS)/lef_broken/failed: scripts/compare_lef.py
	@rm -rf $(@D) && mkdir -p $(@D)
	awk -v CONVFMT=%.4f '$$1 == "PIN" { inside = ($$2 == "fwd_out_tdata[5]") } \
	    inside && $$1 == "RECT" { $$3 += 0.48; $$5 += 0.48; moved++ } \
	    { print } END { exit (moved != 1) }' $(ECO1_LEF_BEFORE) > $(@D)/moved_pin.lef
	! python3 scripts/compare_lef.py --before $(ECO1_LEF_BEFORE) --after $(@D)/moved_pin.lef \
	    > $(@D)/compare.log
	grep -F 'FAIL  abstracts differ outside comment lines (-1 +1)' $(@D)/compare.log
	@touch $@

# ------------------------------------------------------------------------------
# Layout check
# ------------------------------------------------------------------------------

$(ECO1_CHECKS)/layout/passed: $(ECO1_DEF) $(ECO1_SPARES) scripts/check_layout.py flow/config.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call check_eco_layout,--used-spares $(ECO1_SPARES),$(@D)/check.log); \
	    status=$$?; cat $(@D)/check.log; exit $$status
	@touch $@

# Without the list, the used spares must fail on their untied inputs and on
# the chain that passes through a spare flop, and on nothing else. With the
# list and one untouched spare gate added, that gate must fail alone.
$(ECO1_CHECKS)/layout_broken/failed: $(ECO1_DEF) $(ECO1_SPARES) scripts/check_layout.py flow/config.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	! $(call check_eco_layout,,$(@D)/no_list.log)
	grep -F 'FAIL  spare inputs tied low' $(@D)/no_list.log
	grep 'FAIL  sixteen chains from scan_in to scan_out .* through unlisted spare spare_' $(@D)/no_list.log
	test "$$(grep -c '^FAIL  ' $(@D)/no_list.log)" -eq 2
	awk 'NR == FNR { sub(/#.*/, ""); if (NF) used[$$1] = 1; next } \
	    $$1 == "-" && $$2 ~ /^spare_[0-9]+_gate/ && !($$2 in used) { print $$2; exit }' \
	    $(ECO1_SPARES) $(ECO1_DEF) > $(@D)/untouched.txt
	test -s $(@D)/untouched.txt
	{ cat $(ECO1_SPARES); echo; cat $(@D)/untouched.txt; } > $(@D)/wrong_list.txt
	! $(call check_eco_layout,--used-spares $(@D)/wrong_list.txt,$(@D)/wrong_list.log)
	grep -F "FAIL  used spares driven and driving a load  ($$(cat $(@D)/untouched.txt)/Y drives nothing)" \
	    $(@D)/wrong_list.log
	test "$$(grep -c '^FAIL  ' $(@D)/wrong_list.log)" -eq 1
	@touch $@
