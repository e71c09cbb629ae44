# ============================================================================
# handoff_liberty.tcl : a jbs_top timing view against the netlist
# ============================================================================

set part      $::env(CHECK_PART)
set corner    $::env(CHECK_CORNER)
set libraries $::env(CHECK_LIBS)
set views     $::env(CHECK_VIEWS)
set failures  0

proc verdict {item pass text} {
  puts [format "%s %s/%s  %s" [expr {$pass ? "PASS" : "FAIL"}] $::part $item $text]
  if {!$pass} {
    incr ::failures
  }
}

proc need {path} {
  if {![file isfile $path]} {
    error "missing file $path"
  }
  return $path
}

proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    error $message
  }
  return $text
}

proc warnings {text} {
  regexp -all -line -inline {^(?:Warning|Error).*$} $text
}

# Up to three of the names, in parentheses
proc named {names} {
  set names [lsort $names]
  if {[llength $names] > 3} {
    set names [concat [lrange $names 0 2] ...]
  }
  if {[llength $names]} {
    return " ([join $names {, }])"
  }
}

if {[catch {

set view [need $views/jbs_top_$corner.lib]

# ============================================================================
# Netlist in functional mode, as the view was written
# ============================================================================

foreach library $libraries {
  read_liberty [need $library]
}
set messages [captured {
  read_verilog [need $views/jbs_part.v]
  read_verilog [need $views/jbs_top.v]
  set linked [link_design jbs_top]
}]
if {!$linked || [llength [warnings $messages]]} {
  error "the netlists do not link cleanly: [lindex [warnings $messages] 0]"
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
cd $::env(CHECK_ROOT)
captured {
  source [need $views/jbs_top.sdc]
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set clocks [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]

# Arcs that the netlist calls for: checks on an input that reaches a
# register or macro pin, a clock-to-output arc on an output that a register
# drives, and a combinational arc for a path from port to port. Constant
# nets from the case analysis stop the search, as they stop timing.
proc endpoints {pin} {
  sta::find_fanout_pins [list $pin] 1 1 0 0 0 0
}
proc startpoints {pin} {
  sta::find_fanin_pins [list $pin] 1 1 0 0 0 0
}

set wanted {}
foreach name [dict keys $ports] {
  if {$name in $clocks} {
    continue
  }
  set pin [sta::get_port_pin_error pin [get_ports $name]]
  set kinds {}
  if {[dict get $ports $name] eq "input"} {
    foreach end [endpoints $pin] {
      if {![$end is_top_level_port]} {
        lappend kinds setup hold
      }
    }
  } else {
    foreach start [startpoints $pin] {
      if {$start eq $pin} {
        continue
      } elseif {![$start is_top_level_port]} {
        lappend kinds "Reg Clk to Q"
      } elseif {[get_full_name [$start port]] ni $clocks} {
        lappend kinds "combinational from [get_full_name [$start port]]"
      }
    }
  }
  dict set wanted $name [lsort -unique $kinds]
}

# ============================================================================
# Timing view
# ============================================================================

set messages [captured {
  read_liberty $view
}]
set found [warnings $messages]
verdict read [expr {![llength $found]}] "[llength $found] messages from the Liberty reader[named $found]"

set cell [get_lib_cells -quiet jbs_top_$corner/jbs_top]
verdict cell [expr {$cell ne ""}] "cell jbs_top_$corner/jbs_top [expr {$cell eq "" ? "missing" : "found"}]"
if {$cell eq ""} {
  error "no cell jbs_top in library jbs_top_$corner"
}

# ----------------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------------

set pins {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  # supplies are pg_pin, which the netlist does not carry as ports
  if {[$port is_pwr_gnd]} {
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set bit [$members next]
      dict set pins [get_name $bit] [get_property $bit direction]
    }
    $members finish
  } else {
    dict set pins [get_name $port] [get_property $port direction]
  }
}
$iterator finish

# Each kind of difference on its own, so that one does not hide another
set absent  [lmap name [dict keys $ports] { if {[dict exists $pins $name]} continue; set name }]
set extra   [lmap name [dict keys $pins] { if {[dict exists $ports $name]} continue; set name }]
set changed [lmap name [dict keys $pins] {
  if {![dict exists $ports $name] || [dict get $ports $name] eq [dict get $pins $name]} continue
  set name
}]
verdict pins/absent [expr {![llength $absent]}] \
  "[llength $absent] of [dict size $ports] netlist ports without a pin[named $absent]"
verdict pins/extra [expr {![llength $extra]}] \
  "[llength $extra] of [dict size $pins] pins without a netlist port[named $extra]"
verdict pins/direction [expr {![llength $changed]}] \
  "[llength $changed] pins of another direction than the port[named $changed]"

# ----------------------------------------------------------------------------
# arcs
# ----------------------------------------------------------------------------

set arcs {}
set foreign {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to   [get_name [$arc_set to]]
  set role [$arc_set role]
  if {$from eq "NULL"} {
    dict lappend arcs $to $role
  } elseif {$role eq "combinational"} {
    dict lappend arcs $to "combinational from [get_name $from]"
  } elseif {[get_name $from] in $clocks} {
    dict lappend arcs $to $role
  } else {
    lappend foreign "$to from [get_name $from]"
  }
}

set clock_texts {}
set clock_pass [llength $clocks]
foreach clock $clocks {
  set have [expr {[dict exists $arcs $clock] ? [lsort -unique [dict get $arcs $clock]] : {}}]
  set marked [expr {[dict exists $pins $clock] && [get_property [$cell find_liberty_port $clock] is_clock]}]
  if {!$marked || $have ne {{max clock tree path} {min clock tree path}}} {
    set clock_pass 0
  }
  lappend clock_texts "$clock [expr {$marked ? "is" : "is not"}] a clock pin, with arcs\
    [expr {$have eq {} ? "none" : [join $have /]}]"
}
verdict clock $clock_pass "[join $clock_texts {; }]"

# A port without a pin counts under pins alone
set counts {}
set different {}
dict for {name kinds} $wanted {
  if {![dict exists $pins $name]} {
    continue
  }
  set have [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
  dict incr counts [expr {$kinds eq {} ? "none" : [join $kinds /]}]
  if {$have ne $kinds} {
    lappend different "$name with [expr {$have eq {} ? "none" : [join $have /]}]\
      for [expr {$kinds eq {} ? "none" : [join $kinds /]}]"
  }
}
set kinds [join [lmap {kind count} $counts { string cat "$count $kind" }] ", "]
verdict arcs [expr {![llength $different] && ![llength $foreign]}] \
  "ports by the netlist's arcs: $kinds; [llength $different] ports with other arcs[named $different],\
   [llength $foreign] arcs from another pin than a clock[named $foreign]"

} message]} {
  verdict run 0 $message
  exit 1
}
exit [expr {$failures > 0}]
