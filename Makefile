PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff

FLOW ?= build/flow
STAMPS := $(FLOW)/stamps
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
# the flow reads the functional constraints only; the test modes' files start no flow stage
FLOW_CONSTRAINTS := constraints/func.sdc constraints/clocks.tcl constraints/crossings.tcl constraints/ports.tcl

# a derivative's configuration of the flow's settings (flow/settings.tcl)
FLOW_CONFIG ?=

export RTL_FILES
export FLOW_DIR := $(FLOW)
export FLOW_CONFIG

.PHONY: synth scan floorplan pdn place cts grt route final gds flow ci-flow check-floorplan check-floorplan-settings \
	image compact-checks layout-image compact-images clock-report signoff test-patterns frozen-def frozen-checks \
	eco-checks clean-flow FORCE

synth: $(FLOW)/1_synth.v
scan: $(FLOW)/2_scan.odb
floorplan: $(FLOW)/3_floorplan.odb
pdn: $(FLOW)/4_pdn.odb
place: $(FLOW)/5_place.odb
cts: $(FLOW)/6_cts.odb
grt: $(FLOW)/7_grt.odb
route: $(FLOW)/8_route.odb
final: $(FLOW)/9_final.odb
gds: $(FLOW)/9_final.gds
flow: gds

# A stage reruns only when the content of its inputs changes. Its stamp hashes
# its files, the kit part and its own part of the settings, and is rewritten
# only when that hash changes, so a touched but unchanged file starts nothing.
settings_of = awk -v stage="$(1)" '/^\# /{section = substr($$0, 3)} !section || section == "kit" || section == stage' flow/settings.tcl

define stamp
$(STAMPS)/$(1).sum: $(3) flow/settings.tcl FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(3) $(FLOW_CONFIG) > $$@.new
	@$$(call settings_of,$(2)) | sha256sum >> $$@.new
	@echo "$(4)" | sha256sum >> $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stamp,synth,synthesis,flow/synth.tcl flow/abc.script $(RTL_FILES),$(RTL_FILES)))
$(eval $(call stamp,scan,scan,flow/scan.tcl flow/common.tcl $(FLOW)/1_synth.v))
$(eval $(call stamp,floorplan,floorplan,flow/floorplan.tcl flow/common.tcl $(FLOW)/2_scan.odb))
$(eval $(call stamp,pdn,power grid,flow/pdn.tcl flow/common.tcl $(FLOW)/3_floorplan.odb))
$(eval $(call stamp,place,placement,flow/place.tcl flow/common.tcl $(FLOW_CONSTRAINTS) $(FLOW)/4_pdn.odb))
$(eval $(call stamp,cts,clock tree,flow/cts.tcl flow/common.tcl $(FLOW_CONSTRAINTS) $(FLOW)/5_place.odb))
$(eval $(call stamp,grt,global route,flow/global_route.tcl flow/common.tcl $(FLOW_CONSTRAINTS) $(FLOW)/6_cts.odb))
$(eval $(call stamp,route,detailed route,flow/route.tcl flow/extract.tcl flow/common.tcl $(FLOW_CONSTRAINTS) $(FLOW)/7_grt.odb))
$(eval $(call stamp,final,finishing,flow/final.tcl flow/common.tcl $(FLOW_CONSTRAINTS) $(FLOW)/8_route.odb))
$(eval $(call stamp,gds,finishing,scripts/stream_gds.py $(FLOW)/9_final.def,$(STREAM_KIT)))

define run
	@mkdir -p $(FLOW)/logs $(FLOW)/reports
	@start=$$(date +%s); \
	$(1) > $(FLOW)/logs/$(2).log 2>&1 || { tail -20 $(FLOW)/logs/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW)/reports/stage_times.txt
endef

$(FLOW)/1_synth.v: $(STAMPS)/synth.sum
	$(call run,$(YOSYS) -c flow/synth.tcl,1_synth)

$(FLOW)/2_scan.odb: $(STAMPS)/scan.sum
	$(call run,$(OPENROAD) -no_init -exit flow/scan.tcl,2_scan)

$(FLOW)/3_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run,$(OPENROAD) -no_init -exit flow/floorplan.tcl,3_floorplan)

$(FLOW)/4_pdn.odb: $(STAMPS)/pdn.sum
	$(call run,$(OPENROAD) -no_init -exit flow/pdn.tcl,4_pdn)

