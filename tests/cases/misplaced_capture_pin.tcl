# ---------------------------------------------------------------------------
# misplaced_capture_pin.tcl    Capture port moved north must be caught
# ---------------------------------------------------------------------------

read_db $::env(CHECK_DB)

# bank 1's fail bit 100 leaves its channel for the north edge, on Metal2
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
place_pin -pin_name {cap_fail[100]} -layer Metal2 \
    -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    error "selftest: the floorplan check passed a capture port on the north edge"
}
if {"ports: cap_fail\[100\] is on the north edge, not west" ni $failures} {
    error "selftest: the floorplan check failed for another reason: $message"
}
puts "selftest: the floorplan check rejects cap_fail\[100\] on the north edge"
