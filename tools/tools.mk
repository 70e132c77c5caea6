# ==============================================================================
# tools.mk : tool command lines for synthesis, layout and checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Programs
# ------------------------------------------------------------------------------

THREADS     := 4
SYNTHESIS   := gatesyn
ROUTER      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy
VIEWER      := openroad
IMAGE       := convert
SIGNOFF     := signoff
GDS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

comma       := ,
space       := $(subst ,, )

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(call synthesize,MODE,OUT_DIR,LOG)
synthesize = SYNTH_OPTIONS="$(SYNTH_OPTIONS)" $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(FUNC_SDC) $(TOP) \
             $(NUM_BRANCHES) $(RTL_FILES) > $(3) 2>&1

# The 1.2 GHz grade: the most effort and the area goal, since the trial's
# netlist at the default options needed 55.3% of the frozen core, over the
# specification's start of 54.0% (run r18). The estimate's leak price drops
# from 0.04 to 0.01 so that the branch products take SLVT twins rather than
# wider carry networks, and its pin price from 0.25 to 0, which lets the
# flop outputs' inverters merge into AOI and OAI cells (run r20).
SYNTH_OPTIONS_1200 := -effort max -goal area -figures {leak_price 0.01 pin_price 0}

cells_by_unit = python3 tools/cells_by_unit.py

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# $(call route_step,SCRIPT,LOG)
route_step = $(ROUTER) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1

# laypnr's timer places a port delay given with -reference_pin at another
# clock arrival than sign-off's (release 1.3 at SS: fwd_out_tdata[0] +16.4 ps
# against sign-off's +51.3 ps). openroad's timer reads sign-off's figures, so
# it stands in for the release 1.5 checks in sign-off's order.
# $(call timing_step,SCRIPT,LOG)
timing_step = $(VIEWER) -threads $(THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1

# laypnr draws no picture, so openroad reads the DEF for it
# $(call draw,SCRIPT,LOG)
draw = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_splash \
       -no_init -exit $(1) > $(2) 2>&1

# Selection and highlight need the viewer's window, which stays off screen
# $(call draw_selected,SCRIPT,LOG)
draw_selected = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads $(THREADS) -no_splash \
                -no_init -exit $(1) > $(2) 2>&1

# The viewer drops cells under about a pixel, so the picture is drawn large
# and then scaled down to a small file
# $(call shrink,FULL_PNG,SMALL_PNG)
shrink = $(IMAGE) $(1) -resize 800x -colors 16 $(2)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQ_DIR         := $(BUILD)/equivalence
EQ_INPUTS      := tools/eqcheck_job.yaml tools/strip_port.py
EQ_LIB_DIR      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_MACRO_LIBS   = $(EQ_LIB_DIR)/fakeram7_64x28.lib $(EQ_LIB_DIR)/fakeram_256x64.lib
EQ_BOX_LIBS     = $(EQ_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(EQ_MACRO_LIBS)
EQ_CELL_LIBS    = $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) $(EQ_MACRO_LIBS)

# The reference takes the ICG and the macros from Liberty, so both designs
# compare them at their pins.
eq_reference = $(SYNTHESIS) ref --top $(TOP) --threads $(THREADS) \
               -G NUM_BRANCHES=$(NUM_BRANCHES) --remove-port scan_out \
               $(foreach lib,$(EQ_BOX_LIBS),--lib $(lib)) \
               --findings $(EQ_DIR)/in/findings.txt \
               -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1

# The placed netlist and its synthesis hints, unless a target names others
EQ_NETLIST     ?= $(PNR)/2_place.v
EQ_STAGES      ?= $(SYNTH)/stages

eq_netlist   = python3 tools/strip_port.py scan_out $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v \
               && cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages

eq_job       = sed 's|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_CELL_LIBS),'"'"'$(lib)'"'"'))|' \
               tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder behind build/ with its inputs one level below.
eq_run       = cd -P $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early_run = $(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $(PNR)/2_place.def \
            --out $(BUILD)/signoff-early

# A whole sign-off runs alone on the machine, so it takes eight threads; its
# verdicts and figures do not depend on them
SIGNOFF_THREADS := 8

signoff_run = $(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(TOP) \
              $(SIGNOFF_FLAGS)

# $(call signoff_config,NAME): the whole run of another configuration
signoff_config = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/$(1) \
                 $(SIGNOFF_FLAGS)
