# ---------------------------------------------------------------------------
# write_views.tcl    Netlists, abstract and parasitics for hand-off
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# Fill and decap cells are left out of both netlists. The final netlist of
# the flow also drops the antenna diodes, but each loads its net by about
# 1 fF and the SPEF names their pins, so here they stay.
set physical {}
foreach name [find_physical_only_masters] {
    if {![has_signal_pins [[ord::get_db] findMaster $name]]} {
        lappend physical $name
    }
}
write_verilog -remove_cells $physical $views/$design.v

# abstract, every used layer closed up to the top of the grid
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# The supply nets are special nets without block pins, which the abstract
# gives them from their wires. The netlist gets the same ports here, in this
# session only, or it would declare VDD and VSS as inner wires.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "write_views: no supply net $name" }
    if {[$block findBTerm $name] ne "NULL"} continue
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType $type
}
write_verilog -include_pwr_gnd -remove_cells $physical $views/${design}_pg.v

# ---------------------------------------------------------------------------
# Parasitics at each extraction corner
# ---------------------------------------------------------------------------

# The kit's own max and min rule sets give about three times the capacitance
# of the flow's rules on this layout (2,586 against 885 pF at nominal), so
# each corner takes the flow's rules instead, with every capacitance scaled
# by the spread of the kit's sets (12% up at slow, 12% down at fast).
# Resistance stays nominal.
set source [open $::env(RCX_RULES)]
set nominal [split [read $source] \n]
close $source

foreach {corner scale} {slow 1.12 fast 0.88} {
    set rules $::env(OBJECTS_DIR)/rcx_$corner.rules
    set out [open $rules w]
    set section ""
    foreach line $nominal {
        regexp {^Metal \d+ (\S+)} $line -> section
        if {$section ne "RESOVER" && [regexp {^[0-9.]+(\s+\S+){3}$} [string trim $line]]} {
            lassign $line distance coupling fringe resistance
            set line [format "%s %.6g %.6g %s" $distance \
                          [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
        }
        puts $out $line
    }
    close $out

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $views/${design}_$corner.spef
}
