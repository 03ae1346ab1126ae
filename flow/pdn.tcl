# ---------------------------------------------------------------------------
# pdn.tcl    Power grid and supply taps
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Global connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Signals own Metal2 to Metal5 over the logic, so the rails go straight from
# Metal1 to the TopMetal1 straps, and the TopMetal2 ring carries the feeds.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring    -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe  -grid core -layer TopMetal2 -width 2.2  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# Metal5 straps cross the macros' Metal4 supply pins and stop at the macro
# edge, which keeps Metal5 free over the channels and at their west mouths.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams [[$inst getMaster] getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe  -grid sram -layer Metal5 -width 2.2 -pitch 19.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
