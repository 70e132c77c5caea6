# ==============================================================================
# eco1.mk : release 1.2 metal-only ECO on the 1.1 layout
# ==============================================================================

ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PNR      := $(ECO1)/pnr
ECO1_REPORTS  := $(ECO1_PNR)/reports
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_ORIGINAL := $(RTL_FILES) $(wildcard rtl/models/*.sv) $(wildcard tb/*) \
                 $(wildcard model/*.py) $(wildcard tests/*/*.sv) design.json
ECO1_RTL      := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_START    := $(PNR)/6_final.odb
ECO1_CHAIN    := 12

include eco/checks.mk

.PHONY: eco1 eco1-all eco1-ci eco1-src eco1-synth eco1-layout eco1-views eco1-timing \
        eco1-equivalence eco1-bench eco1-picture

eco1: eco1-synth eco1-layout eco1-views eco1-timing eco1-equivalence eco1-picture

# Everything that the sign-off of the ECO reads, and the project's own checks
eco1-all: eco1 eco1-model eco1-mutants eco1-mutants-fails eco1-gds-layers eco1-gds-layers-fails \
          eco1-lef-same eco1-lef-same-fails eco1-check eco1-check-fails

# The patched model and testbench, for continuous integration
eco1-ci: eco1-model eco1-bench

# ------------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ------------------------------------------------------------------------------

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_PATCHES) $(ECO1_ORIGINAL) eco/design_paths.py
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 eco/design_paths.py --design design.json --prefix $(ECO1_SRC) \
	    --out $@

$(ECO1_RTL): $(ECO1_SRC)/design.json

eco1-bench: $(ECO1_SRC)/design.json
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml -j $(THREADS) --only $(BENCH_CHECKS) \
	    --out $(ECO1)/signoff-bench

# ------------------------------------------------------------------------------
# ECO layout: edit, scratch route, splice, database
# ------------------------------------------------------------------------------

STAMP_eco1_edit   := $(ECO1_START) $(PNR)/reports/scan_chains.txt eco/eco1_edit.tcl
STAMP_eco1_route  := $(ECO1_PNR)/edit.def flow/config.tcl eco/eco1_route.tcl
STAMP_eco1_finish := $(ECO1_PNR)/edit.odb $(ECO1_PNR)/spliced.def $(LATE_FILES) eco/eco1_finish.tcl

$(STAMPS)/eco1_edit.sum: $(ECO1_START)
$(STAMPS)/eco1_route.sum: $(ECO1_PNR)/edit.def
$(STAMPS)/eco1_finish.sum: $(ECO1_PNR)/spliced.def

eco1-layout: $(ECO1_PNR)/6_final.odb

$(ECO1_PNR)/edit.def: $(STAMPS)/eco1_edit.sum
	@mkdir -p $(ECO1_REPORTS) $(ECO1_PNR)/logs
	ECO_START_DB=$(ECO1_START) ECO_EDIT_DB=$(ECO1_PNR)/edit.odb ECO_EDIT_DEF=$@ \
	ECO_NETS=$(ECO1_REPORTS)/eco_nets.txt ECO_SPARES=$(ECO1_REPORTS)/spares_used.txt \
	ECO_CHAIN=$(ECO1_CHAIN) ECO_CHAINS_IN=$(PNR)/reports/scan_chains.txt \
	ECO_CHAINS_OUT=$(ECO1_REPORTS)/scan_chains.txt \
	    $(call route_step,eco/eco1_edit.tcl,$(ECO1_PNR)/logs/eco1_edit.log)

$(ECO1_REPORTS)/eco_nets.txt $(ECO1_REPORTS)/spares_used.txt $(ECO1_REPORTS)/scan_chains.txt: \
    $(ECO1_PNR)/edit.def

$(ECO1_PNR)/scratch.def: $(STAMPS)/eco1_route.sum
	PNR_DIR=$(ECO1_PNR) ECO_EDIT_DEF=$(ECO1_PNR)/edit.def ECO_NETS=$(ECO1_REPORTS)/eco_nets.txt \
	ECO_ROUTE_DRC=$(ECO1_REPORTS)/route_drc.rpt ECO_ROUTED_DEF=$@ \
	    $(call route_step,eco/eco1_route.tcl,$(ECO1_PNR)/logs/eco1_route.log)

$(ECO1_PNR)/spliced.def: $(ECO1_PNR)/scratch.def eco/eco1_splice.py
	python3 eco/eco1_splice.py --edited $(ECO1_PNR)/edit.def --routed $< \
	    --nets $(ECO1_REPORTS)/eco_nets.txt --out $@ --routes $(ECO1_PNR)/eco_routes.def

