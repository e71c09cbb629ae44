# ============================================================================
# jbs_part.sdc : partition constraints, functional and shift modes
# ============================================================================

# SIGNOFF_MODE selects the mode (func or shift); the flow reads this file
# without it, in func
set mode func
set held 0
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
  set held 1
}
if {$mode ni {func shift}} {
  error "jbs_part.sdc: unknown mode $mode"
}

# ============================================================================
# core_clk
# ============================================================================

set period [dict get {func 8.70 shift 40.0} $mode]
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Scan enable is held in each sign-off mode, so shift paths are timed only in
# shift and functional ones only in func. The flow leaves it free, so that
# scan_en gets its buffer tree and shift paths get hold repair.
if {$held} {
  set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
#
# Every data port crosses the band with one register at each end, the top's
# station register and the partition's own port register. The longest route
# is that of u_part2 and u_part3 (ingress) and u_part0 and u_part1 (playout),
# about 1.8 mm along the band on Metal5, repeated every 450 um by sg13g2_buf_8.
# The figures are OpenSTA's at a 90 fF load a segment (0.2 fF/um), slow corner
# for -max and fast corner for -min.
#
#   input -max                               ns
#     station flop clock to Q, first segment  0.66
#     four repeated segments                  0.91
#     wire resistance (0.52 ohm/um, Elmore)   0.05
#     5% late derate                          0.08
#     station register skew to the mean       0.50
#                                            -----
#                                             2.20
#
#   input -min: station flop clock to Q at the fast corner (0.25) less an early
#   station clock of 0.15, with the wire taken as zero: 0.10.
#
#   output -max                              ns
#     four repeated segments to the station   0.91
#     wire resistance                         0.05
#     station flop setup                      0.23
#     5% late derate                          0.06
#     station register skew to the mean       0.50
#                                            -----
#                                             1.75, taken as 2.00
#
#   output -min: fast wire (0.35) plus the station flop's hold (-0.03) less a
#   late station clock of 0.40, so the data must not change before the edge: 0.00.
#
# The reset comes from the top's synchronizer over the same band, so it has
# the same budget and is checked by recovery and removal.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Ingress
set_input_delay {*}$outside -max 2.20 [get_ports ing_*]
set_input_delay {*}$outside -min 0.10 [get_ports ing_*]

# Register access
set_input_delay  {*}$outside -max 2.20 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$outside -min 0.10 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 2.00 [get_ports {cfg_rvalid cfg_rdata*}]
set_output_delay {*}$outside -min 0.00 [get_ports {cfg_rvalid cfg_rdata*}]

# Reference time
set_input_delay {*}$outside -max 2.20 [get_ports ref_time*]
set_input_delay {*}$outside -min 0.10 [get_ports ref_time*]

# Playout
set_output_delay {*}$outside -max 2.00 [get_ports play_*]
set_output_delay {*}$outside -min 0.00 [get_ports play_*]

# Reset
set_input_delay {*}$outside -max 2.20 [get_ports rst_n]
set_input_delay {*}$outside -min 0.10 [get_ports rst_n]

# Scan
set_input_delay  {*}$outside -max 2.20 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0.10 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 2.00 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.00 [get_ports scan_out*]
