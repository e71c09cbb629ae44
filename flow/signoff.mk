# ============================================================================
# signoff.mk : both levels to GDS, sign-off runs and own checks
# ============================================================================

.PHONY: signoff signoff-part signoff-top own-checks flows-check refload-check sram-clock-check

# Lint and the bench's runs at every FLOWS the specification allows
flows-check:
	OUT=$(abspath build/flows) scripts/flows_check.sh

# Each level's whole run, in its default folder under build/signoff, where
# the top's levels check finds the partition's
signoff-part: $(PART_BUILD)/final.odb $(PART_BUILD)/final.gds
	signoff run signoff/jbs_part.toml

signoff-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	signoff run signoff/jbs_top.toml

# The same run on a layout that is already built, with no stage to check, so
# that make signoff can start it ahead of the own checks
.PHONY: signoff-top-run
signoff-top-run:
	signoff run signoff/jbs_top.toml

# The kit's extra DRC rules on the final top, once for each release, in a
# folder of its own
.PHONY: drc-extra
drc-extra: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	signoff run signoff/jbs_top_extra.toml -j 6 --only drc --out build/signoff/jbs_top_extra

# ----------------------------------------------------------------------------
# Strict antenna check
# ----------------------------------------------------------------------------

# The kit's antenna deck, changed at run time so that a diode or a driver
# counts for a metal layer only when the metal up to that layer joins it to
# the gate, and every net is judged by the limit without a diode. The
# router's check_antennas reads no metal inside a hardened block, and the
# kit's deck counts a driver that only a higher metal joins, so nets into an
# SRAM or a partition can break the rule in the GDS where both pass. Each
# level's final GDS is read with its blocks' GDS, so their own metal and
# gates count. The -bad target runs the deck on two small cases
# (tests/cases/antenna_cases.py): a gate with 200 um of Metal3 and no diode,
# which it must report, and the same gate with a diode, which it must pass.
# Neither target builds the GDS it reads. make signoff runs all three among
# the own checks, since sign-off's antenna check runs check_antennas on the
# routed wires and its DRC deck leaves antennas aside (signoff/pending).
ANT_BUILD   := build/antenna
ANT_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANT_THREADS ?= 4
ANT_PYTHON  := $(or $(PYTHON_EXE),python3)

# Four lines change: the diode flag, the two of the per-layer ratio and the
# folder of the rule values
$(ANT_BUILD)/strict.drc: $(ANT_DECKS)/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANT_DECKS)'|" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" -eq 4
	grep -q "put('has_diode', 0)" $@.new
	grep -q '"d" => diode, var =>' $@.new
	grep -q 'area(d) > 0.16 ? 0 : area(#{var}) / area' $@.new
	mv $@.new $@

# GDS, top cell, label; the exit code is the summary's
strict_antenna = rm -f $(ANT_BUILD)/$(3).lyrdb $(ANT_BUILD)/$(3).txt && \
  klayout -b -r $(ANT_BUILD)/strict.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(abspath $(ANT_BUILD))/$(3).lyrdb \
    -rd threads=$(ANT_THREADS) > $(ANT_BUILD)/$(3).log 2>&1 && \
  $(ANT_PYTHON) scripts/antenna_strict.py $(ANT_BUILD)/$(3).lyrdb $(3) | tee $(ANT_BUILD)/$(3).txt

.PHONY: antenna-strict antenna-strict-part antenna-strict-top antenna-strict-bad
antenna-strict: antenna-strict-part antenna-strict-top

antenna-strict-part: $(ANT_BUILD)/strict.drc
	test -f $(PART_BUILD)/final.gds
	$(call strict_antenna,$(PART_BUILD)/final.gds,jbs_part,jbs_part)

antenna-strict-top: $(ANT_BUILD)/strict.drc
	test -f $(TOP_BUILD)/6_final.gds
	$(call strict_antenna,$(TOP_BUILD)/6_final.gds,jbs_top,jbs_top)

