# ============================================================================
# antenna_gates.tcl : the cell input behind each gate of a strict antenna report
# ============================================================================

# Reads a level's final database (ANTENNA_ODB) and the summary of the strict
# antenna check on its GDS (ANTENNA_TXT, scripts/antenna_strict.py), and
# names for each gate over the limit the cell that holds it, the input pin
# nearest it and the lowest metal layer from which its ratio is over, with
# the net's highest ratio: the list that the ECO stage
# flow/top/eco_antenna.tcl takes. The pin is the nearest one, not the one
# whose net the gate is on: where two input pins of a cell overlap the
# gate, the name can be wrong, as it was on top-route-14
# (runs/top_route.rst, section 26). A gate inside an SRAM or a partition is
# named by that block alone, since the stage cannot reach it. Stops on a
# summary line that does not parse and on a gate that lies in no cell.
#
# Usage: ANTENNA_ODB=... ANTENNA_TXT=... openroad -no_init -exit antenna_gates.tcl

read_db $::env(ANTENNA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(ANTENNA_TXT)]
set lines [split [read $file] \n]
close $file

set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set gates [dict create]
set summary 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^antenna_strict: \S+: \d+ markers in \d+ categories$} $line]
      || [regexp {^antenna_strict: \S+: no marker} $line]} {
    set summary 1
    continue
  }
  if {![regexp {: Ant\.[a-z]_(\S+) in \S+, gate \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\), ratio up to ([0-9.]+)$} $line -> layer x0 y0 x1 y1 ratio]} {
    error "antenna_gates: unparsed line: $line"
  }
  set rank [lsearch -exact $metals $layer]
  if {$rank < 0} {
    error "antenna_gates: no metal layer in line: $line"
  }
  set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
  set key "$x $y"
  if {![dict exists $gates $key]} {
    dict set gates $key [list $ratio $rank]
  } else {
    lassign [dict get $gates $key] old_ratio old_rank
    dict set gates $key [list [expr {max($ratio, $old_ratio)}] [expr {min($rank, $old_rank)}]]
  }
}
if {!$summary} {
  error "antenna_gates: $::env(ANTENNA_TXT) has no summary line"
}

# The cell under each gate, and its input pin nearest the gate
set named [dict create]
dict for {key value} $gates {
  lassign $key x y
  lassign $value ratio rank
  set holder NULL
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]
        && ![string match sg13g2_fill* [[$inst getMaster] getName]]} {
      set holder $inst
      break
    }
  }
  if {$holder eq "NULL"} {
    error "antenna_gates: the gate at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies in no cell"
  }
  if {[[$holder getMaster] isBlock]} {
    set entry "[$holder getName] (inside the block, from [lindex $metals $rank])"
  } else {
    set best ""
    set best_distance 0
    foreach iterm [$holder getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best [[$iterm getMTerm] getName]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "antenna_gates: [$holder getName] has no input"
    }
    set entry [list [$holder getName] $best [lindex $metals $rank]]
  }
  if {![dict exists $named $entry] || [dict get $named $entry] < $ratio} {
    dict set named $entry $ratio
  }
}
dict for {entry ratio} $named {
  puts "antenna_gates: $entry $ratio"
}
puts "antenna_gates: [dict size $named] inputs over the limit"
