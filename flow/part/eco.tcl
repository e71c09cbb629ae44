# ============================================================================
# eco.tcl : timing and electrical repair on the routed jbs_part
# ============================================================================

# Runs on a routed database (ECO_IN) with the parasitics that sign-off
# extracted from it, whose slow corner carries 12% more capacitance than the
# flow's own extraction. Only new, resized and moved cells change; the nets they
# touch are rerouted and the rest of the routing stays.
source $::env(PART_SCRIPTS)/setup.tcl

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$view.spef
}

proc report_state {stage} {
  puts [format "%-8s setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  report_check_types -max_capacitance -max_slew -violators
}
report_state before

# ============================================================================
# Cells before the repair
# ============================================================================

set block [ord::get_db_block]

proc signature {inst} {
  set location [$inst getLocation]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] {*}$location [$inst getOrient] $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [signature $inst]
}

# ============================================================================
# Repair
# ============================================================================

remove_fillers
set_routing_layers -signal Metal2-TopMetal1
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
# Setup is repaired by sizing, pin swaps and cloning only. On the routed
# partition, buffer removal crashed the resizer (signal 11 in stitchTrees)
# and rebuffering stopped on a net whose routing tree it could not rebuild
# (RSZ-0074), both on the descriptor-count paths. The margin of 0.2 ns
# covers the slack that the rerouted nets lost against the repair's own
# estimate in the first two trials, 0.12 and 0.15 ns.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -skip_buffering
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
report_state repaired

# ============================================================================
# Nets to reroute
# ============================================================================

set dirty [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now  [signature $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    dict unset before $name
    continue
  }
  foreach {pin net} [lindex $now end] {
    dict set dirty $net 1
  }
  if {[dict exists $before $name]} {
    foreach {pin net} [lindex [dict get $before $name] end] {
      dict set dirty $net 1
    }
    dict unset before $name
  }
}

# Removed cells leave their nets changed too
dict for {name old} $before {
  foreach {pin net} [lindex $old end] {
    dict set dirty $net 1
  }
}

set rerouted 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $dirty] nets touched, $rerouted wires removed for rerouting"

global_route -end_incremental

set route_args {-verbose 1 -output_drc reports/eco_drc.rpt}
file mkdir reports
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
