# ---------------------------------------------------------------------------
# func.sdc    Functional mode of barbel_rfc
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] core_period.tcl]
set bus_period 20.0
set shift      0

# functional mode holds test and scan off
set_case_analysis 0 [get_ports test_mode]
# functional mode holds test and scan off
set_case_analysis 0 [get_ports scan_en]
# the March controller owns the SRAM ports only in mbist mode
set_case_analysis 0 [get_pins {u_mbist.bist_en_q*/Q}]

source [file join [file dirname [info script]] barbel_rfc.sdc]
