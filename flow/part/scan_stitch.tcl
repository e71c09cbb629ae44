# ============================================================================
# scan_stitch.tcl : four scan chains ordered by placed location
# ============================================================================

# The flops are split into four vertical strips of equal count, one chain
# each. A chain climbs the west half of its strip row band by row band and
# comes back down the east half, so both of its ends lie near the south edge
# where scan_in and scan_out are. execute_dft_plan is not used, because it
# can mix clock edges and does not order by location.

set block  [ord::get_db_block]
set chains 4
set band   [expr {[ord::microns_to_dbu 3.78] * 6}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

proc serpentine {flops band climb} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$climb} {
    set keys [lreverse $keys]
  }
  set order    {}
  set eastward 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Each chain ends in an AND with scan_en ahead of scan_out, as the chip's
# chains do. The last flop takes functional data while scan_en is low, and
# that data can stay unknown for many cycles after reset, so the gate holds
# scan_out low outside shift, as the RTL ties it. It also keeps functional
# toggling off the long scan routes between the partitions.
set enable [[$block findBTerm scan_en] getNet]
set and2   [[ord::get_db] findMaster sg13g2_and2_1]
if {$enable eq "NULL" || $and2 eq "NULL"} {
  error "scan_stitch: no scan_en net or no sg13g2_and2_1"
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half  [expr {[llength $strip] / 2}]
  set order [concat \
    [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $strip $half end] $band 0]]

  # scan_in to the first flop, then Q to SCD
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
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

  # Last flop through the gate to scan_out; the RTL's tie cell on the port goes
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set iterms [$tied getITerms]
    if {[llength $iterms] == 1 && [llength [$tied getBTerms]] == 0} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
      }
    }
  }
  set gate [odb::dbInst_create $block $and2 "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable
  set out [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm X] connect $out
  $port connect $out
  set box [[lindex $order end 0] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED
  puts "scan_stitch: chain $chain has [llength $order] flops, scan_out gated with scan_en"
}
