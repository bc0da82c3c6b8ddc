# routing, finishing and views of the top

.PHONY: views-sbf_top clock-views-sbf_top grt-sbf_top route-sbf_top extract-sbf_top eco-route-sbf_top eco-fix-sbf_top final-sbf_top gds-sbf_top image-final-sbf_top ir-sbf_top ir-sbf_top-fault \
	bumps-sbf_top check-upf check-upf-fault release-sbf_top

# the top's stages read run-time copies of the partition's Liberty views (flow/sbf_top/views.py), and
# the grid stage the generated bump list, which the block rules do not list among its inputs. Up to
# the detailed route they are the copies of the partition's views at its clock-tree stage, and from
# the ECO on those of the routed partition.
TOP_VIEW_DIR = build/sbf_top/views
TOP_CLOCK_VIEW_DIR = build/sbf_top/views_clock
PARTITION_ROOT_BUFFER = $(shell sed -n 's/^set clock_buffer //p' flow/sbf_antenna/setup.tcl)
sbf_top_VIEWS += flow/sbf_top/bumps.tcl $(foreach corner,$(VIEW_CORNERS),$(TOP_CLOCK_VIEW_DIR)/sbf_antenna_$(corner).lib)
sbf_top_ROUTED_VIEWS += flow/sbf_top/bumps.tcl $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEW_DIR)/sbf_antenna_$(corner).lib)
sbf_top_STAGE_ENV = PARTITION_VIEWS=$(CLOCK_VIEWS) TOP_VIEWS=$(TOP_CLOCK_VIEW_DIR)

# $(1) partition's views, $(2) run-time copies, $(3) stage name
define top_view_copies
	@$(foreach corner,$(VIEW_CORNERS),\
		$(STAGE) $(3)-$(corner)-sbf_top $(2)/sbf_antenna_$(corner).lib build/sbf_top/logs/$(3)_$(corner).log -- \
			flow/sbf_top/views.py $(1)/sbf_antenna_$(corner).lib -- \
			python3 flow/sbf_top/views.py --corner $(corner) --root-buffer $(PARTITION_ROOT_BUFFER) \
			$(1)/sbf_antenna_$(corner).lib $(2)/sbf_antenna_$(corner).lib &&) true
endef

views-sbf_top: views-sbf_antenna
	$(call top_view_copies,$(VIEWS),$(TOP_VIEW_DIR),view)

clock-views-sbf_top: clock-views-sbf_antenna
	$(call top_view_copies,$(CLOCK_VIEWS),$(TOP_CLOCK_VIEW_DIR),view_clock)

floorplan-sbf_top: clock-views-sbf_top

# routing of the top, from the tree or from an ECO database given as TOP_ROUTE_SOURCE
TOP_ROUTE_SOURCE ?= 5_clock.odb
sbf_top_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(VIEWS)/sbf_antenna.lef

grt-sbf_top: clock-sbf_top
	$(call openroad_stage,sbf_top,grt,$(TOP_ROUTE_SOURCE),5_1_grt.odb,$(sbf_top_CONSTRAINTS) $(sbf_top_VIEWS),$(sbf_top_STAGE_ENV))

# the detailed route reads the abstract of the routed partition before its ECO. The abstract of the
# clock-tree stage shows none of the partition's own wires: the top routed on it (route-5 of the top)
# and then read with the routed abstract left markers of its wires against the partitions'
# obstructions on M4 and M5 among the 925 at which the ECO's route stalled (eco-5 of the top). The
# top's ECO reads the final partition's abstract, and routes again the nets that the partition's
# ECO wires then cross.
route-sbf_top: grt-sbf_top route-views-sbf_antenna
	$(call openroad_stage,sbf_top,route,5_1_grt.odb,5_2_route.odb,$(ROUTE_VIEWS)/sbf_antenna.lef,\
		$(sbf_top_STAGE_ENV) PARTITION_LEF=$(ROUTE_VIEWS)/sbf_antenna.lef)

