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

.PHONY: handoff-check handoff-check-parts handoff-check-bad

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
# Check and its bad cases
# ============================================================================

handoff-check:
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	$(MAKE) --no-print-directory -j$(HANDOFF_CHECK_JOBS) handoff-check-parts
	scripts/handoff_summary.sh $(HANDOFF_CHECK) $(HANDOFF_PARTS) | tee $(HANDOFF_CHECK)/summary.txt

# Parts stopped at once by their time-out, the views as given, then a copy
# with the planted faults of tests/cases/handoff_bad_views.py. The copy must
# fail exactly the planted items beside those that fail on the views as
# given, and each planted item must pass on those, or its case shows nothing.
HANDOFF_BAD := $(HANDOFF_CHECK)_bad

handoff-check-bad: tests/cases/handoff_bad_views.py
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	! $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK=$(HANDOFF_BAD)/timeout HANDOFF_CHECK_TIMEOUT=0.01 \
	  > $(HANDOFF_BAD)/timeout.log 2>&1
	test $$(grep -c '^FAIL [^ ]*  time-out, ' $(HANDOFF_BAD)/timeout/summary.txt) -eq $(words $(HANDOFF_PARTS))
	@echo "handoff-check fails every part that runs out of time, as it must"
	-$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK=$(HANDOFF_BAD)/given > $(HANDOFF_BAD)/given.log 2>&1
	test -f $(HANDOFF_BAD)/given/failed
	$(HANDOFF_PYTHON) tests/cases/handoff_bad_views.py --views $(HANDOFF_DIR) --report $(SIGNOFF_REPORT) \
	  --out $(HANDOFF_BAD)/cases --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)"
	! $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK=$(HANDOFF_BAD)/planted \
	  HANDOFF_DIR=$(HANDOFF_BAD)/cases/views SIGNOFF_REPORT=$(HANDOFF_BAD)/cases/report.json \
	  > $(HANDOFF_BAD)/planted.log 2>&1
	awk '!/^#/ && NF == 1' $(HANDOFF_BAD)/cases/expected | sort -u > $(HANDOFF_BAD)/required
	awk '!/^#/ { print $$1 }' $(HANDOFF_BAD)/cases/expected | sort -u > $(HANDOFF_BAD)/allowed
	comm -23 $(HANDOFF_BAD)/required $(HANDOFF_BAD)/planted/failed > $(HANDOFF_BAD)/missed
	comm -13 $(HANDOFF_BAD)/allowed $(HANDOFF_BAD)/planted/failed | comm -23 - $(HANDOFF_BAD)/given/failed \
	  > $(HANDOFF_BAD)/collateral
	comm -12 $(HANDOFF_BAD)/required $(HANDOFF_BAD)/given/failed > $(HANDOFF_BAD)/stale
	grep '^# ' $(HANDOFF_BAD)/cases/expected
	for item in $$(cat $(HANDOFF_BAD)/required); do \
	  grep -rh --include='*.log' "^FAIL $$item " $(HANDOFF_BAD)/planted | head -1; \
	done
	@sed 's/^/missed: /' $(HANDOFF_BAD)/missed
	@sed 's/^/failed beside the planted faults: /' $(HANDOFF_BAD)/collateral
	@sed 's/^/planted item failing on the views as given: /' $(HANDOFF_BAD)/stale
	test ! -s $(HANDOFF_BAD)/missed -a ! -s $(HANDOFF_BAD)/collateral -a ! -s $(HANDOFF_BAD)/stale
	@echo "handoff-check fails each planted fault and nothing else, as it must"

