# ==============================================================================
# eco1.mk : release 1.2 metal-only ECO on the 1.1 layout
# ==============================================================================

ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO1_ORIGINAL := $(RTL_FILES) $(wildcard rtl/models/*.sv) $(wildcard tb/*) \
                 $(wildcard model/*.py) design.json

.PHONY: eco1-src

# ------------------------------------------------------------------------------
# Patched copy of the RTL, testbench and model
# ------------------------------------------------------------------------------

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: $(ECO1_PATCHES) $(ECO1_ORIGINAL) eco/design_paths.py
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 eco/design_paths.py --design design.json --prefix $(ECO1_SRC) \
	    --out $@

# ------------------------------------------------------------------------------
# Reference model of the patched copy
# ------------------------------------------------------------------------------

.PHONY: eco1-model

# The model's tests read tests/cases beside their folder, as in the tree
eco1-model: $(ECO1_SRC)/design.json
	ln -sfn $(CURDIR)/tests $(ECO1_SRC)/tests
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
