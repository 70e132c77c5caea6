# ==============================================================================
# ports.mk : port registers and synchronizers of the 1.2 GHz grade
# ==============================================================================

G12_PORTS      := $(G12)/ports
# The threshold swap moves no cell and no wire, so a swapped database is
# checked against the same parasitics by naming it here
G12_PORT_DB    ?= $(G12_PNR)/6_final.odb
G12_PORT_SPEF  ?= $(G12_PNR)/6_final.spef
G12_PORT_LIMIT := 41.65
G12_SYNC_NAME  := grade

.PHONY: g1200-ports g1200-ports-fails g1200-sync g1200-sync-fails

port_registers = PNR_DIR=$(G12_PNR) FUNC_SDC=$(G12_SDC) PORT_DB=$(G12_PORT_DB) \
                 PORT_SPEF=$(G12_PORT_SPEF) PORT_LIMIT=$(1) PORT_REPORT=$(2)/port_registers.txt \
                 $(call route_step,scripts/port_registers.tcl,$(2)/port_registers.log)

# ------------------------------------------------------------------------------
# Registers on port paths against the mean clk arrival
# ------------------------------------------------------------------------------

g1200-ports: $(G12_PORT_DB) $(G12_PORT_SPEF) $(G12_SDC) scripts/port_registers.tcl
	@mkdir -p $(G12_PORTS)
	$(call port_registers,$(G12_PORT_LIMIT),$(G12_PORTS))
	cat $(G12_PORTS)/port_registers.txt

# A limit of half the layout's worst offset must stop the check. A fixed
# limit can lie above the offsets of a new layout and then fails nothing.
g1200-ports-fails: g1200-ports
	@rm -rf $(G12_PORTS)/broken && mkdir -p $(G12_PORTS)/broken
	awk '/^worst offset/ { printf "%.2f\n", $$3 / 2 }' $(G12_PORTS)/port_registers.txt > $(G12_PORTS)/broken/limit.txt
	test -s $(G12_PORTS)/broken/limit.txt
	! $(call port_registers,$$(cat $(G12_PORTS)/broken/limit.txt),$(G12_PORTS)/broken)
	grep -q '^FAIL  .* off the mean$$' $(G12_PORTS)/broken/port_registers.txt
	grep -q "over the limit of $$(cat $(G12_PORTS)/broken/limit.txt) ps" $(G12_PORTS)/broken/port_registers.log

# ------------------------------------------------------------------------------
# Synchronizers: settling time and MTBF
# ------------------------------------------------------------------------------

g1200-sync: $(G12_PORT_DB) $(G12_PORT_SPEF) $(G12_SDC) scripts/sync_timing.tcl scripts/sync_mtbf.py \
    $(MTBF_MEASURED)
	$(call sync_settle,$(G12_PORT_DB),$(G12_PORT_SPEF),$(G12_SDC),$(G12_PNR),$(G12_PORTS))
	python3 scripts/sync_mtbf.py --timing $(G12_PORTS)/sync_timing.tsv --metastability $(MTBF_MEASURED) \
	    --layout $(G12_SYNC_NAME) --enforce --out $(G12_PORTS)/sync_mtbf.txt

# A requirement of 1e300 years must stop the report
g1200-sync-fails: g1200-sync
	! python3 scripts/sync_mtbf.py --timing $(G12_PORTS)/sync_timing.tsv --metastability $(MTBF_MEASURED) \
	    --layout $(G12_SYNC_NAME) --enforce --required-years 1e300 --out $(G12_PORTS)/sync_mtbf_broken.txt
	grep -q '^FAIL  SS  column MTBF' $(G12_PORTS)/sync_mtbf_broken.txt
