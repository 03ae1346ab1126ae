# ---------------------------------------------------------------------------
# check_period.tcl    clk_core period of one sign-off mode
# ---------------------------------------------------------------------------

# netlist
foreach library $::env(PERIOD_LIBERTY) { read_liberty $library }
read_verilog $::env(PERIOD_NETLIST)
link_design barbel_rfc

# constraints of the mode
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach name $::env(PERIOD_VARS) { set ::$name $::env($name) }
cd $::env(PERIOD_ROOT)
foreach file $::env(PERIOD_SDC) { source $file }

# period in ns
set clock [get_clocks -quiet clk_core]
if {[llength $clock] == 1} {
    puts "period clk_core [format %.4f [expr {[$clock period] * 1e9}]]"
} else {
    puts "period clk_core none"
}
