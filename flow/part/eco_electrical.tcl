# ============================================================================
# eco_electrical.tcl : capacitance and slew repair on the routed jbs_part
# ============================================================================

# The fourth ECO round. It runs on the third round's database (ECO_IN) with
# the parasitics that sign-off extracted from it, as eco_cap.tcl runs on
# the second's, and repairs slew as well. repair_design in eco.tcl judges a net
# that it buffers by its own estimate, which the ECO session does not have,
# so a driver whose routed net is over the capacitance limit of its
# Liberty view, or a pin over its slew limit, can stay over it. Each such
# driver gets a buffer beside its pin that takes all of its loads, and each
# load pin over its slew limit on another net gets a buffer beside it that
# drives that pin alone, as does each SRAM input within 15% of its slew
# limit. A net across the edge of an SRAM or from
# an input port that holds no diode, because this round's buffers or the
# timing rounds' split it from its diode, gets one beside each of its pins
# and gates (scripts/block_diodes.tcl). The steps after the
# repair are those of eco.tcl: only new and moved cells change, and the nets
# they touch are rerouted.
source $::env(PART_SCRIPTS)/setup.tcl
source $::env(JBS_BLOCK_DIODES)

read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(PART_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$view.spef
}

set repair_buffer sg13g2_buf_4

# Pins over a limit, from the timer's own report. A line that names a
# violation but does not parse stops the stage.
proc violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "eco_electrical: unparsed line: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

proc report_state {stage} {
  puts [format "%-8s setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %d pins over their capacitance limit, %d over their slew limit" \
    $stage [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] \
    [llength [violators -max_capacitance]] [llength [violators -max_slew]]]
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

set dbu [$block getDbUnitsPerMicron]
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "eco_electrical: [get_full_name $pin] has no pin shape"
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Drivers first, from both reports; then load pins over their slew limit
# whose driver is not among them
set drivers {}
set loads {}
foreach name [concat [violators -max_capacitance] [violators -max_slew]] {
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "eco_electrical: no pin $name"
  }
  if {[sta::pin_direction $pin] eq "output"} {
    lappend drivers $name
  } else {
    lappend loads $name
  }
}
# An SRAM input within 15% of its slew limit gets a buffer as well, since
# the reroute of the nets that a round touches can move such an input over
# it. The limit is the SRAM views' max_transition on their inputs.
set block_slew_limit    0.5952
set block_slew_fraction 0.85
set near 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq ""} {
      error "eco_electrical: no pin $name"
    }
    set slew [get_property $pin slew_max]
    if {$slew > $block_slew_fraction * $block_slew_limit && $name ni $loads} {
      lappend loads $name
      incr near
      puts [format "eco_electrical: %s at %.4f ns, within 15%% of its limit" $name $slew]
    }
  }
}
set drivers [lsort -unique $drivers]
set buffered [dict create]
set index 0
foreach name $drivers {
  set pin [sta::find_pin $name]
  set net [get_nets -of_objects $pin]
  insert_buffer -net $net -buffer_cell $repair_buffer -buffer_name elecbuf_$index -location [pin_location $pin]
  dict set buffered [get_full_name $net] 1
  puts "eco_electrical: driver $name, $repair_buffer elecbuf_$index beside the pin"
  incr index
}
foreach name [lsort -unique $loads] {
  set pin [sta::find_pin $name]
  if {[dict exists $buffered [get_full_name [get_nets -of_objects $pin]]]} {
    continue
  }
  insert_buffer -load_pins [list $pin] -buffer_cell $repair_buffer -buffer_name elecbuf_$index \
    -location [pin_location $pin]
  puts "eco_electrical: load $name, $repair_buffer elecbuf_$index beside the pin"
  incr index
}
if {$index == 0} {
  puts "eco_electrical: no pin over its capacitance or slew limit"
}

# Legalisation put most of the clock-tree stage's diodes more than 10 um
# from their pins and gates (in the second timing round's database, 1,029
# of 1,176 by 10 to 224 um, mostly those of the SRAM pins, out of the 40 um
# halos), so block_diodes' own test of a diode beside a pin would place
# them all again. Here a target counts as served when its net holds a
# diode at all.
set bare [dict create]
foreach net [$block getNets] {
  set found 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      set found 1
      break
    }
  }
  if {!$found} {
    dict set bare [$net getName] 1
  }
}
proc block_diodes_near {net x y reach} {
  return [expr {![dict exists $::bare [$net getName]]}]
}
block_diodes -ports
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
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
puts "eco_electrical: [dict size $dirty] nets touched, $rerouted wires removed for rerouting"

global_route -end_incremental

set route_args {-verbose 1 -output_drc reports/eco_electrical_drc.rpt}
file mkdir reports
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "eco_electrical: unrouted nets remain"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
