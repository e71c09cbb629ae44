# ============================================================================
# eco.tcl : local ECO round on the routed jbs_top
# ============================================================================

# Repairs what sign-off's extraction of ECO_IN (ECO_SPEF_DIR) shows, and
# routes only the nets that the repair touched, so that the other nets keep
# their extracted parasitics.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(TOP_BUILD)
set part_dir $::env(TOP_PART_DIR)

define_corners slow fast typ
foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$view.lib
  read_liberty -corner $corner $part_dir/jbs_part_$view.lib
}

read_db $::env(ECO_IN)
remove_fillers
source $::env(PROJECT_DIR)/flow/top/parasitics.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Placement estimates first, which the SPEF then overrides: the nets that
# the repair touches lose their extracted parasitics and are estimated
# again. Without the estimates they were timed without wires (EST-0027), and
# a round that read +0.161 ns lost 0.25 ns to sign-off on its touched nets.
# The fillers go before, or the repair stops on the edit (EST-0104).
estimate_parasitics -placement
proc read_parasitics {} {
  foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$view.spef
  }
}
read_parasitics

# The SDC picks its port reference registers by their clock arrival, so it
# is read once the clock nets have their extracted wires. Its output loads
# then need the SPEF again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
read_parasitics

# Reset budget, as in the flow's own stages (config.mk)
set_max_delay -ignore_clock_latency $::env(TOP_RESET_BUDGET) \
  -from [get_pins -of_objects [get_cells $::env(TOP_RESET_FLOP)] -filter "direction == input && is_clock"] \
  -to [get_pins u_part*/rst_n]

proc report_state {stage} {
  puts [format "%-8s setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" $stage \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
  report_check_types -max_capacitance -max_slew -violators
}
report_state before

set block [ord::get_db_block]

# ============================================================================
# Snapshot
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_DIR)/flow/top/pre_grt.tcl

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

# Small margins, so that few nets change
repair_design -slew_margin 5 -cap_margin 5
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
file mkdir $build/reports
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# A round that changed nothing keeps its wires, since the detailed router
# would rerun its first passes over the whole die for no net
set route_args [list -verbose 1 -output_drc $build/reports/eco_drc.rpt]
if {[dict size $touched] > 0} {
  detailed_route {*}$route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  error "eco: antenna violations remain after three rounds"
}
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
