# ==============================================================================
# Makefile : pensford_dpd from RTL to a placed layout
# ==============================================================================

TOP          := pensford_dpd
NUM_BRANCHES ?= 4

BUILD        ?= build
SYNTH        := $(BUILD)/synth
PNR          := $(BUILD)/pnr
STAMPS       := $(BUILD)/stamps

RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC     ?= constraints/func.sdc
SDC_FILES    := $(FUNC_SDC) $(wildcard constraints/*.tcl)
FLOW_HOME    ?= /opt/orfs/flow

include tools/tools.mk

export FLOW_HOME
export FUNC_SDC
export NETLIST      := $(SYNTH)/$(TOP).v
export PNR_DIR      := $(PNR)

.PHONY: all synth units floorplan place timing equivalence check early picture model bench ci clean FORCE
.DELETE_ON_ERROR:

all: place timing picture check

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs change, so a stage
# runs again on new content and never on a new date alone.
STAMP_synth     := $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
STAMP_floorplan := $(NETLIST) flow/config.tcl flow/libraries.tcl flow/floorplan.tcl \
                   flow/pins.tcl flow/power.tcl flow/scan_swap.tcl
STAMP_place     := $(PNR)/1_floorplan.odb $(SDC_FILES) flow/config.tcl \
                   flow/libraries.tcl flow/place.tcl flow/scan_stitch.tcl
STAMP_timing    := $(PNR)/2_place.odb $(SDC_FILES) flow/timing.tcl
STAMP_equivalence := $(PNR)/2_place.v $(SYNTH)/$(TOP).v $(RTL_FILES) $(EQ_INPUTS)
STAMP_picture   := $(PNR)/2_place.def flow/picture.tcl

$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "NUM_BRANCHES=$(NUM_BRANCHES)"; sha256sum $(STAMP_$*); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

FORCE:

$(STAMPS)/floorplan.sum: $(NETLIST)
$(STAMPS)/place.sum: $(PNR)/1_floorplan.odb
$(STAMPS)/timing.sum: $(PNR)/2_place.odb
$(STAMPS)/equivalence.sum: $(PNR)/2_place.odb
$(STAMPS)/picture.sum: $(PNR)/2_place.odb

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

# Next stages, each from the last one's database: 3_cts, 4_route, 5_finish
# (GDS, LEF, Liberty, SPEF and the hand-off netlist)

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

early: $(PNR)/2_place.def
	$(early_run)

picture: $(BUILD)/$(TOP)_place.png

$(BUILD)/$(TOP)_place.png: export PICTURE_DEF := $(PNR)/2_place.def
$(BUILD)/$(TOP)_place.png: export PICTURE_PNG := $(PNR)/reports/place_full.png
$(BUILD)/$(TOP)_place.png: $(STAMPS)/picture.sum
	$(call draw,flow/picture.tcl,$(PNR)/logs/picture.log)
	$(call shrink,$(PNR)/reports/place_full.png,$@)

# ------------------------------------------------------------------------------
# Model and testbench
# ------------------------------------------------------------------------------

model:
	python3 -m pytest -q -p no:cacheprovider model

BENCH_CHECKS ?= lock,design,bench

bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only $(BENCH_CHECKS) \
	    --out $(BUILD)/signoff-bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The test command of the README: model, testbench, the flow through
# placement, equivalence, the early sign-off run and the layout check
ci: model bench place timing equivalence early check

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

clean:
	rm -rf $(SYNTH) $(PNR) $(STAMPS) $(EQ_DIR) $(BUILD)/signoff-early $(BUILD)/$(TOP)_place.png
