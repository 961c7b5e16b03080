# Antenna check of each finished GDS with the metal and the gates inside the
# macros, which sign-off's antenna check does not see. The kit's antenna deck
# is made stricter at build time: a driver's or a diode's diffusion protects
# a gate only on the layers from which the metal joins it, so a driver that
# only a higher metal joins does not count below that metal. The deck is
# written into the build folder from the installed kit and never kept here.
.PHONY: antenna-checks antenna-check $(PATTERN_DESIGNS:%=antenna-%)

ANTENNA := build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(ANTENNA)/strict.drc

# Each substitution must take exactly once, or the deck would be the kit's.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECKS)/antenna.drc scripts/antenna.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
		-e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $< > $@.new
	@for text in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
			"script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
		n=$$(grep -cF "$$text" $@.new); \
		[ "$$n" = 1 ] || { echo "ANTENNA FAIL deck: '$$text' found $$n times in the stricter deck, not once"; \
			rm -f $@.new; exit 1; }; \
	done
	@mv $@.new $@

antenna-checks:
	status=0; \
	$(MAKE) -j 3 -k $(PATTERN_DESIGNS:%=antenna-%) || status=1; \
	exit $$status

antenna-pinega_hec:
	$(MAKE) antenna-check ANTENNA_NAME=pinega_hec ANTENNA_GDS=$(FROZEN_CLOSURE)/4_final.gds
antenna-pinega_hec_eco:
	$(MAKE) antenna-check ANTENNA_NAME=pinega_hec_eco ANTENNA_GDS=$(ECO)/4_final.gds
antenna-pinega_hec_compact:
	$(MAKE) antenna-check ANTENNA_NAME=pinega_hec_compact ANTENNA_GDS=$(COMPACT_ECO)/4_final.gds

# one GDS: ANTENNA_NAME names its report, ANTENNA_GDS is the layout
antenna-check: $(ANTENNA_DECK)
	@test -f "$(ANTENNA_GDS)" || { echo "ANTENNA FAIL $(ANTENNA_NAME): $(ANTENNA_GDS) is missing"; exit 1; }
	@mkdir -p $(ANTENNA)/$(ANTENNA_NAME)
	@rm -f $(ANTENNA)/$(ANTENNA_NAME)/antenna.lyrdb
	@echo "klayout: stricter antenna deck on $(ANTENNA_GDS)"
	@klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=pinega_hec \
		-rd report=$(abspath $(ANTENNA)/$(ANTENNA_NAME)/antenna.lyrdb) -rd threads=$(ANTENNA_THREADS) \
		> $(ANTENNA)/$(ANTENNA_NAME)/antenna.log 2>&1 || { tail -5 $(ANTENNA)/$(ANTENNA_NAME)/antenna.log; \
		echo "ANTENNA FAIL $(ANTENNA_NAME): the deck stopped"; exit 1; }
	@$(PYTHON) scripts/check_antenna.py $(ANTENNA_NAME) $(ANTENNA)/$(ANTENNA_NAME)/antenna.lyrdb \
		$(ANTENNA)/$(ANTENNA_NAME)/antenna.log > $(ANTENNA)/$(ANTENNA_NAME)/summary.txt; \
	status=$$?; cat $(ANTENNA)/$(ANTENNA_NAME)/summary.txt; exit $$status
