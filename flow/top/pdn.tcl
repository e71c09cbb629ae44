# ============================================================================
# pdn.tcl : jbs_top TopMetal2 straps, band rails, partition joins
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(TOP_BUILD)

read_db $build/2_1_scan.odb

set block [ord::get_db_block]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================

# Metal1 rails exist only where the band has rows. TopMetal1 pairs join
# them to TopMetal2, and the partitions' and the keep-out's obstructions cut
# them. Their pitch divides the step from one partition column to the next,
# so that a pair runs the die's height in the west margin, the middle
# channel and the east margin and joins every TopMetal2 strap into one net.
# TopMetal2 runs the die's full width, so that the chip's ring feeds every
# strap at the west and east edges.
set master    [[ord::get_db] findMaster $::env(TOP_PART_MASTER)]
set dbu       [$block getDbUnitsPerMicron]
set column    [expr {[$master getWidth] / double($dbu) + $::env(TOP_CHANNEL)}]
set divisions [expr {round($column / $::env(TOP_BAND_STRAP_PITCH))}]
set pitch     [expr {round($column / $divisions / 0.005) * 0.005}]
puts "TopMetal1 pitch $pitch um, $divisions to a partition column"

define_pdn_grid -name top -voltage_domains CORE -pins $::env(TOP_SUPPLY_LAYER)

add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 \
  -width   $::env(TOP_BAND_STRAP_WIDTH) \
  -spacing $::env(TOP_BAND_STRAP_SPACING) \
  -pitch   $pitch \
  -offset  $::env(TOP_BAND_STRAP_OFFSET)
add_pdn_stripe -grid top -layer $::env(TOP_SUPPLY_LAYER) \
  -width   $::env(TOP_STRAP_WIDTH) \
  -spacing $::env(TOP_STRAP_SPACING) \
  -pitch   $::env(TOP_STRAP_PITCH) \
  -offset  $::env(TOP_STRAP_OFFSET) \
  -extend_to_boundary

add_pdn_connect -grid top -layers [list Metal1 TopMetal1]
add_pdn_connect -grid top -layers [list TopMetal1 $::env(TOP_SUPPLY_LAYER)]

# ============================================================================
# Partitions
# ============================================================================

# Their supply pins are TopMetal1 straps, so the top only drops vias onto
# them from the TopMetal2 straps that cross.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TOP_PART_MASTER)} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -macro -name partitions -instances $partitions -grid_over_boundary
add_pdn_connect -grid partitions -layers [list TopMetal1 $::env(TOP_SUPPLY_LAYER)]

pdngen

write_db $build/2_floorplan.odb
