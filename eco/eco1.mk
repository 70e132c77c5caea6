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
