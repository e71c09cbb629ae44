# ============================================================================
# handoff.tcl : jbs_top LEF abstract and timing views
# ============================================================================

# As for the partition's views, one session writes the LEF (HANDOFF_CORNER
# empty) or one corner's Liberty, since a session with several corners gives
# the fast view the slow corner's delays.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(HANDOFF_CORNER)
set out      $::env(HANDOFF_DIR)

if {$corner eq ""} {
  read_db $::env(HANDOFF_ODB)
  write_abstract_lef -bloat_occupied_layers $out/jbs_top.lef
  exit
}

# Netlists keep the antenna diodes, which the SPEF connects, and leave out
# only the cells without a signal pin (fill and taps)
if {$corner eq "netlist"} {
  read_db $::env(HANDOFF_ODB)
  set removed {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend removed [$master getName]
      }
    }
  }
  write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
  puts "wrote $::env(HANDOFF_NETLIST) without [llength $removed] masters that have no signal pin"
  exit
}

# The SRAMs have no -40 C view, so their -55 C view serves the fast corner
set memory [dict get {
  slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m55C
} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram_dir/lib/${sram}_$memory.lib
}
read_liberty $::env(HANDOFF_PART_DIR)/jbs_part_$corner.lib
read_db $::env(HANDOFF_ODB)

# Functional mode, without the driving cell, which write_timing_model would
# count into every input arc
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
if {[llength $lines] != [llength [split $text \n]] - 1} {
  error "expected one set_driving_cell line in $::env(HANDOFF_SDC)"
}
set view_sdc $out/jbs_top_view_$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# The partition's view times scan_out from its clock in both modes, since a
# Liberty arc cannot carry the gate with scan_en that holds scan_out at 0 in
# functional mode. The view states that 0 here.
set_case_analysis 0 [get_pins u_part*/scan_out*]
read_spef $::env(HANDOFF_SPEF)

set view $out/jbs_top_$corner.lib
write_timing_model -library_name jbs_top_$corner $view
puts "wrote $view"
