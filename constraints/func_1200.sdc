# ------------------------------------------------------------------
# func_1200.sdc : functional mode constraints of the 1.2 GHz grade
# ------------------------------------------------------------------

# The functional constraints of the 1.0 GHz grade at a clk period of 833 ps
# (1.2005 GHz; 833 is stricter than 5/6 ns). apb_pclk, uncertainty, derates,
# the outside port budgets in ps, the reset bound of one core period and the
# crossings' bounds follow the same text, so the grades can't drift apart.
set grade_core_period 833
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset grade_core_period
