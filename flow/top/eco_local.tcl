# ============================================================================
# eco_local.tcl : local ECO round on the routed jbs_top
# ============================================================================

# Repairs the misses that sign-off found in ECO_IN, with the parasitics that
# it extracted (ECO_SPEF_DIR), and routes only the nets that the repair
# touched. The earlier rounds routed the whole die again, which moved the
# slack of every long net.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(TOP_BUILD)
set part_dir $::env(TOP_PART_DIR)

define_corners slow fast typ
foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$view.lib
  read_liberty -corner $corner $part_dir/jbs_part_$view.lib
}

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$view.spef
}

proc report_state {stage} {
  puts [format "%-8s setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  report_check_types -max_capacitance -max_slew -violators
}
# Reset into the partitions
#
# A partition's timing view gives rst_n one setup figure to its clock, for
# any input slew, and flat timing of the routed top found the synchronized
# reset up to 0.51 ns late at the partitions' clock gates where the view saw
# it met. ECO_RESET_BUDGET (ns) bounds the path from the synchronizer's clock
# pin to each partition's rst_n, clock latency aside; the view's setup
# figure (2.72 ns at the slow corner) and the setup uncertainty count
# against it. 5.8 ns asks for about 0.4 ns more than the views do. This
# constraint is the ECO's own: sign-off times the path through the views.
if {$::env(ECO_RESET_BUDGET) ne "off"} {
  set_max_delay -ignore_clock_latency $::env(ECO_RESET_BUDGET) \
    -from [get_pins {u_reset_sync/stages[1]$_DFF_PN0_/CLK}] -to [get_pins u_part*/rst_n]
}

report_state before

set block [ord::get_db_block]

# ============================================================================
# Snapshot
# ============================================================================

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.15

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc inst_place {inst} {
  return "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}

set old_places [dict create]
foreach inst [$block getInsts] {
  dict set old_places [$inst getName] [inst_place $inst]
}
set old_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set old_pins [$net getName] [net_pins $net]
  }
}

# ============================================================================
# Repair
# ============================================================================

global_route -start_incremental

# Long nets over the capacitance limit
#
# ECO_SPLIT = signoff takes the driver pins from the capacitance reports of
# sign-off's timing run on ECO_IN (ECO_SPLIT_DIR), every mode and corner.
# Each such net gets a buffer halfway between its driver and the centre of
# its far loads, those more than half the longest distance away; the near
# loads stay on the driver. The ECO's own timing, with its limit, flagged
# 112 nets where sign-off flagged 13 on the same layout, so the list is
# sign-off's.
#
# ECO_SPLIT = a percentage is the earlier trial (top-eco-split): every net
# within that margin of the limit in the ECO's own timing, split between its
# driver and the centre of all its loads. It broke the limits
# (runs/top_route.rst, section 7).
#
# The clock tree's nets are left to the tree.
proc signoff_capacitance_pins {dir} {
  set reports [lsort [glob -nocomplain $dir/timing/*/*/max_capacitance.rpt]]
  if {[llength $reports] == 0} {
    error "eco: no max_capacitance.rpt under $dir/timing"
  }
  set pins {}
  foreach report $reports {
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set headers 0
    foreach line $lines {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
        if {[lsearch -exact $pins $pin] < 0} {
          lappend pins $pin
        }
      } elseif {[regexp {^\S+\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+\s+\(MET\)$} $line]} {
        continue
      } elseif {$line eq "max capacitance"} {
        incr headers
      } elseif {![regexp {^\s*$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} {
        error "eco: unparsed line in $report: $line"
      }
    }
    if {$headers == 0 && [llength $lines] > 1} {
      error "eco: $report has no max capacitance section"
    }
    puts "eco: read $report"
  }
  return $pins
}

set capacitance_report ""
set split_pins {}
set far_only 0
if {$::env(ECO_SPLIT) eq "signoff"} {
  set split_pins [signoff_capacitance_pins $::env(ECO_SPLIT_DIR)]
  set far_only 1
  puts "eco: sign-off lists [llength $split_pins] driver pins over the capacitance limit"
} elseif {$::env(ECO_SPLIT) ne "off"} {
  set_max_capacitance [expr {0.300 * (1.0 - $::env(ECO_SPLIT) / 100.0)}] [current_design]
  with_output_to_variable capacitance_report {
    report_check_types -max_capacitance -violators -max_count 100000 -no_line_splits
  }
  set_max_capacitance 0.300 [current_design]
}

foreach line [split $capacitance_report \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> pin] && [lsearch -exact $split_pins $pin] < 0} {
    lappend split_pins $pin
  }
}

