# ============================================================================
# bad_routing.tcl : routed database with deliberate floorplan faults
# ============================================================================

# Usage: BAD_IN=ROUTED.odb BAD_OUT=SCRATCH.odb openroad -no_init -exit
# scripts/bad_routing.tcl. The scratch copy must fail check_floorplan.tcl's
# routed checks: at the top a Metal3 wire and a filler inside the keep-out, a
# signal on TopMetal2 and a net stripped of its wires; in the partition a
# signal above TopMetal1 and a net stripped of its wires.

read_db $::env(BAD_IN)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc draw {name layer x0 y0 x1 y1} {
  set net [odb::dbNet_create $::block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$::tech findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "bad_routing: $name on $layer from ([expr {$x0 / double($::dbu)}], [expr {$y0 / double($::dbu)}]) to ([expr {$x1 / double($::dbu)}], [expr {$y1 / double($::dbu)}])"
}

# ============================================================================
# Keep-out (top only)
# ============================================================================

if {[$block getName] eq "jbs_top"} {
  set keepout ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$keepout eq "" || [$box dx] > [$keepout dx]} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    error "bad_routing: no keep-out in [$block getName]"
  }
  set y [expr {([$keepout yMin] + [$keepout yMax]) / 2 / (42 * $dbu / 100) * (42 * $dbu / 100)}]
  draw bad_keepout_metal3 Metal3 [expr {[$keepout xMin] + 10 * $dbu}] $y [expr {[$keepout xMax] - 10 * $dbu}] $y

  set filler [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_fill_2] bad_keepout_filler]
  $filler setLocation [expr {[$keepout xMin] + 20 * $dbu}] [expr {[$keepout yMin] + 20 * $dbu}]
  $filler setPlacementStatus PLACED
  puts "bad_routing: bad_keepout_filler inside the keep-out"
}

# ============================================================================
# Routing layers and wires
# ============================================================================

set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {[$die yMin] + 200 * $dbu}]
draw bad_high_signal TopMetal2 $x $y [expr {$x + 50 * $dbu}] $y

set stripped ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    set stripped [$net getName]
    break
  }
}
puts "bad_routing: wires of $stripped removed"

write_db $::env(BAD_OUT)
