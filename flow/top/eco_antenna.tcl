# ============================================================================
# eco_antenna.tcl : antenna repair of nets into the partitions
# ============================================================================

# The partition's abstract has no antenna areas, so the router's antenna
# repair took each partition input for a net without gates. This round
# gives every input of the partition master the gate area that its net
# reaches inside the partition, then repairs and routes only what the
# antenna check finds.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(TOP_BUILD)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(TOP_PART_DIR)/jbs_part_slow_1p08V_125C.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# ============================================================================
# Gate area behind each partition input
# ============================================================================

# ANTENNAGATEAREA of every standard-cell input, from the platform's LEF
set gate_area [dict create]
set file [open $platform/lef/sg13g2_stdcell.lef]
set macro ""
set pin ""
foreach line [split [read $file] \n] {
  if {[regexp {^MACRO (\S+)} $line -> macro]} {
    set pin ""
  } elseif {[regexp {^\s+PIN (\S+)} $line -> pin]} {
  } elseif {$pin ne "" && [regexp {ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
    dict set gate_area $macro/$pin $area
  }
}
close $file
if {[dict size $gate_area] < 100} {
  error "eco_antenna: only [dict size $gate_area] gate areas in the standard-cell LEF"
}

set part_db [odb::dbDatabase_create]
odb::read_db $part_db $::env(TOP_PART_DIR)/final.odb
set part_block [[$part_db getChip] getBlock]

set master [[ord::get_db] findMaster jbs_part]
set annotated 0
set unread    0
foreach bterm [$part_block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set area 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && [dict exists $gate_area $key]} {
      set area [expr {$area + [dict get $gate_area $key]}]
    }
  }
  # inputs that the partition leaves unread have no gate
  if {$area == 0.0} {
    incr unread
    continue
  }
  set mterm [$master findMTerm [$bterm getName]]
  [$mterm createDefaultAntennaModel] addGateAreaEntry $area
  incr annotated
}
puts "eco_antenna: gate areas on $annotated partition inputs, $unread unread"

# ============================================================================
# Repair and routing
# ============================================================================

source $platform/setRC.tcl
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.20
set_global_routing_layer_adjustment Metal4    0.15
set_global_routing_layer_adjustment Metal5    0.10
set_global_routing_layer_adjustment TopMetal1 0.15

global_route -start_incremental
file mkdir $build/reports
global_route -end_incremental -congestion_report_file $build/reports/eco_antenna_congestion.rpt

set route_args [list -verbose 1 -output_drc $build/reports/eco_antenna_drc.rpt]
set found [check_antennas -verbose]
puts "eco_antenna: $found nets over the antenna ratio before repair"
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  error "eco_antenna: antenna violations remain after three rounds"
}
if {![design_is_routed]} {
  error "eco_antenna: unrouted nets remain"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
