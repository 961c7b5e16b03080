# stuck-at patterns and fault simulation of both designs
ATPG ?= build/atpg
ATPG_THREADS ?= 4
ATPG_SEED ?= 12345
ATPG_DESIGNS := pinega_hec pinega_hec_eco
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

# the small netlist of tests/atpg against its written answers
ATPG_TEST := $(ATPG)/selftest

atpg-selftest: $(ATPG)/bin/atpg
	@rm -rf $(ATPG_TEST) && mkdir -p $(ATPG_TEST)
	@$(ATPG)/bin/atpg --netlist tests/atpg/small.v --liberty $(call ATPG_LIBERTY,$(FLOW_HOME)/platforms/ihp-sg13g2) \
		--macro-liberty $(ATPG_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
		--chains tests/atpg/small_chains.json --solver atpg/solve.py --python $(PYTHON) \
		--threads 2 --out $(ATPG_TEST) > $(ATPG_TEST)/atpg.log 2>&1 || true
	@$(PYTHON) tests/atpg/check_answers.py tests/atpg/answers.txt $(ATPG_TEST)
