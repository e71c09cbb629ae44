# ============================================================================
# scan_replace.tcl : jbs_top flops to their scan twins
# ============================================================================

# Runs before the power grid, since scan_replace crashes on IHP once the grid
# is built. The reset synchronizer's flops stay plain and out of the chains,
# so that shifting never reaches the chip's reset. The twins keep the flops'
# names and unit regions; SCD stays open until stitching after placement.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(TOP_BUILD)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $build/2_1_floorplan.odb

set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set kept_plain {u_reset_sync/*}

set count   [dict create]
set missing {}
set plain   {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  set name   [$inst getName]
  if {[$master isBlock] || $cell eq "sg13g2_slgcp_1" || ![$master isSequential]} {
    continue
  }
  if {[string match $kept_plain $name]} {
    lappend plain $name
    continue
  }
  if {![dict exists $twins $cell]} {
    lappend missing "$name ($cell)"
    continue
  }

  # dbInst swapMaster needs equal pin sets, so the flop is rebuilt
  set group [$inst getGroup]
  $inst rename "${name}__plain"
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $cell]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$twin findITerm SCE] connect $scan_net
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  odb::dbInst_destroy $inst
  dict incr count $cell
}

dict for {cell number} $count {
  puts "scan_replace: $number x $cell -> [dict get $twins $cell]"
}
puts "scan_replace: kept plain: [join $plain {, }]"
if {[llength $plain] != 2} {
  error "scan_replace: expected the two reset synchronizer flops, found [llength $plain]"
}
if {[llength $missing]} {
  error "scan_replace: no scan twin for [join $missing {, }]"
}

write_db $build/2_1_scan.odb
