# hand-off views of the frozen design, its ECO and the compact derivative
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta

VIEWS ?= build/views
VIEW_DESIGNS := pinega_hec pinega_hec_eco pinega_hec_compact
VIEW_MODES ?= func shift capture
VIEW_CORNERS ?= slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SCALE := slow_1p08V_125C:1.12 typ_1p20V_25C:1.0 fast_1p32V_m40C:0.88
VIEW_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['top'])")
VIEW_MACROS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
VIEW_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sessions at a time, and threads in each
VIEW_JOBS ?= 6
VIEW_THREADS ?= 2

# each design's routed database, netlist, GDS and kit
pinega_hec_SOURCE ?= build/flow/closure/4_final
pinega_hec_KIT ?= $(FLOW_HOME)/platforms/ihp-sg13g2
pinega_hec_SIGNOFF_RUN ?= build/signoff/pinega_hec

pinega_hec_eco_SOURCE ?= build/eco/4_final
pinega_hec_eco_KIT ?= build/kit_update
pinega_hec_eco_SIGNOFF_RUN ?= build/signoff/pinega_hec_eco

pinega_hec_compact_SOURCE ?= build/compact/eco/4_final
pinega_hec_compact_KIT ?= build/kit_update
pinega_hec_compact_SIGNOFF_RUN ?= build/signoff/pinega_hec_compact

view_inputs = $($(1)_SOURCE).odb $($(1)_SOURCE).v $($(1)_SOURCE).gds $($(1)_KIT)/rcx_patterns.rules \
	$($(1)_KIT)/lef/sg13g2_tech.lef $(VIEW_CORNERS:%=$($(1)_KIT)/lib/sg13g2_stdcell_%.lib)

# the variables every view script reads
view_environment = VIEW_NAME=$(1) VIEW_TOP=$(VIEW_TOP) VIEW_DIR=$(VIEWS)/$(1) VIEW_DB=$($(1)_SOURCE).odb \
	VIEW_LIB_DIR=$($(1)_KIT)/lib VIEW_RULES=$($(1)_KIT)/rcx_patterns.rules \
	VIEW_SRAM_DIR=$(VIEW_SRAM_DIR) VIEW_MACROS="$(VIEW_MACROS)" VIEW_THREADS=$(VIEW_THREADS)

.PHONY: views views-check $(VIEW_DESIGNS:%=views-%) $(VIEW_DESIGNS:%=views-check-%) $(VIEW_DESIGNS:%=views-wrapper-%)

views: $(VIEW_DESIGNS:%=views-%)

views-check: $(VIEW_DESIGNS:%=views-check-%)

# One session for each design, mode and corner: a timing model and its
# check, and the check of the mode's SDC against the sign-off run.
define view_sessions
.PHONY: views-model-$(1)-$(2)-$(3) views-flat-$(1)-$(2)-$(3) views-block-$(1)-$(2)-$(3)
.PHONY: views-compare-$(1)-$(2)-$(3) views-sdc-$(1)-$(2)-$(3)

