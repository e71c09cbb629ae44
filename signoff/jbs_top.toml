# ============================================================================
# jbs_top.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/jbs_top.limits.toml"
design  = "design.json"

# ============================================================================
# Views
# ============================================================================

[files]
synth = "build/jbs_top/results/ihp-sg13g2/jbs_top/base/1_2_yosys.v"
odb   = "build/jbs_top/6_final.odb"
gds   = "build/jbs_top/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "jbs_part"
lef  = "build/jbs_part/jbs_part.lef"
gds  = "build/jbs_part/final.gds"

[macro.lib]
slow    = "build/jbs_part/jbs_part_slow_1p08V_125C.lib"
typical = "build/jbs_part/jbs_part_typ_1p20V_25C.lib"
fast    = "build/jbs_part/jbs_part_fast_1p32V_m40C.lib"

# ============================================================================
# Power
# ============================================================================

# The chip's ring meets every TopMetal2 strap at the west and east edges,
# listed here for the die of 3,420 x 2,297 um
[power.sources]
VDD = [
  ["TopMetal2",    1.00,   77.58], ["TopMetal2", 3419.00,   77.58],
  ["TopMetal2",    1.00,  177.58], ["TopMetal2", 3419.00,  177.58],
  ["TopMetal2",    1.00,  277.58], ["TopMetal2", 3419.00,  277.58],
  ["TopMetal2",    1.00,  377.58], ["TopMetal2", 3419.00,  377.58],
  ["TopMetal2",    1.00,  477.58], ["TopMetal2", 3419.00,  477.58],
  ["TopMetal2",    1.00,  577.58], ["TopMetal2", 3419.00,  577.58],
  ["TopMetal2",    1.00,  677.58], ["TopMetal2", 3419.00,  677.58],
  ["TopMetal2",    1.00,  777.58], ["TopMetal2", 3419.00,  777.58],
  ["TopMetal2",    1.00,  877.58], ["TopMetal2", 3419.00,  877.58],
  ["TopMetal2",    1.00,  977.58], ["TopMetal2", 3419.00,  977.58],
  ["TopMetal2",    1.00, 1077.58], ["TopMetal2", 3419.00, 1077.58],
  ["TopMetal2",    1.00, 1177.58], ["TopMetal2", 3419.00, 1177.58],
  ["TopMetal2",    1.00, 1277.58], ["TopMetal2", 3419.00, 1277.58],
  ["TopMetal2",    1.00, 1377.58], ["TopMetal2", 3419.00, 1377.58],
  ["TopMetal2",    1.00, 1477.58], ["TopMetal2", 3419.00, 1477.58],
  ["TopMetal2",    1.00, 1577.58], ["TopMetal2", 3419.00, 1577.58],
  ["TopMetal2",    1.00, 1677.58], ["TopMetal2", 3419.00, 1677.58],
  ["TopMetal2",    1.00, 1777.58], ["TopMetal2", 3419.00, 1777.58],
  ["TopMetal2",    1.00, 1877.58], ["TopMetal2", 3419.00, 1877.58],
  ["TopMetal2",    1.00, 1977.58], ["TopMetal2", 3419.00, 1977.58],
  ["TopMetal2",    1.00, 2077.58], ["TopMetal2", 3419.00, 2077.58],
  ["TopMetal2",    1.00, 2177.58], ["TopMetal2", 3419.00, 2177.58]
]
VSS = [
  ["TopMetal2",    1.00,   61.58], ["TopMetal2", 3419.00,   61.58],
  ["TopMetal2",    1.00,  161.58], ["TopMetal2", 3419.00,  161.58],
  ["TopMetal2",    1.00,  261.58], ["TopMetal2", 3419.00,  261.58],
  ["TopMetal2",    1.00,  361.58], ["TopMetal2", 3419.00,  361.58],
  ["TopMetal2",    1.00,  461.58], ["TopMetal2", 3419.00,  461.58],
  ["TopMetal2",    1.00,  561.58], ["TopMetal2", 3419.00,  561.58],
  ["TopMetal2",    1.00,  661.58], ["TopMetal2", 3419.00,  661.58],
  ["TopMetal2",    1.00,  761.58], ["TopMetal2", 3419.00,  761.58],
  ["TopMetal2",    1.00,  861.58], ["TopMetal2", 3419.00,  861.58],
  ["TopMetal2",    1.00,  961.58], ["TopMetal2", 3419.00,  961.58],
  ["TopMetal2",    1.00, 1061.58], ["TopMetal2", 3419.00, 1061.58],
  ["TopMetal2",    1.00, 1161.58], ["TopMetal2", 3419.00, 1161.58],
  ["TopMetal2",    1.00, 1261.58], ["TopMetal2", 3419.00, 1261.58],
  ["TopMetal2",    1.00, 1361.58], ["TopMetal2", 3419.00, 1361.58],
  ["TopMetal2",    1.00, 1461.58], ["TopMetal2", 3419.00, 1461.58],
  ["TopMetal2",    1.00, 1561.58], ["TopMetal2", 3419.00, 1561.58],
  ["TopMetal2",    1.00, 1661.58], ["TopMetal2", 3419.00, 1661.58],
  ["TopMetal2",    1.00, 1761.58], ["TopMetal2", 3419.00, 1761.58],
  ["TopMetal2",    1.00, 1861.58], ["TopMetal2", 3419.00, 1861.58],
  ["TopMetal2",    1.00, 1961.58], ["TopMetal2", 3419.00, 1961.58],
  ["TopMetal2",    1.00, 2061.58], ["TopMetal2", 3419.00, 2061.58],
  ["TopMetal2",    1.00, 2161.58], ["TopMetal2", 3419.00, 2161.58]
]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/jbs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/jbs_top.sdc"]

# ============================================================================
# Scan and reset
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, released through the two-flop synchronizer of jbs_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "the synchronizer stays out of the chains and the reset has no scan bypass, so shift sees the same structure"
