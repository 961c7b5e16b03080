# stuck-at patterns and fault simulation of each design
ATPG ?= build/atpg
ATPG_THREADS ?= 4
ATPG_SEED ?= 12345
ATPG_DESIGNS := pinega_hec pinega_hec_eco pinega_hec_compact
ATPG_SOURCES := $(wildcard atpg/*.cpp atpg/*.h)
ATPG_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
ATPG_MACROS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
ATPG_LIBERTY = $(1)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_CHAINS = $(VIEWS)/$(1)/$(1)_chains.json

.PHONY: atpg atpg-selftest $(ATPG_DESIGNS:%=atpg-%)

$(ATPG)/bin/atpg: $(ATPG_SOURCES)
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -pthread -o $@ $(filter %.cpp,$(ATPG_SOURCES))

atpg: $(ATPG_DESIGNS:%=atpg-%)

# A missing input stops the target, which never starts the flow, the ECO or
# the chain description.
$(ATPG_DESIGNS:%=atpg-%): atpg-%: $(ATPG)/bin/atpg
	@for file in $($*_SOURCE).v $($*_SOURCE).def $(call ATPG_LIBERTY,$($*_KIT)) $(call ATPG_CHAINS,$*); do \
		test -f $$file || { echo "ATPG FAIL $*: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(ATPG)/$* && mkdir -p $(ATPG)/$*
	@$(ATPG)/bin/atpg --netlist $($*_SOURCE).v --def $($*_SOURCE).def \
		--liberty $(call ATPG_LIBERTY,$($*_KIT)) \
		$(foreach macro,$(ATPG_MACROS),--macro-liberty $(ATPG_SRAM_LIB)/$(macro)_typ_1p20V_25C.lib) \
		--chains $(call ATPG_CHAINS,$*) --solver atpg/solve.py --python $(PYTHON) \
		--threads $(ATPG_THREADS) --seed $(ATPG_SEED) --out $(ATPG)/$* > $(ATPG)/$*/atpg.log 2>&1 || true
	@grep -v '^\[' $(ATPG)/$*/atpg.log | tail -n 12
	@tail -n 1 $(ATPG)/$*/report.txt | grep -q '^ATPG PASS'

# the small netlists of tests/atpg against their written answers
ATPG_TEST := $(ATPG)/selftest
ATPG_TEST_LIBERTY = $(call ATPG_LIBERTY,$(FLOW_HOME)/platforms/ihp-sg13g2)
ATPG_TEST_SRAM = --macro-liberty $(ATPG_SRAM_LIB)/RM_IHPSG13_$(1)_512x32_c2_bm_bist_typ_1p20V_25C.lib

# Both runs are checked before the target fails, so that one report shows
# every answer that differs.
atpg-selftest: $(ATPG)/bin/atpg
	@rm -rf $(ATPG_TEST) && mkdir -p $(ATPG_TEST)/small $(ATPG_TEST)/readback
	@$(ATPG)/bin/atpg --netlist tests/atpg/small.v --liberty $(ATPG_TEST_LIBERTY) $(call ATPG_TEST_SRAM,1P) \
		--chains tests/atpg/small_chains.json --solver atpg/solve.py --python $(PYTHON) \
		--threads 2 --out $(ATPG_TEST)/small > $(ATPG_TEST)/small/atpg.log 2>&1 || true
	@$(ATPG)/bin/atpg --netlist tests/atpg/readback.v --liberty $(ATPG_TEST_LIBERTY) \
		$(call ATPG_TEST_SRAM,2P) $(call ATPG_TEST_SRAM,1P) \
		--chains tests/atpg/readback_chains.json --solver atpg/solve.py --python $(PYTHON) \
		--threads 2 --out $(ATPG_TEST)/readback > $(ATPG_TEST)/readback/atpg.log 2>&1 || true
	@status=0; \
	$(PYTHON) tests/atpg/check_answers.py tests/atpg/answers.txt $(ATPG_TEST)/small || status=1; \
	$(PYTHON) tests/atpg/check_answers.py tests/atpg/readback_answers.txt $(ATPG_TEST)/readback || status=1; \
	exit $$status
