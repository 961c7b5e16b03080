# scan shift through every chain, read from the chain description of SCAN_DB
# (written into the run folder), or from SCAN_CHAINS if that is given
SCAN_DB ?= $(FLOW)/5_place.odb
SCAN_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SCAN_DESIGN ?= pinega_hec
SCAN_CHAINS ?=
SCAN_OUT ?= build/scan_shift/$(basename $(notdir $(SCAN_DB)))

SHIFT_DESIGNS := pinega_hec pinega_hec_eco pinega_hec_compact

.PHONY: scan-shift $(SHIFT_DESIGNS:%=chains-%)

scan-shift: $(SCAN_DB)
	OPENROAD=$(OPENROAD) SCAN_DESIGN=$(SCAN_DESIGN) scripts/scan_shift.sh $(SCAN_DB) $(SCAN_LIBERTY) \
		$(SCAN_OUT) $(SCAN_CHAINS)

# Chain descriptions for the views, from each design's routed database and
# its kit's Liberty. views-% empties the folder and then calls these.
$(SHIFT_DESIGNS:%=chains-%): chains-%:
	@test -f $($*_SOURCE).odb || { echo "CHAINS FAIL $*: $($*_SOURCE).odb is missing"; exit 1; }
	@mkdir -p $(VIEWS)/$* build/scan_shift
	$(OPENROAD) -no_init -no_splash -exit -python scripts/write_chains.py $($*_SOURCE).odb $($*_KIT)/lib $* \
		$(VIEWS)/$*/$*_chains.json > build/scan_shift/chains_$*.log 2>&1 \
		|| { grep FAIL build/scan_shift/chains_$*.log | head -20; exit 1; }
	@tail -n 1 build/scan_shift/chains_$*.log

# Gate simulation of each design's stuck-at patterns on its routed netlist,
# and faults planted in copies of it that the patterns must catch. The fixed
# set is the flush, up to PATTERN_READBACK readback patterns spread over the
# macros and PATTERN_OTHERS capture and reset patterns spread over the file.
ATPG ?= build/atpg
PATTERN_OUT ?= build/pattern_sim
PATTERN_READBACK ?= 256
PATTERN_OTHERS ?= 64
PATTERN_JOBS ?= 7
PLANTED_SEED ?= 1
PLANTED_JOBS ?= 4
PLANTED_FAULTS ?=

.PHONY: $(SHIFT_DESIGNS:%=pattern-sim-%) $(SHIFT_DESIGNS:%=pattern-load-%) $(SHIFT_DESIGNS:%=planted-%)

$(SHIFT_DESIGNS:%=pattern-sim-%): pattern-sim-%:
	@test -f $(VIEWS)/$*/$*_chains.json || $(MAKE) chains-$*
	$(PYTHON) scripts/pattern_sim.py $($*_SOURCE).v $(VIEWS)/$*/$*_chains.json $(ATPG)/$*/patterns.txt \
		$(PATTERN_OUT)/$* --readback $(PATTERN_READBACK) --others $(PATTERN_OTHERS) --jobs $(PATTERN_JOBS)

# Every pattern, with the chains loaded and read in parallel. The fixed set
# above has shifted the flush and its patterns through the chains.
$(SHIFT_DESIGNS:%=pattern-load-%): pattern-load-%:
	@test -f $(VIEWS)/$*/$*_chains.json || $(MAKE) chains-$*
	$(PYTHON) scripts/pattern_load.py $($*_SOURCE).v $(VIEWS)/$*/$*_chains.json $(ATPG)/$*/patterns.txt \
		$(PATTERN_OUT)/$*_load --jobs $(PATTERN_JOBS)

$(SHIFT_DESIGNS:%=planted-%): planted-%:
	@test -f $(VIEWS)/$*/$*_chains.json || $(MAKE) chains-$*
	$(PYTHON) scripts/plant_faults.py $($*_SOURCE).v $(VIEWS)/$*/$*_chains.json $(ATPG)/$*/patterns.txt \
		$(ATPG)/$*/faults.txt $(PATTERN_OUT)/$*/planted --seed $(PLANTED_SEED) --jobs $(PLANTED_JOBS) \
		$(if $(PLANTED_FAULTS),--plant $(PLANTED_FAULTS))
