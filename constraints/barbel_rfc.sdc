# ---------------------------------------------------------------------------
# barbel_rfc.sdc    Clocks and interfaces of barbel_rfc
# ---------------------------------------------------------------------------
# A mode file sets core_period, bus_period, shift and its own case analysis
# before it sources this file.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock  [at_mean_arrival hclk]

# every port gets 40% of its clock's period during scan shift
proc port_budget {budget period} {
    if {$::shift} { return [expr {0.4 * $period}] }
    return $budget
}

# ---------------------------------------------------------------------------
# Capture port (clk_core, west edge)
# ---------------------------------------------------------------------------

set capture_inputs [get_ports {cap_valid cap_addr[*] cap_fail[*]}]
set_input_delay {*}$core_clock -max [port_budget 3.50 $core_period] $capture_inputs
set_input_delay {*}$core_clock -min 0.10 $capture_inputs
set_output_delay {*}$core_clock -max [port_budget 4.35 $core_period] [get_ports cap_ready]
set_output_delay {*}$core_clock -min 0.00 [get_ports cap_ready]

# ---------------------------------------------------------------------------
# Verdict port (clk_core, east edge)
# ---------------------------------------------------------------------------

set_input_delay {*}$core_clock -max [port_budget 4.35 $core_period] [get_ports vd_start]
set_input_delay {*}$core_clock -min 0.10 [get_ports vd_start]
set verdict_outputs [get_ports {vd_ready vd_valid vd_addr[*] vd_class[*] vd_last}]
set_output_delay {*}$core_clock -max [port_budget 4.35 $core_period] $verdict_outputs
set_output_delay {*}$core_clock -min 0.00 $verdict_outputs

# ---------------------------------------------------------------------------
# AHB-Lite port (hclk, north edge)
# ---------------------------------------------------------------------------

# ahb_hresetn is timed like the other AHB inputs, so its recovery and
# removal checks stay on hclk
set bus_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$bus_clock -max [port_budget 9.0 $bus_period] $bus_inputs
set_input_delay {*}$bus_clock -min 0.10 $bus_inputs
set_output_delay {*}$bus_clock -max [port_budget 9.0 $bus_period] $bus_outputs
set_output_delay {*}$bus_clock -min 0.00 $bus_outputs

# ---------------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------------

# chains 0 to 14 shift on clk_core, chain 15 on hclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]
set test_inputs       [concat $core_scan_inputs [get_ports {test_mode scan_en}]]
set_input_delay  {*}$core_clock -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay  {*}$core_clock -min 0.00 $test_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0.00 $core_scan_outputs

set_input_delay  {*}$bus_clock -max [expr {0.4 * $bus_period}] [get_ports {scan_in[15]}]
set_input_delay  {*}$bus_clock -min 0.00 [get_ports {scan_in[15]}]
set_output_delay {*}$bus_clock -max [expr {0.4 * $bus_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$bus_clock -min 0.00 [get_ports {scan_out[15]}]

# ---------------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------------

# rst_core_n is asynchronous to every clock and is released through the
# core reset synchronizer, so it is bounded by one core period with no hold
set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] $core_period
# no hold check on the asynchronous reset, bounded above
set_false_path -hold -from [get_ports rst_core_n]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# hclk and clk_core are asynchronous, and every crossing goes through the
# bridge's synchronizers or held words, so it is bounded by the faster period
set crossing_bound [expr {min($core_period, $bus_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] $crossing_bound
# no hold between asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# the same bound from the core back to the bus
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] $crossing_bound
# no hold between asynchronous clocks, bounded above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
