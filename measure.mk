# measurements of the targets that sign-off does not measure

ANT_SIGNOFF ?= build/so_ant_full
TOP_SIGNOFF ?= build/so_top_full
ANT_DB ?= build/sbf_antenna/6_final.odb
TOP_DB ?= build/sbf_top/6_final.odb
BAND_DB ?= $(ANT_DB)
MEASURE_DIR = build/measure
# corners by name, each with the tag of its extracted parasitics in a sign-off folder
MEASURE_CORNERS = slow:SS typical:TT fast:FF
MEASURE_THREADS = 3
MEASURE_STA = sta -no_splash -exit -threads $(MEASURE_THREADS)
MEASURE_OPENROAD = openroad -exit -no_splash -threads $(MEASURE_THREADS)
MEASURE_LINES = grep -E '^(PASS|FAIL|INFO) '

.PHONY: measure measure-flat measure-clock measure-vt measure-band measure-views measure-outline measure-holds \
	measure-fault measure-flat-fault measure-clock-fault measure-vt-fault measure-band-fault measure-views-fault \
	measure-outline-fault measure-holds-fault measure-drc-pins measure-drc-pins-fault

measure: measure-flat measure-clock measure-vt measure-band measure-views measure-outline measure-holds measure-drc-pins

# one session at a time, to stay within the measurements' three threads
.NOTPARALLEL: measure measure-fault

# $(1) log, $(2) command: the figures go to the terminal, the rest to the log
define measure_run
	@mkdir -p $(MEASURE_DIR); \
	{ $(2); } > $(1) 2>&1; status=$$?; \
	$(MEASURE_LINES) $(1); \
	if [ $$status -ne 0 ]; then grep -q '^FAIL ' $(1) || tail -n 5 $(1); echo "failed, log in $(1)"; fi; \
	exit $$status
endef

# $(1) log, $(2) command, $(3) line that the failure must print
define measure_fault
	@mkdir -p $(MEASURE_DIR)/cases
	@if { $(2); } > $(1) 2>&1; then \
		echo "$@: the planted fault was not caught, log in $(1)"; exit 1; \
	fi
	@grep -E '$(strip $(3))' $(1) || { echo "$@: failed for another reason, log in $(1)"; exit 1; }
	@echo "$@: the planted fault failed the measurement"
endef

# $(1) corner, $(2) its parasitics' tag
flat_inputs = env CORNER=$(1) TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(2).spef \
	PARTITION_NETLIST=$(ANT_SIGNOFF)/layout/final.v PARTITION_SPEF=$(ANT_SIGNOFF)/parasitics/$(2).spef
clock_inputs = env CORNER=$(1) NETLIST=$(ANT_SIGNOFF)/layout/final.v SPEF=$(ANT_SIGNOFF)/parasitics/$(2).spef

