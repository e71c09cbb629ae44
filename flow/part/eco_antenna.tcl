# ============================================================================
# eco_antenna.tcl : diodes joined to SRAM pins on Metal2, on the routed jbs_part
# ============================================================================

# The fifth ECO round, on the fourth round's database (ECO_IN). The strict
# antenna check (flow/signoff.mk) counts a diode only from the metal that
# joins it. An SRAM input whose own Metal1 and Metal2 inside the macro come
# near the ratio of 200 needs its diode joined on Metal2, and its diode,
# placed in the first row under the SRAM's halo by the clock-tree hook
# (scripts/block_diodes.tcl), can lie some microns aside, joined only through
# Metal3 and above. Each pin listed here has its diode swapped with the diode
# in that row nearest under the pin, where the router's shortest path to it
# is one Metal2 track straight down. Both nets
# are rerouted; no other cell moves.
#
# The list comes from the strict check of the fourth round's GDS
# (make antenna-strict-part): one gate at a ratio of 211.2 on Metal2, which
# is the input A_ADDR[6] of u_ring_odd.u_sram.
#
# This round is not a stage of the flow. Run on the fourth round's database
# at 12 threads (ECO_IN=eco4.odb ECO_OUT=eco5.odb, from the partition's
# build folder, with PART_SCRIPTS, PART_SDC and PROJECT_DIR set as the
# Makefile sets them for the other rounds), the router joined the moved
# diode through Metal3 and above again, so the test after routing stopped
# the round and the partition's GDS stays that of the fourth round
# (runs/part_route.rst, section 9).
set pins {
  u_ring_odd.u_sram A_ADDR[6]
}

source $::env(PART_SCRIPTS)/setup.tcl
source $::env(PROJECT_DIR)/scripts/antenna_joins.tcl

read_db $::env(ECO_IN)
set block [ord::get_db_block]


# The test on the database as it comes: a listed pin that reaches its diode
# on Metal2 already is reported; one that does not is the test's failing case
foreach {name pin} $pins {
  set iterm [[$block findInst $name] findITerm $pin]
  set diodes [net_diodes [$iterm getNet]]
  foreach diode $diodes {
    puts "eco_antenna: before: $name/$pin [expr {[low_metal_joins [$iterm getNet] $iterm $diode] ? {reaches} : {does not reach}}] [$diode getName] on Metal2"
  }
}

remove_fillers
set_routing_layers -signal Metal2-TopMetal1
global_route -start_incremental

set dirty {}
foreach {name pin} $pins {
  set sram [$block findInst $name]
  if {$sram eq "NULL"} {
    error "eco_antenna: no instance $name"
  }
  set iterm [$sram findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_antenna: $name/$pin has no net"
  }
  set net [$iterm getNet]
  set diodes [net_diodes $net]
  if {[llength $diodes] != 1} {
    error "eco_antenna: $name/$pin has [llength $diodes] diodes, expected 1"
  }
  set diode [lindex $diodes 0]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "eco_antenna: $name/$pin has no pin shape"
  }

  # The highest row under the macro
  set edge [[$sram getBBox] yMin]
  set row NULL
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMax] <= $edge && [$box xMin] <= $x && [$box xMax] > $x
        && ($row eq "NULL" || [$box yMin] > [[$row getBBox] yMin])} {
      set row $candidate
    }
  }
  if {$row eq "NULL"} {
    error "eco_antenna: no row under $name/$pin"
  }
  set row_y [[$row getBBox] yMin]

  # The diode on that row nearest the pin, within 3 um
  set other NULL
  set best 3000
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] != $row_y || [$inst getMaster] ne [$diode getMaster]} {
      continue
    }
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
    if {$distance < $best} {
      set other $inst
      set best $distance
    }
  }
  if {$other eq "NULL"} {
    error "eco_antenna: no diode within 3 um under $name/$pin"
  }
  if {$other eq $diode} {
    puts "eco_antenna: $name/$pin: [$diode getName] is under the pin already"
    continue
  }
  set from [$diode getLocation]
  set from_orient [$diode getOrient]
  set to [$other getLocation]
  set to_orient [$other getOrient]
  $other setLocation {*}$from
  $other setOrient $from_orient
  $diode setLocation {*}$to
  $diode setOrient $to_orient
  puts "eco_antenna: $name/$pin: [$diode getName] from ($from) to ($to), [$other getName] to ($from)"
  foreach inst [list $diode $other] {
    foreach diode_iterm [$inst getITerms] {
      if {[$diode_iterm getNet] ne "NULL" && [[$diode_iterm getNet] getSigType] eq "SIGNAL"} {
        lappend dirty [$diode_iterm getNet]
      }
    }
  }
}

check_placement -verbose
global_connect

foreach net [lsort -unique $dirty] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_antenna: [llength [lsort -unique $dirty]] nets rerouted"

global_route -end_incremental

set route_args {-verbose 1 -output_drc reports/eco_antenna_drc.rpt}
file mkdir reports
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco_antenna: unrouted nets remain"
}

# Each listed pin must now reach its diode on Metal2 or below
set missed 0
foreach {name pin} $pins {
  set iterm [[$block findInst $name] findITerm $pin]
  set diode [lindex [net_diodes [$iterm getNet]] 0]
  if {[low_metal_joins [$iterm getNet] $iterm $diode]} {
    puts "eco_antenna: $name/$pin reaches [$diode getName] on Metal2"
  } else {
    puts "eco_antenna: MISS $name/$pin does not reach [$diode getName] on Metal2 or below"
    incr missed
  }
}
if {$missed} {
  error "eco_antenna: $missed pins not joined to their diode on Metal2"
}

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $::env(ECO_OUT)
