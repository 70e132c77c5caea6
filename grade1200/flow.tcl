# ==============================================================================
# flow.tcl : layout settings of the 1.2 GHz grade, read after flow/config.tcl
# ==============================================================================

# Fill and decap carry no timing and have no Liberty, so their leakage is not
# modelled: the grade uses the RVT masters alone (specification, 1.2 GHz grade).
set fill_vts {R}
