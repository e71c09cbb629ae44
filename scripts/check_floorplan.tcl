# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of jbs_top and jbs_part
# ============================================================================

read_db $::env(CHECK_ODB)

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set failed 0

# units, verdicts and settings
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name ok detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failed
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# The flow settings of the top come from the environment that flow/top.mk
# exports, and a missing one fails.
proc setting {name} {
  if {![info exists ::env($name)]} {
    verdict settings/$name 0 "not in the environment"
    return ""
  }
  return $::env($name)
}

# side holding the signal pins
proc pin_side {inst} {
  set box   [$inst getBBox]
  set sides {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$term getBBox]
    set gaps [dict create \
      bottom [expr {[$pin yMin] - [$box yMin]}] \
      top    [expr {[$box yMax] - [$pin yMax]}] \
      left   [expr {[$pin xMin] - [$box xMin]}] \
      right  [expr {[$box xMax] - [$pin xMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    if {$side ni $sides} {
      lappend sides $side
    }
  }
  return $sides
}

# side facing a point
proc faces {side box x y} {
  set width  [expr {double([$box xMax] - [$box xMin])}]
  set height [expr {double([$box yMax] - [$box yMin])}]
  set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2.0}]
  set upright [expr {abs($dy) * $width >= abs($dx) * $height}]
  switch $side {
    bottom  { expr {$dy < 0 && $upright} }
    top     { expr {$dy > 0 && $upright} }
    left    { expr {$dx < 0 && !$upright} }
    right   { expr {$dx > 0 && !$upright} }
    default { return 0 }
  }
}

# row utilization inside a rectangle
proc utilization {x0 y0 x1 y1} {
  set rows 0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[overlaps $box $x0 $y0 $x1 $y1]} {
      set rows [expr {$rows + double(min([$box xMax], $x1) - max([$box xMin], $x0)) * (min([$box yMax], $y1) - max([$box yMin], $y0))}]
    }
  }
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {$rows > 0 ? $cells / $rows : 0.0}]
}

# A routed database: every signal net with two pins or more has wires, so
# that the wire checks below cannot pass on a database without any
proc check_routed {} {
  if {![info exists ::env(CHECK_ROUTED)] || $::env(CHECK_ROUTED) ne "1"} {
    return
  }
  set routed 0
  set open {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    } else {
      incr routed
    }
  }
  verdict routing/wires [expr {$routed > 0 && ![llength $open]}] "$routed nets routed, [llength $open] without wires [lrange $open 0 4]"
}

# Scan chains: from each scan_in bit through scan flops (SCD to Q) and
# through blocks (scan_in[k] to scan_out[k]) to a scan_out port. Repair
# buffers may sit on any link, and a flop's Q may also feed buffered logic,
# so each link is searched breadth first through buffers only.
# Routing adds hold delay cells on scan links, which count as buffers, and
# the top's segment reaches u_part0 through a mux that scan_en selects.
set buffer_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# The end of a chain can be gated by an AND whose other input is scan_en,
# which may be buffered.
proc from_scan_en {net} {
  for {set steps 0} {$net ne "NULL" && $steps < 100} {incr steps} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq "scan_en"} {
        return 1
      }
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] in $::buffer_masters} {
        set driver [$term getInst]
      }
    }
    if {$driver eq {}} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# next link of a chain
proc next_link {net} {
  set queue [list $net]
  set seen  [dict create]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[string match "scan_out*" [$term getName]]} {
        return [list port [$term getName]]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin  [[$term getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list net [[$inst findITerm Q] getNet] 1]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        return [list net [[$inst findITerm "scan_out\[$bit\]"] getNet] 0]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {[[$inst getMaster] getName] in $::buffer_masters && $pin eq "A"} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
      if {[string match sg13g2_and2_* [[$inst getMaster] getName]] && $pin in {A B}} {
        set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
        set out   [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [from_scan_en [$other getNet]]} {
          lappend queue $out
        }
      }
      if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && $pin eq "A1"} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL" && [from_scan_en [[$inst findITerm S] getNet]]} {
          lappend queue $out
        }
      }
    }
  }
  return {}
}

