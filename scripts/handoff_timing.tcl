# ============================================================================
# handoff_timing.tcl : hand-off netlists and SPEF against sign-off's slack
# ============================================================================

package require json

set part      $::env(CHECK_PART)
set mode      $::env(CHECK_MODE)
set corner    $::env(CHECK_CORNER)
set libraries $::env(CHECK_LIBS)
set views     $::env(CHECK_VIEWS)
set report    $::env(CHECK_REPORT)
set out       $::env(CHECK_OUT)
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

# The tool's messages from a script, warnings included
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

# The first message, without its number and file
proc first {lines} {
  if {[llength $lines]} {
    regsub {^(?:Warning|Error)( \d+)?: \S+ (line \d+, )?} [lindex $lines 0] {} text
    return ", the first: $text"
  }
}

if {[catch {

# ============================================================================
# Netlists
# ============================================================================

foreach library $libraries {
  read_liberty [need $library]
}

set messages [captured {
  read_verilog [need $views/jbs_part.v]
  read_verilog [need $views/jbs_top.v]
  set linked [link_design jbs_top]
}]
set found [warnings $messages]
verdict link [expr {$linked && ![llength $found]}] "[llength $found] messages while linking[first $found]"
if {!$linked} {
  error "link_design jbs_top failed"
}

set parts [get_cells -quiet -filter "ref_name == jbs_part" *]
set boxes [lmap cell $parts { if {[get_property $cell is_hierarchical]} continue; get_full_name $cell }]
verdict partitions [expr {[llength $parts] && ![llength $boxes]}] \
  "[llength $parts] instances of jbs_part, [llength $boxes] without a netlist"

# ============================================================================
# Parasitics
# ============================================================================

# The reader's warnings fall in two groups, names that the netlist lacks and
# pins that the netlist puts on another net, so that each shows on its own
proc spef {scope path args} {
  set text [captured {
    read_spef {*}$args [need $path]
  }]
  set found [warnings $text]
  set absent   [lsearch -all -inline -regexp $found { not found\.$}]
  set moved    [lsearch -all -inline -regexp $found { not connected to net }]
  set others   [lsearch -all -inline -not -regexp $found { not found\.$| not connected to net }]
  verdict spef/$scope/names [expr {![llength $absent]}] \
    "[llength $absent] names of [file tail $path] absent from the netlist[first $absent]"
  verdict spef/$scope/connections [expr {![llength $moved]}] \
    "[llength $moved] pins of [file tail $path] on another net in the netlist[first $moved]"
  verdict spef/$scope/messages [expr {![llength $others]}] "[llength $others] other messages[first $others]"
}

spef top $views/jbs_top_$corner.spef
foreach cell $parts {
  spef [get_full_name $cell] $views/jbs_part_$corner.spef -path [get_full_name $cell]
}

# Loads on the net of a driver named as the timer prints it
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [set port [get_ports -quiet $name]] ne ""} {
    set pin [sta::get_port_pin_error pin $port]
  }
  if {$pin eq ""} {
    return 1
  }
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

# A driver without a load has no wire and no SPEF net, so it is left out
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set file [open $out/annotation.rpt w]
puts -nonewline $file $annotation
close $file
if {[regexp -all -line {^Found \d+ (?:unannotated|partially unannotated) drivers\.$} $annotation] != 2} {
  error "cannot read report_parasitic_annotation"
}
set section ""
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> section]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name] && ($section eq "partially unannotated" || [loads $name])} {
    lappend missing $name
  }
}
verdict annotation [expr {![llength $missing]}] "[llength $missing] loaded drivers without full parasitics[first $missing]"

# ============================================================================
# Constraints
# ============================================================================

# As at sign-off: the SDC is read from the project's root after the
# parasitics, since its port delays count from the clock arrival
set ::env(SIGNOFF_MODE)   $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
cd $::env(CHECK_ROOT)
set messages [captured {
  source [need $views/jbs_top.sdc]
}]
set found [regexp -all -line -inline {^.*(?:not found|no valid objects|Warning|Error).*$} $messages]
verdict sdc [expr {![llength $found]}] "[llength $found] messages from the SDC[first $found]"

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ============================================================================
# Slack
# ============================================================================

# Sign-off's figures, each looked up where it is compared, so that a missing
# one fails its own item
set file [open [need $report]]
set figures [dict get [json::json2dict [read $file]] figures]
close $file
proc figure {name} {
  if {![dict exists $::figures $name] || ![string is double -strict [dict get $::figures $name]]} {
    error "no figure $name in $::report"
  }
  dict get $::figures $name
}

foreach {check side} {setup max hold min} {
  set text [captured {
    report_worst_slack -$side -digits 4
  }]
  if {![regexp -line "^worst slack $side (-?\[0-9.\]+)\$" $text -> slack]} {
    error "cannot read the $check slack in: $text"
  }
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/$check.rpt

  # The record tolerance of sign-off for a slack, 2% of this mode's period
  if {[catch {
    set tolerance [expr {0.02 * [get_property [get_clocks core_clk] period]}]
    set signed [figure ${check}_slack_${mode}_${corner}_ns]
  } message]} {
    verdict $check 0 "[format %.3f $slack] ns from the views, $message"
    continue
  }
  set difference [expr {$slack - $signed}]
  verdict $check [expr {abs($difference) <= $tolerance}] [format \
    "%.3f ns from the views, %.3f ns at sign-off, difference %+.3f ns (at most %.3f)" \
    $slack $signed $difference $tolerance]
}

} message]} {
  verdict run 0 $message
  exit 1
}
exit [expr {$failures > 0}]
