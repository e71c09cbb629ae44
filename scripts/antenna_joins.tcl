# ============================================================================
# antenna_joins.tcl : whether a diode joins a pin on Metal2 or below
# ============================================================================

# The strict antenna check (flow/signoff.mk) counts a diode for a gate only
# from the metal that joins them. These procedures read a routed net's wire
# in OpenDB and tell whether a pin's shape and a diode's pin are joined by
# the net's Metal1 and Metal2 paths and Via1 cuts alone. The ECO stages that
# move or add diodes source them and test each listed pin before and after
# their edit.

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

# Two pieces {layer xl yl xh yh} touch when their boxes meet and they lie
# on one layer, or one of them is a Via1 cut or a pin (layer "any")
proc antenna_joins_touch {a b} {
  lassign $a al axl ayl axh ayh
  lassign $b bl bxl byl bxh byh
  if {$al ne $bl && $al ni {Via1 any} && $bl ni {Via1 any}} {
    return 0
  }
  return [expr {$axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh}]
}

proc antenna_joins_root {parents i} {
  while {[lindex $parents $i] != $i} {
    set i [lindex $parents $i]
  }
  return $i
}

# The net's pieces on Metal1, Metal2 and Via1, from its wire; patches
# (RECT) lie on a path's own points and join nothing new
proc antenna_joins_pieces {net} {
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
      if {[llength $last] && $layer in {Metal1 Metal2}} {
        lassign $last x0 y0
        lassign $point x1 y1
        lappend pieces [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
          [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      if {[llength $last] && $bottom eq "Metal1" && $top eq "Metal2"} {
        lassign $last x y
        lappend pieces [list Via1 $x $y $x $y]
      }
      # the path goes on on the via's other layer
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return $pieces
}

# 1 when the wire of net joins the shape of iterm and the pin of diode on
# Metal2 or below
proc low_metal_joins {net iterm diode} {
  set pieces [antenna_joins_pieces $net]
  set box [$iterm getBBox]
  lappend pieces [list any [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set box [[$diode findITerm A] getBBox]
  lappend pieces [list any [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