# chains reaching scan_out ports
proc chains {} {
  set complete 0
  foreach bterm [$::block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]]} {
      continue
    }
    set net   [$bterm getNet]
    set steps 0
    set flops 0
    while {$net ne "NULL" && $steps < 100000} {
      incr steps
      set link [next_link $net]
      if {[lindex $link 0] eq "port"} {
        incr complete
        puts "     chain [$bterm getName] to [lindex $link 1], $flops scan flops in this level"
        break
      }
      if {[lindex $link 0] ne "net"} {
        puts "     chain [$bterm getName] ends after $flops scan flops at net [$net getName]"
        break
      }
      incr flops [lindex $link 2]
      set net [lindex $link 1]
    }
  }
  return $complete
}

# ============================================================================
# jbs_top
# ============================================================================

proc check_top {} {
  set die $::die
  set width  [$die dx]
  set height [$die dy]
  puts "jbs_top: die [um $width] x [um $height] um ([format %.2f [expr {double($width) / $height}]]:1; plan 3,420 x 2,150, 1.59:1)"

  # flow settings against the plan
  foreach {name wanted} {
    TOP_NORTH_ORIENT   R0
    TOP_SOUTH_ORIENT   MX
    TOP_KEEPOUT_WIDTH  220
    TOP_KEEPOUT_HEIGHT 220
    TOP_BAND_HEIGHT    380
    TOP_SCAN_CHAINS    4
    MAX_ROUTING_LAYER  TopMetal1
    TOP_SUPPLY_LAYER   TopMetal2
    TOP_KEEPOUT_LAYERS {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  } {
    set value [setting $name]
    verdict settings/$name [expr {$value eq $wanted}] "$value (plan $wanted)"
  }
  set channel [setting TOP_CHANNEL]
  verdict settings/TOP_CHANNEL [expr {$channel ne "" && $channel <= 40}] "$channel um (at most 40)"
  set layers [setting TOP_PIN_LAYERS]
  verdict settings/TOP_PIN_LAYERS [expr {[llength $layers] && [llength [lsearch -all -not -regexp $layers {^Metal[35]$}]] == 0}] \
    "$layers (Metal3, Metal5)"
  set lowest [setting MIN_ROUTING_LAYER]
  verdict settings/MIN_ROUTING_LAYER [expr {$lowest in {Metal1 Metal2}}] "$lowest (Metal1 or Metal2)"

  # partition places and pins
  set parts {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "jbs_part"} {
      dict set parts [$inst getName] $inst
    }
  }
  set names [lsort [dict keys $parts]]
  verdict partitions [expr {$names eq {u_part0 u_part1 u_part2 u_part3}}] "$names"
  if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
    return
  }

  set cx [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set cy [expr {([$die yMin] + [$die yMax]) / 2.0}]
  foreach {name orient east north} {u_part0 R0 0 1 u_part2 R0 1 1 u_part1 MX 0 0 u_part3 MX 1 0} {
    set inst [dict get $parts $name]
    set box  [$inst getBBox]
    set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set mid_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set quadrant [expr {($mid_x > $cx) == $east && ($mid_y > $cy) == $north}]
    verdict orientation/$name [expr {[$inst getOrient] eq $orient && $quadrant}] \
      "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]) (plan $orient, [expr {$north ? "north" : "south"}]-[expr {$east ? "east" : "west"}])"
    verdict status/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    set sides [pin_side $inst]
    verdict pin_side/$name [expr {[llength $sides] == 1 && [faces $sides $box $mid_x $cy]}] "pins on its $sides edge (to face the band)"
  }

  # channels and margins
  set nw [[dict get $parts u_part0] getBBox]
  set ne [[dict get $parts u_part2] getBBox]
  set sw [[dict get $parts u_part1] getBBox]
  set se [[dict get $parts u_part3] getBBox]
  foreach {name gap} [list \
    channel/north [expr {[$ne xMin] - [$nw xMax]}] \
    channel/south [expr {[$se xMin] - [$sw xMax]}] \
    margin/west   [expr {min([$nw xMin], [$sw xMin]) - [$die xMin]}] \
    margin/east   [expr {[$die xMax] - max([$ne xMax], [$se xMax])}] \
    margin/south  [expr {min([$sw yMin], [$se yMin]) - [$die yMin]}] \
    margin/north  [expr {[$die yMax] - max([$nw yMax], [$ne yMax])}]] {
    verdict $name [expr {$gap >= 0 && $gap <= 40 * $::dbu}] "[um $gap] um (at most 40)"
  }
  set band_floor [expr {max([$sw yMax], [$se yMax])}]
  set band_roof  [expr {min([$nw yMin], [$ne yMin])}]
  set band       [expr {$band_roof - $band_floor}]
  verdict band [expr {abs($band - 380 * $::dbu) <= $::dbu}] "y [um $band_floor] to [um $band_roof], [um $band] um (plan 380)"

  # The plan puts the keep-out, a 220 um square centred on the die's x,
  # 150 um above the floor of the band, over a passage of at least 140 um.
  set x0 [expr {round($cx) - 110 * $::dbu}]
  set x1 [expr {round($cx) + 110 * $::dbu}]
  set y0 [expr {$band_floor + 150 * $::dbu}]
  set y1 [expr {$y0 + 220 * $::dbu}]
  set found {}
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {[overlaps $box [$die xMin] $band_floor [$die xMax] $band_roof]} {
      set found $box
    }
  }
  if {$found eq ""} {
    verdict keepout/placement 0 "no placement blockage in the band"
  } else {
    set covers [expr {[$found xMin] <= $x0 && [$found xMax] >= $x1 && [$found yMin] <= $y0 && [$found yMax] >= $y1}]
    verdict keepout/placement $covers \
      "blockage x [um [$found xMin]]-[um [$found xMax]], y [um [$found yMin]]-[um [$found yMax]] (plan x [um $x0]-[um $x1], y [um $y0]-[um $y1])"
    set size [expr {abs([$found xMax] - [$found xMin] - 220 * $::dbu) <= $::dbu && abs([$found yMax] - [$found yMin] - 220 * $::dbu) <= $::dbu}]
    set centre [expr {abs(([$found xMin] + [$found xMax]) / 2.0 - $cx) <= $::dbu}]
    verdict keepout/size [expr {$size && $centre}] "[um [expr {[$found xMax] - [$found xMin]}]] x [um [expr {[$found yMax] - [$found yMin]}]] um, centred on the die's x"
    set passage [expr {[$found yMin] - $band_floor}]
    verdict keepout/passage [expr {$passage >= 140 * $::dbu && [$found yMax] <= $band_roof}] \
      "[um $passage] um below it (at least 140), inside the band"
    set x0 [expr {min($x0, [$found xMin])}]
    set x1 [expr {max($x1, [$found xMax])}]
    set y0 [expr {min($y0, [$found yMin])}]
    set y1 [expr {max($y1, [$found yMax])}]
  }

  # routing blockages over the keep-out
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$::block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $name &&
          [$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
        set covered 1
      }
    }
    verdict keepout/routing/$name $covered "obstruction over the keep-out"
  }

  # cells inside the keep-out
  set inside {}
  foreach inst [$::block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
      lappend inside [$inst getName]
    }
  }
  verdict keepout/cells [expr {![llength $inside]}] "[llength $inside] instances inside [lrange $inside 0 4]"

  # keep-out wires below TopMetal2
  set below [expr {[[$::tech findLayer TopMetal2] getRoutingLevel]}]
  set wires {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && [$layer getRoutingLevel] < $below
            && [overlaps $box $x0 $y0 $x1 $y1]} {
          lappend wires "[$net getName]/[$layer getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        set box   [[$shape cget -shape] getBox]
        if {[$layer getRoutingLevel] < $below && [overlaps $box $x0 $y0 $x1 $y1]} {
          lappend wires "[$net getName]/[$layer getName]"
        }
      }
    }
  }
  set wires [lsort -unique $wires]
  verdict keepout/wires [expr {![llength $wires]}] "[llength $wires] nets below TopMetal2 inside [lrange $wires 0 4]"

  # pin edges, levels and layers
  set misplaced {}
  set count 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set west [regexp {^(clk|rst_n|in\d+_.*|scan_en|scan_in.*)$} $name]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set edge  [expr {$west ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
        set level [expr {[$box yMin] >= $band_floor && [$box yMax] <= $band_roof}]
        if {!$edge || !$level || $layer ni {Metal3 Metal5}} {
          lappend misplaced "$name ($layer, [um [$box xMin]], [um [$box yMin]])"
        }
      }
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend misplaced "$name (unplaced)"
      }
    }
  }
  verdict pins [expr {$count && ![llength $misplaced]}] "$count pins, [llength $misplaced] off their edge, band or layers [lrange $misplaced 0 3]"

  # signals below TopMetal2 only
  set high {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[[$shape cget -layer] getRoutingLevel] >= $below} {
          lappend high [$net getName]
        }
      }
    }
  }
  set high [lsort -unique $high]
  verdict layers/signals [expr {![llength $high]}] "[llength $high] signal nets on TopMetal2 [lrange $high 0 4]"

  check_routed

  # utilization of the band
  set fill [utilization [$die xMin] $band_floor [$die xMax] $band_roof]
  verdict utilization [expr {$fill > 0 && $fill <= 0.60}] "[format %.1f [expr {100 * $fill}]]% of the band's rows (at most 60%)"

  # scan ports and chains
  set inputs  [llength [lsearch -all [lmap bterm [$::block getBTerms] {$bterm getName}] "scan_in*"]]
  set outputs [llength [lsearch -all [lmap bterm [$::block getBTerms] {$bterm getName}] "scan_out*"]]
  set complete [chains]
  verdict scan/ports [expr {$inputs == 4 && $outputs == 4}] "$inputs scan_in, $outputs scan_out (plan 4)"
  verdict scan/chains [expr {$complete == 4}] "$complete chains from scan_in to scan_out (plan 4)"
}