# The database takes the scratch route's wiring of the ECO's nets, and its
# DEF must equal the splice line for line. The sub-make below takes this
# database as made, so the reports that follow it by date alone are removed
# with each new one.
$(ECO1_PNR)/6_final.odb: $(STAMPS)/eco1_finish.sum
	rm -f $(ECO1_REPORTS)/clock_6_final_* $(ECO1_REPORTS)/slack_6_final_*
	PNR_DIR=$(ECO1_PNR) ECO_EDIT_DB=$(ECO1_PNR)/edit.odb ECO_ROUTES=$(ECO1_PNR)/eco_routes.def \
	    $(call route_step,eco/eco1_finish.tcl,$(ECO1_PNR)/logs/eco1_finish.log)
	cmp $(ECO1_PNR)/6_final.def $(ECO1_PNR)/spliced.def

$(ECO1_PNR)/6_final.def $(ECO1_PNR)/6_final.v $(ECO1_PNR)/6_final.spef: $(ECO1_PNR)/6_final.odb

# ------------------------------------------------------------------------------
# Resynthesis of the patched RTL
# ------------------------------------------------------------------------------

eco1-synth: $(ECO1)/synth/$(TOP).v

$(ECO1)/synth/$(TOP).v: RTL_FILES := $(ECO1_RTL)
$(ECO1)/synth/$(TOP).v: $(ECO1_SRC)/design.json $(SDC_FILES) tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize,flat,$(@D),$(@D)/synth.log)

# ------------------------------------------------------------------------------
# Views, project checks and reports on the ECO layout
# ------------------------------------------------------------------------------

# The flow's own rules run on the ECO's build folder, with its database taken
# as made, so that nothing of the 1.1 flow is redone there
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)" \
            RESET_TB=$(ECO1_SRC)/tests/reset/reset_tb.sv SCAN_TB=$(ECO1_SRC)/tests/scan/scan_flush_tb.sv \
            $(foreach file,odb def v spef,-o $(ECO1_PNR)/6_final.$(file))

eco1-views: $(ECO1_PNR)/6_final.odb $(ECO1_RTL)
	$(ECO1_MAKE) gds views handoff-checks array-check array-check-fails routed-picture

# Scaled down with 64 colours, which keep the highlight apart from the cells
eco1-picture: $(ECO1)/$(TOP)_eco1.png

$(ECO1)/$(TOP)_eco1.png: export PICTURE_DEF := $(ECO1_PNR)/6_final.def
$(ECO1)/$(TOP)_eco1.png: export PICTURE_NETS := $(ECO1_REPORTS)/eco_nets.txt
$(ECO1)/$(TOP)_eco1.png: export PICTURE_PNG := $(ECO1_REPORTS)/eco1_full.png
$(ECO1)/$(TOP)_eco1.png: $(ECO1_PNR)/6_final.odb eco/eco1_picture.tcl
	PNR_DIR=$(ECO1_PNR) $(call draw_selected,eco/eco1_picture.tcl,$(ECO1_PNR)/logs/eco1_picture.log)
	$(IMAGE) $(ECO1_REPORTS)/eco1_full.png -resize 800x -colors 64 $@

eco1-timing: $(ECO1_PNR)/6_final.odb $(ECO1_REPORTS)/eco_paths.txt
	$(ECO1_MAKE) clocks slack

# The ECO's own paths in each mode at SS and FF, one session each
ECO1_PATH_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF, \
                         $(ECO1_REPORTS)/eco_paths_$(mode)_$(corner).txt))

$(ECO1_REPORTS)/eco_paths.txt: $(ECO1_PATH_REPORTS)
	cat $^ > $@

$(ECO1_REPORTS)/eco_paths_func_%.txt: PATHS_SDC := $(FUNC_SDC)
$(ECO1_REPORTS)/eco_paths_shift_%.txt: PATHS_SDC := $(SHIFT_SDC)
$(ECO1_REPORTS)/eco_paths_%.txt: $(ECO1_PNR)/6_final.odb eco/eco1_paths.tcl $(SDC_FILES) $(SHIFT_SDC)
	PNR_DIR=$(ECO1_PNR) PATHS_DB=$(ECO1_PNR)/6_final.odb PATHS_SDC=$(PATHS_SDC) \
	PATHS_MODE=$(firstword $(subst _, ,$*)) PATHS_CORNER=$(lastword $(subst _, ,$*)) PATHS_REPORT=$@ \
	    $(call route_step,eco/eco1_paths.tcl,$(ECO1_PNR)/logs/eco_paths_$*.log)

# ------------------------------------------------------------------------------
# Equivalence of the ECO netlist and the patched RTL
# ------------------------------------------------------------------------------

