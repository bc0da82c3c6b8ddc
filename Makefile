# threads of each level's OpenROAD stages, pinned since the placer's and router's results depend on
# the count; the two levels' counts fill the machine's 15 cores when both run side by side. A
# stage's own count, LEVEL_STAGE_CORES, comes before its level's.
NUM_CORES ?= 8
sbf_antenna_CORES ?= 8
sbf_top_CORES ?= 7
# the top's detailed route runs beside the partition's ECO, and the top's ECO after the partition's
# sign-off (SIGNOFF_PARTITION_JOBS), so that the ECO takes the machine but for the simulations and
# proofs
sbf_top_route_CORES ?= 7
sbf_top_eco_route_CORES ?= 12
sbf_top_eco_fix_CORES ?= 12
SIGNOFF_JOBS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD = openroad -exit -no_splash -threads $(NUM_CORES)
YOSYS = yosys
KLAYOUT = klayout
STAGE = sh flow/lib/stage.sh

BLOCKS = sbf_antenna sbf_top

# the files that a script sources (the flow library and the level's own), followed through nested
# source lines, which its stage hashes too
direct_sources = $(shell sed -n 's|^source \(flow/[a-z_]*/[a-z_]*\.tcl\)$$|\1|p' $(1))
sources = $(sort $(foreach file,$(call direct_sources,$(1)),$(file) $(call sources,$(file))))

