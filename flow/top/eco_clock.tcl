# ============================================================================
# eco_clock.tcl : registers off the clock trunk, on the routed jbs_top
# ============================================================================

# The tree builder can leave a register on a net between two levels of the
# tree, where it sees the slew of a long trunk wire (u_config/stat_tdata[19]
# read 0.210 ns at the typical corner on top-route-11, limit 0.150 ns). Each
# such register moves to the output of the nearest leaf buffer that the same
# trunk drives, which is one buffer later, like its neighbours. Clock gates
# stay on the trunk, where cts_branches.tcl put them.
set build $::env(TOP_BUILD)

read_db $::env(ECO_IN)
remove_fillers
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match *u_gate [$inst getName]]
                && ![string match clkbuf_* [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Registers on trunk nets
# ----------------------------------------------------------------------------

set moves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[is_register_clock $iterm]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    lassign [center [$iterm getInst]] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [center $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lappend moves [list $iterm $net [[$best findITerm X] getNet] $best_distance]
  }
}

# ----------------------------------------------------------------------------
# Moves and routing of the touched nets
# ----------------------------------------------------------------------------

set touched [dict create]
foreach move $moves {
  lassign $move iterm trunk leaf distance
  puts [format "eco_clock: %s from %s to %s, %.1f um from its leaf buffer" \
    [[$iterm getInst] getName] [$trunk getName] [$leaf getName] [expr {$distance / 1000.0}]]
  $iterm disconnect
  $iterm connect $leaf
  dict set touched [$trunk getName] $trunk
  dict set touched [$leaf getName] $leaf
}
puts "eco_clock: [llength $moves] registers moved, [dict size $touched] nets to route"

if {[dict size $touched] > 0} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  source $::env(PROJECT_DIR)/flow/top/pre_grt.tcl
  global_route -start_incremental
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file mkdir $build/reports
  global_route -end_incremental -congestion_report_file $build/reports/eco_clock_congestion.rpt
  detailed_route -verbose 1 -output_drc $build/reports/eco_clock_drc.rpt
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route -verbose 1 -output_drc $build/reports/eco_clock_drc.rpt
  }
  if {[check_antennas]} {
    error "eco_clock: antenna violations remain after three rounds"
  }
  if {![design_is_routed]} {
    error "eco_clock: unrouted nets remain"
  }
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# No register may stay on a trunk net
foreach move $moves {
  lassign $move iterm trunk
  if {[$iterm getNet] eq $trunk} {
    error "eco_clock: [[$iterm getInst] getName] is still on [$trunk getName]"
  }
}

write_db $::env(ECO_OUT)
