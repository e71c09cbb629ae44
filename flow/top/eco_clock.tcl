# ============================================================================
# eco_clock.tcl : registers off the clock trunk, on the routed jbs_top
# ============================================================================

# The tree builder can leave a register on a net between two levels of the
# tree, where it sees the slew of a long trunk wire (u_config/stat_tdata[19]
# read 0.210 ns at the typical corner on top-route-11, limit 0.150 ns). Each
# such register moves to the output of the nearest leaf buffer of the same
# trunk, one with a load to spare where there is one, which is one buffer
# later, like its neighbours. Clock gates stay on the trunk, where cts_branches.tcl put them.
# A clock buffer with more loads than the Liberty fanout limit then gets a
# twin beside the farther half of its loads.
set build       $::env(TOP_BUILD)
set max_fanout  8

read_db $::env(ECO_IN)
remove_fillers
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/top/pre_grt.tcl
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc loads {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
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
    set best_spare 0
    foreach leaf $leaves {
      set spare [expr {[loads [[$leaf findITerm X] getNet]] < $max_fanout}]
      lassign [center $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $spare > $best_spare || ($spare == $best_spare && $distance < $best_distance)} {
        set best $leaf
        set best_distance $distance
        set best_spare $spare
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
puts "eco_clock: [llength $moves] registers moved"

# ----------------------------------------------------------------------------
# Clock buffers over the fanout limit
# ----------------------------------------------------------------------------

# A twin is one more load on its parent's net, so passes repeat until no
# buffer is over the limit
set twins {}
for {set pass 0} {$pass < 4} {incr pass} {
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [loads $net] <= $max_fanout} {
      continue
    }

    # Loads ordered along the wider side of their spread, the farther half to
    # the twin
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lappend sinks [list $iterm {*}[center [$iterm getInst]]]
      }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    lassign [center $inst] bx by
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far  [lrange $sinks $half end]
    set origin [expr {$axis == 1 ? $bx : $by}]
    set low_mean  [expr {[tcl::mathop::+ {*}[lmap sink $near {lindex $sink $axis}]] / double([llength $near])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink $axis}]] / double([llength $far])}]
    if {abs($low_mean - $origin) > abs($high_mean - $origin)} {
      lassign [list $far $near] near far
    }

    set index [llength $twins]
    set twin [odb::dbInst_create $block [$inst getMaster] clkbuf_fanout_$index]
    set twin_net [odb::dbNet_create $block clknet_fanout_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $far {lindex $sink 2}]] / double([llength $far]))}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    foreach sink $far {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    dict set touched [$net getName] $net
    dict set touched [$twin_net getName] $twin_net
    set input_net [[$inst findITerm A] getNet]
    dict set touched [$input_net getName] $input_net
    lappend twins $twin
    incr split
    puts [format "eco_clock: %s drove %d loads, %d moved to its twin %s at (%.1f, %.1f) um" [$inst getName] \
      [llength $sinks] [llength $far] [$twin getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  if {!$split} {
    break
  }
}

# Only the twins move in legalisation
if {[llength $twins]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $twins $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach twin $twins {
    foreach iterm [$twin getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco_clock: [llength $twins] clock buffers split, [dict size $touched] nets to route"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $build/reports
global_route -end_incremental -congestion_report_file $build/reports/eco_clock_congestion.rpt
if {[dict size $touched] > 0} {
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

# No register may stay on a trunk net, and no clock buffer over the limit
foreach move $moves {
  lassign $move iterm trunk
  if {[$iterm getNet] eq $trunk} {
    error "eco_clock: [[$iterm getInst] getName] is still on [$trunk getName]"
  }
}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [[$inst findITerm X] getNet] ne "NULL"
      && [loads [[$inst findITerm X] getNet]] > $max_fanout} {
    error "eco_clock: [$inst getName] drives [loads [[$inst findITerm X] getNet]] loads"
  }
}

write_db $::env(ECO_OUT)