sbf_antenna_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/antenna/*.sv))
sbf_antenna_BLACKBOXES =
# the flow times the functional mode, and sign-off every mode
sbf_antenna_CONSTRAINTS = constraints/sbf_antenna/func.sdc

# the partition enters the top as a black box, so its ports come from its RTL
sbf_top_RTL ?= $(sbf_antenna_RTL) $(sort $(wildcard rtl/top/*.sv))
sbf_top_BLACKBOXES = sbf_antenna
sbf_top_CONSTRAINTS = constraints/sbf_top/func.sdc

# views of the partition that the top reads
VIEWS = build/sbf_antenna/views
VIEW_CORNERS = slow typical fast
VIEW_FILES = $(VIEWS)/sbf_antenna.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/sbf_antenna_$(corner).lib)
# the partition at its clock-tree stage, which the top's stages read up to its detailed route, so
# that the top is built beside the partition's routing
CLOCK_VIEWS = build/sbf_antenna/views_clock
CLOCK_VIEW_FILES = $(CLOCK_VIEWS)/sbf_antenna.lef $(foreach corner,$(VIEW_CORNERS),$(CLOCK_VIEWS)/sbf_antenna_$(corner).lib)

.PHONY: all help ci-place check-floorplan check-floorplan-fault clock-views-sbf_antenna \
	grt-sbf_antenna route-sbf_antenna route-views-sbf_antenna extract-sbf_antenna eco-route-sbf_antenna final-sbf_antenna gds-sbf_antenna views-sbf_antenna \
	image-final-sbf_antenna \
	$(foreach block,$(BLOCKS),synth-$(block) floorplan-$(block) pdn-$(block) place-$(block) \
	image-$(block) clock-$(block) eco-$(block) clean-$(block))

all: place-sbf_top

help:
	@echo "stages per block: synth floorplan pdn place image clock eco, e.g. make place-sbf_antenna"
	@echo "partition views for the top: make clock-views-sbf_antenna from the tree, views-sbf_antenna from the routed partition"
	@echo "partition to GDS: make grt-sbf_antenna route-sbf_antenna route-views-sbf_antenna extract-sbf_antenna eco-route-sbf_antenna final-sbf_antenna gds-sbf_antenna"
	@echo "top to GDS with its own views: make gds-sbf_top release-sbf_top"
	@echo "checks: make check-floorplan check-floorplan-fault, or make ci-place for both"
	@echo "CI: make ci, which runs ci-model ci-rtl ci-place ci-early"

# abstract and Liberty views of a block, one corner a session: $(1) block, $(2) folder, $(3) database,
# $(4) extracted parasitics or empty for estimates, $(5) stage name, $(6) extra inputs, $(7) extra
# environment
define block_views
	@$(STAGE) $(5)-lef-$(1) $(2)/$(1).lef build/$(1)/logs/$(5)_lef.log -- \
		flow/lib/abstract.tcl flow/$(1)/setup.tcl $(call sources,flow/lib/abstract.tcl) $(3) -- \
		env BLOCK=$(1) IN=$(3) OUT=$(2)/$(1).lef VIEW=lef $(OPENROAD) flow/lib/abstract.tcl
	@$(foreach corner,$(VIEW_CORNERS),\
		$(STAGE) $(5)-$(corner)-$(1) $(2)/$(1)_$(corner).lib build/$(1)/logs/$(5)_$(corner).log -- \
			flow/lib/abstract.tcl flow/$(1)/setup.tcl $(call sources,flow/lib/abstract.tcl) \
			$(3) $(4) constraints/$(1)/func.sdc $(6) -- \
			env BLOCK=$(1) IN=$(3) OUT=$(2)/$(1)_$(corner).lib VIEW=$(corner) \
			$(if $(4),SPEF=$(4)) $(7) $(OPENROAD) flow/lib/abstract.tcl &&) true
endef

# $(1) block, $(2) stage, $(3) input database, $(4) output database, $(5) extra inputs,
# $(6) extra environment
define openroad_stage
	@$(STAGE) $(2)-$(1) build/$(1)/$(4) build/$(1)/logs/$(basename $(4)).log -- \
		flow/$(1)/$(2).tcl flow/$(1)/setup.tcl $(call sources,flow/$(1)/$(2).tcl) build/$(1)/$(3) $(5) -- \
		env BLOCK=$(1) IN=build/$(1)/$(3) OUT=build/$(1)/$(4) REPORT_DIR=build/$(1)/reports $(6) \
		openroad -exit -no_splash -threads $(or $($(1)_$(2)_CORES),$($(1)_CORES)) flow/$(1)/$(2).tcl
endef

define block_rules
synth-$(1):
	@$(STAGE) synth-$(1) build/$(1)/1_synth.v build/$(1)/logs/1_synth.log -- \
		flow/synth.tcl $(call sources,flow/synth.tcl) flow/$(1)/setup.tcl $$($(1)_RTL) -- \
		env BLOCK=$(1) OUT=build/$(1)/1_synth.v NUM_CORES=$(NUM_CORES) \
		RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLACKBOXES)" $(YOSYS) -c flow/synth.tcl

floorplan-$(1): synth-$(1)
	$(call openroad_stage,$(1),floorplan,1_synth.v,2_floorplan.odb,$$($(1)_CONSTRAINTS) $$($(1)_VIEWS),$$($(1)_STAGE_ENV))

pdn-$(1): floorplan-$(1)
	$(call openroad_stage,$(1),pdn,2_floorplan.odb,3_pdn.odb,$$($(1)_VIEWS),$$($(1)_STAGE_ENV))

place-$(1): pdn-$(1)
	$(call openroad_stage,$(1),place,3_pdn.odb,4_place.odb,$$($(1)_CONSTRAINTS) $$($(1)_VIEWS),$$($(1)_STAGE_ENV))
	@sed -n '/Final congestion report/,/Total wirelength/p' build/$(1)/logs/4_place.log \
		> build/$(1)/reports/place_congestion.txt
	@$(MAKE) --no-print-directory image-$(1)

image-$(1):
	@$(STAGE) image-$(1) build/$(1)/4_place.png build/$(1)/logs/4_place_image.log -- \
		flow/lib/render.py build/$(1)/4_place.def -- \
		env DEF=build/$(1)/4_place.def PNG=build/$(1)/4_place.png MACROS="$$($(1)_MACROS)" \
		EXTRA_LEFS="$$($(1)_IMAGE_LEFS)" $(KLAYOUT) -zz -r flow/lib/render.py

clock-$(1): place-$(1)
	$(call openroad_stage,$(1),clock,4_place.odb,5_clock.odb,$$($(1)_CONSTRAINTS) $$($(1)_VIEWS),$$($(1)_STAGE_ENV))

eco-$(1): clock-$(1)
	$(call openroad_stage,$(1),eco,5_clock.odb,5_eco.odb,$$($(1)_CONSTRAINTS) $$($(1)_VIEWS),$$($(1)_STAGE_ENV))

clean-$(1):
	rm -rf build/$(1)
endef

sbf_antenna_MACROS = fakeram_256x128 fakeregfile_128x64
sbf_top_VIEWS = $(CLOCK_VIEW_FILES)
sbf_top_ROUTED_VIEWS = $(VIEW_FILES)
sbf_top_IMAGE_LEFS = $(CLOCK_VIEWS)/sbf_antenna.lef

$(foreach block,$(BLOCKS),$(eval $(call block_rules,$(block))))


# views of the partition at its clock-tree stage, with the tree's latency and estimated wires
clock-views-sbf_antenna: clock-sbf_antenna
	$(call block_views,sbf_antenna,$(CLOCK_VIEWS),build/sbf_antenna/5_clock.odb,,views_clock,,TREE_BUILT=1)

# routing of the partition, from the tree or from an ECO database given as ROUTE_SOURCE
ROUTE_SOURCE ?= 5_clock.odb
KIT_GDS = $(FLOW_HOME)/platforms/asap7/gds
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
sbf_antenna_GDS = $(KIT_GDS)/asap7sc7p5t_28_L_220121a.gds $(KIT_GDS)/asap7sc7p5t_28_SL_220121a.gds
sbf_antenna_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(sbf_antenna_MACROS),$(KIT_LEF)/$(macro).lef)

grt-sbf_antenna: clock-sbf_antenna
	$(call openroad_stage,sbf_antenna,grt,$(ROUTE_SOURCE),5_1_grt.odb,$(sbf_antenna_CONSTRAINTS))

route-sbf_antenna: grt-sbf_antenna
	$(call openroad_stage,sbf_antenna,route,5_1_grt.odb,5_2_route.odb)

# the abstract of the routed partition before its ECO, with its wires as obstructions, which the
# top's detailed route reads beside the partition's ECO
ROUTE_VIEWS = build/sbf_antenna/views_route
route-views-sbf_antenna: route-sbf_antenna
	@$(STAGE) views_route-lef-sbf_antenna $(ROUTE_VIEWS)/sbf_antenna.lef build/sbf_antenna/logs/views_route_lef.log -- \
		flow/lib/abstract.tcl flow/sbf_antenna/setup.tcl $(call sources,flow/lib/abstract.tcl) build/sbf_antenna/5_2_route.odb -- \
		env BLOCK=sbf_antenna IN=build/sbf_antenna/5_2_route.odb OUT=$(ROUTE_VIEWS)/sbf_antenna.lef VIEW=lef \
		$(OPENROAD) flow/lib/abstract.tcl

# the last setup and hold repair on extracted parasitics, with the touched nets routed again
extract-sbf_antenna: route-sbf_antenna
	$(call openroad_stage,sbf_antenna,extract,5_2_route.odb,5_2_extract.spef)

eco-route-sbf_antenna: extract-sbf_antenna
	$(call openroad_stage,sbf_antenna,eco_route,5_2_route.odb,5_3_eco.odb,\
		$(sbf_antenna_CONSTRAINTS) build/sbf_antenna/5_2_extract.spef,SPEF=build/sbf_antenna/5_2_extract.spef)

# fill, the final database with its DEF, netlist and extracted parasitics, from the ECO's database.
# FINAL_SOURCE=5_2_route.odb finishes the routed database without the ECO.
FINAL_SOURCE ?= 5_3_eco.odb
final-sbf_antenna: $(if $(filter 5_3_eco.odb,$(FINAL_SOURCE)),eco-route-sbf_antenna,route-sbf_antenna)
	$(call openroad_stage,sbf_antenna,final,$(FINAL_SOURCE),6_final.odb,$(sbf_antenna_CONSTRAINTS))

# the memories have no layout in the kit and stay empty cells
gds-sbf_antenna: final-sbf_antenna
	@$(STAGE) gds-sbf_antenna build/sbf_antenna/6_final.gds build/sbf_antenna/logs/6_gds.log -- \
		flow/lib/stream.py build/sbf_antenna/6_final.odb build/sbf_antenna/6_final.def -- \
		env DESIGN=sbf_antenna DEF=build/sbf_antenna/6_final.def OUT=build/sbf_antenna/6_final.gds \
		LEFS="$(sbf_antenna_LEFS)" GDS="$(sbf_antenna_GDS)" ALLOW_EMPTY="fake(ram|regfile)_.*" \
		$(KLAYOUT) -zz -r flow/lib/stream.py

image-final-sbf_antenna: final-sbf_antenna
	@$(STAGE) image-final-sbf_antenna build/sbf_antenna/6_final.png build/sbf_antenna/logs/6_final_image.log -- \
		flow/lib/render.py build/sbf_antenna/6_final.def -- \
		env DEF=build/sbf_antenna/6_final.def PNG=build/sbf_antenna/6_final.png MACROS="$(sbf_antenna_MACROS)" \
		$(KLAYOUT) -zz -r flow/lib/render.py

# views of the routed partition, with its extracted parasitics
views-sbf_antenna: final-sbf_antenna
	$(call block_views,sbf_antenna,$(VIEWS),build/sbf_antenna/6_final.odb,build/sbf_antenna/6_final.spef,views)

# floorplan and scan targets of the placed partition
check-floorplan: place-sbf_antenna
	env IN=build/sbf_antenna/4_place.odb NETLIST=build/sbf_antenna/1_synth.v \
		$(OPENROAD) flow/check_floorplan.tcl

# a fault case of the floorplan check: $(1) case, $(2) script in tests/cases that plants it, $(3) line
# that the failure must print, $(4) what was planted
define floorplan_fault
	env IN=build/sbf_antenna/4_place.odb OUT=build/sbf_antenna/cases/$(1).odb \
		$(OPENROAD) tests/cases/$(2).tcl > build/sbf_antenna/logs/$(1).log 2>&1
	if env IN=build/sbf_antenna/cases/$(1).odb NETLIST=build/sbf_antenna/1_synth.v \
		$(OPENROAD) flow/check_floorplan.tcl > build/sbf_antenna/logs/$(1)_check.log 2>&1; then \
		echo "check-floorplan-fault: $(4) was not caught"; exit 1; \
	fi
	grep "$(3)" build/sbf_antenna/logs/$(1)_check.log
	@echo "check-floorplan-fault: $(4) was caught"
endef

# the check must reject a partition with one pin moved off the north edge, and a chain whose end
# gate takes scan_en in place of test_mode
check-floorplan-fault: place-sbf_antenna
	$(call floorplan_fault,moved_pin,moved_pin,FAIL pins,the moved pin)
	$(call floorplan_fault,scan_gate,scan_gate_on_scan_en,FAIL scan: scan_in\[0\],the chain's end gate on scan_en)

ci-place: check-floorplan check-floorplan-fault

# module-level proofs that three of the partition's mutant survivors change no output, each with a
# control that must fail
.PHONY: formal
formal:
	tests/formal/run.sh

include top.mk
include measure.mk
include scan.mk
include ci.mk
include size.mk
include release.mk

# every level from its sources to GDS, then the sign-off of each level and the project's own
# scripts; every part runs, and the target fails at the end if any part failed. The top is built
# up to its global route on the partition's views at its clock-tree stage, beside the partition's
# routing. Its detailed route reads the abstract of the routed partition before the partition's ECO,
# beside that ECO, and its own ECO and last fixes the final partition's views, beside the partition's
# sign-off. The top's sign-off reads each partition's power from that run's report, so it waits for
# the partition's sign-off to end. Should the top's ECO or its last fixes fail, the part counts as
# failed and the top is finished from the database before, so that sign-off still judges a top.
# The partition's stages (8 threads) and the top's up to its route (7) fit the machine's 15 cores;
# the top's ECO stages (12 threads) share them with the partition's sign-off (7 jobs).
SIGNOFF_DIR = build/signoff
SIGNOFF_PARTITION_JOBS ?= 7
# the machine but for the simulations and proofs that run beside it
SIGNOFF_TOP_JOBS ?= 13
# the release bars, under which an open item fails and the main figures must lie within 2% of
# runs/signoff.csv. The command writes that record only in a run without them, so after a change
# that moves the figures: make signoff SIGNOFF_FLAGS=--record, and commit the record.
SIGNOFF_FLAGS ?= --release
.PHONY: signoff
signoff:
	@failed=0; start=$$(date +%s); mkdir -p $(SIGNOFF_DIR); rm -f $(SIGNOFF_DIR)/*.status; \
	mark() { echo "$$1: $$(( $$(date +%s) - start )) s" | tee -a $(SIGNOFF_DIR)/duration.txt; }; \
	: > $(SIGNOFF_DIR)/duration.txt; \
	$(MAKE) --no-print-directory synth-sbf_top > $(SIGNOFF_DIR)/top_synth.log 2>&1 & top_synth=$$!; \
	$(MAKE) --no-print-directory clock-views-sbf_antenna || failed=$$((failed + 1)); mark "partition tree and views"; \
	wait $$top_synth || failed=$$((failed + 1)); cat $(SIGNOFF_DIR)/top_synth.log; \
	{ partition_failed=0; \
		$(MAKE) --no-print-directory route-views-sbf_antenna || partition_failed=$$((partition_failed + 1)); \
		mark "partition routed"; echo $$partition_failed > $(SIGNOFF_DIR)/partition_route.status; \
		$(MAKE) --no-print-directory gds-sbf_antenna views-sbf_antenna || partition_failed=$$((partition_failed + 1)); \
		mark "partition GDS and views"; echo $$partition_failed > $(SIGNOFF_DIR)/partition_views.status; \
		signoff run signoff/sbf_antenna.toml --out $(SIGNOFF_DIR)/sbf_antenna -j $(SIGNOFF_PARTITION_JOBS) $(SIGNOFF_FLAGS) \
			|| partition_failed=$$((partition_failed + 1)); \
		mark "partition sign-off"; echo $$partition_failed > $(SIGNOFF_DIR)/partition.status; \
	} > $(SIGNOFF_DIR)/partition.log 2>&1 & partition=$$!; \
	$(MAKE) --no-print-directory grt-sbf_top || failed=$$((failed + 1)); mark "top global route"; \
	while [ ! -f $(SIGNOFF_DIR)/partition_route.status ] && kill -0 $$partition 2>/dev/null; do sleep 20; done; \
	$(MAKE) --no-print-directory route-sbf_top || failed=$$((failed + 1)); mark "top routed"; \
	while [ ! -f $(SIGNOFF_DIR)/partition_views.status ] && kill -0 $$partition 2>/dev/null; do sleep 20; done; \
	top_final=5_4_eco.odb; \
	if $(MAKE) --no-print-directory eco-route-sbf_top; then \
		$(MAKE) --no-print-directory eco-fix-sbf_top || { failed=$$((failed + 1)); top_final=5_3_eco.odb; }; \
	else failed=$$((failed + 1)); top_final=5_2_route.odb; fi; \
	mark "top ECO and last fixes"; \
	$(MAKE) --no-print-directory gds-sbf_top release-sbf_top TOP_FINAL_SOURCE=$$top_final || failed=$$((failed + 1)); \
	mark "top GDS and views from $$top_final"; \
	wait $$partition; cat $(SIGNOFF_DIR)/partition.log; \
	failed=$$((failed + $$(cat $(SIGNOFF_DIR)/partition.status 2>/dev/null || echo 1))); \
	{ own_failed=0; \
		$(MAKE) --no-print-directory scan-sim SCAN_STAGE=6_final || own_failed=$$((own_failed + 1)); \
		$(MAKE) --no-print-directory check-upf UPF_TOP_DB=build/sbf_top/6_final.odb \
			UPF_ANT_DB=build/sbf_antenna/6_final.odb || own_failed=$$((own_failed + 1)); \
		tests/fourstate/run.sh || own_failed=$$((own_failed + 1)); \
		tests/formal/run.sh || own_failed=$$((own_failed + 1)); \
		mark "own scripts on the netlists"; echo $$own_failed > $(SIGNOFF_DIR)/own.status; \
	} > $(SIGNOFF_DIR)/own.log 2>&1 & own=$$!; \
	signoff run signoff/sbf_top.toml --out $(SIGNOFF_DIR)/sbf_top -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) \
		|| failed=$$((failed + 1)); \
	mark "top sign-off"; \
	wait $$own; cat $(SIGNOFF_DIR)/own.log; \
	failed=$$((failed + $$(cat $(SIGNOFF_DIR)/own.status 2>/dev/null || echo 1))); \
	$(MAKE) --no-print-directory release release-check || failed=$$((failed + 1)); mark "release folder"; \
	$(MAKE) --no-print-directory measure ANT_SIGNOFF=$(SIGNOFF_DIR)/sbf_antenna \
		TOP_SIGNOFF=$(SIGNOFF_DIR)/sbf_top || failed=$$((failed + 1)); \
	mark "measurements"; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$failed part(s) failed" | tee -a $(SIGNOFF_DIR)/duration.txt; \
	test $$failed -eq 0