# the last setup, hold and slew repair on extracted parasitics, with the touched nets routed again,
# on the routed partition's views
extract-sbf_top: route-sbf_top views-sbf_top
	$(call openroad_stage,sbf_top,extract,5_2_route.odb,5_2_extract.spef,$(sbf_top_CONSTRAINTS) $(sbf_top_ROUTED_VIEWS))

eco-route-sbf_top: extract-sbf_top
	$(call openroad_stage,sbf_top,eco_route,5_2_route.odb,5_3_eco.odb,\
		$(sbf_top_CONSTRAINTS) $(sbf_top_ROUTED_VIEWS) build/sbf_top/5_2_extract.spef $(VIEWS)/sbf_antenna.lef,\
		SPEF=build/sbf_top/5_2_extract.spef PARTITION_LEF=$(VIEWS)/sbf_antenna.lef)

# the last slew, hold and port-skew fixes on the ECO's own extraction, with the touched nets routed
# again. Its slew-only first form (eco_slew_1 on top_9) routed 2 nets again without removing the
# wires split on a pin, stalled at 307 markers and diverged, and was stopped.
eco-fix-sbf_top: eco-route-sbf_top
	$(call openroad_stage,sbf_top,eco_fix,5_3_eco.odb,5_4_eco.odb,\
		$(sbf_top_CONSTRAINTS) $(sbf_top_ROUTED_VIEWS) build/sbf_top/5_3_eco.spef $(VIEWS)/sbf_antenna.lef,\
		SPEF=build/sbf_top/5_3_eco.spef PARTITION_LEF=$(VIEWS)/sbf_antenna.lef)

# fill, the final database with its DEF, netlist and extracted parasitics, on the partition's abstract
# as it is now, from the database of the last fixes. TOP_FINAL_SOURCE=5_3_eco.odb finishes the ECO's
# database without them, and 5_2_route.odb the routed database without the ECO.
TOP_FINAL_SOURCE ?= 5_4_eco.odb
final-sbf_top: $(if $(filter 5_3_eco.odb,$(TOP_FINAL_SOURCE)),eco-route-sbf_top,$(if $(filter 5_4_eco.odb,$(TOP_FINAL_SOURCE)),eco-fix-sbf_top,route-sbf_top views-sbf_top))
	$(call openroad_stage,sbf_top,final,$(TOP_FINAL_SOURCE),6_final.odb,\
		$(sbf_top_CONSTRAINTS) $(sbf_top_ROUTED_VIEWS) $(VIEWS)/sbf_antenna.lef,PARTITION_LEF=$(VIEWS)/sbf_antenna.lef)

# the partition's GDS is merged into the top's. For a trial before the partition is streamed, give
# TOP_PARTITION_GDS= and add sbf_antenna to TOP_ALLOW_EMPTY, which leaves the partitions empty.
TOP_PARTITION_GDS ?= build/sbf_antenna/6_final.gds
TOP_ALLOW_EMPTY ?= fake(ram|regfile)_.*
gds-sbf_top: final-sbf_top
	@$(STAGE) gds-sbf_top build/sbf_top/6_final.gds build/sbf_top/logs/6_gds.log -- \
		flow/lib/stream.py build/sbf_top/6_final.odb build/sbf_top/6_final.def $(TOP_PARTITION_GDS) -- \
		env DESIGN=sbf_top DEF=build/sbf_top/6_final.def OUT=build/sbf_top/6_final.gds \
		LEFS="$(sbf_top_LEFS)" GDS="$(sbf_antenna_GDS) $(TOP_PARTITION_GDS)" ALLOW_EMPTY="$(TOP_ALLOW_EMPTY)" \
		$(KLAYOUT) -zz -r flow/lib/stream.py

image-final-sbf_top: final-sbf_top
	@$(STAGE) image-final-sbf_top build/sbf_top/6_final.png build/sbf_top/logs/6_final_image.log -- \
		flow/lib/render.py build/sbf_top/6_final.def -- \
		env DEF=build/sbf_top/6_final.def PNG=build/sbf_top/6_final.png \
		EXTRA_LEFS="$(sbf_top_IMAGE_LEFS)" $(KLAYOUT) -zz -r flow/lib/render.py

