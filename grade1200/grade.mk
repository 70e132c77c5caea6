# ==============================================================================
# grade.mk : both grades, laid out afresh from the release 1.6 sources
# ==============================================================================

# The 1.2 GHz grade's settings. The 1.0 GHz grade runs the same rules in a
# make of its own, with the settings of the last section.
G12          := $(BUILD)/g1200
G12_SRC      := $(G12)/src
G12_PNR      := $(G12)/pnr
G12_REPORTS  := $(G12_PNR)/reports
G12_PERIOD   := 0.833
G12_SDC      := constraints/func_1200.sdc
G12_SDC_READS := constraints/func.sdc
G12_CONFIG   := signoff/$(TOP)_1200.toml
G12_NAME     := 1200
G12_RESET_MINIMUM := 36
G12_OVERLAY  := grade1200/flow.tcl
# Release 1.6 on the release 1.2 sources, and the testbench runs it adds
RELEASE_PATCHES := $(sort $(wildcard patches/*.patch))
RELEASE_RUNS    := patches/bench_runs.txt
# Release 1.1's layout, the reference of both grades' leakage
RELEASE11_LEAKAGE := $(BUILD)/leakage/release_1.1
# The grade's own cycle-exact RTL patches, applied after those of release 1.2
G12_PATCHES  := $(sort $(wildcard grade1200/patches/*.patch))
# The grade's testbench patches, applied last and in this order (their hunks
# name the cases that asked for them), and the four-state reset test's
G12_TB_PATCH := grade1200/tb.patch grade1200/tb_update.patch grade1200/tb_window.patch
G12_TESTS_PATCH := grade1200/reset_tb.patch
G12_RTL      := $(addprefix $(G12_SRC)/,$(RTL_FILES))

.PHONY: signoff-1200 g1200-src g1200-synth g1200-place g1200-layout g1200-reports g1200-vt-fails g1200-ci g1200-all g1200-trial

# ------------------------------------------------------------------------------
# Sources: release 1.2 (the eco/ patches), release 1.6 and the grade's patches
# ------------------------------------------------------------------------------

g1200-src: $(G12_SRC)/design.json

$(G12_SRC)/design.json: $(ECO1_PATCHES) $(RELEASE_PATCHES) $(RELEASE_RUNS) $(G12_PATCHES) $(G12_TB_PATCH) \
    $(G12_TESTS_PATCH) $(ECO1_ORIGINAL) eco/design_paths.py grade1200/grade_design.py
	@rm -rf $(G12_SRC) && mkdir -p $(G12_SRC)
	cp -r rtl tb model tests $(G12_SRC)/
	for patch in $(ECO1_PATCHES) $(RELEASE_PATCHES) $(G12_PATCHES) $(G12_TB_PATCH) $(G12_TESTS_PATCH); do \
	    patch -d $(G12_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 eco/design_paths.py --design design.json --prefix $(G12_SRC) --out $@.paths
	python3 grade1200/grade_design.py --design $@.paths --period-ns $(G12_PERIOD) \
	    --sdc $(G12_SDC) --runs $(RELEASE_RUNS) --out $@
	rm $@.paths

$(G12_RTL): $(G12_SRC)/design.json

# ------------------------------------------------------------------------------
# The flow's own rules in the grade's build folder
# ------------------------------------------------------------------------------

# The flow's make takes its own build folder, and its grade folder inside it
# as a make of the 1.2 GHz grade would set it, since settings given to the
# 1.0 GHz grade's make pass on to this one, and its grade rules would then
# name the flow's own files
G12_MAKE = $(MAKE) --no-print-directory BUILD=$(G12) G12=$(G12)/g1200 RTL_FILES="$(G12_RTL)" \
           SYNTH_OPTIONS="$(SYNTH_OPTIONS_1200)" FUNC_SDC=$(G12_SDC) FUNC_SDC_READS="$(G12_SDC_READS)" \
           FLOW_OVERLAY=$(G12_OVERLAY) RESET_TB=$(G12_SRC)/tests/reset/reset_tb.sv \
           SCAN_TB=$(G12_SRC)/tests/scan/scan_flush_tb.sv RESET_CLK_MINIMUM=$(G12_RESET_MINIMUM)

g1200-synth: $(G12_SRC)/design.json
	$(G12_MAKE) synth

g1200-place: $(G12_SRC)/design.json
	$(G12_MAKE) place timing

g1200-layout: $(G12_SRC)/design.json
	$(G12_MAKE) gds

# The grade's layout, reports and threshold check, its threshold swap, and
# the port and synchronizer reports of the swapped layout, as make signoff
# needs them
g1200-all: g1200-layout g1200-reports g1200-vt-fails g1200-swap-all
	$(MAKE) --no-print-directory G12_PORT_DB=$(G12_SWAP_PNR)/6_final.odb g1200-ports g1200-ports-fails g1200-sync \
	    g1200-sync-fails

# The grade's sign-off alone, with release 1.1's layout and abstract built
# for the grade's comparisons
signoff-1200: all views g1200-all
	$(call signoff_config,$(TOP)_1200)

# The project's clock and slack reports, one session a mode and corner, and
# the routed picture
g1200-reports: $(G12_SRC)/design.json
	$(G12_MAKE) clocks slack routed-picture

# The threshold report seen failing: the grade's placed database against a
# limit of 5% SLVT must stop
g1200-vt-fails: $(G12_SRC)/design.json
	@mkdir -p $(G12)/checks/vt_broken
	echo 'set slvt_max_share 0.05' > $(G12)/checks/vt_broken/limit.tcl
	echo 'source flow/vt_report.tcl' > $(G12)/checks/vt_broken/run.tcl
	echo 'read_db $$::env(PNR_DIR)/2_place.odb' >> $(G12)/checks/vt_broken/run.tcl
	echo 'set reports $$::env(VT_BROKEN_DIR)' >> $(G12)/checks/vt_broken/run.tcl
	echo 'source $$::env(VT_BROKEN_DIR)/limit.tcl' >> $(G12)/checks/vt_broken/run.tcl
	echo 'vt_report place' >> $(G12)/checks/vt_broken/run.tcl
	! PNR_DIR=$(G12_PNR) VT_BROKEN_DIR=$(G12)/checks/vt_broken \
	    $(call route_step,$(G12)/checks/vt_broken/run.tcl,$(G12)/checks/vt_broken/run.log)
	grep -q '^FAIL  SLVT .* limit 5.00%' $(G12)/checks/vt_broken/vt_place.txt
	grep -q 'over the limit of 5.00%' $(G12)/checks/vt_broken/run.log

# The grade's checks for continuous integration: model, lock, design and
# testbench, then placement, its equivalence with the sources, the layout
# check and the early sign-off run on the placed netlist
g1200-ci: $(G12_SRC)/design.json
	python3 -m pytest -q -p no:cacheprovider $(G12_SRC)/model
	$(SIGNOFF) run $(G12_CONFIG) -j $(THREADS) --only $(BENCH_CHECKS) \
	    --out $(G12)/signoff-ci
	$(G12_MAKE) place timing equivalence check check-fails
	$(SIGNOFF) run $(G12_CONFIG) -j $(THREADS) --early $(G12_PNR)/2_place.def \
	    --out $(G12)/signoff-early

# The trial report at placement with ideal clocks: each path group under 5%
# of the period, and what SLVT on its cells would give (run r18)
g1200-trial: $(G12_SRC)/design.json
	$(G12_MAKE) place
	PNR_DIR=$(G12_PNR) NETLIST=$(G12)/synth/$(TOP).v FUNC_SDC=$(G12_SDC) TRIAL_TWINS=eco/vt_twins.tsv \
	TRIAL_MARGIN=41.65 TRIAL_REPORT=$(G12_REPORTS)/trial_paths.txt \
	    $(call route_step,scripts/trial_paths.tcl,$(G12_PNR)/logs/trial_paths.log)
	cat $(G12_REPORTS)/trial_paths.txt

include grade1200/ports.mk

# ------------------------------------------------------------------------------
# Threshold swap of the routed layout
# ------------------------------------------------------------------------------

include grade1200/swap.mk

# The reference takes none of the settings that a grade's report passes on
# to its prerequisites
$(RELEASE11_LEAKAGE)/leakage_%.tsv: FUNC_SDC := constraints/func.sdc
$(RELEASE11_LEAKAGE)/leakage.txt: LEAKAGE_OPTIONS :=

$(eval $(call leakage_rules,$(RELEASE11_LEAKAGE),$(PNR)/6_final.odb,$(PNR)/6_final.def,,,$(PNR)/6_final.odb))

.PHONY: g1200-swap-all

# The swap with its guards seen failing, the swapped layout's views, the
# project's checks, equivalence, threshold maps and leakage
g1200-swap-all: g1200-swap g1200-swap-fails g1200-swap-layout g1200-swap-views \
                g1200-swap-timing g1200-swap-masks g1200-swap-check g1200-swap-check-fails \
                g1200-swap-equivalence g1200-swap-picture g1200-swap-leakage

# ------------------------------------------------------------------------------
# The 1.0 GHz grade
# ------------------------------------------------------------------------------

# The same sources, flow, swap rules and reports at a clk period of 1.0 ns
# and the specification's reset minimum, with release 1.3's setup guard of
# 20 ps and its leakage target. The four-state reset test runs as release
# 1.2 has it, at 1.0 ns and 32 clk.
G10_MAKE = $(MAKE) --no-print-directory G12=$(BUILD)/g1000 G12_PERIOD=1.0 G12_SDC=constraints/func.sdc \
           G12_SDC_READS= G12_CONFIG=signoff/$(TOP)_1000.toml G12_NAME=1000 G12_RESET_MINIMUM=32 G12_TESTS_PATCH= \
           G12_SWAP_SETUP=20.0 G12_PORT_LIMIT=50.0 G12_SYNC_NAME=grade_1000 G12_LEAKAGE_OPTIONS=

.PHONY: signoff-1000 g1000-layout g1000-reports g1000-all g1000-ci

g1000-layout g1000-reports g1000-all g1000-ci:
	$(G10_MAKE) $(subst g1000-,g1200-,$@)

signoff-1000: all views g1000-all
	$(call signoff_config,$(TOP)_1000)