$(FLOW)/5_place.odb: $(STAMPS)/place.sum
	$(call run,$(OPENROAD) -no_init -exit flow/place.tcl,5_place)

$(FLOW)/6_cts.odb: $(STAMPS)/cts.sum
	$(call run,$(OPENROAD) -no_init -exit flow/cts.tcl,6_cts)

$(FLOW)/7_grt.odb: $(STAMPS)/grt.sum
	$(call run,$(OPENROAD) -no_init -exit flow/global_route.tcl,7_grt)

$(FLOW)/8_route.odb: $(STAMPS)/route.sum
	$(call run,$(OPENROAD) -no_init -exit flow/route.tcl,8_route)

$(FLOW)/9_final.odb $(FLOW)/9_final.def $(FLOW)/9_final.v &: $(STAMPS)/final.sum
	$(call run,$(OPENROAD) -no_init -exit flow/final.tcl,9_final)

# kit views for the stream
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
# the cells' views come from the kit that the flow used
STREAM_KIT ?= $(KIT)
STREAM_LEFS = $(STREAM_KIT)/lef/sg13g2_tech.lef $(STREAM_KIT)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_VIEWS)/lef/%.lef)
STREAM_GDS = $(STREAM_KIT)/gds/sg13g2_stdcell.gds $(MACROS:%=$(SRAM_VIEWS)/gds/%.gds)
# the SRAM libraries carry empty bit-cell placeholders
EMPTY_CELLS := RM_IHPSG13_[12]P_BITKIT_.*

$(FLOW)/9_final.gds: $(STAMPS)/gds.sum
	$(call run,klayout -zz -rd tech=$(KIT)/sg13g2.lyt -rd map=$(KIT)/sg13g2.map \
		-rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -rd source=$(FLOW)/9_final.def \
		-rd top=pinega_hec -rd out=$@ -rd empty='$(EMPTY_CELLS)' -r scripts/stream_gds.py,10_gds)
	@! grep -m 3 'Invalid via name\|not found' $(FLOW)/logs/10_gds.log || { rm -f $@; exit 1; }

# The compact derivative (release 1.3): the same scripts with its own
# configuration, on the updated kit copy, in a folder of its own. make
# compact-STAGE runs the flow through that stage.
COMPACT ?= build/compact
COMPACT_CONFIG := flow/pinega_hec_compact.tcl
COMPACT_STAGES := synth scan floorplan pdn place cts grt route final gds

.PHONY: $(COMPACT_STAGES:%=compact-%)
$(COMPACT_STAGES:%=compact-%): compact-%: kit-update
	$(MAKE) $* FLOW=$(COMPACT) FLOW_CONFIG=$(COMPACT_CONFIG) STREAM_KIT=$(abspath $(KIT_UPDATE))

# the settings and the layout against scripts/floorplan_targets.toml, or the
# settings alone
check-floorplan:
	FLOW_CONFIG= $(OPENROAD) -no_init -no_splash -exit -python scripts/check_floorplan.py pinega_hec \
		$(FLOW)/3_floorplan.odb $(FLOW)/5_place.odb

check-floorplan-settings:
	FLOW_CONFIG= $(PYTHON) scripts/check_floorplan.py pinega_hec

image:
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/image.tcl

layout-image: $(FLOW)/9_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl

# the derivative's routed layout and the congestion map of its trial global
# route, for doc/floorplan.rst; the map's numbers go beside it as CSV
compact-images:
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(COMPACT) FLOW_CONFIG=$(COMPACT_CONFIG) IMAGE=doc/images/compact_layout.png \
		$(OPENROAD) -no_init -no_splash -exit flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(COMPACT) FLOW_CONFIG=$(COMPACT_CONFIG) IMAGE=$(COMPACT)/reports/congestion.png \
		$(OPENROAD) -gui -no_init -no_splash -exit flow/congestion_image.tcl
	cp $(COMPACT)/reports/congestion.png doc/images/compact_congestion.png

clock-report:
	for corner in slow fast; do \
		CLOCK_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl || exit 1; \
	done

# A whole sign-off run from a clean build of the frozen design, its ECO and
# the compact derivative, then the project's own checks on all three. The
# derivative's flow runs beside the frozen design's, and each sign-off run
# starts once its layout is built. Every part runs, and the target fails if
# any of them did.
SIGNOFF_THREADS ?= 5

