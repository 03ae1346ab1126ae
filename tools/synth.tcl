# ---------------------------------------------------------------------------
# synth.tcl    Synthesis of barbel_rfc with gatesyn
# ---------------------------------------------------------------------------
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..   (LANES and SRAM_MACROS from the environment)

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
if {[info exists ::env(SRAM_MACROS)]} { set srams $::env(SRAM_MACROS) }
foreach sram $srams {
    read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# the platform's list, less the clock gate that the RTL instantiates
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 8

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set lanes 4
if {[info exists ::env(LANES)]} { set lanes $::env(LANES) }
read_rtl -top barbel_rfc -parameter LANES=$lanes {*}$rtl_files

# registers keep their names and polarity for the equivalence proof and
# for the constraints, which name the BIST enable register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $sdc_file

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/barbel_rfc.v
