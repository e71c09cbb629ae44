# ============================================================================
# port_reference.tcl : flow port delays against both levels' clock mean
# ============================================================================

# The top's sign-off counts its port delays from the register nearest the
# mean clock arrival over the top's own registers. Flat timing takes that
# mean over the registers of both levels, and the two lie apart by as much
# as the tree leaves the partitions early or late. The flow therefore times
# each port direction from the one of the two registers that is pessimistic
# for hold, and widens the setup budget by the distance to the other mean,
# so that repair meets both. Sourced by jbs_top.sdc in the flow's own mode,
# once the tree is built, with $input_reference set by at_mean_arrival.

namespace eval ::port_reference {
  # {corner seconds} of the rising clock at a pin
  proc rising {pin} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found core_clk]} {
      error "port_reference: no rising core_clk at [sta::get_full_name $pin]"
    }
    return [dict get $found core_clk]
  }

  # Largest excess of one arrival over another, 0 where none
  proc excess {later earlier} {
    set most 0.0
    dict for {corner time} $later {
      set most [expr {max($most, $time - [dict get $earlier $corner])}]
    }
    return $most
  }

  # Partition registers of one corner: {count seconds}
  proc partition {dir corner} {
    set files [glob -nocomplain -directory $dir jbs_part_${corner}_*.clock]
    if {[llength $files] != 1} {
      error "port_reference: [llength $files] files $dir/jbs_part_${corner}_*.clock, not 1"
    }
    set file [open [lindex $files 0]]
    set text [read $file]
    close $file
    if {![regexp -line {^registers\s+(\d+)$} $text -> count] || ![regexp -line {^mean_ns\s+([0-9.]+)$} $text -> mean]
        || $count == 0} {
      error "port_reference: cannot read [lindex $files 0]"
    }
    return [list $count [sta::time_ui_sta $mean]]
  }
}

if {![info exists ::env(TOP_PART_DIR)]} {
  error "port_reference: TOP_PART_DIR is not set"
}

# ============================================================================
# Means
# ============================================================================

lassign [::clock_arrival::measure core_clk] clock top_pins top_means
if {![dict size $top_means]} {
  error "port_reference: core_clk is not propagated"
}
set parts [lmap inst [get_cells *] {
  if {[get_property $inst ref_name] ne "jbs_part"} continue
  set inst
}]
if {[llength $parts] != 4} {
  error "port_reference: [llength $parts] instances of jbs_part, not 4"
}

# Each partition's registers arrive at its clk pin plus their mean behind it
set flat_means {}
dict for {corner top_mean} $top_means {
  lassign [::port_reference::partition $::env(TOP_PART_DIR) $corner] part_count part_mean
  set count [dict size $top_pins]
  set sum [expr {$count * $top_mean}]
  foreach inst $parts {
    set arrival [dict get [::port_reference::rising [get_pins [get_full_name $inst]/clk]] $corner]
    set sum [expr {$sum + $part_count * ($arrival + $part_mean)}]
    incr count $part_count
  }
  dict set flat_means $corner [expr {$sum / $count}]
}

# ============================================================================
# References
# ============================================================================

# The top register nearest the flat mean at every corner
set best ""
dict for {pin corners} $top_pins {
  set rising [::port_reference::rising $pin]
  set off [expr {max([::port_reference::excess $rising $flat_means], [::port_reference::excess $flat_means $rising])}]
  if {$best eq "" || $off < $best_off} {
    set best $pin
    set best_off $off
  }
}
set top_register  [lindex $input_reference end]
set flat_register $best

# Earlier and later of the two means at each corner
set early {}
set late {}
dict for {corner flat_mean} $flat_means {
  dict set early $corner [expr {min($flat_mean, [dict get $top_means $corner])}]
  dict set late  $corner [expr {max($flat_mean, [dict get $top_means $corner])}]
}

# Inputs take the register that gives the least hold margin, outputs likewise
set choices {}
foreach register [list $top_register $flat_register] {
  set rising [::port_reference::rising $register]
  dict set choices $register input_min  [::port_reference::excess $rising $early]
  dict set choices $register input_max  [::port_reference::excess $late $rising]
  dict set choices $register output_min [::port_reference::excess $late $rising]
  dict set choices $register output_max [::port_reference::excess $rising $early]
}
foreach side {input output} {
  set register [lindex [lsort -real -index 1 [lmap register [list $top_register $flat_register] {
    list $register [dict get $choices $register ${side}_min]
  }]] 0 0]
  set ${side}_reference [list -clock core_clk -reference_pin $register]
  foreach bound {min max} {
    set ${side}_${bound}_margin [sta::time_sta_ui [dict get $choices $register ${side}_$bound]]
  }
}

puts "port_reference: mean clock arrival (ns), top registers and both levels"
dict for {corner flat_mean} $flat_means {
  puts [format "port_reference:   %-6s %.3f %.3f" $corner \
    [sta::time_sta_ui [dict get $top_means $corner]] [sta::time_sta_ui $flat_mean]]
}
foreach side {input output} {
  puts [format "port_reference: %s delays from %s, margins %.3f ns on -min and %.3f ns on -max" $side \
    [sta::get_full_name [lindex [set ${side}_reference] end]] [set ${side}_min_margin] [set ${side}_max_margin]]
}
