# ==============================================================================
# Makefile : pensford_dpd from RTL to a routed layout
# ==============================================================================

TOP          := pensford_dpd
NUM_BRANCHES ?= 4

BUILD        ?= build
SYNTH        := $(BUILD)/synth
PNR          := $(BUILD)/pnr
STAMPS       := $(BUILD)/stamps

RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC     ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc
# Constraint files that FUNC_SDC reads besides those below (a grade's own)
FUNC_SDC_READS ?=
SDC_FILES    := $(FUNC_SDC) $(FUNC_SDC_READS) $(wildcard constraints/*.tcl)
FLOW_HOME    ?= /opt/orfs/flow
# Options of synthesis and settings that flow/config.tcl reads last, for a
# second grade (none for the 1.0 GHz grade)
SYNTH_OPTIONS ?=
FLOW_OVERLAY  ?=

include tools/tools.mk
include tools/handoff.mk

export FLOW_HOME
export FUNC_SDC
export FLOW_OVERLAY
export SHIFT_SDC
export NETLIST      := $(SYNTH)/$(TOP).v
export PNR_DIR      := $(PNR)

.PHONY: all synth units floorplan place timing cts route finish gds clocks slack endpoints ir \
        equivalence check check-fails pin-table scan-enable-table early picture routed-picture signoff model bench ci clean FORCE
.DELETE_ON_ERROR:

all: gds clocks slack picture routed-picture check

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs change, so a stage
# runs again on new content and never on a new date alone.
STAMP_synth     := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
STAMP_floorplan := $(NETLIST) flow/config.tcl $(FLOW_OVERLAY) flow/libraries.tcl flow/floorplan.tcl \
                   flow/pins.tcl flow/power.tcl flow/scan_swap.tcl
STAMP_place     := $(PNR)/1_floorplan.odb $(SDC_FILES) flow/config.tcl $(FLOW_OVERLAY) flow/spares.tcl \
                   flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl flow/vt_report.tcl
STAMP_timing    := $(PNR)/2_place.odb $(SDC_FILES) flow/timing.tcl
STAMP_equivalence := $(PNR)/2_place.v $(SYNTH)/$(TOP).v $(RTL_FILES) $(EQ_INPUTS)
STAMP_picture   := $(PNR)/2_place.def flow/picture.tcl
LATE_FILES      := $(SDC_FILES) $(SHIFT_SDC) flow/config.tcl $(FLOW_OVERLAY) flow/corners.tcl flow/modes.tcl \
                   flow/vt_report.tcl
STAMP_cts       := $(PNR)/2_place.odb $(LATE_FILES) flow/cts.tcl
STAMP_route     := $(PNR)/3_cts.odb $(LATE_FILES) flow/route.tcl
STAMP_finish    := $(PNR)/4_route.odb $(LATE_FILES) flow/finish.tcl
STAMP_gds       := $(PNR)/6_final.def flow/gds.py
STAMP_report    := $(LATE_FILES) flow/clock_report.tcl flow/slack_report.tcl
STAMP_routed_picture := $(PNR)/6_final.def flow/routed_picture.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "NUM_BRANCHES=$(NUM_BRANCHES)"; $(if $(SYNTH_OPTIONS),echo "SYNTH_OPTIONS=$(SYNTH_OPTIONS)";) \
	   sha256sum $(STAMP_$*); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

FORCE:

$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/place.sum: $(PNR)/1_floorplan.odb
$(STAMPS)/timing.sum: $(PNR)/2_place.odb
$(STAMPS)/equivalence.sum: $(PNR)/2_place.odb
$(STAMPS)/picture.sum: $(PNR)/2_place.odb
$(STAMPS)/cts.sum: $(PNR)/2_place.odb
$(STAMPS)/route.sum: $(PNR)/3_cts.odb
$(STAMPS)/finish.sum: $(PNR)/4_route.odb
$(STAMPS)/gds.sum: $(PNR)/6_final.odb
$(STAMPS)/routed_picture.sum: $(PNR)/6_final.odb

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH)/$(TOP).v

$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH)
	$(call synthesize,flat,$(SYNTH),$(SYNTH)/synth.log)

# Hierarchy kept, for the cell count of each unit
units: $(SYNTH)/cells_by_unit.txt

$(SYNTH)/cells_by_unit.txt: $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH)
	$(call synthesize,units,$(SYNTH),$(SYNTH)/units.log)
	$(cells_by_unit) $(SYNTH)/$(TOP)_units.v > $@

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

floorplan: $(PNR)/1_floorplan.odb
place: $(PNR)/2_place.odb
timing: $(PNR)/reports/timing_place.txt

$(PNR)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(PNR)/reports $(PNR)/logs
	$(call route_step,flow/floorplan.tcl,$(PNR)/logs/1_floorplan.log)

$(PNR)/1_floorplan.def: $(PNR)/1_floorplan.odb

$(PNR)/2_place.odb: $(STAMPS)/place.sum
	@mkdir -p $(PNR)/reports $(PNR)/logs
	$(call route_step,flow/place.tcl,$(PNR)/logs/2_place.log)

$(PNR)/2_place.def $(PNR)/2_place.v: $(PNR)/2_place.odb

$(PNR)/reports/timing_place.txt: $(STAMPS)/timing.sum
	$(call route_step,flow/timing.tcl,$(PNR)/logs/timing_place.log)

cts: $(PNR)/3_cts.odb
route: $(PNR)/4_route.odb
finish: $(PNR)/6_final.odb
gds: $(PNR)/6_final.gds

$(PNR)/3_cts.odb: $(STAMPS)/cts.sum
	$(call route_step,flow/cts.tcl,$(PNR)/logs/3_cts.log)

$(PNR)/3_cts.def: $(PNR)/3_cts.odb

$(PNR)/4_route.odb: $(STAMPS)/route.sum
	$(call route_step,flow/route.tcl,$(PNR)/logs/4_route.log)

$(PNR)/4_route.def: $(PNR)/4_route.odb

$(PNR)/6_final.odb: $(STAMPS)/finish.sum
	$(call route_step,flow/finish.tcl,$(PNR)/logs/5_finish.log)

$(PNR)/6_final.def $(PNR)/6_final.v $(PNR)/6_final.spef: $(PNR)/6_final.odb

# The SRAM macros have no layout in the kit and stay empty cells
KIT          := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(KIT)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(KIT)/lef/fakeram7_64x28.lef $(KIT)/lef/fakeram_256x64.lef
GDS_CELLS    := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR)/6_final.gds: $(STAMPS)/gds.sum
	$(GDS_PYTHON) flow/gds.py --def $(PNR)/6_final.def --top $(TOP) \
	    --layers $(KIT)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) \
	    $(addprefix --gds ,$(GDS_CELLS)) --empty fakeram --out $@ > $(PNR)/logs/gds.log 2>&1

# ------------------------------------------------------------------------------
# Clock and slack reports
# ------------------------------------------------------------------------------

# One session a mode and corner, as sign-off times them. REPORT_STAGE picks
# the database (3_cts or 6_final). The clock report fails on a missed limit,
# which CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW (ps) can tighten.
REPORT_STAGE  ?= 6_final
CLOCK_CORNERS := SS TT FF
SLACK_CORNERS := SS FF
SLACK_MODES   := func shift
REPORTS       := $(PNR)/reports

clocks: $(foreach corner,$(CLOCK_CORNERS),$(REPORTS)/clock_$(REPORT_STAGE)_$(corner).txt)
slack: $(foreach mode,$(SLACK_MODES),$(foreach corner,$(SLACK_CORNERS), \
           $(REPORTS)/slack_$(REPORT_STAGE)_$(mode)_$(corner).txt))

$(REPORTS)/clock_$(REPORT_STAGE)_%.txt: $(PNR)/$(REPORT_STAGE).odb $(STAMPS)/report.sum
	CLOCK_DB=$(PNR)/$(REPORT_STAGE).odb CLOCK_CORNER=$* CLOCK_REPORT=$@ \
	    $(call route_step,flow/clock_report.tcl,$(PNR)/logs/clock_$(REPORT_STAGE)_$*.log)

$(REPORTS)/slack_$(REPORT_STAGE)_func_%.txt: export SLACK_SDC := $(FUNC_SDC)
$(REPORTS)/slack_$(REPORT_STAGE)_shift_%.txt: export SLACK_SDC := $(SHIFT_SDC)
$(REPORTS)/slack_$(REPORT_STAGE)_%.txt: $(PNR)/$(REPORT_STAGE).odb $(STAMPS)/report.sum
	SLACK_DB=$(PNR)/$(REPORT_STAGE).odb SLACK_CORNER=$(lastword $(subst _, ,$*)) SLACK_REPORT=$@ \
	    $(call route_step,flow/slack_report.tcl,$(PNR)/logs/slack_$(REPORT_STAGE)_$*.log)

# Ten worst setup and hold endpoints of each mode at SS and FF, on the
# parasitics of the views
ENDPOINT_CORNERS := ss ff
ENDPOINT_SPEFS   := $(foreach corner,$(ENDPOINT_CORNERS),$(BUILD)/views/$(TOP)_$(corner).spef)

endpoints: $(PNR)/6_final.odb $(ENDPOINT_SPEFS) scripts/worst_endpoints.tcl $(SHIFT_SDC) $(SDC_FILES)
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); test $$mode = func || sdc=$(SHIFT_SDC); \
	    for corner in $(ENDPOINT_CORNERS); do \
	        VIEW_DB=$(PNR)/6_final.odb VIEW_SPEF=$(BUILD)/views/$(TOP)_$$corner.spef \
	        VIEW_CORNER=$$(echo $$corner | tr a-z A-Z) VIEW_MODE=$$mode VIEW_MODE_SDC=$$sdc \
	        ENDPOINT_REPORT=$(REPORTS)/endpoints_$${mode}_$$corner.txt \
	        $(call route_step,scripts/worst_endpoints.tcl,$(PNR)/logs/endpoints_$${mode}_$$corner.log) || exit 1; \
	    done; \
	done
	cat $(foreach mode,func shift,$(foreach corner,$(ENDPOINT_CORNERS),$(REPORTS)/endpoints_$(mode)_$(corner).txt))

# ------------------------------------------------------------------------------
# Static drop
# ------------------------------------------------------------------------------

# An estimate at TT on any stage from placement on (IR_STAGE), fed at the M9
# supply pins, with maps of drop and power density. IR_POWER may name a file
# of instance power (name,watts) in place of the scaled default activity.
IR_STAGE   ?= 2_place
IR_POWER   ?=
IR_DIR     := $(PNR)/ir
IR_MACROS  := --macro-size fakeram7_64x28=14.63x6.0 --macro-size fakeram_256x64=16.72x42.0
STAMP_ir    = $(PNR)/$(IR_STAGE).odb flow/config.tcl flow/ir_estimate.tcl $(IR_POWER)

ir: $(REPORTS)/ir_$(IR_STAGE).txt

$(STAMPS)/ir.sum: $(PNR)/$(IR_STAGE).odb

$(REPORTS)/ir_$(IR_STAGE).txt: $(STAMPS)/ir.sum scripts/ir_summary.py scripts/ir_map.py
	@mkdir -p $(IR_DIR)
	for net in VDD VSS; do \
	    IR_ODB=$(PNR)/$(IR_STAGE).odb IR_NET=$$net IR_OUT=$(IR_DIR)/$(IR_STAGE)_$$net IR_POWER=$(IR_POWER) \
	    $(call route_step,flow/ir_estimate.tcl,$(PNR)/logs/ir_$(IR_STAGE)_$$net.log) || exit 1; \
	done
	python3 scripts/ir_summary.py --supply 0.7 VDD=$(IR_DIR)/$(IR_STAGE)_VDD.voltage.csv > $@.new
	python3 scripts/ir_summary.py --supply 0.0 VSS=$(IR_DIR)/$(IR_STAGE)_VSS.voltage.csv | tail -n 1 >> $@.new
	python3 scripts/ir_map.py --voltage $(IR_DIR)/$(IR_STAGE)_VDD.voltage.csv --supply 0.7 \
	    --power $(or $(IR_POWER),$(IR_DIR)/$(IR_STAGE)_VDD.power.csv) --def $(PNR)/$(IR_STAGE).def \
	    $(IR_MACROS) --drop-png $(BUILD)/$(TOP)_ir_drop_$(IR_STAGE).png \
	    --power-png $(BUILD)/$(TOP)_power_$(IR_STAGE).png >> $@.new
	mv $@.new $@
	cat $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

equivalence: $(EQ_DIR)/passed

$(EQ_DIR)/passed: $(STAMPS)/equivalence.sum
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(eq_reference)
	$(eq_netlist)
	$(eq_job)
	$(eq_run)
	@touch $@

check: $(PNR)/2_place.def
	python3 scripts/check_layout.py --def $(PNR)/2_place.def --config flow/config.tcl

# The layout check seen failing on a die one row taller than the frozen one
check-fails: $(PNR)/2_place.def
	@mkdir -p $(BUILD)/checks/layout_broken
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 103950 ) ;/' $(PNR)/2_place.def \
	    > $(BUILD)/checks/layout_broken/2_place.def
	! python3 scripts/check_layout.py --def $(BUILD)/checks/layout_broken/2_place.def \
	    --config flow/config.tcl > $(BUILD)/checks/layout_broken/check.log
	grep 'FAIL  die is the frozen outline' $(BUILD)/checks/layout_broken/check.log

early: $(PNR)/2_place.def
	$(early_run)

picture: $(BUILD)/$(TOP)_place.png

$(BUILD)/$(TOP)_place.png: export PICTURE_DEF := $(PNR)/2_place.def
$(BUILD)/$(TOP)_place.png: export PICTURE_PNG := $(PNR)/reports/place_full.png
$(BUILD)/$(TOP)_place.png: $(STAMPS)/picture.sum
	$(call draw,flow/picture.tcl,$(PNR)/logs/picture.log)
	$(call shrink,$(PNR)/reports/place_full.png,$@)

routed-picture: $(BUILD)/$(TOP)_routed.png

$(BUILD)/$(TOP)_routed.png: export PICTURE_DEF := $(PNR)/6_final.def
$(BUILD)/$(TOP)_routed.png: export PICTURE_PNG := $(PNR)/reports/routed_full.png
$(BUILD)/$(TOP)_routed.png: $(STAMPS)/routed_picture.sum
	$(call draw,flow/routed_picture.tcl,$(PNR)/logs/routed_picture.log)
	$(call shrink,$(PNR)/reports/routed_full.png,$@)

# The whole sign-off of release 1.6 in both grades, alone on the machine:
# each run takes up to 36 GB, so they run one after another. Release 1.1's
# layout and abstract, the reference of both grades' checks, the layouts and
# the project's own checks come first. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
signoff: all views g1000-all g1200-all
	$(call signoff_config,$(TOP)_1000); status=$$?; \
	$(call signoff_config,$(TOP)_1200) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Tables of the integration notes
# ------------------------------------------------------------------------------

# Rewrites the committed table from the abstract; PIN_TABLE_RUN names the run
PIN_TABLE_RUN ?= r10

pin-table: $(BUILD)/views/$(TOP).lef scripts/pin_table.py
	python3 scripts/pin_table.py --lef $(BUILD)/views/$(TOP).lef --run $(PIN_TABLE_RUN) \
	    --out doc/integration_pins.rst

# The scan_en table from the shift-mode views and both modes' SDC;
# SCAN_ENABLE_TABLE_RUN names the run whose layout they were built on
SCAN_ENABLE_TABLE_RUN ?= r10
SCAN_ENABLE_VIEWS     := $(foreach corner,ss tt ff,$(BUILD)/views/$(TOP)_shift_$(corner).lib)

scan-enable-table: $(SCAN_ENABLE_VIEWS) $(BUILD)/views/$(TOP).sdc $(BUILD)/views/$(TOP)_shift.sdc \
    scripts/scan_enable_table.py scripts/compare_liberty.py scripts/pin_table.py
	python3 scripts/scan_enable_table.py --run $(SCAN_ENABLE_TABLE_RUN) \
	    --view SS=$(BUILD)/views/$(TOP)_shift_ss.lib --view TT=$(BUILD)/views/$(TOP)_shift_tt.lib \
	    --view FF=$(BUILD)/views/$(TOP)_shift_ff.lib \
	    --func-sdc $(BUILD)/views/$(TOP).sdc --shift-sdc $(BUILD)/views/$(TOP)_shift.sdc \
	    --out doc/integration_scan_enable.rst

# ------------------------------------------------------------------------------
# Array check
# ------------------------------------------------------------------------------

# The LEF abstract against the GDS and the DEF, then eight abstracts abutted
# in one column as the top places them. ARRAY_LEF, ARRAY_GDS and ARRAY_DEF
# may point at copies.
ARRAY_LEF       ?= $(BUILD)/views/$(TOP).lef
ARRAY_GDS       ?= $(PNR)/6_final.gds
ARRAY_DEF       ?= $(PNR)/6_final.def
ARRAY_TECH_LEF  := $(KIT)/lef/asap7_tech_1x_201209.lef
ARRAY_SITE_LEF  := $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
ARRAY_LAYERS    := $(KIT)/KLayout/asap7.lyt
ARRAY_TOOL      ?= openroad
ARRAY_DIR       := $(BUILD)/checks/array
ARRAY_BROKEN    := $(BUILD)/checks/array_broken
ARRAY_INPUTS    := $(ARRAY_LEF) $(ARRAY_GDS) $(ARRAY_DEF) scripts/check_array.py scripts/check_array.tcl

# $(call array_abstract,LEF,LOG)
array_abstract = $(GDS_PYTHON) scripts/check_array.py --lef $(1) --gds $(ARRAY_GDS) --def $(ARRAY_DEF) \
                 --tech-lef $(ARRAY_TECH_LEF) --site-lef $(ARRAY_SITE_LEF) --layers $(ARRAY_LAYERS) \
                 --top $(TOP) > $(2) 2>&1

# $(call array_column,LEF,LOG)
array_column   = ARRAY_TECH_LEF=$(ARRAY_TECH_LEF) ARRAY_SITE_LEF=$(ARRAY_SITE_LEF) ARRAY_LEF=$(1) \
                 ARRAY_TOP=$(TOP) $(ARRAY_TOOL) -threads 2 -no_splash -no_init -exit \
                 scripts/check_array.tcl > $(2) 2>&1

.PHONY: array-check array-check-fails

array-check: $(ARRAY_DIR)/passed
array-check-fails: $(ARRAY_BROKEN)/failed

$(ARRAY_DIR)/passed: $(ARRAY_INPUTS)
	@rm -rf $(ARRAY_DIR) && mkdir -p $(ARRAY_DIR)
	$(call array_abstract,$(ARRAY_LEF),$(ARRAY_DIR)/abstract.log); status=$$?; \
	    cat $(ARRAY_DIR)/abstract.log; exit $$status
	$(call array_column,$(ARRAY_LEF),$(ARRAY_DIR)/column.log); status=$$?; \
	    cat $(ARRAY_DIR)/column.log; exit $$status
	@touch $@

# fwd_out_tdata[5] moved north by 0.48 um, onto the place of bit 6, must fail
# on its pin and its pairing alone. An outline half a row taller must put the
# four odd instances of the column off the site grid, seven off the M4 grid
# and both supply nets off their M8 pitch. The 1.0 height of 105.030 um must
# fail on the M4 grid and the M8 pitch alone.
$(ARRAY_BROKEN)/failed: $(ARRAY_INPUTS)
	@rm -rf $(ARRAY_BROKEN) && mkdir -p $(ARRAY_BROKEN)
	awk -v CONVFMT=%.4f '$$1 == "PIN" { inside = ($$2 == "fwd_out_tdata[5]") } \
	    inside && $$1 == "RECT" { $$3 += 0.48; $$5 += 0.48; moved++ } \
	    { print } END { exit (moved != 1) }' $(ARRAY_LEF) > $(ARRAY_BROKEN)/moved_pin.lef
	! $(call array_abstract,$(ARRAY_BROKEN)/moved_pin.lef,$(ARRAY_BROKEN)/abstract.log)
	grep -F 'FAIL  port fwd_out_tdata[5] ' $(ARRAY_BROKEN)/abstract.log
	grep -F 'FAIL  pair fwd_out_tdata[5] ' $(ARRAY_BROKEN)/abstract.log
	test "$$(grep -c '^FAIL  ' $(ARRAY_BROKEN)/abstract.log)" -eq 3
	awk -v CONVFMT=%.4f '$$1 == "SIZE" { $$4 += 0.135; grown++ } \
	    { print } END { exit (grown != 1) }' $(ARRAY_LEF) > $(ARRAY_BROKEN)/tall.lef
	! $(call array_column,$(ARRAY_BROKEN)/tall.lef,$(ARRAY_BROKEN)/column.log)
	grep -F 'FAIL  column_1 origin on the site grid' $(ARRAY_BROKEN)/column.log
	test "$$(grep -c '^FAIL  ' $(ARRAY_BROKEN)/column.log)" -eq 14
	awk '$$1 == "SIZE" { $$4 = "105.030"; resized++ } \
	    { print } END { exit (resized != 1) }' $(ARRAY_LEF) > $(ARRAY_BROKEN)/old_height.lef
	! $(call array_column,$(ARRAY_BROKEN)/old_height.lef,$(ARRAY_BROKEN)/old_height.log)
	grep -F 'FAIL  column_1 signal pins on the M4 grid of the column' $(ARRAY_BROKEN)/old_height.log
	grep -F 'FAIL  column_7 signal pins on the M4 grid of the column' $(ARRAY_BROKEN)/old_height.log
	grep -F 'FAIL  VDD M8 straps on one pitch through the column' $(ARRAY_BROKEN)/old_height.log
	grep -F 'FAIL  VSS M8 straps on one pitch through the column' $(ARRAY_BROKEN)/old_height.log
	test "$$(grep -c '^FAIL  ' $(ARRAY_BROKEN)/old_height.log)" -eq 10
	@touch $@

# ------------------------------------------------------------------------------
# Model and testbench
# ------------------------------------------------------------------------------

model:
	python3 -m pytest -q -p no:cacheprovider model

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only $(BENCH_CHECKS) \
	    --out $(BUILD)/signoff-bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command of the README: for each grade of release 1.6, the model,
# the testbench, the flow through placement, equivalence, the layout check
# and the early sign-off run, two grades at a time to keep CI within 20
# minutes
ci:
	$(MAKE) --no-print-directory -j 2 g1000-ci g1200-ci

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH) $(PNR) $(STAMPS) $(EQ_DIR) $(BUILD)/signoff-early $(BUILD)/signoff \
	    $(BUILD)/$(TOP)_place.png $(BUILD)/$(TOP)_routed.png
include eco/eco1.mk
include eco/eco2.mk
include grade1200/grade.mk
include metastability/metastability.mk
include metastability/mtbf.mk
