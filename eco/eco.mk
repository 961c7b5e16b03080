ECO := build/eco
ECO_STAMPS := $(ECO)/stamps
ECO_KIT := $(KIT_UPDATE)
ECO_COMMON := eco/settings.tcl eco/common.tcl eco/extract.tcl flow/settings.tcl flow/common.tcl scripts/scale_spef.py \
	$(CONSTRAINTS)

export ECO_DIR := $(ECO)
export FROZEN_DIR := $(FLOW)
export KIT_DIR := $(ECO_KIT)

.PHONY: eco eco-measure eco-swap eco-repair eco-route eco-final eco-gds eco-report clean-eco

eco: eco-report eco-gds $(ECO)/1_synth.v
eco-measure: $(ECO)/reports/0_frozen_updated_timing.rpt
eco-swap: $(ECO)/1_swap.odb
eco-repair: $(ECO)/2_repair.odb
eco-route: $(ECO)/3_route.odb
eco-final: $(ECO)/4_final.odb
eco-gds: $(ECO)/4_final.gds
eco-report: $(ECO)/reports/4_final_timing.rpt

# same scheme as the flow's stamps: content, not dates
define eco_stamp
$(ECO_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define eco_run
	@mkdir -p $(ECO)/logs $(ECO)/reports
	@start=$$(date +%s); \
	$(1) > $(ECO)/logs/$(2).log 2>&1 || { tail -20 $(ECO)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/reports/stage_times.txt
endef

$(eval $(call eco_stamp,measure,eco/measure.tcl $(ECO_COMMON) $(FLOW)/9_final.odb $(ECO_KIT)/MANIFEST))
$(eval $(call eco_stamp,swap,eco/swap.tcl $(ECO_COMMON) $(FLOW)/9_final.odb))
$(eval $(call eco_stamp,repair,eco/repair.tcl $(ECO_COMMON) $(ECO)/1_swap.odb $(ECO)/reports/0_frozen_updated_timing.rpt \
	$(ECO_KIT)/MANIFEST))
$(eval $(call eco_stamp,route,eco/route.tcl $(ECO_COMMON) $(ECO)/2_repair.odb))
$(eval $(call eco_stamp,final,eco/final.tcl eco/rebase.tcl $(ECO_COMMON) $(ECO)/3_route.odb $(ECO_KIT)/MANIFEST))
$(eval $(call eco_stamp,gds,scripts/stream_gds.py eco/eco.mk $(ECO)/4_final.def $(ECO_KIT)/MANIFEST))
$(eval $(call eco_stamp,report,eco/report.tcl $(ECO_COMMON) $(ECO)/4_final.odb $(ECO_KIT)/MANIFEST))

# the frozen design before any change, on both kits' extraction
$(ECO)/reports/0_frozen_updated_timing.rpt: $(ECO_STAMPS)/measure.sum
	$(call eco_run,env MEASURE_RULES=original $(OPENROAD) -no_init -exit eco/measure.tcl,0_frozen_original)
	$(call eco_run,env MEASURE_RULES=updated $(OPENROAD) -no_init -exit eco/measure.tcl,0_frozen_updated)

$(ECO)/1_swap.odb: $(ECO_STAMPS)/swap.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/swap.tcl,1_swap)

# The synthesized netlist in the updated kit's cells, for the equivalence
# check: each withdrawn cell becomes its swap stage replacement, which has
# the same function and pin names.
$(ECO)/1_synth.v: $(FLOW)/1_synth.v eco/eco.mk
	@mkdir -p $(ECO)
	sed -E 's/\<sg13g2_(buf_1|dlygate4sd[123]_1)\>/sg13g2_buf_2/g; s/\<sg13g2_inv_1\>/sg13g2_inv_2/g' $< > $@
	! grep -Eq '\<sg13g2_(buf_1|inv_1|dlygate4sd[123]_1)\>' $@

$(ECO)/2_repair.odb: $(ECO_STAMPS)/repair.sum
	$(call eco_run,env ECO_REPAIR_MODE=func $(OPENROAD) -no_init -exit eco/repair.tcl,2_repair_func)
	$(call eco_run,env ECO_REPAIR_MODE=shift $(OPENROAD) -no_init -exit eco/repair.tcl,2_repair_shift)
	$(call eco_run,env ECO_REPAIR_MODE=capture $(OPENROAD) -no_init -exit eco/repair.tcl,2_repair_capture)

$(ECO)/3_route.odb: $(ECO_STAMPS)/route.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/route.tcl,3_route)

$(ECO)/4_final.odb $(ECO)/4_final.def $(ECO)/4_final.v &: $(ECO_STAMPS)/final.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/final.tcl,4_fill)
	$(call eco_run,$(OPENROAD) -no_init -exit eco/rebase.tcl,4_final)

# KLayout takes a relative LEF path from the DEF's folder and drops the vias
# it can't find with a warning only, so the paths are absolute and the
# warning stops the stage.
ECO_STREAM_LEFS := $(abspath $(ECO_KIT)/lef/sg13g2_tech.lef $(ECO_KIT)/lef/sg13g2_stdcell.lef) \
	$(MACROS:%=$(SRAM_VIEWS)/lef/%.lef)
ECO_STREAM_GDS := $(abspath $(ECO_KIT)/gds/sg13g2_stdcell.gds) $(MACROS:%=$(SRAM_VIEWS)/gds/%.gds)

$(ECO)/4_final.gds: $(ECO_STAMPS)/gds.sum
	$(call eco_run,klayout -zz -rd tech=$(KIT)/sg13g2.lyt -rd map=$(KIT)/sg13g2.map \
		-rd lefs="$(ECO_STREAM_LEFS)" -rd gds="$(ECO_STREAM_GDS)" -rd source=$(ECO)/4_final.def \
		-rd top=pinega_hec -rd out=$@ -rd empty='$(EMPTY_CELLS)' -r scripts/stream_gds.py,5_gds)
	@! grep -m 3 'Invalid via name\|not found' $(ECO)/logs/5_gds.log || { rm -f $@; exit 1; }

$(ECO)/reports/4_final_timing.rpt: $(ECO_STAMPS)/report.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/report.tcl,6_report)

clean-eco:
	rm -rf $(ECO)
