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
read_sdc $::env(ABSTRACT_SDC)

source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name jbs_part_$corner $out/jbs_part_$corner.lib
