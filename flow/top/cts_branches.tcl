# ============================================================================
# cts_branches.tcl : clock gates onto the register tree
# ============================================================================

# TritonCTS puts every clock gate with the partitions into its macro tree
# (a gate is no register sink) and pulls that tree ahead by delay buffers.
# The gates' registers then share only the clock port with their unit's free
# registers, so the +-5% derate of the SDC falls on 4.4 ns of clock path on
# each side and CRPR credits nothing. Each gate's clock pin is moved onto the
# clock path of its unit's nearest free registers instead, then nudged along
# that path, level by level, until the branch mean is within the threshold
# of the unit's free mean at the slow corner. A move changes the loads of
# both trees, so every pass is timed again.
source $::env(JBS_CLOCK_BRANCHES)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval cts_branches {
  variable max_fanout 8
  variable nearest    8
  variable per_net    2
  # A branch may stay a little over one buf_16 stage (0.11 to 0.13 ns at
  # the slow corner) from its unit's free mean
  variable threshold  0.15
  variable aim        0.06
  variable passes     16
  variable per_pass   10
  variable delay      0.19
  variable delay_cell sg13g2_buf_1

  proc pin_of {iterm} {
    return [sta::find_pin [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  }

  proc arrival {iterm} {
    return [get_property [pin_of $iterm] arrival_max_rise]
  }

  proc input_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc tree_driver {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![clock_branches::is_tree_cell [[$inst getMaster] getName]]} {
      return NULL
    }
    return $inst
  }

  proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr count
      }
    }
    return $count
  }

  proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
  }

  # The pin that hangs the branch on the tree: the gate's own clock pin, or
  # the input of the delay cell in front of it
  proc attach {gate} {
    variable delay_cell
    set clk [$gate findITerm CLK]
    set driver [[$clk getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $delay_cell
        && [loads [$clk getNet]] == 1} {
      return [input_of [$driver getInst]]
    }
    return $clk
  }

  # Elmore delay of a clock wire of this length (dbu) at the slow corner's
  # scale. The wire to a far net dominates the error of a move.
  proc wire_delay {length} {
    set microns [expr {double($length) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    return [expr {0.5 * 1.39e-3 * 0.183e-3 * 1.12 * $microns * $microns}]
  }

  proc move {iterm net} {
    set pin [pin_of $iterm]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [sta::find_net [string map {\\ {}} [$net getName]]] $pin
  }

  # Candidate nets for a branch: the clock paths of the unit's nearest free
  # registers, as {net arrival distance} at the net's pin nearest the gate
  proc candidates {gate unit} {
    variable free
    variable nearest
    set ranked {}
    foreach iterm [dict get $free $unit] {
      lappend ranked [list [distance [$iterm getInst] $gate] $iterm]
    }
    set found {}
    foreach pair [lrange [lsort -integer -index 0 $ranked] 0 [expr {$nearest - 1}]] {
      foreach link [clock_branches::clock_path [lindex $pair 1]] {
        set net [lindex $link 0]
        if {[dict exists $found [$net getName]] || [tree_driver $net] eq "NULL"} {
          continue
        }
        set closest {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
            set length [distance [$iterm getInst] $gate]
            if {$closest eq "" || $length < [lindex $closest 1]} {
              set closest [list $iterm $length]
            }
          }
        }
        if {$closest ne ""} {
          dict set found [$net getName] [list $net [arrival [lindex $closest 0]] [lindex $closest 1]]
        }
      }
    }
    return [dict values $found]
  }

  proc timed_rows {} {
    estimate_parasitics -placement
    lassign [clock_branches::branches] rows untimed
    if {[llength $rows] == 0 || $untimed > 0} {
      error "cts_branches: [llength $rows] clock gates, $untimed register clock pins untimed"
    }
    return $rows
  }

  # One pass: each branch off by more than the aim goes to the candidate net
  # that the measured skew points to. A branch early by less than a level
  # gets one delay cell in front of its clock pin instead (an sg13g2_buf_1
  # there adds about 0.19 ns at the slow corner). A branch never goes back
  # to a net it has left, because two nets a level apart made it swing. After the first
  # pass only the worst few move at a time, because a move also shifts the
  # branches below the same net and all moving at once did not settle.
  proc balance {rows first} {
    variable max_fanout
    variable per_net
    variable aim
    variable delay_cell
    variable delays
    variable delay
    variable visited
    variable idle_candidates
    variable per_pass
    set added [dict create]
    set moves {}
    if {!$first} {
      set rows [lsort -real -decreasing -index end [lmap row $rows {
        if {[lindex $row end] eq ""} continue
        list {*}$row [expr {abs([lindex $row end])}]
      }]]
      set rows [lmap row $rows {lrange $row 0 end-1}]
    }
    foreach row $rows {
      if {!$first && [llength $moves] >= $per_pass} {
        break
      }
      lassign $row gate unit count mean min max free_count free_mean
      set skew [lindex $row end]
      if {!$count || !$free_count} {
        continue
      }
      if {!$first && abs($skew) <= $aim} {
        continue
      }
      set pin [attach $gate]
      set here [arrival $pin]
      set best {}
      set free_delay [expr {$pin eq [$gate findITerm CLK] && ![dict exists $delays [$gate getName]]}]
      foreach candidate [candidates $gate $unit] {
        lassign $candidate net at length
        set name [$net getName]
        set more [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        if {$net ne [$pin getNet] && ([loads $net] + $more >= $max_fanout || $more >= $per_net
            || [dict exists $visited [$gate getName],$name])} {
          continue
        }
        set predicted [expr {$skew + $at - $here + [wire_delay $length]}]
        foreach option [expr {$free_delay ? {0 1} : {0}}] {
          set value [expr {$predicted + $option * $delay}]
          if {$best eq "" || abs($value) < abs([lindex $best 0])} {
            set best [list $value $net $option]
          }
        }
      }
      if {$best eq ""} {
        puts "cts_branches: [clock_branches::gate_name $gate] has no register-tree net with room near it"
        continue
      }
      lassign $best predicted net add_delay
      if {$net eq [$pin getNet] && !$add_delay} {
        continue
      }
      if {!$first && !$add_delay && abs($predicted) > abs($skew) - $aim / 2} {
        continue
      }
      puts [format "cts_branches: %-42s %+.3f ns, to %s (%+.3f ns)%s" [clock_branches::gate_name $gate] \
        $skew [$net getName] $predicted [expr {$add_delay ? ", delay cell" : ""}]]
      lappend moves [list $gate $pin $net $add_delay]
      dict set visited [$gate getName],[[$pin getNet] getName] 1
      dict incr added [$net getName]
    }

    # Moves after every choice, through the timer's netlist edits. The delay
    # cells go in on the timed result, because insert_buffer right after
    # connect_pin stops on an inconsistent parasitics state (EST-0104).
    foreach item $moves {
      lassign $item gate pin net add_delay
      if {$net ne [$pin getNet]} {
        set left [tree_driver [$pin getNet]]
        if {$left ne "NULL"} {
          lappend idle_candidates [$left getName]
        }
        move $pin $net
      }
    }
    estimate_parasitics -placement
    foreach item $moves {
      lassign $item gate pin net add_delay
      if {$add_delay} {
        set cell [sta::sta_to_db_inst [insert_buffer -load_pins [pin_of [$gate findITerm CLK]] \
          -buffer_cell $delay_cell -buffer_name clkdelay_[dict size $delays]]]
        $cell setLocation {*}[$gate getLocation]
        $cell setPlacementStatus PLACED
        dict set delays [$gate getName] [$cell getName]
      }
    }
    return [llength $moves]
  }

  # Tree cells that the moves left without a load, leaf first. They go
  # through the timer (delete_instance), which drops their arcs and
  # parasitics with them; destroying them in odb alone left the timer with
  # stale pins, on which repair_design crashed.
  proc remove_idle {} {
    variable idle_candidates
    set block [ord::get_db_block]
    set removed {}
    while {[llength $idle_candidates]} {
      set name [lindex $idle_candidates 0]
      set idle_candidates [lrange $idle_candidates 1 end]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![clock_branches::is_tree_cell [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [loads $output] > 0} {
        continue
      }
      set upstream [tree_driver [[input_of $inst] getNet]]
      delete_instance [sta::find_instance [string map {\\ {}} $name]]
      if {$output ne "NULL"} {
        delete_net [sta::find_net [string map {\\ {}} [$output getName]]]
      }
      lappend removed $name
      if {$upstream ne "NULL"} {
        lappend idle_candidates [$upstream getName]
      }
    }
    return [llength $removed]
  }

  # Free registers by unit
  variable free [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[clock_branches::upstream_gate $iterm] eq ""} {
      dict lappend free [clock_branches::unit_of [get_full_name $pin]] $iterm
    }
  }
  variable delays [dict create]
  variable visited [dict create]
  variable idle_candidates {}
}

# ============================================================================
# Moves
# ============================================================================

# First pass from the tree builder's arrivals, then passes on the moved
# tree. The macro-tree cells that the first pass leaves idle go before the
# passes that balance, because their removal moves the branches again.
set rows [cts_branches::timed_rows]
puts "cts_branches: pass 0, [cts_branches::balance $rows 1] of [llength $rows] clock gates moved"
puts "cts_branches: [cts_branches::remove_idle] macro-tree cells without a load removed"
for {set pass 1} {$pass <= $cts_branches::passes} {incr pass} {
  set rows [cts_branches::timed_rows]
  set moved [cts_branches::balance $rows 0]
  puts "cts_branches: pass $pass, $moved branches moved"
  if {!$moved} {
    break
  }
}

# ============================================================================
# Trim
# ============================================================================

# The passes settle with a few branches up to two levels off, since a move
# shifts its neighbours on the same net. A late branch behind a delay cell
# loses the cell; one that is still late goes one level up its own path. An
# early branch takes delay cells at the gate's clock pin, which change only
# that branch.
foreach row [cts_branches::timed_rows] {
  set skew [lindex $row end]
  if {$skew eq "" || $skew <= $cts_branches::threshold} {
    continue
  }
  set gate [lindex $row 0]
  set pin [cts_branches::attach $gate]
  set clk [$gate findITerm CLK]
  if {$pin ne $clk} {
    # A late branch behind a delay cell loses the cell first, which takes
    # back what a pass added
    set cell [[[$clk getNet] getFirstOutput] getInst]
    set output [$clk getNet]
    cts_branches::move $clk [$pin getNet]
    delete_instance [sta::find_instance [string map {\\ {}} [$cell getName]]]
    delete_net [sta::find_net [string map {\\ {}} [$output getName]]]
    dict unset cts_branches::delays [$gate getName]
    puts [format "cts_branches: %-42s %+.3f ns, delay cell removed" [clock_branches::gate_name $gate] $skew]
    set skew [expr {$skew - $cts_branches::delay}]
    if {$skew <= $cts_branches::threshold} {
      continue
    }
    set pin $clk
  }
  set driver [cts_branches::tree_driver [$pin getNet]]
  set parent NULL
  if {$driver ne "NULL"} {
    set parent [[cts_branches::input_of $driver] getNet]
  }
  if {$parent eq "NULL" || [cts_branches::loads $parent] >= $cts_branches::max_fanout} {
    puts [format "cts_branches: %-42s %+.3f ns, no room one level up, balanced again" \
      [clock_branches::gate_name $gate] $skew]
    cts_branches::balance [list $row] 0
    continue
  }
  lappend cts_branches::idle_candidates [$driver getName]
  cts_branches::move $pin $parent
  puts [format "cts_branches: %-42s %+.3f ns, one level up to %s" [clock_branches::gate_name $gate] $skew \
    [$parent getName]]
}
puts "cts_branches: [cts_branches::remove_idle] tree cells without a load removed"
estimate_parasitics -placement

set trimmed 0
foreach row [cts_branches::timed_rows] {
  set skew [lindex $row end]
  if {$skew eq "" || $skew >= -$cts_branches::threshold} {
    continue
  }
  set gate [lindex $row 0]
  set count [expr {max(1, round(-$skew / $cts_branches::delay))}]
  for {set index 0} {$index < $count} {incr index} {
    set cell [sta::sta_to_db_inst [insert_buffer -load_pins [cts_branches::pin_of [$gate findITerm CLK]] \
      -buffer_cell $cts_branches::delay_cell -buffer_name clktrim_$trimmed]]
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    incr trimmed
  }
  puts [format "cts_branches: %-42s %+.3f ns, %d delay cells" [clock_branches::gate_name $gate] $skew $count]
}
estimate_parasitics -placement

# ============================================================================
# Result
# ============================================================================

set rows [cts_branches::timed_rows]
clock_branches::print $rows
set unbalanced {}
foreach row $rows {
  set skew [lindex $row end]
  set split [clock_branches::split_point [lindex $row 0]]
  if {$skew eq "" || abs($skew) > $cts_branches::threshold || [lindex $split 0] == 0} {
    lappend unbalanced [clock_branches::gate_name [lindex $row 0]]
  }
}
if {[llength $unbalanced]} {
  error "cts_branches: [llength $unbalanced] branches not balanced: [join $unbalanced {, }]"
}
puts "cts_branches: [llength $rows] branches within $cts_branches::threshold ns of their unit's free registers"
