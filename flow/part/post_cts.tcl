# ============================================================================
# post_cts.tcl : port budgets on the built tree, antenna diodes, timing repair
# ============================================================================

# The SDC counts port delays from the registers' mean clock arrival, which
# needs the tree. ORFS unsets SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(JBS_PART_SDC)
source $::env(JBS_PART_HOOK)/sram_clocks.tcl

# Antenna diodes beside the SRAMs' inputs, beside the gates that the SRAMs
# drive and beside the gates that the partition's input ports drive, placed
# before the repair so that it sees their load
source $::env(JBS_BLOCK_DIODES)
block_diodes -ports
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