antenna-strict-bad: $(ANT_BUILD)/strict.drc tests/cases/antenna_cases.py
	rm -rf $(ANT_BUILD)/cases
	$(ANT_PYTHON) tests/cases/antenna_cases.py $(ANT_BUILD)/cases
	( $(call strict_antenna,$(ANT_BUILD)/cases/bad.gds,antenna_case,case_bad) ); test $$? -eq 1
	grep -q 'case_bad: Ant.b_Metal3 ' $(ANT_BUILD)/case_bad.txt
	$(call strict_antenna,$(ANT_BUILD)/cases/good.gds,antenna_case,case_good)
	@echo "antenna_strict reports the case without a diode and passes the one with it, as it must"

# REF_TIME loads during traffic, five bench runs outside sign-off's list at
# every FLOWS
REFLOAD_TESTS := test=refload_skip test=refload_lost test=refload_repeat test=refload_multi test=refload_held

refload-check:
	OUT=$(abspath build/refload) TESTS="$(REFLOAD_TESTS)" scripts/flows_check.sh

# Flat timing reads the parasitics of the top's sign-off run, so make
# signoff runs it after that run and the other own checks beside it. The
# floorplan check runs on both routed levels, and once on deliberately
# wrong copies that it must fail.
OWN_CHECKS := flows-check refload-check scan-flush scan-capture scan-capture-part gl-reset gl-reset-part gl-latency \
  tm2-check sram-clock-check \
  top-check-routed top-check-routed-bad \
  antenna-strict-part antenna-strict-top antenna-strict-bad

own-checks: $(OWN_CHECKS) flat-timing

# The four-state reset run on the partition's netlist alone, whose outputs
# the top's run sees only through the top's registers
.PHONY: gl-reset-part
gl-reset-part:
	$(MAKE) --no-print-directory gl-reset GL_DUT=part

# SRAM clocks ahead of their read-data flops, on the partition's sign-off
# parasitics at the slow and fast corners
sram-clock-check:
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(ORFS) CHECK_CORNER=$$corner CHECK_ODB=$(PART_BUILD)/final.odb \
	    CHECK_SPEF=build/signoff/jbs_part/parasitics/$$corner.spef CHECK_SDC=flow/jbs_part.sdc \
	    openroad -no_init -exit scripts/sram_clock_check.tcl 2>&1 | grep -v '^\[WARNING STA' || exit 1; \
	done

