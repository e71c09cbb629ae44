# ============================================================================
# parasitics.tcl : jbs_top wire and via RC for estimates
# ============================================================================

# Sign-off extracts with the kit's OpenRCX rules and scales their nominal
# capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
# platform's setRC.tcl, fitted on small designs, gave Metal5 half the
# capacitance that sign-off extracts in the band (0.086 against 0.18 fF/um)
# and vias a tenth of their resistance, so the top fits its own: wire
# capacitance per layer from the routed top's nominal SPEF (nets over
# 300 um), resistance and vias from the rules.
#
# Units: kohm and pF per um, kohm per cut

set layer_rc {
  Metal2    0.44e-3 0.140e-3
  Metal3    0.44e-3 0.180e-3
  Metal4    0.44e-3 0.188e-3
  Metal5    0.44e-3 0.184e-3
  TopMetal1 0.011e-3 0.250e-3
}
set via_r {
  Via1    20.0e-3
  Via2    20.0e-3
  Via3    20.0e-3
  Via4    20.0e-3
  TopVia1  4.0e-3
  TopVia2  2.2e-3
}

# Placement estimates: means of the routed nets over 300 um, vias included
set signal_rc {0.92e-3 0.190e-3}
set clock_rc  {1.39e-3 0.183e-3}

# Each defined corner takes its sign-off scale; a session with one corner
# takes the slow one's, where the capacitance limit binds
set scaled {}
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  if {[sta::find_scene $corner] ne "NULL"} {
    lappend scaled [list -corner $corner] $scale
  }
}
if {![llength $scaled]} {
  set scaled [list {} 1.12]
}

foreach {corner_args scale} $scaled {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc {*}$corner_args -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via resistance} $via_r {
    set_layer_rc {*}$corner_args -via $via -resistance $resistance
  }
  set_wire_rc {*}$corner_args -signal -resistance [lindex $signal_rc 0] -capacitance [expr {[lindex $signal_rc 1] * $scale}]
  set_wire_rc {*}$corner_args -clock  -resistance [lindex $clock_rc 0]  -capacitance [expr {[lindex $clock_rc 1] * $scale}]
}