# one corner a session, since with several loaded the propagated latencies mix corners
measure-flat:
	$(call measure_run,$(MEASURE_DIR)/flat.log,\
		failed=0; for pair in $(MEASURE_CORNERS); do corner=$${pair%%:*}; \
			$(call flat_inputs,$$corner,$${pair#*:}) REPORT=$(MEASURE_DIR)/flat_$$corner.txt \
				$(MEASURE_STA) flow/measure/flat_timing.tcl || failed=1; \
		done; test $$failed -eq 0)

measure-clock:
	$(call measure_run,$(MEASURE_DIR)/clock.log,\
		failed=0; for pair in $(MEASURE_CORNERS); do corner=$${pair%%:*}; \
			$(call clock_inputs,$$corner,$${pair#*:}) REPORT=$(MEASURE_DIR)/clock_$$corner.txt \
				$(MEASURE_STA) flow/measure/clock_tree.tcl || failed=1; \
		done; test $$failed -eq 0)

measure-vt:
	$(call measure_run,$(MEASURE_DIR)/vt.log,\
		failed=0; for level in sbf_antenna:$(ANT_DB) sbf_top:$(TOP_DB); do \
			env DB=$${level#*:} REPORT=$(MEASURE_DIR)/vt_$${level%%:*}.txt \
				$(MEASURE_OPENROAD) flow/measure/vt_share.tcl || failed=1; \
		done; test $$failed -eq 0)

# the partition's routed utilization, which the specification puts at 54%
measure-outline:
	$(call measure_run,$(MEASURE_DIR)/outline.log,\
		env DB=$(ANT_DB) REPORT=$(MEASURE_DIR)/outline_sbf_antenna.txt $(MEASURE_OPENROAD) flow/measure/outline.tcl)

# hold buffers of each level by the path they sit on
measure-holds:
	$(call measure_run,$(MEASURE_DIR)/holds.log,\
		failed=0; for level in sbf_antenna:$(ANT_DB) sbf_top:$(TOP_DB); do \
			env DB=$${level#*:} REPORT=$(MEASURE_DIR)/holds_$${level%%:*}.txt \
				$(MEASURE_OPENROAD) flow/measure/hold_buffers.tcl || failed=1; \
		done; test $$failed -eq 0)

measure-band:
	$(call measure_run,$(MEASURE_DIR)/band.log,\
		env DB=$(BAND_DB) REPORT=$(MEASURE_DIR)/band_sbf_antenna.txt $(MEASURE_OPENROAD) flow/measure/m6_band.tcl)

# the top's M4.S.2 markers inside the partitions' memories, which sign-off judges on the memories'
# GDS without their LEF pins at the top: each must lie between a memory's signal pin and its rail
drc_pins_inputs = --top-def build/sbf_top/6_final.def --partition-def build/sbf_antenna/6_final.def \
	--partition-lef build/sbf_antenna/views/sbf_antenna.lef \
	$(foreach macro,$(sbf_antenna_MACROS),--memory-lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

measure-drc-pins:
	$(call measure_run,$(MEASURE_DIR)/drc_pins.log,\
		python3 flow/measure/drc_memory_pins.py $(drc_pins_inputs) --violations $(TOP_SIGNOFF)/drc/violations.txt \
			--report $(MEASURE_DIR)/drc_pins.txt)

# the views of both levels, each corner written in a session of its own
VIEW_SETS = sbf_antenna:build/sbf_antenna/views sbf_top:build/sbf_top/release

measure-views:
	$(call measure_run,$(MEASURE_DIR)/views.log,\
		failed=0; for set in $(VIEW_SETS); do name=$${set%%:*}; folder=$${set#*:}; \
			python3 flow/measure/view_corners.py $$name \
				$(foreach corner,slow typical fast,$$folder/$${name}_$(corner).lib) || failed=1; \
		done; test $$failed -eq 0)

# each measurement must reject a planted fault
measure-fault: measure-flat-fault measure-clock-fault measure-vt-fault measure-band-fault measure-views-fault \
	measure-outline-fault measure-holds-fault measure-drc-pins-fault

measure-flat-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/slow_port.log,\
		env IN=$(ANT_SIGNOFF)/layout/final.v OUT=$(MEASURE_DIR)/cases/slow_port.v \
			$(MEASURE_STA) tests/cases/measure_slow_port.tcl && \
		$(call flat_inputs,slow,SS) PARTITION_NETLIST=$(MEASURE_DIR)/cases/slow_port.v \
			REPORT=$(MEASURE_DIR)/cases/slow_port.txt $(MEASURE_STA) flow/measure/flat_timing.tcl,\
		^FAIL flat slow setup between)
	@sed -n '/^flat slow setup between: worst/,/^flat slow setup top: worst/p' $(MEASURE_DIR)/cases/slow_port.txt | \
		grep -q slow_port_buffer || { echo "$@: the planted path is not among the worst between paths"; exit 1; }
	@echo "$@: the planted path is among the worst between paths"

# the specification sets no limit on the partition's tree, so the fault is a limit of 1 ps
measure-clock-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/clock_skew.log,\
		$(call clock_inputs,slow,SS) SKEW_LIMIT=1 REPORT=$(MEASURE_DIR)/cases/clock_skew.txt \
			$(MEASURE_STA) flow/measure/clock_tree.tcl,\
		^FAIL clock slow skew)

measure-vt-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/slvt_swap.log,\
		env IN=$(ANT_DB) OUT=$(MEASURE_DIR)/cases/slvt_swap.odb $(MEASURE_OPENROAD) tests/cases/measure_slvt_swap.tcl && \
		env DB=$(MEASURE_DIR)/cases/slvt_swap.odb REPORT=$(MEASURE_DIR)/cases/slvt_swap.txt \
			$(MEASURE_OPENROAD) flow/measure/vt_share.tcl,\
		^FAIL vt .* SLVT share)

measure-band-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/band_wired.log,\
		env IN=$(BAND_DB) OUT=$(MEASURE_DIR)/cases/band_wired.odb $(MEASURE_OPENROAD) tests/cases/measure_band_wired.tcl && \
		env DB=$(MEASURE_DIR)/cases/band_wired.odb REPORT=$(MEASURE_DIR)/cases/band_wired.txt \
			$(MEASURE_OPENROAD) flow/measure/m6_band.tcl,\
		^FAIL band .* north third)

# the slow view given as the fast one, as a session with every corner loaded would write it
measure-views-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/views.log,\
		python3 flow/measure/view_corners.py sbf_top build/sbf_top/release/sbf_top_slow.lib \
			build/sbf_top/release/sbf_top_typical.lib build/sbf_top/release/sbf_top_slow.lib,\
		^FAIL views sbf_top fast against typical)
	@sed -e 's/min_clock_tree_path/swapped_clock_tree_path/' -e 's/max_clock_tree_path/min_clock_tree_path/' \
		-e 's/swapped_clock_tree_path/max_clock_tree_path/' build/sbf_antenna/views/sbf_antenna_slow.lib \
		> $(MEASURE_DIR)/cases/swapped_slow.lib
	$(call measure_fault,$(MEASURE_DIR)/cases/views_swapped.log,\
		python3 flow/measure/view_corners.py sbf_antenna $(MEASURE_DIR)/cases/swapped_slow.lib \
			build/sbf_antenna/views/sbf_antenna_typical.lib build/sbf_antenna/views/sbf_antenna_fast.lib,\
		^FAIL views sbf_antenna slow: min_clock_tree_path above max_clock_tree_path)

# the specification's utilization range moved to 60 to 62%, which no routed partition of this
# outline reaches
measure-outline-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/outline.log,\
		env DB=$(ANT_DB) UTIL_MIN=60 UTIL_MAX=62 REPORT=$(MEASURE_DIR)/cases/outline.txt \
			$(MEASURE_OPENROAD) flow/measure/outline.tcl,\
		^FAIL outline sbf_antenna utilization)

# the top's markers with one more M4.S.2 marker in a partition, away from any memory
measure-drc-pins-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/drc_pins.log,\
		cat $(TOP_SIGNOFF)/drc/violations.txt tests/cases/drc_marker_off_memory.txt > $(MEASURE_DIR)/cases/drc_markers.txt && \
		python3 flow/measure/drc_memory_pins.py $(drc_pins_inputs) --violations $(MEASURE_DIR)/cases/drc_markers.txt \
			--report $(MEASURE_DIR)/cases/drc_pins.txt,\
		^FAIL drc-pins M4.S.2: .* 1 elsewhere)

measure-holds-fault:
	$(call measure_fault,$(MEASURE_DIR)/cases/hold_cut.log,\
		env IN=$(ANT_DB) OUT=$(MEASURE_DIR)/cases/hold_cut.odb $(MEASURE_OPENROAD) tests/cases/measure_hold_cut.tcl && \
		env DB=$(MEASURE_DIR)/cases/hold_cut.odb REPORT=$(MEASURE_DIR)/cases/hold_cut.txt \
			$(MEASURE_OPENROAD) flow/measure/hold_buffers.tcl,\
		^FAIL holds .* reach no endpoint)
