# ============================================================================
# scan_stitch.tcl : top segments of the four chip scan chains
# ============================================================================

# Each chip chain runs scan_in[k], the top's segment, then u_part0 to
# u_part3 as the RTL links them. The top's flops are cut into four
# horizontal strips of the band with equal counts. A segment runs east
# along the lower half of its strip and back west along the upper half, so
# that it starts near scan_in on the west edge and ends near u_part0. The
# chains end in u_part3's scan_out, which the partition gates with scan_en.

set block  [ord::get_db_block]
set chains 4

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

set first_part [$block findInst u_part0]
set enable     [[$block findBTerm scan_en] getNet]
set mux2       [[ord::get_db] findMaster sg13g2_mux2_1]
if {$first_part eq "NULL" || $enable eq "NULL"} {
  error "scan_stitch: no u_part0 or no scan_en net"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $strip $half end]]]

  # scan_in[k] now feeds the first flop, and u_part0 takes the last Q
  # through the mux below
  set port   [$block findBTerm "scan_in\[$chain\]"]
  set net    [$port getNet]
  set target [$first_part findITerm "scan_in\[$chain\]"]
  if {$net eq "NULL" || [$target getNet] ne $net} {
    error "scan_stitch: scan_in\[$chain\] does not reach u_part0"
  }
  $target disconnect

  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    set q   [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$inst getName]"]
      $q connect $net
    }
  }

  # The RTL joins u_part0's scan_in to the port. A mux on scan_en gives that
  # pin the port outside shift and the top's segment in shift, so that the
  # functional netlist keeps the RTL's connection at the partition's edge.
  set mux    [odb::dbInst_create $block $mux2 "scan_part_mux_$chain"]
  set joined [odb::dbNet_create $block "scan_part_in_$chain"]
  [$mux findITerm A0] connect [$port getNet]
  [$mux findITerm A1] connect $net
  [$mux findITerm S]  connect $enable
  [$mux findITerm X]  connect $joined
  $target connect $joined
  set box [$target getBBox]
  $mux setLocation [$box xMin] [expr {[$box yMin] - 10 * [$block getDbUnitsPerMicron]}]
  $mux setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $order] top flops"
}
