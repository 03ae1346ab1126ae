# ---------------------------------------------------------------------------
# layout_picture.tcl    Overview picture of a placed or routed DEF
# ---------------------------------------------------------------------------
# openroad -gui -exit (QT_QPA_PLATFORM=offscreen), with PICTURE_DEF and
# PICTURE_PNG in the environment

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_def $::env(PICTURE_DEF)

# cells and macros only, so the picture shows the floorplan
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true

set die [[ord::get_db_block] getDieArea]
set scale [expr {[[ord::get_db_block] getDbUnitsPerMicron] * 1.0}]
set area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]
save_image -resolution 3.0 -area $area $::env(PICTURE_PNG)
