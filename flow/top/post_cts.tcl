# ============================================================================
# post_cts.tcl : clock gates, partition clocks, antenna diodes and port budgets
# ============================================================================

# Clock gates onto the register tree first (cts_branches.tcl), so that the
# port budgets below and the repair see the balanced branches
source $::env(JBS_TOP_HOOK)/cts_branches.tcl

# ============================================================================
# Partition clock drivers
# ============================================================================

# The tree builder put u_part2 and u_part3 on one leaf buffer with 0.62 pF of
# wire, so their clk pins saw 0.49 ns of slew at the slow corner and 0.40 ns
# at the fast one, where the partition's constraints assume 0.28 and 0.09 ns
# (its sg13g2_buf_4 driving cell). Flat hold inside u_part2 then read 0.025 ns
# below the partition's own. Each clk pin gets an sg13g2_buf_16 of its own
# beside it (0.09 and 0.05 ns), ahead of the repair, which then sees the
# partitions' later clocks.
set block [ord::get_db_block]
set row_y [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
foreach part [$block getInsts] {
  if {![[$part getMaster] isBlock]} {
    continue
  }
  set name [$part getName]
  set box [[$part findITerm clk] getBBox]
  set driver [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $name/clk] \
    -buffer_cell sg13g2_buf_16 -buffer_name ${name}_clock]]
  $driver setLocation [$box xMin] [expr {min(max([$box yMin], [lindex $row_y 0]), [lindex $row_y end])}]
  $driver setPlacementStatus PLACED
  puts "post_cts: [$driver getName] drives $name/clk"
}

# ============================================================================
# Antenna diodes
# ============================================================================

# Beside each partition input, beside each gate that a partition output
# drives and beside each gate that an input port of the top drives, since
# the top is a hardened block of the chip (scripts/block_diodes.tcl),
# legalised with the clk drivers below
source $::env(JBS_BLOCK_DIODES)
block_diodes -ports
global_connect

# ============================================================================
# Port budgets
# ============================================================================

# The SDC counts port delays from the registers' mean clock arrival, which
# needs the tree and, for the partitions' registers, their clk drivers
# above. ORFS unsets SDC_FILE by this stage.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(JBS_TOP_SDC)

# Reset budget (config.mk). The flow's own constraint: ORFS writes it into
# the stage's SDC, so that the global route's repair holds it too, and
# sign-off times the path through the partitions' views instead.
set reset_clock [get_pins -of_objects [get_cells $::env(TOP_RESET_FLOP)] -filter "direction == input && is_clock"]
set reset_ends  [get_pins u_part*/rst_n]
if {[llength $reset_clock] != 1 || [llength $reset_ends] != 4} {
  error "post_cts: reset budget from [llength $reset_clock] clock pins to [llength $reset_ends] partition pins"
}
set_max_delay -ignore_clock_latency $::env(TOP_RESET_BUDGET) -from $reset_clock -to $reset_ends

