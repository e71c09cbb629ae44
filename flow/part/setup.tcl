# ============================================================================
# setup.tcl : libraries, corners and parasitics for every stage
# ============================================================================

set platform /opt/orfs/flow/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach sram $srams {
  lappend lefs $sram_dir/lef/$sram.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAMs have no -40 C view, so their -55 C view serves the fast corner
define_corners slow fast typ
foreach {corner cells memory} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
  typ  typ_1p20V_25C   typ_1p20V_25C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach sram $srams {
    read_liberty -corner $corner $sram_dir/lib/${sram}_$memory.lib
  }
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
