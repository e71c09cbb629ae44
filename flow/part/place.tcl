# ============================================================================
# place.tcl : placement, scan chains and repair of jbs_part
# ============================================================================

source $::env(PART_SCRIPTS)/setup.tcl

read_db pdn.odb
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl

set_dont_use $dont_use

# Routing layers, as the placer's congestion estimate sees them
set_routing_layers -signal Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2-TopMetal1 0.3

file mkdir reports

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density 0.60 \
  -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

source $::env(PART_SCRIPTS)/scan_stitch.tcl

# ============================================================================
# Electrical repair
# ============================================================================

estimate_parasitics -placement

buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Gain-based buffering; plain fanout repair left chains of sg13g2_buf_1 on
# the wide decodes, 0.5 ns slower on the worst path
repair_design -slew_margin 20 -cap_margin 20 -buffer_gain 4.0

# ============================================================================
# Detailed placement
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

# Timed as sign-off's func mode, with scan_en held low
set_case_analysis 0 [get_ports scan_en]

set slow [sta::find_scene slow]
set wns  [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set tns  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]

report_checks -scenes slow -path_delay max -group_path_count 20 \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > reports/place_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 20 \
  -format full_clock_expanded -digits 3 > reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > reports/place_electrical.rpt

# Worst endpoints with their logic depth: cells after the startpoint, and
# how many of those are buffers or inverters
set table [open reports/place_paths.txt w]
puts $table [format "%-8s %-6s %-7s %-56s %s" slack cells buffers startpoint endpoint]
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 30 -sort_by_slack] {
  set cells   -1
  set buffers 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr cells
      if {[regexp {^sg13g2_(buf|inv)_} [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr buffers
      }
    }
  }
  puts $table [format "%-8.3f %-6d %-7d %-56s %s" [get_property $path slack] $cells $buffers \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $table

# Cell counts and areas
set block  [ord::get_db_block]
set counts [dict create all 0 buffer 0 inverter 0 tie 0 flop 0 gate 0 macro 0]
set areas  [dict create cells 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts all
  if {[$master isBlock]} {
    dict incr counts macro
    dict set areas macros [expr {[dict get $areas macros] + $area}]
    continue
  }
  dict set areas cells [expr {[dict get $areas cells] + $area}]
  if {[string match sg13g2_buf_* $cell]} {
    dict incr counts buffer
  } elseif {[string match sg13g2_inv_* $cell]} {
    dict incr counts inverter
  } elseif {[string match sg13g2_tie* $cell]} {
    dict incr counts tie
  } elseif {[string match sg13g2_sdf* $cell]} {
    dict incr counts flop
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    dict incr counts gate
  }
}
set core      [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used      [expr {[dict get $areas cells] + [dict get $areas macros]}]

set summary [open reports/place_summary.txt w]
puts $summary [format "%-34s %12.3f ns" "setup WNS, slow corner" $wns]
puts $summary [format "%-34s %12.3f ns" "setup TNS, slow corner" $tns]
dict for {kind number} $counts {
  puts $summary [format "%-34s %12d" "cells: $kind" $number]
}
puts $summary [format "%-34s %12d" "cells: logic without buffers" \
  [expr {[dict get $counts all] - [dict get $counts buffer] - [dict get $counts tie] - [dict get $counts macro]}]]
puts $summary [format "%-34s %12.0f um2" "area: standard cells" [dict get $areas cells]]
puts $summary [format "%-34s %12.0f um2" "area: SRAMs" [dict get $areas macros]]
puts $summary [format "%-34s %12.0f um2" "area: core" $core_area]
puts $summary [format "%-34s %12.1f %%" "utilization" [expr {100.0 * $used / $core_area}]]
close $summary
puts [exec cat reports/place_summary.txt]

# ============================================================================
# Database and picture
# ============================================================================

write_db place.odb
write_verilog place.v

save_image -resolution 1.5 reports/place.png
