# hand-off views of the frozen design and of its ECO
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

VIEWS ?= build/views
VIEW_DESIGNS := pinega_hec pinega_hec_eco
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SCALE := slow_1p08V_125C:1.12 typ_1p20V_25C:1.0 fast_1p32V_m40C:0.88
VIEW_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['top'])")
VIEW_MACROS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
VIEW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# each design's routed database, netlist, GDS and kit
pinega_hec_SOURCE ?= build/flow/9_final
pinega_hec_KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
pinega_hec_SIGNOFF_RUN ?= build/signoff/pinega_hec

pinega_hec_eco_SOURCE ?= build/eco/4_final
pinega_hec_eco_KIT ?= build/kit_update
pinega_hec_eco_SIGNOFF_RUN ?= build/signoff/pinega_hec_eco

view_inputs = $($(1)_SOURCE).odb $($(1)_SOURCE).v $($(1)_SOURCE).gds $($(1)_KIT)/rcx_patterns.rules \
	$($(1)_KIT)/lef/sg13g2_tech.lef $(VIEW_CORNERS:%=$($(1)_KIT)/lib/sg13g2_stdcell_%.lib)

# the variables every view script reads
view_environment = VIEW_NAME=$(1) VIEW_TOP=$(VIEW_TOP) VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$($(1)_SOURCE).odb \
	VIEW_LIB_DIR=$($(1)_KIT)/lib VIEW_RULES=$($(1)_KIT)/rcx_patterns.rules \
	VIEW_SRAM_DIR=$(VIEW_SRAM_DIR) VIEW_MACROS="$(VIEW_MACROS)"

.PHONY: views views-check $(VIEW_DESIGNS:%=views-%) $(VIEW_DESIGNS:%=views-check-%)

views: $(VIEW_DESIGNS:%=views-%)

views-check: $(VIEW_DESIGNS:%=views-check-%)

# Views are written from the built files as they stand. A missing one stops
# the target, which never starts the flow or the ECO.
$(VIEW_DESIGNS:%=views-%): views-%:
	@for file in $(call view_inputs,$*); do \
		test -f $$file || { echo "VIEWS FAIL $*: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(VIEWS)/$* && mkdir -p $(VIEWS)/$*
	@start=$$(date +%s); \
	cp $($*_SOURCE).gds $(VIEWS)/$*/$*.gds; \
	cp $($*_SOURCE).v $(VIEWS)/$*/$*.v; \
	$(call view_environment,$*) $(OPENROAD) -no_init -no_splash -exit scripts/write_abstract.tcl \
		> $(VIEWS)/$*/abstract.log 2>&1 || { tail -20 $(VIEWS)/$*/abstract.log; exit 1; }; \
	for entry in $(VIEW_SCALE); do \
		corner=$${entry%%:*}; \
		$(PYTHON) scripts/scale_spef.py $(VIEWS)/$*/nominal.spef $${entry##*:} $(VIEWS)/$*/$*_$$corner.spef || exit 1; \
		$(call view_environment,$*) VIEW_CORNER=$$corner \
			$(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl \
			> $(VIEWS)/$*/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$*/$$corner.log; exit 1; }; \
	done; \
	rm $(VIEWS)/$*/nominal.spef; \
	for mode in func shift; do \
		$(call view_environment,$*) VIEW_MODE=$$mode \
			$(OPENROAD) -no_init -no_splash -exit scripts/write_mode_sdc.tcl \
			> $(VIEWS)/$*/$$mode.log 2>&1 || { tail -20 $(VIEWS)/$*/$$mode.log; exit 1; }; \
	done; \
	echo "views of $* in $(VIEWS)/$*, $$(( $$(date +%s) - start )) s"

# Each check runs, and the target fails if any of them did: the SPEF of each
# corner against the sign-off extraction, the abstract against the routed
# database, and each corner's timing model against the flat netlist.
$(VIEW_DESIGNS:%=views-check-%): views-check-%:
	@start=$$(date +%s); \
	status=0; \
	for entry in $(VIEW_SCALE); do \
		corner=$${entry%%:*}; \
		$(PYTHON) scripts/compare_views.py $(VIEWS)/$*/$*_$$corner.spef \
			$($*_SIGNOFF_RUN)/parasitics/$$corner.spef $${entry##*:} || status=1; \
	done; \
	$(OPENROAD) -no_init -no_splash -exit -python scripts/check_abstract.py $($*_SOURCE).odb \
		$($*_KIT)/lef/sg13g2_tech.lef $(VIEWS)/$*/$*.lef || status=1; \
	mkdir -p $(VIEWS)/$*/check; \
	$(PYTHON) scripts/check_timing_model.py wrapper $(VIEWS)/$*/$*.v $(VIEWS)/$*/check/wrapper.v || status=1; \
	for corner in $(VIEW_CORNERS); do \
		for side in flat model; do \
			$(call view_environment,$*) VIEW_CORNER=$$corner CHECK_SIDE=$$side \
				CHECK_WRAPPER=$(VIEWS)/$*/check/wrapper.v CHECK_REPORT=$(VIEWS)/$*/check/$${side}_$$corner.txt \
				$(STA) -no_init -no_splash -threads 4 -exit scripts/check_timing_model.tcl \
				> $(VIEWS)/$*/check/$${side}_$$corner.log 2>&1 || { tail -5 $(VIEWS)/$*/check/$${side}_$$corner.log; }; \
		done; \
		$(PYTHON) scripts/check_timing_model.py compare $(VIEWS)/$*/check/flat_$$corner.txt \
			$(VIEWS)/$*/check/model_$$corner.txt || status=1; \
	done; \
	echo "checks of $* $$(( $$(date +%s) - start )) s"; \
	exit $$status
