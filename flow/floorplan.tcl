# ---------------------------------------------------------------------------
# floorplan.tcl    Macro columns, keep-outs and port placement
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# ---------------------------------------------------------------------------
# Find the SRAMs
# ---------------------------------------------------------------------------

# Bank b is the macro under g_bank[b], and the log SRAM sits under
# u_log_sram. The database keeps the brackets of flat names escaped.
set banks [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {[string match *u_log_sram* $name]} {
        set log_sram $inst
    }
}
if {[dict size $banks] != 9 || ![info exists log_sram]} {
    error "floorplan: expected nine bank SRAMs and the log SRAM, found [dict size $banks] banks"
}

set wide_width    [expr {[[[dict get $banks 0] getMaster] getWidth] / double($dbu)}]
set narrow_width  [expr {[[[dict get $banks 8] getMaster] getWidth] / double($dbu)}]
set macro_height  [expr {[[[dict get $banks 0] getMaster] getHeight] / double($dbu)}]

# ---------------------------------------------------------------------------
# Rows of the two columns
# ---------------------------------------------------------------------------

# Rows 0/1 face each other across channel A and rows 2/3 across channel B,
# rows 3/4 leave channel C. Rows 1 and 2 turn their backs on each other and
# are parted by the keep-out alone. A and B take what height is left.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set column_rows   $::env(FLOORPLAN_ROWS)
set channel_c     $::env(FLOORPLAN_CHANNEL_C)
set back_gap      [expr {2 * $halo_y}]
set core_height   [expr {$core_top - $core_bottom}]
if {$column_rows == 4} {
    set channel_ab [expr {($core_height - 4 * $macro_height - $back_gap) / 2}]
} else {
    set channel_ab [expr {($core_height - 5 * $macro_height - $channel_c - $back_gap) / 2}]
}
if {$channel_ab < 150.0} {
    error "floorplan: channels A and B would be only $channel_ab um tall"
}

set row_height    3.78
set site_width    0.48
proc snap {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set row_bottom [list $core_bottom]
lappend row_bottom [expr {[lindex $row_bottom 0] + $macro_height + $channel_ab}]
lappend row_bottom [expr {[lindex $row_bottom 1] + $macro_height + $back_gap}]
lappend row_bottom [expr {[lindex $row_bottom 2] + $macro_height + $channel_ab}]
lappend row_bottom [expr {$core_top - $macro_height}]
set row_bottom [lmap y $row_bottom {snap $y $core_bottom $row_height}]
set row_orient {MX R0 MX R0 R0}

set west_x [snap $core_left $core_left $site_width]
set east_x [snap [expr {$core_right - $wide_width}] $core_left $site_width]
set inner_x [snap [expr {$core_left + $wide_width - $narrow_width}] $core_left $site_width]

# Bank 8 beside the center leaves the corner west of it empty. At the west
# core edge it opens the north end of the center under the north ports.
# With four rows a column, bank 8 and the log stand in the center itself,
# bank 8 against one column's keep-out at the north end and the log at the
# south end, both with their pins towards the middle.
switch $::env(FLOORPLAN_BANK8) {
    center  { set bank8_x $inner_x }
    west    { set bank8_x $west_x }
    north_east { set bank8_x [snap [expr {$east_x - 2 * $halo_x - $narrow_width}] $core_left $site_width] }
    north_west { set bank8_x [snap [expr {$core_left + $wide_width + 2 * $halo_x}] $core_left $site_width] }
    default    { error "floorplan: FLOORPLAN_BANK8 is $::env(FLOORPLAN_BANK8), not center, west, north_east or north_west" }
}
if {($column_rows == 4) != [string match north_* $::env(FLOORPLAN_BANK8)]} {
    error "floorplan: FLOORPLAN_BANK8 north_east or north_west goes with four rows a column, and only with them"
}

# ---------------------------------------------------------------------------
# Place the SRAMs
# ---------------------------------------------------------------------------

for {set row 0} {$row < 4} {incr row} {
    set y [lindex $row_bottom $row]
    set orient [lindex $row_orient $row]
    place_macro -macro_name [[dict get $banks [expr {2 * $row}]] getName] \
        -location [list $west_x $y] -orientation $orient -exact
    place_macro -macro_name [[dict get $banks [expr {2 * $row + 1}]] getName] \
        -location [list $east_x $y] -orientation $orient -exact
}
if {$column_rows == 4} {
    set log_x [snap [expr {($core_left + $core_right - $wide_width) / 2}] $core_left $site_width]
    place_macro -macro_name [[dict get $banks 8] getName] \
        -location [list $bank8_x [lindex $row_bottom 3]] -orientation R0 -exact
    place_macro -macro_name [$log_sram getName] \
        -location [list $log_x [lindex $row_bottom 0]] -orientation MX -exact
} else {
    place_macro -macro_name [[dict get $banks 8] getName] \
        -location [list $bank8_x [lindex $row_bottom 4]] -orientation R0 -exact
    place_macro -macro_name [$log_sram getName] \
        -location [list $east_x [lindex $row_bottom 4]] -orientation R0 -exact
}

# rows out of the keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Read registers beside the DOUT pins
# ---------------------------------------------------------------------------

# The SRAM's clock-to-output takes 6.5 of the 8.7 ns, so every flop that
# DOUT drives, directly or through a buffer that synthesis added, is held in
# a strip along that macro's pin edge. The strip is inclusive: other cells
# may share it.
set strip_depth 40.0
set dbu_depth   [expr {round($strip_depth * $dbu)}]
set dbu_halo    [expr {round($halo_y * $dbu)}]
foreach inst [concat [dict values $banks] [list $log_sram]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set bottom [expr {[$box yMax] + $dbu_halo}]
    } else {
        set bottom [expr {[$box yMin] - $dbu_halo - $dbu_depth}]
    }
    set name "read_strip_[string map {\\ {} [ _ ] _ . _} [$inst getName]]"
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [$box xMin] $bottom [$box xMax] [expr {$bottom + $dbu_depth}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                if {[[$load getMTerm] getName] eq "D"} {
                    $group addInst $cell
                    incr members
                } elseif {[$cell findITerm A] ne "NULL" && [llength [$cell getITerms]] <= 4} {
                    foreach term [$cell getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} { lappend nets [$term getNet] }
                    }
                }
            }
        }
    }
    puts "floorplan: [$inst getName] holds $members read registers beside its pins"
}

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]
