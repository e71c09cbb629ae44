# ============================================================================
# handoff_check.mk : read-back checks of the hand-off views
# ============================================================================

# The views, sign-off's report of the top's whole run, and the layout and
# database that it signed off (signoff/jbs_top.toml names both)
HANDOFF_DIR    ?= build/handoff
SIGNOFF_REPORT ?= build/signoff/jbs_top/report.json
SIGNED_GDS     ?= build/jbs_top/6_final.gds
SIGNED_ODB     ?= build/jbs_top/6_final.odb

HANDOFF_CHECK         ?= build/handoff_check
HANDOFF_CHECK_JOBS    ?= 2
HANDOFF_CHECK_TIMEOUT ?= 1800
HANDOFF_TECH_LEF      ?= $(ORFS)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_PYTHON        := $(or $(PYTHON_EXE),python3)

# Modes and corners that sign-off judges
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

HANDOFF_PARTS := lef gds $(addprefix lib/,$(HANDOFF_CORNERS)) \
  $(foreach mode,$(HANDOFF_MODES),$(addprefix timing/$(mode)/,$(HANDOFF_CORNERS)))
HANDOFF_LOGS  := $(foreach part,$(HANDOFF_PARTS),$(HANDOFF_CHECK)/$(part).log)

.PHONY: handoff-check handoff-check-parts

# ============================================================================
# Parts
# ============================================================================

# A part's recipe always succeeds, so that every part runs. Its log ends in
# the tool's exit status, which the summary reads.
HANDOFF_RUN    = timeout -k 30 $(HANDOFF_CHECK_TIMEOUT)
HANDOFF_STATUS = echo "handoff-check exit $$?" >> $@
HANDOFF_ENV    = env CHECK_ROOT=$(CURDIR) CHECK_VIEWS=$(abspath $(HANDOFF_DIR)) \
  CHECK_REPORT=$(abspath $(SIGNOFF_REPORT))

handoff-check-parts: $(HANDOFF_LOGS)

$(HANDOFF_CHECK)/lef.log: FORCE
	@mkdir -p $(@D)
	$(HANDOFF_ENV) CHECK_PART=lef CHECK_ODB=$(abspath $(SIGNED_ODB)) CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) \
	  CHECK_LEF=$(abspath $(HANDOFF_DIR))/jbs_top.lef QT_QPA_PLATFORM=offscreen \
	  $(HANDOFF_RUN) openroad -python -no_init -threads 1 -exit scripts/handoff_lef.py > $@ 2>&1; $(HANDOFF_STATUS)

$(HANDOFF_CHECK)/gds.log: FORCE
	@mkdir -p $(@D)
	$(HANDOFF_ENV) CHECK_PART=gds CHECK_GDS=$(abspath $(HANDOFF_DIR))/jbs_top.gds \
	  CHECK_SIGNED_GDS=$(abspath $(SIGNED_GDS)) \
	  $(HANDOFF_RUN) $(HANDOFF_PYTHON) scripts/handoff_gds.py > $@ 2>&1; $(HANDOFF_STATUS)

# Libraries of a corner as flat timing reads them
$(HANDOFF_CHECK)/lib/%.log: FORCE
	@mkdir -p $(@D)
	$(HANDOFF_ENV) CHECK_PART=lib/$* CHECK_CORNER=$* CHECK_LIBS="$(call flat_libs,$*)" \
	  $(HANDOFF_RUN) sta -no_init -no_splash -threads 1 -exit scripts/handoff_liberty.tcl > $@ 2>&1; $(HANDOFF_STATUS)

# A session for each mode and corner, named timing/MODE/CORNER
$(HANDOFF_CHECK)/timing/%.log: FORCE
	@mkdir -p $(basename $@)
	$(HANDOFF_ENV) CHECK_PART=timing/$* CHECK_MODE=$(*D) CHECK_CORNER=$(*F) CHECK_LIBS="$(call flat_libs,$(*F))" \
	  CHECK_OUT=$(abspath $(basename $@)) \
	  $(HANDOFF_RUN) sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $@ 2>&1; $(HANDOFF_STATUS)

# ============================================================================
# Check
# ============================================================================

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(MAKE) --no-print-directory -j$(HANDOFF_CHECK_JOBS) handoff-check-parts
	scripts/handoff_summary.sh $(HANDOFF_CHECK) $(HANDOFF_PARTS) | tee $(HANDOFF_CHECK)/summary.txt
