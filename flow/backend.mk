# ---------------------------------------------------------------------------
# backend.mk    Clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Liberty's fanout limit of 8 holds on clock nets too. Buffers only, so
# that every net of the tree carries the rising clock. No buffer distance
# is given: 100 um strung the root into 35 levels and 4.3 ns of latency.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST     = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

export PRE_CTS_TCL  = $(FLOW_SCRIPTS)sram_clock_detach.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)cts_repair.tcl

# SRAM clock pins ahead of the mean register arrival, in ns at slow once
# routed. Extraction puts the register tree 0.073 to 0.087 ns earlier than
# its placement estimate (runs 008 and 010), and the SRAM branch within
# 0.01 ns of it, so the branch is built for the sum.
export SRAM_CLOCK_LEAD       = 0.8
export SRAM_CLOCK_TREE_SHIFT = 0.09
export SRAM_CLOCK_REPEATER   = sg13g2_buf_8
export SRAM_CLOCK_STAGE_SEARCH = 0

# the first buffer of each SRAM chain at the root, and the cells between the
# clock port and the register tree, from the port on
export SRAM_CLOCK_CHAIN_AT_ROOT = 0
export SRAM_CLOCK_TREE_DELAY    =

# largest height, in um, of the pins that one SRAM clock chain drives
export SRAM_CLOCK_GROUP_SPAN    = 250

# With KEEP_PORT_BUFFERS the buffer beside each port is held through the
# repairs after the tree, which otherwise remove it as a cell of its path.
export KEEP_PORT_BUFFERS        = 0

# ---------------------------------------------------------------------------
# Repair after the tree
# ---------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the flow's own repair
# is skipped and cts_repair.tcl reads the constraints again first.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(PROJECT_ROOT)/constraints/layout.sdc
export HOLD_SLACK_MARGIN      = 0.1

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(FLOW_SCRIPTS)global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ---------------------------------------------------------------------------
# Detailed route and fill
# ---------------------------------------------------------------------------

# Percent of the paths with setup slack whose cells are downsized once
# global routing has repaired timing, 0 for none. Where it is above 0,
# power_recovery.tcl runs ahead of decap.
export POWER_RECOVERY       = 0
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)$(if $(filter-out 0,$(POWER_RECOVERY)),power_recovery.tcl,decap.tcl)

# More than the rows can hold, so that decap takes every gap of five sites
# or more and filler only the narrower ones. Decap draws far more Metal1 and
# Activ than filler, which the kit's global density minimum (35%) needs.
export DECAP_TARGET_PF = 5000

# decap cells break M1.b after routing, so the gaps left then get plain fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ---------------------------------------------------------------------------
# ECO on the routed database
# ---------------------------------------------------------------------------

# Slack that the ECO stage keeps on extracted wires, in ns. Below it the
# stage repairs, and the touched nets are routed again.
export ECO_SETUP_MARGIN = 0.0
export ECO_HOLD_MARGIN  = 0.02

# Slew and load slack kept, in percent of the limit. Sign-off reads the
# slow corner at 1.12 times the nominal capacitance, which the stage's
# extraction gives.
export ECO_ELECTRICAL_MARGIN = 20
