# ==============================================================================
# leakage.mk : standard-cell leakage by class and corner
# ==============================================================================

BUILD          ?= build
ECO1           ?= $(BUILD)/eco1
ECO2           ?= $(BUILD)/eco2
TOP            ?= pensford_dpd
FLOW_HOME      ?= /opt/orfs/flow
FUNC_SDC       ?= constraints/func.sdc

ifndef route_step
include tools/tools.mk
endif

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

LEAKAGE_CORNERS := SS TT FF
LEAKAGE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEAKAGE_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LEAKAGE_LEF     := $(foreach vt,L R SL,$(LEAKAGE_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(LEAKAGE_LEF_DIR)/fakeram7_64x28.lef $(LEAKAGE_LEF_DIR)/fakeram_256x64.lef
LEAKAGE_SCRIPTS := scripts/leakage_report.tcl scripts/corner_libraries.tcl $(FUNC_SDC)
LEAKAGE_BEFORE  := $(ECO2)/leakage/before
LEAKAGE_BROKEN  := $(ECO2)/leakage/broken

# $(call leakage_session,CORNER,DB,TSV,LOG[,KIT])
leakage_session = FLOW_HOME=$(or $(5),$(FLOW_HOME)) VIEW_CORNER=$(1) LEAKAGE_DB=$(2) FUNC_SDC=$(FUNC_SDC) \
                  LEAKAGE_OUT=$(3) $(call route_step,scripts/leakage_report.tcl,$(4))

# $(call leakage_summary,DIR,DEF,SPARES,BEFORE_JSON), SPARES empty where no spare is used
leakage_summary = python3 scripts/leakage_summary.py \
                  $(foreach corner,$(LEAKAGE_CORNERS),--leakage $(1)/leakage_$(corner).tsv) \
                  --def $(2) $(if $(3),--used-spares $(3)) $(addprefix --lef ,$(LEAKAGE_LEF)) \
                  --json $(1)/leakage.json $(if $(4),--before $(4)) $(LEAKAGE_OPTIONS)

# One session a corner, so that make -j runs the three side by side. A
# layout of an earlier release is read but is no prerequisite, so that the
# report never starts its flow again; the router fails where it is missing.
# $(call leakage_rules,DIR,DB,DEF,SPARES,BEFORE_JSON,PREREQUISITES)
define leakage_rules
$(1)/leakage_%.tsv: $(LEAKAGE_SCRIPTS) $(6)
	@mkdir -p $$(@D)/logs
	$$(call leakage_session,$$*,$(2),$$@,$$(@D)/logs/leakage_$$*.log); \
	    status=$$$$?; tail -n 1 $$(@D)/logs/leakage_$$*.log; exit $$$$status

$(1)/leakage.txt: $(foreach corner,$(LEAKAGE_CORNERS),$(1)/leakage_$(corner).tsv) \
                  scripts/leakage_summary.py $(5)
	$$(call leakage_summary,$(1),$(3),$(4),$(5)) > $$@.partial
	mv $$@.partial $$@
	cat $$@

$(1)/leakage.json: $(1)/leakage.txt
endef

.PHONY: eco2-leakage-before eco2-leakage-fails

# ------------------------------------------------------------------------------
# Release 1.2 layout
# ------------------------------------------------------------------------------

eco2-leakage-before: $(LEAKAGE_BEFORE)/leakage.txt

$(eval $(call leakage_rules,$(LEAKAGE_BEFORE),$(ECO1)/pnr/6_final.odb,$(ECO1)/pnr/6_final.def,$(ECO1)/pnr/reports/spares_used.txt))

# ------------------------------------------------------------------------------
# Failures
# ------------------------------------------------------------------------------

eco2-leakage-fails: $(LEAKAGE_BROKEN)/failed

# A corner without Liberty must fail before any file is written. A copy of
# the kit's Liberty folder with the SIMPLE LVT group at TT replaced by the
# SRAM flavour must fail on the LVT cells left without a view. The summary
# must fail without the FF report.
$(LEAKAGE_BROKEN)/failed: $(LEAKAGE_SCRIPTS) scripts/leakage_summary.py $(LEAKAGE_BEFORE)/leakage.txt
	@rm -rf $(@D) && mkdir -p $(@D)
	! $(call leakage_session,XX,$(ECO1)/pnr/6_final.odb,$(@D)/leakage_XX.tsv,$(@D)/no_corner.log)
	grep -F 'no AO LVT Liberty at corner XX' $(@D)/no_corner.log
	test ! -e $(@D)/leakage_XX.tsv
	mkdir -p $(@D)/kit/platforms/asap7/lib/NLDM
	ln -s $(LEAKAGE_LIB_DIR)/* $(@D)/kit/platforms/asap7/lib/NLDM/
	ln -sf $(LEAKAGE_LIB_DIR)/asap7sc7p5t_SIMPLE_SRAM_TT_nldm_211120.lib.gz \
	    $(@D)/kit/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
	! $(call leakage_session,TT,$(ECO1)/pnr/6_final.odb,$(@D)/leakage_TT.tsv,$(@D)/no_group.log,$(abspath $(@D)/kit))
	grep 'instances have no Liberty cell at corner TT, first .*_ASAP7_75t_L)' $(@D)/no_group.log
	test ! -e $(@D)/leakage_TT.tsv
	! python3 scripts/leakage_summary.py --leakage $(LEAKAGE_BEFORE)/leakage_SS.tsv \
	    --leakage $(LEAKAGE_BEFORE)/leakage_TT.tsv --def $(ECO1)/pnr/6_final.def \
	    --used-spares $(ECO1)/pnr/reports/spares_used.txt $(addprefix --lef ,$(LEAKAGE_LEF)) \
	    --json $(@D)/no_ff.json 2> $(@D)/no_ff.log
	grep -F 'no leakage report for corner FF' $(@D)/no_ff.log
	@touch $@
