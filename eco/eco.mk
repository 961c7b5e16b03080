ECO := build/eco
ECO_STAMPS := $(ECO)/stamps
ECO_KIT := $(KIT_UPDATE)
ECO_COMMON := eco/settings.tcl eco/common.tcl eco/extract.tcl flow/settings.tcl flow/common.tcl scripts/scale_spef.py \
	$(CONSTRAINTS)

export ECO_DIR := $(ECO)
export FROZEN_DIR := $(FLOW)
export KIT_DIR := $(ECO_KIT)

.PHONY: eco eco-measure eco-swap eco-repair eco-route eco-final eco-gds eco-report clean-eco

eco: eco-report eco-gds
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
$(eval $(call eco_stamp,gds,scripts/stream_gds.py $(ECO)/4_final.def $(ECO_KIT)/MANIFEST))
$(eval $(call eco_stamp,report,eco/report.tcl $(ECO_COMMON) $(ECO)/4_final.odb $(ECO_KIT)/MANIFEST))

# the frozen design before any change, on both kits' extraction
$(ECO)/reports/0_frozen_updated_timing.rpt: $(ECO_STAMPS)/measure.sum
	$(call eco_run,env MEASURE_RULES=original $(OPENROAD) -no_init -exit eco/measure.tcl,0_frozen_original)
	$(call eco_run,env MEASURE_RULES=updated $(OPENROAD) -no_init -exit eco/measure.tcl,0_frozen_updated)

$(ECO)/1_swap.odb: $(ECO_STAMPS)/swap.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/swap.tcl,1_swap)

$(ECO)/2_repair.odb: $(ECO_STAMPS)/repair.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/repair.tcl,2_repair)

$(ECO)/3_route.odb: $(ECO_STAMPS)/route.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/route.tcl,3_route)

$(ECO)/4_final.odb $(ECO)/4_final.def $(ECO)/4_final.v &: $(ECO_STAMPS)/final.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/final.tcl,4_fill)
	$(call eco_run,$(OPENROAD) -no_init -exit eco/rebase.tcl,4_final)

ECO_STREAM_LEFS := $(ECO_KIT)/lef/sg13g2_tech.lef $(ECO_KIT)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_VIEWS)/lef/%.lef)
ECO_STREAM_GDS := $(ECO_KIT)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_VIEWS)/gds/%.gds)

$(ECO)/4_final.gds: $(ECO_STAMPS)/gds.sum
	$(call eco_run,klayout -zz -rd tech=$(KIT)/sg13g2.lyt -rd map=$(KIT)/sg13g2.map \
		-rd lefs="$(ECO_STREAM_LEFS)" -rd gds="$(ECO_STREAM_GDS)" -rd source=$(ECO)/4_final.def \
		-rd top=pinega_hec -rd out=$@ -rd empty='$(EMPTY_CELLS)' -r scripts/stream_gds.py,5_gds)

$(ECO)/reports/4_final_timing.rpt: $(ECO_STAMPS)/report.sum
	$(call eco_run,$(OPENROAD) -no_init -exit eco/report.tcl,6_report)

clean-eco:
	rm -rf $(ECO)
