# ============================================================================
# sram_clocks.tcl : SRAM clock pins ahead of their read-data flops
# ============================================================================

# The tree builder hangs the SRAMs on its macro tree, whose leaves reach
# them up to 0.15 ns after their read-data flops. Each SRAM clock pin moves
# up two buffers, to the net that drives its leaf's parent, so that the
# SRAM is clocked first.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    for {set level 0} {$level < 2} {incr level} {
      set buffer [driver_of $net]
      if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm A] getNet]
    }
    puts "sram_clocks: [$inst getName]/$pin moves from [[$iterm getNet] getName] to [$net getName]"
    $iterm disconnect
    $iterm connect $net
  }
}

