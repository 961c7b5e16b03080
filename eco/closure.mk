# Closure ECO on a design's routed database. The kit update's repair, route
# and finishing scripts run on the flow's final database, timed as sign-off
# times it: three corners, each with the extraction scaled, and the modes
# func, shift and capture. The frozen design is closed on the installed kit,
# the compact derivative on the updated kit copy.
FROZEN_CLOSURE := $(FLOW)/closure
COMPACT_ECO := $(COMPACT)/eco

# The flow's repairs read unscaled parasitics, and a net that the repair
# splits is only estimated until it is routed. Electrical repair therefore
# aims 30% below each slew limit (specification, Closure ECO).
CLOSURE_SLEW_MARGIN := 30

.PHONY: frozen-closure compact-eco compact-eco-repair compact-eco-final

# same scheme as the flow's stamps: content, not dates
define closure_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# closure folder, environment, command, step name
define closure_run
	@mkdir -p $(1)/logs $(1)/reports
	@start=$$(date +%s); \
	$(2) $(3) > $(1)/logs/$(4).log 2>&1 || { tail -20 $(1)/logs/$(4).log; exit 1; }; \
	echo "$(4) $$(( $$(date +%s) - start )) s" | tee -a $(1)/reports/stage_times.txt
endef

# repair_timing keeps one mode's constraints at a time, so each mode has a
# session of its own, on the database of the one before
closure_repair = env ECO_REPAIR_MODE=$(1) ECO_START=1_start ECO_START_SPEF=0_start \
	$(OPENROAD) -no_init -exit eco/repair.tcl

# name, flow folder, closure folder, kit folder, flow configuration, stream
# LEFs, stream GDS, kit manifest, more of the environment
define closure_rules
$(1)_environment := ECO_DIR=$(3) FROZEN_DIR=$(2) KIT_DIR=$(4) FLOW_DIR=$(2) FLOW_CONFIG=$(5) \
	ECO_SLEW_MARGIN=$(CLOSURE_SLEW_MARGIN) $(9)
$(1)_common := $(ECO_COMMON) $(5) $(8) eco/closure.mk

$(3)/stamps/start.sum: eco/measure.tcl $$($(1)_common) $(2)/9_final.odb FORCE
	$$(closure_stamp)
$(3)/stamps/repair.sum: eco/repair.tcl $$($(1)_common) $(3)/1_start.odb FORCE
	$$(closure_stamp)
$(3)/stamps/route.sum: eco/route.tcl $$($(1)_common) $(3)/2_repair.odb FORCE
	$$(closure_stamp)
$(3)/stamps/final.sum: eco/final.tcl eco/rebase.tcl $$($(1)_common) $(3)/3_route.odb FORCE
	$$(closure_stamp)
$(3)/stamps/gds.sum: scripts/stream_gds.py eco/closure.mk $(3)/4_final.def $(8) FORCE
	$$(closure_stamp)
$(3)/stamps/report.sum: eco/report.tcl $$($(1)_common) $(3)/4_final.odb FORCE
	$$(closure_stamp)

# the routed database as the flow left it, and its timing at sign-off's corners
$(3)/1_start.odb: $(3)/stamps/start.sum
	@mkdir -p $(3)
	cp $(2)/9_final.odb $$@
	$$(call closure_run,$(3),$$($(1)_environment),env MEASURE_RULES=updated MEASURE_LIBRARIES=updated \
		MEASURE_NAME=0_start $(OPENROAD) -no_init -exit eco/measure.tcl,0_start)

$(3)/2_repair.odb: $(3)/stamps/repair.sum
	$$(call closure_run,$(3),$$($(1)_environment),$$(call closure_repair,func),2_repair_func)
	$$(call closure_run,$(3),$$($(1)_environment),$$(call closure_repair,shift),2_repair_shift)
	$$(call closure_run,$(3),$$($(1)_environment),$$(call closure_repair,capture),2_repair_capture)

$(3)/3_route.odb: $(3)/stamps/route.sum
	$$(call closure_run,$(3),$$($(1)_environment),$(OPENROAD) -no_init -exit eco/route.tcl,3_route)

$(3)/4_final.odb $(3)/4_final.def $(3)/4_final.v &: $(3)/stamps/final.sum
	$$(call closure_run,$(3),$$($(1)_environment),$(OPENROAD) -no_init -exit eco/final.tcl,4_fill)
	$$(call closure_run,$(3),$$($(1)_environment),$(OPENROAD) -no_init -exit eco/rebase.tcl,4_final)

$(3)/4_final.gds: $(3)/stamps/gds.sum
	$$(call closure_run,$(3),,klayout -zz -rd tech=$(KIT)/sg13g2.lyt -rd map=$(KIT)/sg13g2.map \
		-rd lefs="$(6)" -rd gds="$(7)" -rd source=$(3)/4_final.def \
		-rd top=pinega_hec -rd out=$$@ -rd empty='$(EMPTY_CELLS)' -r scripts/stream_gds.py,5_gds)
	@! grep -m 3 'Invalid via name\|not found' $(3)/logs/5_gds.log || { rm -f $$@; exit 1; }

$(3)/reports/4_final_timing.rpt: $(3)/stamps/report.sum
	$$(call closure_run,$(3),$$($(1)_environment),$(OPENROAD) -no_init -exit eco/report.tcl,6_report)

$(1): $(3)/reports/4_final_timing.rpt $(3)/4_final.gds
endef

FROZEN_STREAM_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_VIEWS)/lef/%.lef)
FROZEN_STREAM_GDS := $(KIT)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_VIEWS)/gds/%.gds)

$(eval $(call closure_rules,frozen-closure,$(FLOW),$(FROZEN_CLOSURE),$(KIT),,$(FROZEN_STREAM_LEFS),\
	$(FROZEN_STREAM_GDS),,ECO_KEEP_PORT_NETS=1))
$(eval $(call closure_rules,compact-eco,$(COMPACT),$(COMPACT_ECO),$(KIT_UPDATE),$(COMPACT_CONFIG),\
	$(ECO_STREAM_LEFS),$(ECO_STREAM_GDS),$(KIT_UPDATE)/MANIFEST))

compact-eco-repair: $(COMPACT_ECO)/2_repair.odb
compact-eco-final: $(COMPACT_ECO)/4_final.odb