signoff:
	rm -rf $(FLOW) $(ECO) $(ECO_KIT) $(COMPACT)
	$(MAKE) kit-update
	status=0; \
	{ $(MAKE) compact-gds compact-eco && $(SIGNOFF) run signoff/pinega_hec_compact.toml -D compact=$(COMPACT) \
		-D kit=$(KIT_UPDATE) -j $(SIGNOFF_THREADS); } > build/signoff_pinega_hec_compact.log 2>&1 & compact=$$!; \
	if $(MAKE) gds frozen-closure; then \
		$(SIGNOFF) run signoff/pinega_hec.toml -D flow=$(FLOW) -j $(SIGNOFF_THREADS) \
			> build/signoff_pinega_hec.log 2>&1 & frozen=$$!; \
		{ $(MAKE) eco && $(SIGNOFF) run signoff/pinega_hec_eco.toml -D flow=$(FLOW) -D eco=$(ECO) \
			-D kit=$(ECO_KIT) -j $(SIGNOFF_THREADS); } > build/signoff_pinega_hec_eco.log 2>&1 || status=1; \
		wait $$frozen || status=1; \
	else \
		status=1; \
	fi; \
	wait $$compact || status=1; \
	tail -n 4 build/signoff_pinega_hec.log build/signoff_pinega_hec_eco.log build/signoff_pinega_hec_compact.log; \
	$(MAKE) -k frozen-checks eco-checks compact-checks || status=1; \
	$(MAKE) antenna-checks || status=1; \
	$(MAKE) views views-check || status=1; \
	$(MAKE) test-patterns || status=1; \
	exit $$status

# Stuck-at patterns of each design, a fixed set of them shifted through each
# routed netlist side by side, every pattern with a parallel load, and faults
# planted in copies of it. Every part runs; the coverage target is judged by
# atpg-%, and the patterns are simulated even when it is missed.
PATTERN_DESIGNS := pinega_hec pinega_hec_eco pinega_hec_compact

test-patterns:
	status=0; \
	$(MAKE) -j 3 -k $(PATTERN_DESIGNS:%=atpg-%) ATPG_THREADS=5 || status=1; \
	$(MAKE) -j 3 -k $(PATTERN_DESIGNS:%=pattern-sim-%) PATTERN_JOBS=5 || status=1; \
	$(MAKE) -j 3 -k $(PATTERN_DESIGNS:%=pattern-load-%) PATTERN_JOBS=5 || status=1; \
	$(MAKE) -j 3 -k $(PATTERN_DESIGNS:%=planted-%) || status=1; \
	exit $$status

# The routed DEF of release 1.4, built from commit a6512e0. The flow's
# scripts and the RTL are unchanged since, so the rebuilt frozen design must
# be the same file.
RELEASE_DEF_SHA256 := bbdea4a0c107bc78f67370c24b030297e1d4a1b272cf8d7224f0980cccb4ca34

frozen-def:
	@test -f $(FLOW)/9_final.def || { echo "DEF FAIL $(FLOW)/9_final.def is missing"; exit 1; }
	@sum=$$(sha256sum $(FLOW)/9_final.def | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_DEF_SHA256)" ]; then \
		echo "DEF PASS $(FLOW)/9_final.def equals release 1.4's routed DEF"; \
	else \
		echo "DEF FAIL $(FLOW)/9_final.def differs from release 1.4's routed DEF (sha256 $$sum)"; exit 1; \
	fi

# own checks of each design; every one runs
frozen-checks:
	status=0; \
	$(MAKE) frozen-def || status=1; \
	$(MAKE) -k check-floorplan latency table-reset core-reset xcheck || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(FROZEN_CLOSURE)/4_final.v CHECKS=$(CHECKS)/frozen || status=1; \
	$(MAKE) table-drivers NETLIST=$(FROZEN_CLOSURE)/4_final.v || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(FROZEN_CLOSURE)/4_final.odb SCAN_OUT=build/scan_shift/frozen_4_final || status=1; \
	exit $$status

eco-checks:
	status=0; \
	$(MAKE) eco-check || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(ECO)/4_final.v || status=1; \
	$(MAKE) table-drivers NETLIST=$(ECO)/4_final.v || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(ECO)/4_final.odb SCAN_LIBERTY=$(ECO_KIT)/lib SCAN_DESIGN=pinega_hec_eco || status=1; \
	exit $$status

