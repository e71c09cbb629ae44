# ============================================================================
# jbs_part.toml : partition sign-off configuration
# ============================================================================

include = "signoff/jbs_part.limits.toml"
design  = "designs/jbs_part.json"

# ============================================================================
# Views
# ============================================================================

[files]
synth = "build/jbs_part/synth.v"
odb   = "build/jbs_part/final.odb"
gds   = "build/jbs_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/jbs_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/jbs_part.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Every partition port is registered inside, and its far end is a station
# register in the band up to 1.8 mm away, on Metal5 repeated every 450 um.
# The budgets are the SDC's derivation from that route: 2.20 ns of it
# before an input register (0.10 ns at least), 2.00 ns after an output one.
[[timing.port]]
name      = ["*"]
input_ns  = [0.10, 2.20]
output_ns = [0.0, 2.00]
driver    = "sg13g2_buf_4"
load_ff   = 20

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis, and the RTL ties scan_out low"
