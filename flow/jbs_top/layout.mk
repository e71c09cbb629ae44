# ============================================================================
# layout.mk : ORFS settings of jbs_top from clock tree to GDS
# ============================================================================

# Floorplan, scan, power grid and placement are the project's own stages
# (flow/top). ORFS takes the placed database from there on, with the
# partition's abstract and timing views from build/jbs_part.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

TOP_PART_DIR ?= $(PROJECT_DIR)/build/jbs_part
export TOP_PART_DIR

export JBS_TOP_SDC  = $(PROJECT_DIR)/flow/jbs_top.sdc
export JBS_TOP_HOOK = $(PROJECT_DIR)/flow/top

export ADDITIONAL_LEFS      = $(TOP_PART_DIR)/jbs_part.lef
export ADDITIONAL_GDS       = $(TOP_PART_DIR)/final.gds
export ADDITIONAL_SLOW_LIBS = $(TOP_PART_DIR)/jbs_part_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(TOP_PART_DIR)/jbs_part_fast_1p32V_m40C.lib
export ADDITIONAL_TYP_LIBS  = $(TOP_PART_DIR)/jbs_part_typ_1p20V_25C.lib
export CORNERS              = slow fast typ

export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SKIP_REPORT_METRICS = 1

# The top's own wire RC, and the margins on sign-off's limits (config.mk)
export LAYER_PARASITICS_FILE = $(JBS_TOP_HOOK)/parasitics.tcl
export CAP_MARGIN            = $(TOP_CAP_MARGIN)
export SLEW_MARGIN           = $(TOP_SLEW_MARGIN)

# ============================================================================
# Clock tree
# ============================================================================

# The partitions' clock pins are balanced against the insertion delay that
# their timing views give
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE     = 100

# The tree builder puts the clock gates into the partitions' macro tree, so
# their registers share only the clock port with the free ones. Its own
# options do not change that: -no_insertion_delay (with -balance_levels)
# builds one tree but drops the partitions' 2.16 ns insertion delay
# (u_part pins at 3.0-3.5 ns against 2.35) and leaves the gated branches
# 0.20 to 0.82 ns late. The post-CTS hook moves each gate onto the register
# tree and balances it there in timed passes (cts_branches.tcl, before the
# repair), and stops the stage on a branch that it could not balance.
export JBS_CLOCK_BRANCHES = $(PROJECT_DIR)/scripts/clock_branches.tcl

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(JBS_TOP_HOOK)/post_cts.tcl

# Antenna diodes at the partitions' edges, placed by the hook
# (scripts/block_diodes.tcl)
export JBS_BLOCK_DIODES = $(PROJECT_DIR)/scripts/block_diodes.tcl

export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN  = 0.08
export TNS_END_PERCENT    = 100

# ============================================================================
# Global routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(JBS_TOP_HOOK)/bus_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(JBS_TOP_HOOK)/post_grt.tcl

# The partition's abstract carries its pins' gate and diffusion areas, so
# the router's own repair covers the nets into the partitions
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The passage below the keep-out carries every bus that crosses the middle,
# near its track count; a few gcells may stay over for the detailed router
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# ============================================================================
# Detailed routing and finishing
# ============================================================================

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells inserted after routing break Metal1 spacing here
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1
