# ============================================================================
# config.mk : ORFS synthesis settings of the jbs_part partition
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM    = ihp-sg13g2
export DESIGN_NAME = jbs_part

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  jbs_pkg.sv \
  jbs_part.sv \
  jbs_writer.sv \
  jbs_desc_ctrl.sv \
  jbs_scheduler.sv \
  jbs_ring_read.sv \
  jbs_part_regs.sv \
  jbs_pi_loop.sv \
  jbs_splice.sv \
  jbs_gain.sv \
  jbs_sram_ring.sv \
  jbs_sram_desc.sv \
  jbs_clock_gate.sv)
export SDC_FILE = $(PROJECT_DIR)/flow/jbs_part.sdc

export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros and corners
# ----------------------------------------------------------------------------

SRAM_MASTERS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAMs have no view at -40 C; their fast view at -55 C stands in
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Map against the slow corner, where the clock binds
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast typ

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_CLOCK_PERIOD_IN_PS = 8700
export ABC_AREA               = 1
export SYNTH_HIERARCHICAL     = 0
export REMOVE_ABC_BUFFERS     = 1
