# ---------------------------------------------------------------------------
# core_period.tcl    clk_core period of the functional modes
# ---------------------------------------------------------------------------
# Read by func, mbist and the layout constraints. A speed grade sets
# CLK_CORE_PERIOD in ns; scan shift keeps its own 40 ns.

set core_period 8.70
if {[info exists ::env(CLK_CORE_PERIOD)]} {
    set core_period $::env(CLK_CORE_PERIOD)
}
