# ============================================================================
# block_diodes.tcl : antenna diodes at the edges of hardened blocks
# ============================================================================

# The router's antenna check reads no metal inside a hardened block, so it
# does not see the block's own wire on a net that crosses its edge, and the
# block's driver protects the level's wire only from the metal layer that
# joins it. The SRAMs' LEFs give their inputs up to 181 um2 of their own
# Metal2 for each um2 of gate (B_BIST_EN), against a limit of 200. Each
# input of a hardened block therefore gets an sg13g2_antennanp beside its
# pin, and each gate that an output of the block drives gets one beside it,
# so that a new route cannot put such a net over the limit. With -ports,
# each gate that an input port of the level drives gets one too, since the
# level is itself a hardened block of the level above.
#
# Sourced by a level's post-CTS hook, ahead of detailed placement; the
# hook then connects the supplies and legalises.

proc block_diodes_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc block_diodes_site {block diode x y} {
  set core  [$block getCoreArea]
  set width [$diode getWidth]
  set rows  [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [lindex $rows 0]), [lindex $rows end])}]
  return [list $x $y]
}

# A net already holds a diode within reach of the point
proc block_diodes_near {net x y reach} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    lassign [block_diodes_center [$inst getBBox]] cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc block_diodes {args} {
  set ports [expr {"-ports" in $args}]
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode eq "NULL"} {
    error "block_diodes: no master sg13g2_antennanp"
  }
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {10 * $dbu}]

  # Targets: net, point, name
  set targets {}
  set blocks  0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr blocks
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        lappend targets [list $net {*}[block_diodes_center [$iterm getBBox]] $pin]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if {![$load isInputSignal] || [[$gate getMaster] isBlock]
              || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          lappend targets [list $net {*}[block_diodes_center [$gate getBBox]] "[$gate getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  if {$ports} {
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]
            || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        lappend targets [list $net {*}[block_diodes_center [$gate getBBox]] "[$gate getName]/[[$load getMTerm] getName]"]
      }
    }
  }
  if {$blocks == 0} {
    error "block_diodes: no hardened block in [$block getName]"
  }

  set placed  0
  set skipped 0
  foreach target $targets {
    lassign $target net x y pin
    if {[block_diodes_near $net $x $y $reach]} {
      incr skipped
      continue
    }
    set name "diode_[string map {[ _ ] {} \\ {} / _ . _ $ {}} $pin]"
    set base $name
    for {set k 1} {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {incr k} {
      set name "${base}_$k"
    }
    set cell [odb::dbInst_create $block $diode $name]
    [$cell findITerm A] connect $net
    lassign [block_diodes_site $block $diode [expr {$x - [$diode getWidth] / 2}] \
               [expr {$y - [$diode getHeight] / 2}]] px py
    $cell setLocation $px $py
    $cell setPlacementStatus PLACED
    incr placed
  }
  puts "block_diodes: $blocks hardened blocks, [llength $targets] pins and gates, $placed diodes placed, $skipped already beside a diode"
  return $placed
}