views-model-$(1)-$(2)-$(3):
	@$(call view_environment,$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
		$(OPENROAD) -no_init -no_splash -exit scripts/write_views.tcl \
		> $(VIEWS)/$(1)/model_$(2)_$(3).log 2>&1 || { tail -20 $(VIEWS)/$(1)/model_$(2)_$(3).log; exit 1; }

views-flat-$(1)-$(2)-$(3) views-block-$(1)-$(2)-$(3): views-%-$(1)-$(2)-$(3): views-wrapper-$(1)
	@$(call view_environment,$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
		CHECK_SIDE=$$(subst block,model,$$*) CHECK_WRAPPER=$(VIEWS)/$(1)/check/wrapper.v \
		CHECK_REPORT=$(VIEWS)/$(1)/check/$$*_$(2)_$(3).txt \
		$(STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/check_timing_model.tcl \
		> $(VIEWS)/$(1)/check/$$*_$(2)_$(3).log 2>&1 || { tail -5 $(VIEWS)/$(1)/check/$$*_$(2)_$(3).log; exit 1; }

views-compare-$(1)-$(2)-$(3): views-flat-$(1)-$(2)-$(3) views-block-$(1)-$(2)-$(3)
	@$(PYTHON) scripts/check_timing_model.py compare $(VIEWS)/$(1)/check/flat_$(2)_$(3).txt \
		$(VIEWS)/$(1)/check/block_$(2)_$(3).txt $(VIEWS)/$(1)/check/model_$(2)_$(3).json \
		> $(VIEWS)/$(1)/check/model_$(2)_$(3).log 2>&1; \
		status=$$$$?; grep -v '^MODEL NOTE' $(VIEWS)/$(1)/check/model_$(2)_$(3).log; exit $$$$status

views-sdc-$(1)-$(2)-$(3): views-wrapper-$(1)
	@$(call view_environment,$(1)) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
		CHECK_SPEF=$(VIEWS)/$(1)/signoff/parasitics/$(3).spef CHECK_REPORT=$(VIEWS)/$(1)/check/sdc_$(2)_$(3).txt \
		$(STA) -no_init -no_splash -threads $(VIEW_THREADS) -exit scripts/check_views_sdc.tcl \
		> $(VIEWS)/$(1)/check/sdc_$(2)_$(3).log 2>&1 || { tail -5 $(VIEWS)/$(1)/check/sdc_$(2)_$(3).log; exit 1; }
	@$(PYTHON) scripts/check_views_sdc.py compare $(VIEWS)/$(1)/check/sdc_$(2)_$(3).txt \
		$(VIEWS)/$(1)/signoff/report.json $(VIEWS)/$(1)/check/sdc_$(2)_$(3).json
endef

# the model's wrapper, with the netlist's ports
$(VIEW_DESIGNS:%=views-wrapper-%): views-wrapper-%:
	@mkdir -p $(VIEWS)/$*/check
	@$(PYTHON) scripts/check_timing_model.py wrapper $(VIEWS)/$*/$*.v $(VIEWS)/$*/check/wrapper.v

# the hand-off SPEF of a corner against the sign-off extraction
define view_corners
.PHONY: views-spef-$(1)-$(2)
views-spef-$(1)-$(2):
	@$(PYTHON) scripts/compare_views.py $(VIEWS)/$(1)/$(1)_$(2).spef $(VIEWS)/$(1)/signoff/parasitics/$(2).spef \
		$(patsubst $(2):%,%,$(filter $(2):%,$(VIEW_SCALE)))
endef

.PHONY: $(VIEW_DESIGNS:%=views-abstract-%)
$(VIEW_DESIGNS:%=views-abstract-%): views-abstract-%:
	@$(OPENROAD) -no_init -no_splash -exit -python scripts/check_abstract.py $($*_SOURCE).odb \
		$($*_KIT)/lef/sg13g2_tech.lef $(VIEWS)/$*/$*.lef > $(VIEWS)/$*/abstract_check.log 2>&1; \
		status=$$?; grep 'ABSTRACT' $(VIEWS)/$*/abstract_check.log; exit $$status

define view_modes
.PHONY: views-mode-$(1)-$(2)
views-mode-$(1)-$(2):
	@$(call view_environment,$(1)) VIEW_MODE=$(2) VIEW_CORNERS="$(VIEW_CORNERS)" \
		$(OPENROAD) -no_init -no_splash -exit scripts/write_mode_sdc.tcl \
		> $(VIEWS)/$(1)/sdc_$(2).log 2>&1 || { tail -20 $(VIEWS)/$(1)/sdc_$(2).log; exit 1; }
endef

$(foreach design,$(VIEW_DESIGNS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_modes,$(design),$(mode)))))
$(foreach design,$(VIEW_DESIGNS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corners,$(design),$(corner)))))
$(foreach design,$(VIEW_DESIGNS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(eval $(call view_sessions,$(design),$(mode),$(corner))))))

view_cases = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(1)-$(2)-$(mode)-$(corner)))

# Views are written from the built files as they stand. A missing one stops
# the target, which never starts the flow or the ECO. One extraction serves
# every corner, scaled as sign-off scales it.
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
		case " $(VIEW_CORNERS) " in *" $$corner "*) ;; *) continue;; esac; \
		$(PYTHON) scripts/scale_spef.py $(VIEWS)/$*/nominal.spef $${entry##*:} $(VIEWS)/$*/$*_$$corner.spef || exit 1; \
	done; \
	rm $(VIEWS)/$*/nominal.spef; \
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) $(VIEW_MODES:%=views-mode-$*-%) $(call view_cases,views-model,$*) \
		|| { echo "VIEWS FAIL $*"; exit 1; }; \
	echo "views of $* in $(VIEWS)/$*, $$(( $$(date +%s) - start )) s"
	@$(MAKE) --no-print-directory chains-$* VIEWS=$(VIEWS)

# The sign-off run's report, extraction and timed ends are copied beside the
# views first, and the checks read the copy. A sign-off fault's copy of the
# project leaves out build/signoff, so a check that read the run there could
# not run in it.
view_reference_files = report.json $(VIEW_CORNERS:%=parasitics/%.spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=timing/$(mode)/%/sta.tsv))

# Each check runs, and the target fails if any of them did: the SPEF of each
# corner against the sign-off extraction, the abstract against the routed
# database, each timing model against flat timing, and each mode's SDC
# against the sign-off run's slack.
$(VIEW_DESIGNS:%=views-check-%): views-check-%:
	@start=$$(date +%s); \
	status=0; \
	rm -rf $(VIEWS)/$*/check $(VIEWS)/$*/signoff; \
	mkdir -p $(VIEWS)/$*/signoff; \
	( cd $($*_SIGNOFF_RUN) && cp --parents $(call view_reference_files) $(abspath $(VIEWS)/$*/signoff) ) \
		|| { echo "VIEWS FAIL $*: the sign-off run $($*_SIGNOFF_RUN) lacks a reference file"; exit 1; }; \
	$(MAKE) --no-print-directory -k -j $(VIEW_JOBS) $(VIEW_CORNERS:%=views-spef-$*-%) views-abstract-$* \
		$(call view_cases,views-compare,$*) $(call view_cases,views-sdc,$*) || status=1; \
	{ $(PYTHON) scripts/check_timing_model.py summary $(VIEWS)/$*/check && echo && \
		$(PYTHON) scripts/check_views_sdc.py summary $(VIEWS)/$*/check; } > $(VIEWS)/$*/check/summary.txt || status=1; \
	cat $(VIEWS)/$*/check/summary.txt; \
	echo "checks of $* $$(( $$(date +%s) - start )) s"; \
	exit $$status
