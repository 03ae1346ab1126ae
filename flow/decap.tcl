# ---------------------------------------------------------------------------
# decap.tcl    Decoupling cells ahead of detailed routing
# ---------------------------------------------------------------------------

# Decap goes in before the signal wires, where it was seen to route clean,
# and the drop map of the grid decides where it goes first. Each value is
# the cell's gate area in the kit's netlist (2.84 and 1.42 um2) at about
# 15 fF/um2.
set_pdnsim_net_voltage -net VDD -voltage 1.2
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_PF) -cells {sg13g2_decap_8 0.045 sg13g2_decap_4 0.022}
global_connect
