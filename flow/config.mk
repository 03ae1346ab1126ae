# ---------------------------------------------------------------------------
# config.mk    Flow settings of barbel_rfc
# ---------------------------------------------------------------------------

export DESIGN_NAME     = barbel_rfc
export DESIGN_NICKNAME = barbel_rfc
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT  := $(abspath $(FLOW_SCRIPTS)..)
SRAM_VIEWS     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIBS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

export NUM_CORES = 8

# ---------------------------------------------------------------------------
# Netlist, constraints and views
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/barbel_rfc.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/layout.sdc

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                         $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# The platform bars the scan clock gate, which the RTL instantiates behind
# rfc_clock_gate, so the list is given whole here.
override export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Outline from the synthesized netlist, held at 3:2 with a 20 um margin for
# the supply ring:
#   cells                       522,633 um2 (31,938 cells, 5,745 flops)
#   scan flops                  + 5,745 x 14.5 um2 = 83,389 um2
#   SRAMs                       9 x 150,102 + 79,720 = 1,430,642 um2
#   placed area                 2,036,663 um2
#   core at 56%                 3,636,898 um2, taken as 2,345 x 1,546 um
#   die                         2,385 x 1,590 um
# The core width also holds two 784.48 um SRAM columns and 776 um between.
export DIE_AREA  = 0 0 2385 1590
export CORE_AREA = 20 20 2365 1570

# Bank 8 stands beside the center (center) or at the west core edge (west),
# and channel C, between rows 3 and 4, has a height of its own. Columns of
# four rows put bank 8 at the north end of the center, against the east or
# the west column (north_east, north_west).
export FLOORPLAN_ROWS      = 5
export FLOORPLAN_BANK8     = center
export FLOORPLAN_CHANNEL_C = 120

# utilization that the floorplan check accepts after placement
export FLOORPLAN_UTILIZATION = 0.52 0.62

export MAKE_TRACKS         = $(FLOW_SCRIPTS)tracks.tcl
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)scan_swap.tcl
export MACRO_PLACE_HALO    = 20 10
export PDN_TCL             = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)power_taps.tcl

export MAX_ROUTING_LAYER = Metal5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY                  = 0.55
export GPL_TIMING_DRIVEN              = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_SCRIPTS)scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL          = $(FLOW_SCRIPTS)read_registers.tcl
export PRE_RESIZE_TCL                 = $(FLOW_SCRIPTS)reset_tree.tcl
export POST_RESIZE_TCL                = $(FLOW_SCRIPTS)spares.tcl
export TNS_END_PERCENT                = 100

# Banks whose mask registers are put back into their channel, and clock
# gates moved to their registers' centroid, after global placement
export PLACE_MASK_BANKS =
export CLOCK_GATE_PLACE = 0

# ---------------------------------------------------------------------------
# Clock tree, routing and finishing
# ---------------------------------------------------------------------------

# kept apart, so that a change there restarts the flow at the clock tree
include $(FLOW_SCRIPTS)backend.mk

# ---------------------------------------------------------------------------
# Releases 2.0, 3.0 and 3.1 (flow variants compact, fast and lowpower)
# ---------------------------------------------------------------------------

# The compact outline, derived in the specification's derivative section,
# also holds the 133 MHz grade and its power recovery. Trials run as
# variants named compact_*, fast_* and lowpower_*, with any setting given
# on the command line.
ifneq ($(filter compact% fast% lowpower%,$(FLOW_VARIANT)),)
export DIE_AREA              = 0 0 2185 1457
export CORE_AREA             = 20 20 2165 1437
export FLOORPLAN_BANK8       = west
export FLOORPLAN_CHANNEL_C   = 120
export FLOORPLAN_UTILIZATION = 0.63 0.73
export PLACE_DENSITY         = 0.62
endif

# The grade repairs at the sign-off corner's parasitics: every capacitance
# of the flow's wire estimate and extraction scaled by the kit's spread,
# 1.12 at slow and 0.88 at fast, as sign-off reads them. It repairs to a
# setup margin, gives vd_start a strong port buffer and builds the clock
# tree from buffers of size 4 and up, which cut its levels and insertion
# delay. The period is set in the Makefile, which also gives it to
# synthesis.
ifneq ($(filter fast% lowpower% deep%,$(FLOW_VARIANT)),)
export REPAIR_CAPACITANCE_SCALE = 1.12 0.88
export LAYER_PARASITICS_FILE    = $(FLOW_SCRIPTS)parasitics.tcl
export SETUP_SLACK_MARGIN       = 0.2
export SLEW_MARGIN              = 20
export CAP_MARGIN               = 20
export PRE_RESIZE_TCL           = $(FLOW_SCRIPTS)start_buffer.tcl
export CTS_BUF_LIST             = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# The SRAM clock lead is derived in the specification's grade section: 1.0 ns
# at slow, between the SRAM inputs' hold at fast (0.85 ns) and the enables'
# setup at slow (1.35 ns). The register tree of size-4 buffers and up
# arrives at about 1.7 ns, so the branch is built of size-16 buffers to
# reach the SRAMs early enough. Its long chains are bound by their wire, so
# each group's stage count is taken from a trial of every count.
export SRAM_CLOCK_LEAD          = 1.0
export SRAM_CLOCK_REPEATER      = sg13g2_buf_16
export SRAM_CLOCK_STAGE_SEARCH  = 1
export ECO_SETUP_MARGIN         = 0.1
endif

