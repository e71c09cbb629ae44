# ============================================================================
# bus_report.tcl : routed slack, repeaters and layers of the long buses
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner   [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $::env(BUS_CORNER)]

# libraries and database
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(BUS_PART_LIB)
read_db $::env(BUS_ODB)

# The database has its clock tree, so the port delays count from the mean
# arrival at the registers, as at sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(BUS_SDC)

# wire parasitics
source $platform/setRC.tcl
if {[info exists ::env(BUS_SPEF)] && $::env(BUS_SPEF) ne ""} {
  read_spef $::env(BUS_SPEF)
} else {
  estimate_parasitics -placement
}

set side [expr {$::env(BUS_CORNER) eq "slow" ? "max" : "min"}]
set block [ord::get_db_block]

# path repeaters, length, layers
proc describe {path} {
  set repeaters 0
  set layers {}
  set points [get_property $path points]
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cells [get_cells -quiet -of_objects $pin]
    if {$cells eq ""} {
      continue
    }
    set cell [get_property $cells ref_name]

    # repeaters and routed layers
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      incr repeaters
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin [$net getWire]
      while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
          dict incr layers [[$decoder getLayer] getName]
        }
      }
    }
  }

  # distance between the ends
  set ends {}
  foreach point [list [lindex $points 0] [lindex $points end]] {
    set pin [get_property $point pin]
    set term [sta::sta_to_db_pin $pin]
    # ports have no instance pin
    if {$term eq "NULL"} {
      set term [$::block findBTerm [get_full_name $pin]]
    }
    lappend ends [$term getBBox]
  }
  lassign $ends from to
  set dist [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
  return [list $repeaters [ord::dbu_to_microns $dist] [lsort [dict keys $layers]]]
}

# partition pins of each bus
set buses {
  ingress   through {u_part*/ing_*}
  config    through {u_part*/cfg_valid u_part*/cfg_write u_part*/cfg_addr* u_part*/cfg_wdata*}
  readback  through {u_part*/cfg_rvalid u_part*/cfg_rdata*}
  ref_time  through {u_part*/ref_time*}
  playout   through {u_part*/play_*}
  scan      through {u_part*/scan_in* u_part*/scan_out*}
}

# worst path per bus
puts [format "%-9s %-8s %8s %9s %9s  %s" bus part slack repeaters length_um layers]
set missing 0
foreach {bus how pins} $buses {
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    set through [get_pins [string map [list u_part* $part] $pins]]
    set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      puts "FAIL no $side path through $bus of $part"
      incr missing
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {[catch {describe $path} found]} {
      puts [format "%-9s %-8s %8.3f %9s %9s  (path not described: %s)" $bus $part $slack -- -- $found]
      continue
    }
    lassign $found repeaters dist layers
    puts [format "%-9s %-8s %8.3f %9d %9.0f  %s" $bus $part $slack $repeaters $dist [join $layers " "]]
  }
}
if {$missing} {
  error "bus_report: $missing buses without a path"
}
