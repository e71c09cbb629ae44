# ============================================================================
# signoff.mk : both levels to GDS, sign-off runs and own checks
# ============================================================================

.PHONY: signoff signoff-part signoff-top own-checks flows-check

# Lint and the bench's runs at every FLOWS the specification allows
flows-check:
	OUT=$(abspath build/flows) scripts/flows_check.sh

# Each level's whole run, in its default folder under build/signoff, where
# the top's levels check finds the partition's
signoff-part: $(PART_BUILD)/final.odb $(PART_BUILD)/final.gds
	signoff run signoff/jbs_part.toml

signoff-top: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	signoff run signoff/jbs_top.toml

own-checks: flows-check scan-flush gl-reset gl-latency flat-timing tm2-check

# From a clean checkout: the partition to GDS, its views, the top to GDS,
# then every check, the later ones also when an earlier one fails
signoff:
	$(MAKE) part-final
	$(MAKE) part-abstract top-final
	$(MAKE) -k signoff-part signoff-top own-checks

# ----------------------------------------------------------------------------
# Layout pictures for runs/
# ----------------------------------------------------------------------------

.PHONY: pictures
pictures: $(PART_BUILD)/final.odb $(TOP_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(PART_BUILD)/final.odb PICTURE_PNG=runs/jbs_part_final.png \
	  PICTURE_RESOLUTION=2 openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(TOP_BUILD)/6_final.odb PICTURE_PNG=runs/jbs_top_final.png \
	  PICTURE_RESOLUTION=4 openroad -no_init -exit scripts/layout_picture.tcl
