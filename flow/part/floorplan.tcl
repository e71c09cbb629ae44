# ============================================================================
# floorplan.tcl : outline, macros, pins and tracks of jbs_part
# ============================================================================

source $::env(PART_SCRIPTS)/setup.tcl

foreach lef $lefs {
  read_lef $lef
}
read_verilog synth.v
link_design jbs_part
read_sdc $::env(PART_SDC)

# ============================================================================
# Outline
# ============================================================================
#
# Fixed at RTL freeze from the synthesized netlist at FLOWS = 6:
#
#   netlist cells, SRAMs excluded (synth_stat)      381,966 um2
#   SRAMs, 2 x 685.49 x 219.77 + 702.83 x 136.97    397,567 um2
#   both at 52% starting utilization              1,499,102 um2 of core
#
# The die of the top is two partitions wide plus 120 um of margins and
# channel, and two partitions high plus 460 um of margins and band. A core
# of 1,709.76 x 876.96 um (3,562 sites, 232 rows) gives a partition of
# 1,719.36 x 884.52 um and a die of 3,558.72 x 2,229.04 um, 1.60:1.

set die_width   1719.36
set die_height  884.52
set margin_x    4.80
set margin_y    3.78

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# The platform's tracks miss the cell grid; these match site and row
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ============================================================================
# Netlist clean-up
# ============================================================================

# ABC's buffers go; repair_design buffers again once the cells are placed
remove_buffers

repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# ============================================================================
# Macros
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_xl [ord::dbu_to_microns [$core xMin]]
set core_yl [ord::dbu_to_microns [$core yMin]]
set core_xh [ord::dbu_to_microns [$core xMax]]
set core_yh [ord::dbu_to_microns [$core yMax]]

set ring_even {}
set ring_odd  {}
set desc      {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_512x32* $master] && [string match *u_ring_even* $name]} {
    lappend ring_even $inst
  } elseif {[string match RM_IHPSG13_2P_512x32* $master] && [string match *u_ring_odd* $name]} {
    lappend ring_odd $inst
  } elseif {[string match RM_IHPSG13_2P_256x32* $master] && [string match *u_desc* $name]} {
    lappend desc $inst
  }
}
foreach group {ring_even ring_odd desc} {
  if {[llength [set $group]] != 1} {
    error "floorplan: expected one $group SRAM, found [llength [set $group]]"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Ring SRAMs in the north corners, pins down towards the logic
lassign [macro_size $ring_even] ring_width ring_height
set ring_y [expr {$core_yh - $ring_height}]
place_macro -macro_name [$ring_even getName] -location [list $core_xl $ring_y] -orientation R0 -exact
place_macro -macro_name [$ring_odd getName] \
  -location [list [expr {$core_xh - $ring_width}] $ring_y] -orientation R0 -exact

# Descriptor SRAM centred on the south edge, mirrored so its pins face north
lassign [macro_size $desc] desc_width desc_height
set desc_x [expr {round(($core_xl + $core_xh - $desc_width) / 2 / 0.48) * 0.48}]
place_macro -macro_name [$desc getName] -location [list $desc_x $core_yl] -orientation MX -exact

foreach inst [concat $ring_even $ring_odd $desc] {
  $inst setPlacementStatus FIRM
}

# No rows under the macros or their 40 um halo
set halo 40.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Pins
# ============================================================================
#
# Every signal pin is on the south edge, which faces the band. A pin on a
# horizontal edge leaves on a vertical layer, so they alternate between
# Metal2 and Metal4 (Metal3 and Metal5 run horizontally in this kit).
# Ingress takes the west side of the descriptor SRAM, the rest the east side,
# with clock, reset and scan at the east end.

set west_xl [expr {$core_xl + 10.0}]
set west_xh [expr {$desc_x - $halo}]
set east_xl [expr {$desc_x + $desc_width + $halo}]
set east_xh [expr {$core_xh - 10.0}]

set east_groups [list \
  [get_ports play_*] \
  [get_ports ref_time*] \
  [get_ports cfg_*] \
  [get_ports {clk rst_n scan_*}]]

set east_count 0
foreach ports $east_groups {
  incr east_count [llength $ports]
}

set_io_pin_constraint -region bottom:$west_xl-$west_xh \
  -pin_names [get_ports ing_*]

set x $east_xl
foreach ports $east_groups {
  set width [expr {($east_xh - $east_xl) * [llength $ports] / $east_count}]
  set_io_pin_constraint -region bottom:$x-[expr {$x + $width}] -pin_names $ports
  set x [expr {$x + $width}]
}

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1.0

write_db floorplan.odb
