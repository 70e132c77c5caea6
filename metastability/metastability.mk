# ==============================================================================
# metastability.mk : measured tau and T0 of the synchronizer flops
# ==============================================================================

META         := $(BUILD)/metastability
META_RUNS    := $(META)/runs
META_KIT     ?= /opt/pdk/asap7
META_LIBS    ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
META_JOBS    := 4
META_TABLE   := metastability/tau_t0.tsv
META_PICTURE := runs/pictures/r26_metastability.png
SPICE        ?= ngspice
VERILOG_A    ?= openvaf

.PHONY: metastability metastability-fails

# The committed table is the input of the MTBF reports, so it is written
# here alone and never made by a rule that a report could start
metastability: $(META_RUNS)/done metastability/fit.py metastability/picture.py
	python3 metastability/fit.py --runs $(META_RUNS) --out $(META_TABLE)
	python3 metastability/picture.py --runs $(META_RUNS) --table $(META_TABLE) --corner SS \
	    --image $(IMAGE) --out $(META_PICTURE)

# ------------------------------------------------------------------------------
# Compiled transistor model and sweeps
# ------------------------------------------------------------------------------

$(META)/bsimcmg.osdi: $(META_KIT)/bsimcmg/bsimcmg.va
	@mkdir -p $(META)
	@command -v $(VERILOG_A) > /dev/null || { echo "metastability: no $(VERILOG_A)"; exit 1; }
	$(VERILOG_A) -o $@ $< > $(META)/openvaf.log 2>&1 || { cat $(META)/openvaf.log; exit 1; }

$(META_RUNS)/done: metastability/sweep.py metastability/flop.cir $(META)/bsimcmg.osdi
	@command -v $(SPICE) > /dev/null || { echo "metastability: no $(SPICE)"; exit 1; }
	@rm -rf $(META_RUNS)
	python3 metastability/sweep.py --kit $(META_KIT) --lib-dir $(META_LIBS) --osdi $(META)/bsimcmg.osdi \
	    --work $(META_RUNS) --jobs $(META_JOBS) > $(META)/sweep.log 2>&1 || { cat $(META)/sweep.log; exit 1; }
	@cat $(META)/sweep.log
	$(SPICE) --version | grep -m1 ngspice > $(META)/versions.txt
	$(VERILOG_A) --version >> $(META)/versions.txt
	@touch $@

# A sweep with a line cut short must stop the fit
metastability-fails: $(META_RUNS)/done
	@rm -rf $(META)/bad && mkdir -p $(META)/bad
	cp $(META_RUNS)/*.tsv $(META)/bad/
	sed -i '5s/\t[^\t]*$$//' $(META)/bad/SDFHx1_R_SS_D_rise.tsv
	@if python3 metastability/fit.py --runs $(META)/bad --out $(META)/bad/tau_t0.tsv; then \
	    echo "metastability-fails: the fit took a cut line"; exit 1; \
	else echo "metastability-fails: the fit stopped, as it must"; fi
