# ============================================================================
# jbs_top.sdc : top-level constraints, functional and scan shift
# ============================================================================

# Sign-off names the mode. The flow leaves scan_en free and times the
# functional period, so that one netlist closes both modes.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# ============================================================================
# core_clk
# ============================================================================

if {$mode eq "shift"} {
  set period 40.0
} else {
  set period 8.70
}

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ============================================================================
# Modes
# ============================================================================

if {$mode eq "func"} {
  # Functional mode holds scan_en low, so the scan muxes pass functional data
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, so only the chains and gate test enables are timed
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow leaves scan_en free at the functional period, so that shift
  # paths get hold repair. Setup from scan_en is cut here because no
  # sign-off mode has such a path at this period: func holds scan_en low,
  # and shift times it against its own 40 ns period.
  set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# Ports
# ============================================================================

set ingress_in  [get_ports {in*_tdata* in*_tkeep* in*_tlast in*_tvalid}]
set ingress_out [get_ports {in*_tready}]
set output_out  [get_ports {out*_tdata* out*_tuser* out*_tvalid}]
set status_in   [get_ports {stat_tready}]
set status_out  [get_ports {stat_tdata* stat_tlast stat_tvalid}]
set control_in  [get_ports {rst_n scan_en scan_in*}]
set control_out [get_ports {scan_out*}]

set inputs  [concat $ingress_in $status_in $control_in]
set outputs [concat $ingress_out $output_out $status_out $control_out]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat [get_ports clk] $inputs]
set_load 0.020 $outputs

# ============================================================================
# Budgets (ns, maximum; every minimum is 0)
# ============================================================================

set ingress_in_max  3.5
set ingress_out_max 3.5
set output_out_max  4.35
set status_in_max   3.5
set status_out_max  3.9
set control_in_max  3.5
set control_out_max 3.5

# Scan shift keeps the functional shares of its own period
if {$mode eq "shift"} {
  foreach name {ingress_in status_in control_in} {
    set ${name}_max [expr {0.40 * $period}]
  }
  foreach name {ingress_out output_out status_out control_out} {
    set ${name}_max [expr {0.50 * $period}]
  }
}

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set input_reference   [at_mean_arrival core_clk]
set output_reference  $input_reference
set input_min_margin  0.0
set input_max_margin  0.0
set output_min_margin 0.0
set output_max_margin 0.0

# Flat timing takes that mean over the partitions' registers too, so the
# flow's repair meets it as well as sign-off's (flow/top/port_reference.tcl).
# The margins only tighten the budgets.
if {$mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname [info script]] top port_reference.tcl]
}

set input_min  [expr {0.0 - $input_min_margin}]
set output_min [expr {0.0 - $output_min_margin}]
foreach name {ingress_in status_in control_in} {
  set ${name}_max [expr {[set ${name}_max] + $input_max_margin}]
}
foreach name {ingress_out output_out status_out control_out} {
  set ${name}_max [expr {[set ${name}_max] + $output_max_margin}]
}

# ----------------------------------------------------------------------------
# ingress, from the packet fabric
# ----------------------------------------------------------------------------

set_input_delay  {*}$input_reference  -max $ingress_in_max  $ingress_in
set_input_delay  {*}$input_reference  -min $input_min       $ingress_in
set_output_delay {*}$output_reference -max $ingress_out_max $ingress_out
set_output_delay {*}$output_reference -min $output_min      $ingress_out

# ----------------------------------------------------------------------------
# output ports, to the upconverter interface
# ----------------------------------------------------------------------------

set_output_delay {*}$output_reference -max $output_out_max $output_out
set_output_delay {*}$output_reference -min $output_min     $output_out

# ----------------------------------------------------------------------------
# status stream
# ----------------------------------------------------------------------------

set_input_delay  {*}$input_reference  -max $status_in_max  $status_in
set_input_delay  {*}$input_reference  -min $input_min      $status_in
set_output_delay {*}$output_reference -max $status_out_max $status_out
set_output_delay {*}$output_reference -min $output_min     $status_out

# ----------------------------------------------------------------------------
# reset and scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$input_reference  -max $control_in_max  $control_in
set_input_delay  {*}$input_reference  -min $input_min       $control_in
set_output_delay {*}$output_reference -max $control_out_max $control_out
set_output_delay {*}$output_reference -min $output_min      $control_out
