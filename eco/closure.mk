# Closure ECO of the compact derivative on its routed database. The kit
# update's repair, route and finishing scripts run on the derivative's final
# database, timed as sign-off times it: three corners, each with the updated
# rules' extraction scaled, and the modes func, shift and capture.
COMPACT_ECO := $(COMPACT)/eco
COMPACT_ECO_STAMPS := $(COMPACT_ECO)/stamps
COMPACT_ECO_COMMON := $(ECO_COMMON) $(COMPACT_CONFIG) $(KIT_UPDATE)/MANIFEST eco/closure.mk
# The flow's repairs read unscaled parasitics, and a net that the repair
# splits is only estimated until it is routed. Electrical repair therefore
# aims 30% below each slew limit (doc/floorplan.rst, the compact derivative).
COMPACT_ECO_SLEW_MARGIN := 30
compact_eco_environment = ECO_DIR=$(COMPACT_ECO) FROZEN_DIR=$(COMPACT) KIT_DIR=$(KIT_UPDATE) \
	FLOW_DIR=$(COMPACT) FLOW_CONFIG=$(COMPACT_CONFIG) ECO_SLEW_MARGIN=$(COMPACT_ECO_SLEW_MARGIN)

.PHONY: compact-eco compact-eco-repair compact-eco-final

compact-eco: $(COMPACT_ECO)/reports/4_final_timing.rpt $(COMPACT_ECO)/4_final.gds
compact-eco-repair: $(COMPACT_ECO)/2_repair.odb
compact-eco-final: $(COMPACT_ECO)/4_final.odb

define compact_eco_stamp
$(COMPACT_ECO_STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $(COMPACT_ECO_STAMPS)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define compact_eco_run
	@mkdir -p $(COMPACT_ECO)/logs $(COMPACT_ECO)/reports
	@start=$$(date +%s); \
	$(compact_eco_environment) $(1) > $(COMPACT_ECO)/logs/$(2).log 2>&1 \
		|| { tail -20 $(COMPACT_ECO)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(COMPACT_ECO)/reports/stage_times.txt
endef

$(eval $(call compact_eco_stamp,start,eco/measure.tcl $(COMPACT_ECO_COMMON) $(COMPACT)/9_final.odb))
$(eval $(call compact_eco_stamp,repair,eco/repair.tcl $(COMPACT_ECO_COMMON) $(COMPACT_ECO)/1_start.odb))
$(eval $(call compact_eco_stamp,route,eco/route.tcl $(COMPACT_ECO_COMMON) $(COMPACT_ECO)/2_repair.odb))
$(eval $(call compact_eco_stamp,final,eco/final.tcl eco/rebase.tcl $(COMPACT_ECO_COMMON) $(COMPACT_ECO)/3_route.odb))
$(eval $(call compact_eco_stamp,gds,scripts/stream_gds.py eco/closure.mk $(COMPACT_ECO)/4_final.def $(KIT_UPDATE)/MANIFEST))
$(eval $(call compact_eco_stamp,report,eco/report.tcl $(COMPACT_ECO_COMMON) $(COMPACT_ECO)/4_final.odb))

# the routed database as the flow left it, and its timing at sign-off's corners
$(COMPACT_ECO)/1_start.odb: $(COMPACT_ECO_STAMPS)/start.sum
	@mkdir -p $(COMPACT_ECO)
	cp $(COMPACT)/9_final.odb $@
	$(call compact_eco_run,env MEASURE_RULES=updated MEASURE_LIBRARIES=updated MEASURE_NAME=0_start \
		$(OPENROAD) -no_init -exit eco/measure.tcl,0_start)

# repair_timing keeps one mode's constraints at a time, so each mode has a
# session of its own, on the database of the one before
compact_eco_repair = env ECO_REPAIR_MODE=$(1) ECO_START=1_start ECO_START_SPEF=0_start \
	$(OPENROAD) -no_init -exit eco/repair.tcl

$(COMPACT_ECO)/2_repair.odb: $(COMPACT_ECO_STAMPS)/repair.sum
	$(call compact_eco_run,$(call compact_eco_repair,func),2_repair_func)
	$(call compact_eco_run,$(call compact_eco_repair,shift),2_repair_shift)
	$(call compact_eco_run,$(call compact_eco_repair,capture),2_repair_capture)

$(COMPACT_ECO)/3_route.odb: $(COMPACT_ECO_STAMPS)/route.sum
	$(call compact_eco_run,$(OPENROAD) -no_init -exit eco/route.tcl,3_route)

$(COMPACT_ECO)/4_final.odb $(COMPACT_ECO)/4_final.def $(COMPACT_ECO)/4_final.v &: $(COMPACT_ECO_STAMPS)/final.sum
	$(call compact_eco_run,$(OPENROAD) -no_init -exit eco/final.tcl,4_fill)
	$(call compact_eco_run,$(OPENROAD) -no_init -exit eco/rebase.tcl,4_final)

$(COMPACT_ECO)/4_final.gds: $(COMPACT_ECO_STAMPS)/gds.sum
	$(call compact_eco_run,klayout -zz -rd tech=$(KIT)/sg13g2.lyt -rd map=$(KIT)/sg13g2.map \
		-rd lefs="$(ECO_STREAM_LEFS)" -rd gds="$(ECO_STREAM_GDS)" -rd source=$(COMPACT_ECO)/4_final.def \
		-rd top=pinega_hec -rd out=$@ -rd empty='$(EMPTY_CELLS)' -r scripts/stream_gds.py,5_gds)
	@! grep -m 3 'Invalid via name\|not found' $(COMPACT_ECO)/logs/5_gds.log || { rm -f $@; exit 1; }

$(COMPACT_ECO)/reports/4_final_timing.rpt: $(COMPACT_ECO_STAMPS)/report.sum
	$(call compact_eco_run,$(OPENROAD) -no_init -exit eco/report.tcl,6_report)
