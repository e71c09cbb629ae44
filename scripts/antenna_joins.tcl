# ============================================================================
# antenna_joins.tcl : whether a diode joins a pin on Metal2 or below
# ============================================================================

# The strict antenna check (flow/signoff.mk) counts a diode for a gate only
# from the metal that joins them. These procedures read a routed net's wire
# in OpenDB and tell whether a pin's shape and a diode's pin are joined by
# the net's paths and cuts up to a given metal layer alone (Metal2 unless
# told). The ECO stages that move or add diodes source them and test each
# listed pin before and after their edit.

# The antenna cells on a net
proc net_diodes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend found $inst
    }
  }
  return $found
}

# The metal layers from the bottom up to top, in order
set ::antenna_joins_metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
proc antenna_joins_below {top} {
  set index [lsearch -exact $::antenna_joins_metals $top]
  if {$index < 0} {
    error "antenna_joins: no metal layer $top"
  }
  return [lrange $::antenna_joins_metals 0 $index]
}

# Two pieces {layers xl yl xh yh} touch when their boxes meet and they share
# a layer; a cut lists the metals above and below it, a pin the layers of
# its shapes
proc antenna_joins_touch {a b} {
  lassign $a al axl ayl axh ayh
  lassign $b bl bxl byl bxh byh
  set shared 0
  foreach layer $al {
    if {$layer in $bl} {
      set shared 1
      break
    }
  }
  if {!$shared} {
    return 0
  }
  return [expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}]
}

# The metal layers of an instance pin's shapes
proc antenna_joins_pin_layers {iterm} {
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend layers [$layer getName]
      }
    }
  }
  if {![llength $layers]} {
    error "antenna_joins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [lsort -unique $layers]
}

proc antenna_joins_root {parents i} {
  while {[lindex $parents $i] != $i} {
    set i [lindex $parents $i]
  }
  return $i
}

# The net's pieces on the metals up to top and the cuts between them, from
# its wire; patches (RECT) lie on a path's own points and join nothing new
proc antenna_joins_pieces {net top} {
  set metals [antenna_joins_below $top]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  set layer ""
  set last {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last] && $layer in $metals} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend pieces [list [list $layer] [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top_layer [[$via getTopLayer] getName]
      if {[llength $last] && $bottom in $metals && $top_layer in $metals} {
        lassign $last x y
        lappend pieces [list [list $bottom $top_layer] $x $y $x $y]
      }
      # the path goes on on the via's other layer
      set layer [expr {$layer eq $bottom ? $top_layer : $bottom}]
    }
  }
  return $pieces
}

# 1 when the wire of net joins the shape of iterm and the pin of diode on
# the metals up to top alone
proc low_metal_joins {net iterm diode {top Metal2}} {
  set pieces [antenna_joins_pieces $net $top]
  set box [$iterm getBBox]
  lappend pieces [list [antenna_joins_pin_layers $iterm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set diode_pin [$diode findITerm A]
  set box [$diode_pin getBBox]
  lappend pieces [list [antenna_joins_pin_layers $diode_pin] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set count [llength $pieces]
  set parents {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parents $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[antenna_joins_touch [lindex $pieces $i] [lindex $pieces $j]]} {
        set a [antenna_joins_root $parents $i]
        set b [antenna_joins_root $parents $j]
        if {$a != $b} {
          lset parents $a $b
        }
      }
    }
  }
  # the pin and the diode are the last two pieces; they join only through
  # the wire, never directly, since a pin and a diode never overlap
  return [expr {[antenna_joins_root $parents [expr {$count - 2}]] == [antenna_joins_root $parents [expr {$count - 1}]]}]
}
