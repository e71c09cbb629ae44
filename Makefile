# ============================================================================
# Makefile : synthesis and layout of Longforden-JBS
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

ORFS         ?= /opt/orfs/flow
NUM_CORES    ?= 8
export TMPDIR ?= /tmp

.PHONY: all
all: part-place

-include flow/top.mk
-include flow/model.mk
-include flow/gatelevel.mk
-include flow/flat.mk
-include flow/handoff_check.mk

# ============================================================================
# Partition jbs_part
# ============================================================================

PART_BUILD   := build/jbs_part
PART_CONFIG  := flow/jbs_part/config.mk
PART_SDC     := flow/jbs_part.sdc
PART_SCRIPTS := flow/part
PART_ORFS    := $(abspath $(PART_BUILD)/orfs)
PART_RESULTS := $(PART_ORFS)/results/ihp-sg13g2/jbs_part/base
PART_REPORTS := $(PART_ORFS)/reports/ihp-sg13g2/jbs_part/base

# ORFS runs in a clean environment, since included configurations export
# ORFS variables of their own
PART_ENV = env -i PATH="$$PATH" HOME="$$HOME" TMPDIR=/tmp PDK_ROOT=$(PDK_ROOT) \
  FLOW_HOME=$(ORFS) PYTHON_EXE=$(or $(PYTHON_EXE),/usr/bin/python3)

# The RTL list is the one that config.mk gives ORFS
PART_RTL := $(shell printf 'include $(PART_CONFIG)\nall:;@echo $$(VERILOG_FILES)\n' \
              | $(PART_ENV) $(MAKE) -s --no-print-directory -f - all)

PART_OPENROAD = cd $(PART_BUILD) && QT_QPA_PLATFORM=offscreen \
  PROJECT_DIR=$(CURDIR) PART_SCRIPTS=$(abspath $(PART_SCRIPTS)) PART_SDC=$(abspath $(PART_SDC)) \
  openroad -threads $(NUM_CORES) -no_init -exit

# Content stamps: a stamp is rewritten only when the hash of its inputs
# changes, so a rebuilt but identical file does not rerun later stages. It
# holds the hashes alone, in the order of the inputs, so that a checkout in
# another folder finds the same stamps.
define content_stamp
$(PART_BUILD)/stamps/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(PART_RTL) $(PART_CONFIG) $(PART_SDC)))
$(eval $(call content_stamp,floorplan,$(PART_BUILD)/synth.v $(PART_SDC) $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/floorplan.tcl))
$(eval $(call content_stamp,scan,$(PART_BUILD)/floorplan.odb $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/scan_replace.tcl))
$(eval $(call content_stamp,pdn,$(PART_BUILD)/scan.odb $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/pdn.tcl))
$(eval $(call content_stamp,place,$(PART_BUILD)/pdn.odb $(PART_SDC) $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/place.tcl $(PART_SCRIPTS)/scan_stitch.tcl))

.PHONY: FORCE part-synth part-floorplan part-place part-clean
FORCE:

