# ---------------------------------------------------------------------------
# layout.sdc    Merged mode for synthesis, placement and repair
# ---------------------------------------------------------------------------
# scan_en and the BIST enable stay free, so that functional, BIST and shift
# paths are all repaired at the functional periods.

source [file join [file dirname [info script]] core_period.tcl]
set bus_period 20.0
set shift      0

# test_mode is static and only switches the reset bypass and the clock-gate
# test enables, whose paths have the 40 ns shift period. It is held off here
# so that they do not take repair at 8.7 ns.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] barbel_rfc.sdc]
