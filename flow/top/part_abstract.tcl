# ============================================================================
# part_abstract.tcl : jbs_part LEF abstract and timing views
# ============================================================================

# One session writes the LEF (ABSTRACT_CORNER empty) or one corner's
# Liberty, because a session with several corners gives the fast view the
# slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner   $::env(ABSTRACT_CORNER)
set out      $::env(ABSTRACT_DIR)

if {$corner eq ""} {
  read_db $::env(ABSTRACT_ODB)
  write_abstract_lef -bloat_occupied_layers $out/jbs_part.lef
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
read_db $::env(ABSTRACT_ODB)

# The view's SDC has no driving cell, since write_timing_model counts the
# input driver into every arc
set file [open $::env(ABSTRACT_SDC)]
set text [read $file]
close $file
set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
if {[llength $lines] != [llength [split $text \n]] - 1} {
  error "expected one set_driving_cell line in $::env(ABSTRACT_SDC)"
}
set view_sdc $out/jbs_part_view_$corner.sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
set ::clock_tree_built $routed
read_sdc $view_sdc

source $platform/setRC.tcl
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

set view $out/jbs_part_$corner.lib
write_timing_model -library_name jbs_part_$corner $view
puts "wrote $view from [expr {$routed ? {extracted parasitics} : {placement estimates}}]"

if {$routed} {
  exit
}

# ----------------------------------------------------------------------------
# clock tree arcs
# ----------------------------------------------------------------------------

# The placed partition has no clock tree, so the model's clock insertion is
# that of an unbuffered net of about 8 pF (9 to 11 ns at the slow corner).
# Its setup and hold arcs are taken with the ideal clock, and the top, timed
# with an ideal clock too, would subtract that insertion from every required
# time. The arcs are removed, and this step must go once the views are
# written from a database with the partition's clock tree.
set file [open $view]
set lines [split [read $file] \n]
close $file

set kept {}
set removed 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*timing\(\) \{$} $line]
      && [regexp {timing_type : (min|max)_clock_tree_path;} [lindex $lines [expr {$index + 2}]]]} {
    set depth 0
    for {} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      incr depth [regexp -all {\{} $line]
      incr depth -[regexp -all {\}} $line]
      if {$depth == 0} {
        break
      }
    }
    incr removed
    continue
  }
  lappend kept $line
}
if {$removed != 2} {
  error "expected 2 clock tree arcs in $view, found $removed"
}

set file [open $view w]
puts -nonewline $file [join $kept \n]
close $file
puts "removed $removed clock tree arcs from $view"