eco1-equivalence: $(ECO1)/equivalence/passed

# The search follows the stages of the resynthesis. The flag's register is
# the spare flop spare_10_flop0, which the job's copy of the netlist calls by
# the register's name in the resynthesis, so that the two are paired by name.
$(ECO1)/equivalence/passed: EQ_DIR := $(ECO1)/equivalence
$(ECO1)/equivalence/passed: EQ_NETLIST := $(ECO1_PNR)/6_final.v
$(ECO1)/equivalence/passed: EQ_STAGES := $(ECO1)/synth/stages
$(ECO1)/equivalence/passed: RTL_FILES := $(ECO1_RTL)
$(ECO1)/equivalence/passed: $(ECO1_PNR)/6_final.v $(ECO1)/synth/$(TOP).v $(EQ_INPUTS)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(eq_reference)
	$(eq_netlist)
	grep -q '^ *SDFHx1_ASAP7_75t_R spare_10_flop0 ' $(EQ_DIR)/in/netlist.v
	sed -i 's/ spare_10_flop0 / \\u_regs.out_clip$$_SDFFE_PP0P_  /' $(EQ_DIR)/in/netlist.v
	$(eq_job)
	$(eq_run)
	@touch $@
# ------------------------------------------------------------------------------
# Reference model of the patched copy
# ------------------------------------------------------------------------------

.PHONY: eco1-model

# The model's tests read tests/cases of the copy
eco1-model: $(ECO1_SRC)/design.json
	python3 -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model

# ------------------------------------------------------------------------------
# Mutants of the output clip flag and the ID revision
# ------------------------------------------------------------------------------

.PHONY: eco1-mutants eco1-mutants-fails

ECO1_MUTANTS    := $(ECO1)/mutants
ECO1_MUTANT_SET := $(basename $(notdir $(sort $(wildcard eco/mutants/*.patch))))

# $(call eco1_mutant,NAME,PATCH): the patched copy with PATCH on top, in
# $(ECO1_MUTANTS)/NAME, and every bench run on it. Prints NAME, its verdict
# and the runs that failed, and returns 1 when PATCH does not apply.
eco1_mutant = dir=$(ECO1_MUTANTS)/$(1); rm -rf $$dir && mkdir -p $$dir && \
    cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $$dir/ && \
    $(if $(2),patch -d $$dir -p1 --no-backup-if-mismatch -s < $(2) &&) \
    python3 eco/design_paths.py --design design.json --prefix $$dir --out $$dir/design.json && \
    sed -e "s|^design .*|design  = \"$$dir/design.json\"|" \
        -e "s|^name *= \"pensford_dpd_eco1\"|name    = \"pensford_dpd_eco1_$(1)\"|" \
        signoff/pensford_dpd_eco1.toml > $$dir/config.toml && \
    { $(SIGNOFF) run $$dir/config.toml -j $(THREADS) --only bench --out $$dir/signoff \
        > $$dir/bench.log 2>&1; \
      runs=$$(sed -n 's|^ *fail run/test=\([a-z_]*\).*|\1|p' $$dir/bench.log | tr '\n' ' '); \
      if grep -q '^PASS  bench' $$dir/bench.log; then verdict=passed; \
      elif [ -n "$$runs" ]; then verdict=caught; else verdict=error; fi; \
      printf '%-18s %-8s %s\n' $(1) $$verdict "$$runs"; }

# Each mutant must fail a run and the copy without one must pass
eco1-mutants: $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1_MUTANTS)
	$(call eco1_mutant,unmutated,) > $(ECO1_MUTANTS)/table.txt
	for name in $(ECO1_MUTANT_SET); do \
	    $(call eco1_mutant,$$name,eco/mutants/$$name.patch) >> $(ECO1_MUTANTS)/table.txt || exit 1; \
	done
	cat $(ECO1_MUTANTS)/table.txt
	grep -q '^unmutated  *passed' $(ECO1_MUTANTS)/table.txt
	test "$$(grep -c ' caught ' $(ECO1_MUTANTS)/table.txt)" -eq $(words $(ECO1_MUTANT_SET))

# A change of a comment alone must survive, and the judgement fail on it
eco1-mutants-fails: $(ECO1_SRC)/design.json
	@mkdir -p $(ECO1_MUTANTS)
	$(call eco1_mutant,comment_only,eco/mutants/fails/comment_only.patch) > $(ECO1_MUTANTS)/fails.txt
	cat $(ECO1_MUTANTS)/fails.txt
	grep -q '^comment_only  *passed' $(ECO1_MUTANTS)/fails.txt
	! grep -q ' caught ' $(ECO1_MUTANTS)/fails.txt