# The derivative's own checks. Its RTL is the released one, so latency and
# the table reset simulation, which read RTL signals, run once for all.
compact-checks:
	status=0; \
	$(MAKE) -k check-floorplan-compact kit-check-compact || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(COMPACT_ECO)/4_final.v CHECKS=$(CHECKS)/compact || status=1; \
	$(MAKE) table-drivers NETLIST=$(COMPACT_ECO)/4_final.v FLOW_CONFIG=$(COMPACT_CONFIG) || status=1; \
	$(MAKE) scan-shift SCAN_DB=$(COMPACT_ECO)/4_final.odb SCAN_LIBERTY=$(KIT_UPDATE)/lib \
		SCAN_DESIGN=pinega_hec_compact SCAN_OUT=build/scan_shift/compact_4_final || status=1; \
	exit $$status

ci-flow:
	rm -rf $(FLOW) $(COMPACT)
	$(MAKE) place
	$(MAKE) table-drivers
	$(MAKE) check-floorplan
	$(MAKE) scan-shift
	$(SIGNOFF) run signoff/pinega_hec.toml --early $(FLOW)/5_place.odb
	$(MAKE) compact-place
	$(MAKE) check-floorplan-compact
	$(MAKE) kit-check-compact KIT_CHECK_THROUGH=place

clean-flow:
	rm -rf $(FLOW)

FORCE:

.DELETE_ON_ERROR:

# function checks of the project's own
CHECKS := build/checks

.PHONY: ci config-check model-test model-check-test bench cases xcheck latency table-reset core-reset table-drivers

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/hec_model.py tests/cases/*/

cases:
	$(PYTHON) tests/cases/gen_cases.py

bench:
	$(SIGNOFF) run signoff/pinega_hec.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j 8

# on the RTL, or on the netlist that XCHECK_NETLIST names
XCHECK_NETLIST ?=

xcheck:
	CHECK_NETLIST=$(XCHECK_NETLIST) scripts/icarus_check.sh reset_xcheck_tb tests/reset_xcheck_tb.sv \
		$(CHECKS)$(if $(XCHECK_NETLIST),/$(basename $(notdir $(XCHECK_NETLIST))))

latency:
	scripts/icarus_check.sh latency_tb tests/latency_tb.sv $(CHECKS)

table-reset:
	scripts/icarus_check.sh table_reset_tb tests/table_reset_tb.sv $(CHECKS)

core-reset:
	$(PYTHON) tests/core_reset_images.py $(CHECKS)/core_reset
	scripts/icarus_check.sh core_reset_tb tests/core_reset_tb.sv $(CHECKS) +data=$(CHECKS)/core_reset

NETLIST ?= $(FLOW)/1_synth.v

table-drivers:
	NETLIST=$(NETLIST) sta -no_init -exit scripts/check_table_drivers.tcl > $(NETLIST).tables.log 2>&1 || true
	@grep -v '^$$' $(NETLIST).tables.log | tail -n 6
	@tail -n 1 $(NETLIST).tables.log | grep -q '^TABLES PASS'

# every sign-off configuration read, nothing run
config-check:
	$(SIGNOFF) validate signoff/pinega_hec.toml
	$(SIGNOFF) validate signoff/pinega_hec_eco.toml
	$(SIGNOFF) validate signoff/pinega_hec_compact.toml

# The one-sided model comparison on recorded reports of the frozen design:
# release 1.1's func slow model passes and release 1.0's must fail.
model-check-test:
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/check_timing_model.py compare tests/views/flat_func_slow.txt tests/views/model_func_slow.txt \
		$(CHECKS)/model_pass.json | tail -n 1
	@if $(PYTHON) scripts/check_timing_model.py compare tests/views/flat_func_slow.txt tests/views/release10_func_slow.txt \
		$(CHECKS)/model_fail.json > $(CHECKS)/model_fail.log 2>&1; then \
		echo "MODEL TEST FAIL release 1.0's model passed the one-sided check"; exit 1; \
	fi
	@grep '^MODEL FAIL' $(CHECKS)/model_fail.log || { echo "MODEL TEST FAIL no verdict on release 1.0's model"; exit 1; }
	@echo "MODEL TEST PASS release 1.1's model passes and release 1.0's fails"

ci: config-check check-floorplan-settings check-floorplan-settings-compact model-test bench xcheck latency table-reset core-reset atpg-selftest model-check-test ci-flow

include scripts/scan_shift.mk
include eco/kit.mk
include eco/eco.mk
include eco/checks.mk
include eco/closure.mk
include scripts/views.mk
include atpg/atpg.mk
include scripts/checks.mk
include scripts/antenna.mk