part-synth:     $(PART_BUILD)/synth.v
part-floorplan: $(PART_BUILD)/pdn.odb
part-place:     $(PART_BUILD)/place.odb

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(PART_BUILD)/synth.v: $(PART_BUILD)/stamps/synth
	mkdir -p $(PART_BUILD)/logs $(PART_BUILD)/reports
	$(PART_ENV) $(MAKE) -C $(ORFS) --no-print-directory DESIGN_CONFIG=$(abspath $(PART_CONFIG)) \
	  WORK_HOME=$(PART_ORFS) NUM_CORES=$(NUM_CORES) clean_synth synth \
	  2>&1 | tee $(PART_BUILD)/logs/synth.log
	cp $(PART_REPORTS)/synth_stat.txt $(PART_BUILD)/reports/synth_stat.txt
	cp $(PART_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ----------------------------------------------------------------------------

$(PART_BUILD)/floorplan.odb: $(PART_BUILD)/stamps/floorplan
	$(PART_OPENROAD) $(abspath $(PART_SCRIPTS))/floorplan.tcl 2>&1 | tee $(CURDIR)/$(PART_BUILD)/logs/floorplan.log

$(PART_BUILD)/scan.odb: $(PART_BUILD)/stamps/scan
	$(PART_OPENROAD) $(abspath $(PART_SCRIPTS))/scan_replace.tcl 2>&1 | tee $(CURDIR)/$(PART_BUILD)/logs/scan_replace.log

$(PART_BUILD)/pdn.odb: $(PART_BUILD)/stamps/pdn
	$(PART_OPENROAD) $(abspath $(PART_SCRIPTS))/pdn.tcl 2>&1 | tee $(CURDIR)/$(PART_BUILD)/logs/pdn.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

$(PART_BUILD)/place.odb: $(PART_BUILD)/stamps/place
	$(PART_OPENROAD) $(abspath $(PART_SCRIPTS))/place.tcl 2>&1 | tee $(CURDIR)/$(PART_BUILD)/logs/place.log

# ============================================================================
# Clock tree, routing and GDS (ORFS stages on the placed database)
# ============================================================================

PART_LAYOUT   := flow/jbs_part/layout.mk
PART_ORFS_RUN  = $(PART_ENV) $(MAKE) -C $(ORFS) --no-print-directory \
  DESIGN_CONFIG=$(abspath $(PART_LAYOUT)) WORK_HOME=$(PART_ORFS) NUM_CORES=$(NUM_CORES)

$(eval $(call content_stamp,cts,$(PART_BUILD)/place.odb $(PART_SDC) $(PART_CONFIG) $(PART_LAYOUT) $(PART_SCRIPTS)/post_cts.tcl $(PART_SCRIPTS)/sram_clocks.tcl scripts/block_diodes.tcl))
$(eval $(call content_stamp,grt,$(PART_BUILD)/cts.odb $(PART_LAYOUT)))
$(eval $(call content_stamp,route,$(PART_BUILD)/grt.odb $(PART_LAYOUT)))
$(eval $(call content_stamp,routed,$(PART_BUILD)/route.odb $(PART_LAYOUT)))
$(eval $(call content_stamp,eco,$(PART_BUILD)/routed.odb $(PART_SDC) $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/eco.tcl))
$(eval $(call content_stamp,eco2,$(PART_BUILD)/eco1.odb $(PART_SDC) $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/eco.tcl))
$(eval $(call content_stamp,eco3,$(PART_BUILD)/eco2.odb $(PART_SDC) $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/eco_cap.tcl scripts/block_diodes.tcl))
$(eval $(call content_stamp,eco4,$(PART_BUILD)/eco3.odb $(PART_SDC) $(PART_SCRIPTS)/setup.tcl $(PART_SCRIPTS)/eco_electrical.tcl scripts/block_diodes.tcl))
$(eval $(call content_stamp,final,$(PART_BUILD)/eco4.odb $(PART_LAYOUT)))

.PHONY: part-cts part-grt part-route part-routed part-final
part-cts:    $(PART_BUILD)/cts.odb
part-grt:    $(PART_BUILD)/grt.odb
part-route:  $(PART_BUILD)/route.odb
part-routed: $(PART_BUILD)/routed.odb
part-final:  $(PART_BUILD)/final.odb

$(PART_BUILD)/cts.odb: $(PART_BUILD)/stamps/cts
	mkdir -p $(PART_RESULTS)
	cp $(PART_BUILD)/place.odb $(PART_RESULTS)/3_place.odb
	cp $(PART_SDC) $(PART_RESULTS)/3_place.sdc
	$(PART_ORFS_RUN) do-4_1_cts do-4_cts 2>&1 | tee $(PART_BUILD)/logs/cts.log
	cp $(PART_RESULTS)/4_cts.odb $@

$(PART_BUILD)/grt.odb: $(PART_BUILD)/stamps/grt
	$(PART_ORFS_RUN) do-5_1_grt 2>&1 | tee $(PART_BUILD)/logs/grt.log
	cp $(PART_RESULTS)/5_1_grt.odb $@

$(PART_BUILD)/route.odb: $(PART_BUILD)/stamps/route
	$(PART_ORFS_RUN) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc 2>&1 | tee $(PART_BUILD)/logs/route.log
	cp $(PART_RESULTS)/5_route.odb $@

$(PART_BUILD)/routed.odb: $(PART_BUILD)/stamps/routed
	$(PART_ORFS_RUN) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds 2>&1 | tee $(PART_BUILD)/logs/routed.log
	cp $(PART_RESULTS)/6_final.gds $(PART_BUILD)/routed.gds
	cp $(PART_RESULTS)/6_final.odb $@

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# Each ECO round reads the parasitics that sign-off extracts from its input
# database. The first round's reroute of the nets it touched cost the
# descriptor-count paths 0.12 ns (runs/part_route.rst, section 4), so a
# second round repairs on the first round's own parasitics. A third round
# (eco_cap.tcl) buffers each driver that the second round's parasitics
# still put over its capacitance limit, and a fourth (eco_electrical.tcl)
# repairs capacitance and slew on the third round's own parasitics. The
# flow's report and GDS steps then run on the fourth round's result.
PART_ECO := $(PART_BUILD)/eco

part_eco = \
	rm -rf $(PART_ECO)/$(2) && mkdir -p $(PART_ECO)/$(2) && \
	signoff run signoff/jbs_part.toml -D build=$(PART_BUILD) -D stage=$(1) --only parasitics --out $(PART_ECO)/$(2) && \
	export ECO_SPEF_DIR=$(abspath $(PART_ECO))/$(2)/parasitics ECO_IN=$(1).odb ECO_OUT=$(2).odb \
	  JBS_BLOCK_DIODES=$(abspath scripts/block_diodes.tcl) && \
	  $(PART_OPENROAD) $(abspath $(PART_SCRIPTS))/$(3) 2>&1 | tee $(CURDIR)/$(PART_BUILD)/logs/$(2).log

$(PART_BUILD)/eco1.odb: $(PART_BUILD)/stamps/eco
	$(call part_eco,routed,eco1,eco.tcl)

$(PART_BUILD)/eco2.odb: $(PART_BUILD)/stamps/eco2
	$(call part_eco,eco1,eco2,eco.tcl)

$(PART_BUILD)/eco3.odb: $(PART_BUILD)/stamps/eco3
	$(call part_eco,eco2,eco3,eco_cap.tcl)

$(PART_BUILD)/eco4.odb: $(PART_BUILD)/stamps/eco4
	$(call part_eco,eco3,eco4,eco_electrical.tcl)

$(PART_BUILD)/final.odb: $(PART_BUILD)/stamps/final
	cp $(PART_BUILD)/eco4.odb $(PART_RESULTS)/6_1_fill.odb
	$(PART_ORFS_RUN) do-6_report do-gds 2>&1 | tee $(PART_BUILD)/logs/final.log
	cp $(PART_RESULTS)/6_final.gds $(PART_BUILD)/final.gds
	cp $(PART_RESULTS)/6_final.v $(PART_BUILD)/final.v
	cp $(PART_RESULTS)/6_final.spef $(PART_BUILD)/final.spef
	cp $(PART_RESULTS)/6_final.odb $@

$(PART_BUILD)/final.gds $(PART_BUILD)/final.v $(PART_BUILD)/final.spef: $(PART_BUILD)/final.odb

part-clean:
	rm -rf $(PART_BUILD)

# Sign-off targets name the partition's files as prerequisites, so they are
# read after the partition's variables
-include flow/signoff.mk
