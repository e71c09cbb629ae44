# ============================================================================
# place.tcl : jbs_top global and detailed placement, with checks
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build    $::env(TOP_BUILD)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(TOP_PART_LIB)
read_db $build/2_floorplan.odb

# Names that match nothing only warn in read_sdc, so keep its report for
# the checks. The capture must not swallow an error, as with_output_to_variable does.
sta::redirect_string_begin
set failed [catch {read_sdc $::env(TOP_SDC)} message]
set sdc_output [sta::redirect_string_end]
puts -nonewline $sdc_output
if {$failed} {
  error "read_sdc: $message"
}

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Global placement
# ============================================================================

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

global_placement -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

# ============================================================================
# Scan chains
# ============================================================================

source $::env(PROJECT_DIR)/flow/top/scan_stitch.tcl

# The unit regions only guide global placement. Repair buffers join no
# group, and the legalizer would keep them out of the regions, so the
# regions go before repair.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ============================================================================
# Repair and legalization
# ============================================================================

# Each switching port gets its own buffer, which also keeps a port's
# driver off long nets such as scan_en's
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# The band's routes cross the die between regions, so setup is repaired
# here too, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
detailed_placement
optimize_mirroring
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns

write_db $build/3_place.odb
save_image -resolution 2 $build/3_place.png

source $::env(PROJECT_DIR)/flow/top/check_place.tcl
