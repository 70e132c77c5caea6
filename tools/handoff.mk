# ==============================================================================
# handoff.mk : hand-off views and their checks
# ==============================================================================

# The including Makefile keeps its own default goal
handoff_default_goal := $(.DEFAULT_GOAL)

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

HANDOFF_STAGE   ?= 6_final
HANDOFF_DB      := $(PNR)/$(HANDOFF_STAGE).odb
VIEWS           := $(BUILD)/views
CHECKS          := $(BUILD)/checks
VIEW_CORNERS    := ss tt ff
VIEW_THREADS    := 2

# Port load of the views, read from the constraints
PORT_LOAD       := $(shell sed -n 's/^set_load *\([0-9.]*\) .*/\1/p' constraints/ports.tcl)

CELL_MODELS     := $(CHECKS)/cells/asap7_cells.v
PROJECT_MODELS  := $(sort $(wildcard rtl/models/*.sv))
HANDOFF_NETLIST := $(VIEWS)/$(TOP).v
STITCH_REPORT   := $(PNR)/reports/scan_chains.txt
SHIFT_SDC_FILES := $(SHIFT_SDC) $(filter-out $(FUNC_SDC),$(SDC_FILES))
SCAN_TB         ?= tests/scan/scan_flush_tb.sv
RESET_TB        ?= tests/reset/reset_tb.sv

# Reset minimum of the configuration, in clk and apb_pclk cycles
RESET_CLK_MINIMUM ?= 32
RESET_APB_MINIMUM ?= 6
summary_minimums   = --reset-clk-minimum $(RESET_CLK_MINIMUM) --reset-apb-minimum $(RESET_APB_MINIMUM)

# The views follow the database through a content stamp, so that asking for
# a view never starts the layout flow again
STAMP_handoff   := $(HANDOFF_DB)
HANDOFF_STAMP   := $(STAMPS)/handoff.sum

upper_corner     = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# $(call view_step,SCRIPT,LOG)
view_step = $(ROUTER) -threads $(VIEW_THREADS) -no_splash -no_init -exit $(1) > $(2) 2>&1

# $(call simulate,FILE_LIST,TOP,OPTIONS,LOG)
simulate  = $(SIMULATOR) sim -f $(1) --top $(2) --threads $(VIEW_THREADS) \
            --build-threads $(VIEW_THREADS) $(3) > $(4) 2>&1

.PHONY: views lef liberty liberty-shift spef handoff-sdc handoff-netlist \
        scan-flush reset-check reset-check-netlist liberty-compare liberty-compare-shift \
        checks-seen-failing handoff-checks

views: lef liberty liberty-shift spef handoff-sdc handoff-netlist
lef: $(VIEWS)/$(TOP).lef
liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
liberty-shift: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)
spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
handoff-sdc: $(VIEWS)/$(TOP).sdc $(VIEWS)/$(TOP)_shift.sdc
handoff-netlist: $(HANDOFF_NETLIST)

scan-flush: $(CHECKS)/scan/passed
reset-check: $(CHECKS)/reset/passed
reset-check-netlist: $(CHECKS)/reset_netlist/passed
liberty-compare: $(foreach corner,$(VIEW_CORNERS),$(CHECKS)/liberty/passed_$(corner))
liberty-compare-shift: $(foreach corner,$(VIEW_CORNERS),$(CHECKS)/liberty_shift/passed_$(corner))
checks-seen-failing: $(CHECKS)/scan_broken/failed $(CHECKS)/reset_broken/failed \
                     $(CHECKS)/liberty_broken/failed $(CHECKS)/liberty_shift_broken/failed \
                     $(CHECKS)/summary_broken/failed

handoff-checks: scan-flush reset-check reset-check-netlist liberty-compare liberty-compare-shift \
                checks-seen-failing
	python3 scripts/check_summary.py --checks $(CHECKS) --out $(CHECKS)/summary.rst $(summary_minimums)
	@cat $(CHECKS)/summary.rst

# The summary seen failing: a copy of the results whose RTL reset log holds
# rst_n for four clk cycles under the minimum
SUMMARY_INPUTS := scan/chains.txt scan/sim.log reset/sim.log reset_netlist/sim.log \
                  $(foreach corner,$(VIEW_CORNERS),liberty/compare_$(corner).log liberty/passed_$(corner) \
                  liberty_shift/compare_$(corner).log liberty_shift/passed_$(corner)) \
                  scan_broken/failed reset_broken/failed liberty_broken/failed liberty_shift_broken/failed

$(CHECKS)/summary_broken/failed: $(CHECKS)/scan/passed $(CHECKS)/reset/passed $(CHECKS)/reset_netlist/passed \
    $(foreach corner,$(VIEW_CORNERS),$(CHECKS)/liberty/passed_$(corner) $(CHECKS)/liberty_shift/passed_$(corner)) \
    $(CHECKS)/scan_broken/failed $(CHECKS)/reset_broken/failed $(CHECKS)/liberty_broken/failed \
    $(CHECKS)/liberty_shift_broken/failed scripts/check_summary.py
	@rm -rf $(CHECKS)/summary_broken && mkdir -p $(CHECKS)/summary_broken/copy
	cd $(CHECKS) && cp --parents $(SUMMARY_INPUTS) summary_broken/copy/
	sed -i -E 's/^(resets released at [0-9]+ ps after )[0-9]+ clk/\1'$$(($(RESET_CLK_MINIMUM) - 4))' clk/' \
	    $(CHECKS)/summary_broken/copy/reset/sim.log
	! cmp -s $(CHECKS)/reset/sim.log $(CHECKS)/summary_broken/copy/reset/sim.log
	! python3 scripts/check_summary.py --checks $(CHECKS)/summary_broken/copy \
	    --out $(CHECKS)/summary_broken/summary.rst $(summary_minimums) 2> $(CHECKS)/summary_broken/summary.log
	cat $(CHECKS)/summary_broken/summary.log
	grep -q "^check_summary: RTL reset held for $$(($(RESET_CLK_MINIMUM) - 4)) clk and" $(CHECKS)/summary_broken/summary.log
	@touch $@

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).sdc &: $(HANDOFF_STAMP) $(SDC_FILES) \
    scripts/abstract.tcl scripts/corner_libraries.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_DB=$(HANDOFF_DB) VIEW_LEF=$(VIEWS)/$(TOP).lef VIEW_NETLIST=$(VIEWS)/$(TOP).v \
	VIEW_SDC=$(VIEWS)/$(TOP).sdc \
	$(call view_step,scripts/abstract.tcl,$(VIEWS)/logs/abstract.log)

$(VIEWS)/$(TOP)_shift.sdc: $(HANDOFF_STAMP) $(SHIFT_SDC_FILES) scripts/shift_sdc.tcl \
    scripts/corner_libraries.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_DB=$(HANDOFF_DB) VIEW_SDC=$@ \
	$(call view_step,scripts/shift_sdc.tcl,$(VIEWS)/logs/shift_sdc.log)

# One extraction a corner, although the PDK's rules give the same model to all
$(VIEWS)/$(TOP)_%.spef: $(HANDOFF_STAMP) scripts/parasitics.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_DB=$(HANDOFF_DB) VIEW_CORNER=$(call upper_corner,$*) VIEW_SPEF=$@ \
	$(call view_step,scripts/parasitics.tcl,$(VIEWS)/logs/spef_$*.log)

# Each corner in a session of its own, with only that corner's Liberty read
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(HANDOFF_STAMP) $(SDC_FILES) \
    scripts/liberty.tcl scripts/corner_libraries.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_DB=$(HANDOFF_DB) VIEW_CORNER=$(call upper_corner,$*) VIEW_MODE_SDC=$(FUNC_SDC) \
	VIEW_LIBRARY=$(TOP)_$* VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_LIB=$@ \
	$(call view_step,scripts/liberty.tcl,$(VIEWS)/logs/liberty_$*.log)

# Shift mode, which the top times through the column of instances. The
# shorter stem picks this rule over the functional one.
$(VIEWS)/$(TOP)_shift_%.lib: $(VIEWS)/$(TOP)_%.spef $(HANDOFF_STAMP) $(SHIFT_SDC_FILES) \
    scripts/liberty.tcl scripts/corner_libraries.tcl
	@mkdir -p $(VIEWS)/logs
	VIEW_DB=$(HANDOFF_DB) VIEW_CORNER=$(call upper_corner,$*) VIEW_MODE_SDC=$(SHIFT_SDC) \
	VIEW_LIBRARY=$(TOP)_shift_$* VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_LIB=$@ \
	$(call view_step,scripts/liberty.tcl,$(VIEWS)/logs/liberty_shift_$*.log)

# ------------------------------------------------------------------------------
# Cell models for gate-level simulation
# ------------------------------------------------------------------------------

$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	    --skip ICGx1_ASAP7_75t_R --out $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

$(CHECKS)/scan/lengths.f: $(HANDOFF_NETLIST) $(STITCH_REPORT) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $(HANDOFF_NETLIST) --report $(STITCH_REPORT) \
	    --plusargs $@ --table $(CHECKS)/scan/chains.txt

$(CHECKS)/scan/passed: $(CHECKS)/scan/lengths.f $(CELL_MODELS) $(PROJECT_MODELS) \
    $(HANDOFF_NETLIST) $(SCAN_TB)
	printf '%s\n' $(CELL_MODELS) $(PROJECT_MODELS) $(HANDOFF_NETLIST) \
	    $(SCAN_TB) > $(CHECKS)/scan/files.f
	$(call simulate,$(CHECKS)/scan/files.f,scan_flush_tb,-f $(CHECKS)/scan/lengths.f -nospecify,$(CHECKS)/scan/sim.log)
	grep -q '^scan flush finished' $(CHECKS)/scan/sim.log
	@touch $@

# Chain 5 loses its 500th flop, and the test must fail on that chain alone
$(CHECKS)/scan_broken/failed: $(CHECKS)/scan/lengths.f $(CELL_MODELS) $(PROJECT_MODELS) \
    $(HANDOFF_NETLIST) $(SCAN_TB) scripts/break_chain.py
	@mkdir -p $(@D)
	python3 scripts/break_chain.py --netlist $(HANDOFF_NETLIST) --chain 5 --position 500 \
	    --out $(CHECKS)/scan_broken/netlist.v
	printf '%s\n' $(CELL_MODELS) $(PROJECT_MODELS) $(CHECKS)/scan_broken/netlist.v \
	    $(SCAN_TB) > $(CHECKS)/scan_broken/files.f
	! $(call simulate,$(CHECKS)/scan_broken/files.f,scan_flush_tb,-f $(CHECKS)/scan/lengths.f -nospecify,$(CHECKS)/scan_broken/sim.log)
	grep -q 'chain 5: .* shifted bits wrong' $(CHECKS)/scan_broken/sim.log
	test "$$(grep -c ' FAIL$$' $(CHECKS)/scan_broken/sim.log)" -eq 1
	@touch $@

# ------------------------------------------------------------------------------
# Reset from an all-X start
# ------------------------------------------------------------------------------

$(CHECKS)/reset/passed: $(RTL_FILES) $(PROJECT_MODELS) $(RESET_TB)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(PROJECT_MODELS) $(RESET_TB) > $(CHECKS)/reset/files.f
	$(call simulate,$(CHECKS)/reset/files.f,reset_tb,--timescale 1ps/1ps,$(CHECKS)/reset/sim.log)
	grep -q '^reset check: .* 0 faults' $(CHECKS)/reset/sim.log
	@touch $@

$(CHECKS)/reset_netlist/passed: $(CELL_MODELS) $(PROJECT_MODELS) $(HANDOFF_NETLIST) \
    $(RESET_TB)
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(PROJECT_MODELS) $(HANDOFF_NETLIST) \
	    $(RESET_TB) > $(CHECKS)/reset_netlist/files.f
	$(call simulate,$(CHECKS)/reset_netlist/files.f,reset_tb,-nospecify +no_scan_out,$(CHECKS)/reset_netlist/sim.log)
	grep -q '^reset check: .* 0 faults' $(CHECKS)/reset_netlist/sim.log
	@touch $@

# A copy of the RTL whose output register keeps fwd_out_tvalid through reset
$(CHECKS)/reset_broken/failed: $(RTL_FILES) $(PROJECT_MODELS) $(RESET_TB)
	@rm -rf $(CHECKS)/reset_broken && mkdir -p $(CHECKS)/reset_broken/rtl
	cp $(RTL_FILES) $(CHECKS)/reset_broken/rtl/
	sed -i '0,/fwd_out_tvalid <= 1.b0;/{/fwd_out_tvalid <= 1.b0;/d}' \
	    $(CHECKS)/reset_broken/rtl/dpd_branch_sum.sv
	! cmp -s rtl/dpd_branch_sum.sv $(CHECKS)/reset_broken/rtl/dpd_branch_sum.sv
	printf '%s\n' $(addprefix $(CHECKS)/reset_broken/rtl/,$(notdir $(RTL_FILES))) \
	    $(PROJECT_MODELS) $(RESET_TB) > $(CHECKS)/reset_broken/files.f
	! $(call simulate,$(CHECKS)/reset_broken/files.f,reset_tb,--timescale 1ps/1ps,$(CHECKS)/reset_broken/sim.log)
	grep -q 'fwd_out_tvalid is X or Z' $(CHECKS)/reset_broken/sim.log
	@touch $@

# ------------------------------------------------------------------------------
# Liberty against flat timing
# ------------------------------------------------------------------------------

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(CHECKS)/liberty/ports_$(corner).txt)

$(CHECKS)/liberty/ports_%.txt: $(HANDOFF_NETLIST) $(VIEWS)/$(TOP)_%.spef $(SDC_FILES) \
    scripts/port_timing.tcl scripts/corner_libraries.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$(call upper_corner,$*) VIEW_MODE_SDC=$(FUNC_SDC) VIEW_NETLIST=$(HANDOFF_NETLIST) \
	VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_PORT_TIMING=$@ \
	$(call view_step,scripts/port_timing.tcl,$(CHECKS)/liberty/ports_$*.log)

$(CHECKS)/liberty/passed_%: $(VIEWS)/$(TOP)_%.lib $(CHECKS)/liberty/ports_%.txt \
    scripts/compare_liberty.py
	python3 scripts/compare_liberty.py --mode func --corner $(call upper_corner,$*) \
	    --liberty $(VIEWS)/$(TOP)_$*.lib --netlist-timing $(CHECKS)/liberty/ports_$*.txt \
	    --load $(PORT_LOAD) --report $(CHECKS)/liberty/compare_$*.txt \
	    > $(CHECKS)/liberty/compare_$*.log 2>&1; status=$$?; \
	    cat $(CHECKS)/liberty/compare_$*.log; exit $$status
	@touch $@

# The SS view with one setup arc moved by 20 ps
$(CHECKS)/liberty_broken/failed: $(VIEWS)/$(TOP)_ss.lib $(CHECKS)/liberty/ports_ss.txt \
    scripts/compare_liberty.py scripts/shift_liberty_arc.py
	@mkdir -p $(@D)
	python3 scripts/shift_liberty_arc.py --liberty $(VIEWS)/$(TOP)_ss.lib \
	    --pin 'fwd_in_tdata[0]' --timing-type setup_rising --shift 20 \
	    --out $(CHECKS)/liberty_broken/$(TOP)_ss.lib
	! python3 scripts/compare_liberty.py --mode func --corner SS \
	    --liberty $(CHECKS)/liberty_broken/$(TOP)_ss.lib \
	    --netlist-timing $(CHECKS)/liberty/ports_ss.txt --load $(PORT_LOAD) \
	    --report $(CHECKS)/liberty_broken/compare_ss.txt > $(CHECKS)/liberty_broken/compare.log 2>&1
	grep -q 'fwd_in_tdata\[0\] .* setup .* FAIL' $(CHECKS)/liberty_broken/compare.log
	@touch $@

# ------------------------------------------------------------------------------
# Shift-mode Liberty against flat timing
# ------------------------------------------------------------------------------

.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(CHECKS)/liberty_shift/ports_$(corner).txt)

$(CHECKS)/liberty_shift/ports_%.txt: $(HANDOFF_NETLIST) $(VIEWS)/$(TOP)_%.spef $(SHIFT_SDC_FILES) \
    scripts/port_timing.tcl scripts/corner_libraries.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$(call upper_corner,$*) VIEW_MODE_SDC=$(SHIFT_SDC) VIEW_NETLIST=$(HANDOFF_NETLIST) \
	VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_PORT_TIMING=$@ \
	$(call view_step,scripts/port_timing.tcl,$(CHECKS)/liberty_shift/ports_$*.log)

$(CHECKS)/liberty_shift/passed_%: $(VIEWS)/$(TOP)_shift_%.lib $(CHECKS)/liberty_shift/ports_%.txt \
    scripts/compare_liberty.py
	python3 scripts/compare_liberty.py --mode shift --corner $(call upper_corner,$*) \
	    --liberty $(VIEWS)/$(TOP)_shift_$*.lib --netlist-timing $(CHECKS)/liberty_shift/ports_$*.txt \
	    --load $(PORT_LOAD) --report $(CHECKS)/liberty_shift/compare_$*.txt \
	    > $(CHECKS)/liberty_shift/compare_$*.log 2>&1; status=$$?; \
	    cat $(CHECKS)/liberty_shift/compare_$*.log; exit $$status
	@touch $@

# The FF shift view with one hold arc moved by 20 ps, first of the first
# chain's input and then of scan_en to clk. Each copy must fail on its own
# pin alone.
SHIFT_BROKEN := $(CHECKS)/liberty_shift_broken

$(SHIFT_BROKEN)/failed: $(VIEWS)/$(TOP)_shift_ff.lib $(CHECKS)/liberty_shift/ports_ff.txt \
    scripts/compare_liberty.py scripts/shift_liberty_arc.py
	@rm -rf $(SHIFT_BROKEN) && mkdir -p $(SHIFT_BROKEN)
	python3 scripts/shift_liberty_arc.py --liberty $(VIEWS)/$(TOP)_shift_ff.lib \
	    --pin 'scan_in[0]' --timing-type hold_rising --shift 20 \
	    --out $(SHIFT_BROKEN)/$(TOP)_shift_ff.lib
	! python3 scripts/compare_liberty.py --mode shift --corner FF \
	    --liberty $(SHIFT_BROKEN)/$(TOP)_shift_ff.lib \
	    --netlist-timing $(CHECKS)/liberty_shift/ports_ff.txt --load $(PORT_LOAD) \
	    --report $(SHIFT_BROKEN)/compare_ff.txt > $(SHIFT_BROKEN)/compare.log 2>&1
	grep -q 'scan_in\[0\] .* hold .* FAIL' $(SHIFT_BROKEN)/compare.log
	test "$$(grep -c 'FAIL$$\|missing in the' $(SHIFT_BROKEN)/compare.log)" -eq 2
	python3 scripts/shift_liberty_arc.py --liberty $(VIEWS)/$(TOP)_shift_ff.lib \
	    --pin scan_en --timing-type hold_rising --related-pin clk --shift 20 \
	    --out $(SHIFT_BROKEN)/$(TOP)_shift_ff_scan_en.lib
	! python3 scripts/compare_liberty.py --mode shift --corner FF \
	    --liberty $(SHIFT_BROKEN)/$(TOP)_shift_ff_scan_en.lib \
	    --netlist-timing $(CHECKS)/liberty_shift/ports_ff.txt --load $(PORT_LOAD) \
	    --report $(SHIFT_BROKEN)/compare_ff_scan_en.txt > $(SHIFT_BROKEN)/compare_scan_en.log 2>&1
	cat $(SHIFT_BROKEN)/compare.log $(SHIFT_BROKEN)/compare_scan_en.log
	test "$$(grep -c '^  scan_en  *clk  *hold .* FAIL$$' $(SHIFT_BROKEN)/compare_scan_en.log)" -eq 2
	test "$$(grep -c 'FAIL$$\|missing in the' $(SHIFT_BROKEN)/compare_scan_en.log)" -eq 2
	@touch $@

.DEFAULT_GOAL := $(handoff_default_goal)
