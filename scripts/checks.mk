# floorplan and kit checks of the compact derivative
.PHONY: check-floorplan-compact check-floorplan-settings-compact kit-check kit-check-compact kit-layout-compact

check-floorplan-compact:
	FLOW_CONFIG=$(COMPACT_CONFIG) $(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py \
		pinega_hec_compact $(COMPACT)/3_floorplan.odb $(COMPACT)/5_place.odb

check-floorplan-settings-compact:
	FLOW_DIR=$(COMPACT) FLOW_CONFIG=$(COMPACT_CONFIG) $(PYTHON) scripts/check_floorplan.py pinega_hec_compact

# the kit folder that every stage log of FLOW must name, and the last stage
# that must have run
KIT_CHECK_DIR ?= $(KIT_UPDATE)
KIT_CHECK_THROUGH ?= eco

kit-check:
	$(PYTHON) scripts/check_kit.py $(FLOW) $(KIT_CHECK_DIR) --through $(KIT_CHECK_THROUGH)

kit-check-compact:
	$(PYTHON) scripts/check_kit.py $(COMPACT) $(KIT_UPDATE) --through $(KIT_CHECK_THROUGH)

# the finished layout alone, without the stage logs
kit-layout-compact:
	$(PYTHON) scripts/check_kit.py $(COMPACT) $(KIT_UPDATE) --layout $(COMPACT)/eco/4_final.v $(COMPACT)/eco/4_final.odb
