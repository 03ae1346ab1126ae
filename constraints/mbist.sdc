# ---------------------------------------------------------------------------
# mbist.sdc    Memory BIST mode of barbel_rfc
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] core_period.tcl]
set bus_period 20.0
set shift      0

# memory BIST runs with test and scan off
set_case_analysis 0 [get_ports test_mode]
# memory BIST runs with test and scan off
set_case_analysis 0 [get_ports scan_en]
# the March controller drives every SRAM through its BIST port
set_case_analysis 1 [get_pins {u_mbist.bist_en_q*/Q}]

source [file join [file dirname [info script]] barbel_rfc.sdc]
