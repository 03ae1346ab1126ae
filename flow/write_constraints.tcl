# ---------------------------------------------------------------------------
# write_constraints.tcl    Flattened constraints of one mode
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set mode   $::env(VIEWS_MODE)

# parasitics first, so that the reference pins are chosen on the routed wires
read_spef -corner slow $views/${design}_slow.spef
read_spef -corner fast $views/${design}_fast.spef

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set written $::env(OBJECTS_DIR)/${design}_$mode.sdc
write_sdc -digits 6 $written

# The writer names the slow library on every driving cell, which a session
# with the fast corner alone can't find, so the name is taken out.
set source [open $written]
set lines [split [read $source] \n]
close $source
set out [open $views/${design}_$mode.sdc w]
foreach line $lines {
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    puts $out $line
}
close $out