# ============================================================================
# jbs_part
# ============================================================================

proc check_part {} {
  set die  $::die
  set core [$::block getCoreArea]
  puts "jbs_part: die [um [$die dx]] x [um [$die dy]] um"
  set cx [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set cy [expr {([$core yMin] + [$core yMax]) / 2.0}]

  # SRAM places and orientations
  set found 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match RM_IHPSG13_* $master]} {
      continue
    }
    incr found
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[string match *u_desc* $name]} {
      set wanted MX
      set place [expr {[$box yMin] - [$core yMin] <= 5 * $::dbu &&
                       abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) <= 5 * $::dbu}]
      set where "centred on the south edge"
    } else {
      set wanted R0
      set place [expr {[$core yMax] - [$box yMax] <= 5 * $::dbu}]
      set where "on the north edge"
    }
    verdict orientation/$name [expr {[$inst getOrient] eq $wanted && $place}] \
      "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]) (plan $wanted, $where)"
    set sides [pin_side $inst]
    verdict pin_side/$name [expr {[llength $sides] == 1 && [faces $sides $box $cx $cy]}] "pins on its $sides edge (to face the logic)"
    verdict status/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
  }
  verdict srams [expr {$found == 3}] "$found SRAMs (plan 3)"

  # pin edge and ingress order
  set misplaced {}
  set ingress_east 0
  set other_west [$die xMax]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] != [$die yMin]} {
        lappend misplaced [$bterm getName]
      }
      if {[string match ing_* [$bterm getName]]} {
        set ingress_east [expr {max($ingress_east, [$box xMax])}]
      } else {
        set other_west [expr {min($other_west, [$box xMin])}]
      }
    }
  }
  verdict pins/edge [expr {![llength $misplaced]}] "[llength $misplaced] pins off the south edge [lrange $misplaced 0 3]"
  verdict pins/order [expr {$ingress_east < $other_west}] "ingress up to x [um $ingress_east], the rest from [um $other_west]"

  # layers up to TopMetal1
  set top [[$::tech findLayer TopMetal1] getRoutingLevel]
  set high {}
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
          lappend high [$net getName]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[[$shape cget -layer] getRoutingLevel] > $top} {
          lappend high [$net getName]
        }
      }
    }
  }
  set high [lsort -unique $high]
  verdict layers [expr {![llength $high]}] "[llength $high] nets above TopMetal1 [lrange $high 0 4]"

  # utilization and scan
  check_routed
  set fill [utilization [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  verdict utilization [expr {$fill > 0 && $fill <= 0.65}] "[format %.1f [expr {100 * $fill}]]% of the rows (at most 65%)"

  set complete [chains]
  verdict scan/chains [expr {$complete == 4}] "$complete chains from scan_in to scan_out (plan 4)"
}

# ============================================================================
# Verdict
# ============================================================================

switch [$block getName] {
  jbs_top  { check_top }
  jbs_part { check_part }
  default  { verdict design 0 "[$block getName] is neither jbs_top nor jbs_part" }
}

if {$failed} {
  puts "FLOORPLAN CHECK FAIL: $failed failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