# Release 3.1 keeps the grade's settings and adds the power levers. Bank 6's
# mask registers go back below its read strip, out of the west edge's
# 20 um strip. Clock gates stand at their registers' centroid. The register
# tree starts after two delay buffers and each SRAM chain's first buffer
# stands at the root, so that every SRAM clock pin can lead by the window of
# 1.10 to 1.35 ns. Cells with setup slack are downsized on the global
# routes, ahead of detailed routing.
ifneq ($(filter lowpower% deep%,$(FLOW_VARIANT)),)
export PLACE_MASK_BANKS         = 6
export CLOCK_GATE_PLACE         = 1
export SRAM_CLOCK_CHAIN_AT_ROOT = 1
export SRAM_CLOCK_LEAD          = 1.1
export SRAM_CLOCK_TREE_DELAY    = sg13g2_buf_8 sg13g2_buf_8
export POWER_RECOVERY           = 100
endif

# ---------------------------------------------------------------------------
# Release 4.0 (flow variant deep)
# ---------------------------------------------------------------------------

# The derivative with 1,024-location memories keeps 3.1's levers at 8.70 ns
# on an outline of its own (specification, section 16). Bank 6's mask
# registers stay where placement puts them. Trials are variants named
# deep_*.
ifneq ($(filter deep%,$(FLOW_VARIANT)),)
DEEP_WIDE   = RM_IHPSG13_1P_1024x64_c2_bm_bist
DEEP_NARROW = RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(DEEP_WIDE).lef $(SRAM_VIEWS)/lef/$(DEEP_NARROW).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(DEEP_WIDE).gds $(SRAM_VIEWS)/gds/$(DEEP_NARROW).gds
export SLOW_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_VIEWS)/lib/$(DEEP_WIDE)_slow_1p08V_125C.lib \
                         $(SRAM_VIEWS)/lib/$(DEEP_NARROW)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_VIEWS)/lib/$(DEEP_WIDE)_fast_1p32V_m55C.lib \
                         $(SRAM_VIEWS)/lib/$(DEEP_NARROW)_fast_1p32V_m55C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

# Outline from the derivative's own synthesis, at 3:2 with the ring margin:
#   cells                       536,448 um2 (32,669 cells, 5,899 flops)
#   scan flops                  + 5,899 x 14.5 um2 = 85,536 um2
#   SRAMs                       9 x 263,946 + 140,184 = 2,515,698 um2
#   placed area                 3,137,682 um2
#   core at 56%                 5,602,989 um2, taken as 2,900 x 1,933 um
#   die                         2,940 x 1,973 um
# Four macro rows a column and the 19 um back gap leave channels A and B
# 280 um tall, and the center 1,330 um wide.
export DIE_AREA              = 0 0 2940 1973
export CORE_AREA             = 20 20 2920 1953
export FLOORPLAN_ROWS        = 4
export FLOORPLAN_BANK8       = north_east
export FLOORPLAN_UTILIZATION = 0.50 0.62
export PLACE_DENSITY         = 0.55
export PLACE_MASK_BANKS      =

# The gather's crossbar settles under bank 8 in a column about 250 um wide,
# whose wires overflow global routing by one or two tracks where placement
# swells cells only up to the full routing capacity. Aimed at 70% of it,
# the placer swells the crossbar's cells before its routes fill.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.7

# Lead window from 1.10 ns to each SRAM's own input bound at 8.70 ns, the
# least 1.44 ns at bank 7 (specification, section 16.2). Channels of 280 um
# part the pins that face each other by more than the 250 um of the earlier
# outlines, and the root buffer drives one chain a group, at most eight.
export SRAM_CLOCK_LEAD       = 1.2
export SRAM_CLOCK_GROUP_SPAN = 320
export KEEP_PORT_BUFFERS     = 1
endif
