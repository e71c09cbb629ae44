# ============================================================================
# layout.mk : ORFS settings of jbs_part from clock tree to GDS
# ============================================================================

# Floorplan, scan, power grid and placement are the project's own stages
# (flow/part). ORFS takes the placed database from there on.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export JBS_PART_SDC  = $(PROJECT_DIR)/flow/jbs_part.sdc
export JBS_PART_HOOK = $(PROJECT_DIR)/flow/part

export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Clock tree
# ============================================================================

# Liberty's fanout limit of 8 holds on the clock nets too
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

# Timing is repaired in the hook, after the SDC is read again for the
# port budgets against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(JBS_PART_HOOK)/post_cts.tcl

# Antenna diodes at the SRAMs' edges and behind the input ports, placed by
# the hook (scripts/block_diodes.tcl)
export JBS_BLOCK_DIODES = $(PROJECT_DIR)/scripts/block_diodes.tcl

export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.08
export TNS_END_PERCENT    = 100

# ============================================================================
# Global routing
# ============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ============================================================================
# Detailed routing and finishing
# ============================================================================

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells inserted after routing break Metal1 spacing here
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
