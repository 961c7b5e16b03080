# late kit release, applied to a copy of the installed kit
KIT_UPDATE := build/kit_update
KIT_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CELLS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
KIT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
KIT_SOURCES := eco/kit_update.py \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_PLATFORM)/lib/sg13g2_stdcell_$(corner).lib) \
	$(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(KIT_PLATFORM)/cdl/sg13g2_stdcell.cdl \
	$(KIT_CELLS)/spice/sg13g2_stdcell.spice \
	$(KIT_PLATFORM)/rcx_patterns.rules $(KIT_PLATFORM)/IHP_rcx_patterns.rules $(KIT_PLATFORM)/setRC.tcl

.PHONY: kit-update

kit-update: $(KIT_UPDATE)/MANIFEST

# The script clears only its own outputs, so this stamp survives a rebuild.
$(KIT_UPDATE)/sources.sum: $(KIT_SOURCES) FORCE
	@mkdir -p $(KIT_UPDATE)
	@sha256sum $(KIT_SOURCES) > $@.new
	@echo "$(KIT_PLATFORM) $(KIT_CELLS)" | sha256sum >> $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(KIT_UPDATE)/MANIFEST: $(KIT_UPDATE)/sources.sum
	$(KIT_PYTHON) eco/kit_update.py --platform $(KIT_PLATFORM) --cells $(KIT_CELLS) --out $(KIT_UPDATE)