set tag   [file rootname [file tail $::env(ECO_OUT)]]
set split 0
foreach pin_name $split_pins {
  set pin [get_pins $pin_name]
  if {[sta::is_clock $pin]} {
    puts "eco: $pin_name drives a clock, not split"
    continue
  }
  set driver [sta::sta_to_db_pin $pin]
  if {$driver eq "NULL" || ![$driver isOutputSignal]} {
    error "eco: $pin_name is not a cell output"
  }
  set net [$driver getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {[llength [$net getBTerms]] > 0 || [llength $loads] == 0} {
    puts "eco: $pin_name drives a port, not split"
    continue
  }
  set moved_loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load iterm x y
    if {!$far_only || abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2} {
      lappend moved_loads $iterm
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  set x [expr {round(($driver_x + $sum_x / [llength $moved_loads]) / 2)}]
  set y [expr {round(($driver_y + $sum_y / [llength $moved_loads]) / 2)}]
  if {$far_only} {
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax]
          && $y >= [$box yMin] && $y <= [$box yMax]} {
        error "eco: the split point of $pin_name lies in [$inst getName]"
      }
    }
  }

  set master [[$driver getInst] getMaster]
  if {$far_only} {
    set master [[ord::get_db] findMaster sg13g2_buf_4]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set master [[ord::get_db] findMaster sg13g2_buf_8]
  }
  set buffer [odb::dbInst_create $block $master "${tag}_split_$split"]
  set output [odb::dbNet_create $block "${tag}_split_net_$split"]
  foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: split [$net getName] ($pin_name, [llength $moved_loads] of [llength $loads] loads, reach [expr {$reach / 1000.0}] um) at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
  incr split
}
puts "eco: $split nets split"
if {$far_only && $split != [llength $split_pins]} {
  error "eco: [expr {[llength $split_pins] - $split}] of sign-off's pins were not split"
}

# Reset synchronizer's drive
#
# The synchronizer's last flop stands at the die's west edge and drives the
# reset's first segment to the band's centre, 1.3 mm, itself: at the slow
# corner its output slew is 1.1 ns, and flat timing read the reset into
# u_part2's clock gates 0.053 ns late after the split rounds. repair_timing
# does not rebuffer that driver (RSZ-0075), so ECO_RESET_DRIVE = on puts a
# sg13g2_buf_8 beside the flop for its far loads (those more than half the
# longest distance away); the near loads stay on the flop.
if {$::env(ECO_RESET_DRIVE) eq "on"} {
  set driver [sta::sta_to_db_pin [get_pins {u_reset_sync/stages[1]$_DFF_PN0_/Q}]]
  set net [$driver getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {[llength [$net getBTerms]] > 0 || [llength $loads] < 1} {
    error "eco: the reset synchronizer's net [$net getName] has ports or no loads"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${tag}_reset_drive"]
  set output [odb::dbNet_create $block "${tag}_reset_drive_net"]
  set far 0
  foreach load $loads {
    lassign $load iterm x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2} {
      $iterm disconnect
      $iterm connect $output
      incr far
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($driver_x)}] [expr {round($driver_y)}]
  $buffer setPlacementStatus PLACED
  puts "eco: reset drive on [$net getName], $far of [llength $loads] loads, reach [expr {$reach / 1000.0}] um"
}

# Margins stay small, so that few nets change; the unchanged nets keep their
# extracted parasitics
repair_design -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)
repair_timing -setup -setup_margin 0.15 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_places $name]
      && [lindex [dict get $old_places $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_state repaired

# ============================================================================
# Routing of the touched nets
# ============================================================================

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_places $name] || [dict get $old_places $name] ne [inst_place $inst]} {
    lappend moved $inst
  }
}

set touched [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
puts "eco: [llength $moved] cells new, resized or moved, [dict size $touched] nets to route"

dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_local_congestion.rpt

file mkdir $build/reports
set route_args [list -verbose 1 -output_drc $build/reports/eco_local_drc.rpt]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
