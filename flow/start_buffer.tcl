# ---------------------------------------------------------------------------
# start_buffer.tcl    Reset trees, then a strong vd_start port buffer
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] reset_tree.tcl]

# ---------------------------------------------------------------------------
# vd_start
# ---------------------------------------------------------------------------

# The start is sampled in its own cycle and crosses from the east pins to
# the sequencer. Placement's repair folds the flow's port buffer into its
# logic, so a strong buffer is put at the pin here and kept by repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pin   [[$block findBTerm vd_start] getBBox]
set core  [$block getCoreArea]
set x [expr {([$core xMax] - 10 * $dbu) / double($dbu)}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
insert_buffer -net vd_start -buffer_cell sg13g2_buf_16 -location [list $x $y] \
    -buffer_name vd_start_port -net_name vd_start_port
set_dont_touch [get_cells vd_start_port*]
puts "long_nets: vd_start buffered by [get_full_name [get_cells vd_start_port*]] at $x $y"
