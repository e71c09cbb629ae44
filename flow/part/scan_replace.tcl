# ============================================================================
# scan_replace.tcl : swap every flop for its scan twin
# ============================================================================

# Runs before the power grid, since scan_replace crashes on IHP once the grid
# is built. The flops keep their names, and their SCD pins stay open until
# the chains are stitched by location after global placement.

source $::env(PART_SCRIPTS)/setup.tcl

read_db floorplan.odb

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set count   [dict create]
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {![dict exists $twins $cell]} {
    if {[$master isSequential] && ![$master isBlock] && $cell ne "sg13g2_slgcp_1"} {
      lappend missing "[$inst getName] ($cell)"
    }
    continue
  }

  # dbInst swapMaster needs equal pin sets, so the flop is rebuilt
  set name [$inst getName]
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $cell]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_net
  odb::dbInst_destroy $inst
  dict incr count $cell
}

dict for {cell number} $count {
  puts "scan_replace: $number x $cell -> [dict get $twins $cell]"
}
if {[llength $missing]} {
  error "scan_replace: no scan twin for [join $missing {, }]"
}

write_db scan.odb
