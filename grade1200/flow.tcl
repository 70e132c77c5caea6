# ==============================================================================
# flow.tcl : layout settings of the 1.2 GHz grade, read after flow/config.tcl
# ==============================================================================

# Fill and decap carry no timing and have no Liberty, so their leakage is not
# modelled: the grade's are all RVT (specification, 1.2 GHz grade). The
# filler placer takes all three thresholds, to match each gap's implant, and
# the cells are swapped to their RVT twins after it.
set fill_final_vt R
