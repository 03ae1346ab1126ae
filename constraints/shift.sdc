# ---------------------------------------------------------------------------
# shift.sdc    Scan shift mode of barbel_rfc
# ---------------------------------------------------------------------------

set core_period 40.0
set bus_period  40.0
set shift       1

# shift mode selects the test clocks and resets
set_case_analysis 1 [get_ports test_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] barbel_rfc.sdc]