# bumps: pdn.tcl reads the generated Tcl, and signoff/sbf_top.toml includes the sources
bumps-sbf_top:
	python3 flow/sbf_top/bumps.py --tcl flow/sbf_top/bumps.tcl --toml signoff/sbf_top.power.toml

# static drop of each rail from its bumps, at a rough load, on the grid of IR_DB
IR_DB ?= build/sbf_top/3_pdn.odb
ir-sbf_top:
	@$(STAGE) ir-sbf_top build/sbf_top/reports/ir.txt build/sbf_top/logs/ir.log -- \
		flow/sbf_top/ir.tcl $(call sources,flow/sbf_top/ir.tcl) $(IR_DB) $(sbf_top_VIEWS) -- \
		env BLOCK=sbf_top IN=$(IR_DB) OUT=build/sbf_top/reports/ir.txt REPORT_DIR=build/sbf_top/reports $(sbf_top_STAGE_ENV) \
		$(OPENROAD) flow/sbf_top/ir.tcl
	@cat build/sbf_top/reports/ir.txt

# the drop run must reject a grid on which a partition of the north row hangs on VDD
ir-sbf_top-fault:
	@mkdir -p build/top_dev/logs
	env IN=$(IR_DB) OUT=build/top_dev/cases/north_on_vdd.odb \
		$(OPENROAD) tests/cases/ir_north_partition_on_vdd.tcl > build/top_dev/logs/ir_case.log 2>&1
	@if env BLOCK=sbf_top IN=build/top_dev/cases/north_on_vdd.odb OUT=build/top_dev/cases/ir.txt \
		REPORT_DIR=build/top_dev/cases $(OPENROAD) flow/sbf_top/ir.tcl > build/top_dev/logs/ir_fault.log 2>&1; then \
		echo "ir-sbf_top-fault: the partition on the wrong rail was not caught"; exit 1; \
	fi
	grep -m 2 -E "Unconnected instance u_ant5/VDD|rails do not feed" build/top_dev/logs/ir_fault.log || \
		{ echo "ir-sbf_top-fault: the run stopped without a finding"; exit 1; }
	@echo "ir-sbf_top-fault: the partition on the wrong rail was caught"

# power intent of both levels, held against the placed databases unless UPF_TOP_DB and UPF_ANT_DB
# name later ones
UPF_TOP_DB ?= build/sbf_top/4_place.odb
UPF_ANT_DB ?= build/sbf_antenna/4_place.odb
UPF_CHECK = $(OPENROAD) upf/check_upf.tcl

check-upf:
	env DESIGN=sbf_top UPF=upf/sbf_top.upf IN=$(UPF_TOP_DB) $(UPF_CHECK)
	env DESIGN=sbf_antenna UPF=upf/sbf_antenna.upf IN=$(UPF_ANT_DB) $(UPF_CHECK)

# the check must reject a partition of the north row left out of PD_SW, and an isolation enable of
# the wrong sense, under which the clamps would pass the switched row's outputs
check-upf-fault:
	@mkdir -p build/top_dev/logs
	@for case in upf_north_partition_on_top upf_low_isolation_sense; do \
		if env DESIGN=sbf_top UPF=tests/cases/$$case.upf IN=$(UPF_TOP_DB) $(UPF_CHECK) \
			> build/top_dev/logs/$$case.log 2>&1; then \
			echo "check-upf-fault: $$case was not caught"; exit 1; \
		fi; \
		grep -m 2 "^FAIL" build/top_dev/logs/$$case.log || { echo "check-upf-fault: $$case stopped without a finding"; exit 1; }; \
	done
	@echo "check-upf-fault: both faulty power intents were caught"

# the finished top's own views for the chip, from its extracted parasitics
RELEASE_DIR = build/sbf_top/release
release-sbf_top: final-sbf_top
	$(call block_views,sbf_top,$(RELEASE_DIR),build/sbf_top/6_final.odb,build/sbf_top/6_final.spef,release,$(sbf_top_ROUTED_VIEWS))
