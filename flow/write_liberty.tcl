# ---------------------------------------------------------------------------
# write_liberty.tcl    Timing model of the block at one corner
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Only one corner may be loaded. With both, the fast model took the slow
# corner's minimum period here (7.30 against 2.87 ns on clk_core), and it can
# take the slow clock-to-output too, which hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
    error "write_liberty: load exactly one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)

# Functional constraints without any driving cell. The top drives each port
# with a cell of its own, which it times itself, so a driver kept here would
# be counted twice: on clock ports in every arc, on data inputs in their
# setup and hold.
set source [open $views/${design}_func.sdc]
set lines [split [read $source] \n]
close $source
set constraints $::env(OBJECTS_DIR)/${design}_func_$corner.sdc
set out [open $constraints w]
foreach line $lines {
    if {![string match "set_driving_cell *" $line]} {
        puts $out $line
    }
}
close $out

read_sdc $constraints
read_spef $views/${design}_$corner.spef

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $views/${design}_$corner.lib