# Slack, repeater chains and layers of the long buses (bus plan), on the
# top's sign-off parasitics. BUS_STAGE names another database of the top,
# such as 3_place or 5_1_grt, which is then timed on estimates. Neither
# target builds the database it reads.
BUS_STAGE     ?= 6_final
BUS_TOLERANCE := 80
BUS_SPEF_DIR   = $(if $(filter 6_final,$(BUS_STAGE)),build/signoff/jbs_top/parasitics)
BUS_REPORT     = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(ORFS) BUS_CORNER=$${corner%%:*} \
  BUS_PART_LIB=$(TOP_PART_DIR)/jbs_part_$${corner\#*:}.lib BUS_SDC=$(TOP_SDC) \
  BUS_LAYERS=$(call top_setting,TOP_BUS_LAYERS) BUS_REPEATER=$(call top_setting,TOP_BUS_REPEATER) \
  BUS_TOLERANCE=$(BUS_TOLERANCE) openroad -no_init -exit scripts/bus_report.tcl

.PHONY: bus-report bus-report-bad
bus-report:
	test -f $(TOP_BUILD)/$(BUS_STAGE).odb
	for corner in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	  BUS_ODB=$(TOP_BUILD)/$(BUS_STAGE).odb BUS_SPEF=$(if $(BUS_SPEF_DIR),$(BUS_SPEF_DIR)/$${corner#*:}.spef) \
	    $(BUS_REPORT) > build/bus_$(BUS_STAGE)_$${corner%%:*}.log 2>&1; status=$$?; \
	  grep -v '^\[WARNING STA' build/bus_$(BUS_STAGE)_$${corner%%:*}.log | sed -n '/^bus_report: /,$$p'; \
	  test $$status -eq 0 || exit 1; \
	done

# A scratch copy with one chain repeater removed, one moved by 100 um and,
# where the database has guides, one chain net given a guide on TopMetal1,
# must fail on exactly those chains beyond what the database itself fails.
# A moved or removed repeater also leaves its neighbours' guides off its
# pins, so those chains may fail on their layers too.
BUS_BAD := $(TOP_BUILD)/bad
bus-report-bad:
	test -f $(TOP_BUILD)/$(BUS_STAGE).odb
	mkdir -p $(BUS_BAD)
	BAD_IN=$(TOP_BUILD)/$(BUS_STAGE).odb BAD_OUT=$(BUS_BAD)/bus_$(BUS_STAGE).odb \
	  openroad -no_init -exit scripts/bad_bus.tcl > $(BUS_BAD)/bus_$(BUS_STAGE).log 2>&1
	corner=slow:slow_1p08V_125C; BUS_ODB=$(TOP_BUILD)/$(BUS_STAGE).odb $(BUS_REPORT) \
	  > $(BUS_BAD)/bus_$(BUS_STAGE)_base.log 2>&1; test $$? -le 1
	grep -q -e '^bus_report: .* chains as planned' -e 'bus_report: .* faults in the' $(BUS_BAD)/bus_$(BUS_STAGE)_base.log
	corner=slow:slow_1p08V_125C; ! BUS_ODB=$(BUS_BAD)/bus_$(BUS_STAGE).odb $(BUS_REPORT) \
	  > $(BUS_BAD)/bus_$(BUS_STAGE)_report.log 2>&1
	grep -q 'bus_report: .* faults in the' $(BUS_BAD)/bus_$(BUS_STAGE)_report.log
	sed -n 's/^bad_bus: planted \([a-z]*\) \([^ ]*\).*/FAIL \1 \2:/p' $(BUS_BAD)/bus_$(BUS_STAGE).log > $(BUS_BAD)/bus_planted.txt
	test -s $(BUS_BAD)/bus_planted.txt
	grep '^FAIL' $(BUS_BAD)/bus_$(BUS_STAGE)_base.log | sort > $(BUS_BAD)/bus_base_fails.txt || true
	grep '^FAIL' $(BUS_BAD)/bus_$(BUS_STAGE)_report.log | sort | comm -13 $(BUS_BAD)/bus_base_fails.txt - \
	  > $(BUS_BAD)/bus_new_fails.txt
	while read -r item; do \
	  grep -qF "$$item" $(BUS_BAD)/bus_new_fails.txt || { echo "bus_report missed $$item"; exit 1; }; \
	done < $(BUS_BAD)/bus_planted.txt
	test "$$(awk '{print $$3}' $(BUS_BAD)/bus_new_fails.txt | sort -u)" = "$$(awk '{print $$3}' $(BUS_BAD)/bus_planted.txt | sort -u)"
	cat $(BUS_BAD)/bus_new_fails.txt
	@echo "bus_report fails the deliberately wrong chains, as it must"

# From a clean checkout, in three steps, each of two jobs at most:
#   1. the partition to GDS, then its LEF and three timing views
#   2. the top to GDS, beside the partition's sign-off run
#   3. the top's sign-off run, beside the own checks and the hand-off views,
#      then flat timing and the read-back of the views, which both read the
#      top's sign-off run
# Steps 2 and 3 go on with the other job when one fails. The flow's ORFS
# stages run in a clean environment, so they do not inherit -j. Step 3 lists
# the top's run first and without prerequisites, so that it takes the first
# job slot at once: with its stages as prerequisites, the own checks took
# both slots first and the run waited 15 minutes.
#
# Every stage runs at SIGNOFF_CORES threads, whatever NUM_CORES says, since
# the detailed router's result depends on its thread count.
SIGNOFF_CORES := 12

signoff:
	$(MAKE) -j2 NUM_CORES=$(SIGNOFF_CORES) part-abstract
	$(MAKE) -j2 -k NUM_CORES=$(SIGNOFF_CORES) top-final signoff-part
	$(MAKE) NUM_CORES=$(SIGNOFF_CORES) top-final
	$(MAKE) -j2 -k NUM_CORES=$(SIGNOFF_CORES) signoff-top-run $(OWN_CHECKS) handoff; status=$$?; \
	  $(MAKE) -k NUM_CORES=$(SIGNOFF_CORES) flat-timing handoff-check handoff-check-bad && exit $$status

# ----------------------------------------------------------------------------
# Layout pictures for runs/
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures: $(PART_BUILD)/final.odb $(TOP_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PART_BUILD)/final.odb PICTURE_PNG=runs/jbs_part_final.png \
	  PICTURE_RESOLUTION=2 openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_BUILD)/6_final.odb PICTURE_PNG=runs/jbs_top_final.png \
	  PICTURE_RESOLUTION=4 openroad -no_init -exit scripts/layout_picture.tcl

# Clock arrival behind each clock gate against the free registers of its
# unit, at the slow corner (scripts/clock_branches.tcl). A branch fails when
# its mean is off by more than CB_THRESHOLD, or when it leaves the free
# registers' clock path at the clock port. STAGE names a database of the
# top's build folder: 4_cts and 5_1_grt are timed on placement estimates,
# eco_clock and 6_final on sign-off's slow SPEF of that database. The -bad
# target moves CB_BAD_GATE of the current database back onto the clock port
# in a scratch copy and must fail on exactly that branch.
STAGE        ?= 4_cts
CB_THRESHOLD ?= 0.15
CB_BAD_GATE  ?= g_ingress[2].u_ingress/u_fraction_gate
CB_BAD_ODB   := $(TOP_BUILD)/scratch/clock_branches_bad.odb
CB_SPEF_eco_clock := $(TOP_BUILD)/eco/eco1/parasitics/slow_1p08V_125C.spef
CB_SPEF_6_final   := build/signoff/jbs_top/parasitics/slow_1p08V_125C.spef
CB_ENV = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(ORFS) PROJECT_DIR=$(CURDIR) CB_SDC=$(TOP_SDC) TOP_PART_DIR=$(TOP_PART_DIR) \
  CB_PART_LIB=$(TOP_PART_DIR)/jbs_part_slow_1p08V_125C.lib CB_THRESHOLD=$(CB_THRESHOLD)

# The log is filtered after the run, so that the exit code is openroad's
clock_branches = mkdir -p $(TOP_BUILD)/scratch && \
  $(CB_ENV) CB_ODB=$(1) CB_SPEF=$(2) $(3) openroad -no_init -exit scripts/clock_branches.tcl \
  > $(TOP_BUILD)/scratch/$(4).log 2>&1; status=$$?; grep -v '^\[WARNING STA' $(TOP_BUILD)/scratch/$(4).log; exit $$status

.PHONY: clock-branches clock-branches-bad
clock-branches:
	$(call clock_branches,$(TOP_BUILD)/$(STAGE).odb,$(CB_SPEF_$(STAGE)),,clock_branches_$(STAGE))

clock-branches-bad:
	rm -f $(CB_BAD_ODB)
	$(CB_ENV) CB_ODB=$(TOP_BUILD)/$(STAGE).odb CB_BAD_GATE='$(CB_BAD_GATE)' CB_BAD_OUT=$(CB_BAD_ODB) \
	  openroad -no_init -exit scripts/clock_branches_bad.tcl 2>&1 | grep -v '^\[WARNING STA'; test -s $(CB_BAD_ODB)
	$(call clock_branches,$(CB_BAD_ODB),,CB_EXPECT=fail CB_EXPECT_BRANCH='$(CB_BAD_GATE)',clock_branches_bad)
