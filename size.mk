# synthesized cells per unit of both levels, from a synthesis that keeps every module boundary

SIZE_DIR ?= build/size
SIZE_RUN ?= size_1
SIZE_RUN_DIR = $(SIZE_DIR)/$(SIZE_RUN)
SIZE_CORES ?= 1
SIZE_FLOW_PARTITION ?= build/sbf_antenna/reports/synth_stat.txt
SIZE_FLOW_TOP ?= build/sbf_top/reports/synth_stat.txt

# the common modules that each level instantiates
SIZE_PARTITION_UNITS = $(basename $(notdir $(wildcard rtl/antenna/*.sv))) sbf_clock_gate sbf_regfile_128x64 sbf_sram_256x128
SIZE_TOP_UNITS = $(basename $(notdir $(wildcard rtl/top/*.sv))) sbf_clock_gate sbf_reset_sync sbf_sync

# the lane count is fixed at four in the RTL, so three lanes are derived from the partition with
# packers of three full words, less its last lane
SIZE_FILTER = rtl/antenna/sbf_filter.sv
SIZE_THREE_WORD_RTL = $(filter-out $(SIZE_FILTER),$(sbf_antenna_RTL)) $(SIZE_RUN_DIR)/three_words/sbf_filter.sv
SIZE_LANE = sbf_antenna.u_filter.u_lane_array.g_lane[3].u_lane
SIZE_DROPPED_LANE = 'sbf_lane$$$(SIZE_LANE)' 'sbf_multiplier$$$(SIZE_LANE).u_multiply_i' \
	'sbf_multiplier$$$(SIZE_LANE).u_multiply_q'

SIZE_REPORTS = $(SIZE_RUN_DIR)/sbf_antenna/unit_stat.txt $(SIZE_RUN_DIR)/sbf_top/unit_stat.txt \
	$(SIZE_RUN_DIR)/three_words/unit_stat.txt

.PHONY: size size-fault

# $(1) block, $(2) folder, $(3) RTL files, $(4) black boxes
define size_synth
	@mkdir -p $(2)
	@env BLOCK=$(1) OUT=$(2)/unit_synth.v REPORT=$(2)/unit_stat.txt NUM_CORES=$(SIZE_CORES) \
		RTL_FILES="$(3)" BLACKBOXES="$(4)" $(YOSYS) -c flow/measure/unit_synth.tcl > $(2)/unit_synth.log 2>&1 || \
		{ rm -f $(2)/unit_stat.txt; tail -n 5 $(2)/unit_synth.log; echo "failed, log in $(2)/unit_synth.log"; exit 1; }
endef

$(SIZE_RUN_DIR)/sbf_antenna/unit_stat.txt: flow/measure/unit_synth.tcl flow/sbf_antenna/setup.tcl $(sbf_antenna_RTL)
	$(call size_synth,sbf_antenna,$(@D),$(sbf_antenna_RTL),$(sbf_antenna_BLACKBOXES))

$(SIZE_RUN_DIR)/sbf_top/unit_stat.txt: flow/measure/unit_synth.tcl flow/sbf_top/setup.tcl $(sbf_top_RTL)
	$(call size_synth,sbf_top,$(@D),$(sbf_top_RTL),$(sbf_top_BLACKBOXES))

$(SIZE_RUN_DIR)/three_words/sbf_filter.sv: $(SIZE_FILTER)
	@mkdir -p $(@D)
	@sed 's/^\(    localparam int FULL_WORDS = \)2;$$/\13;/' $< > $@
	@grep -q '^    localparam int FULL_WORDS = 3;$$' $@ || { rm -f $@; echo "no FULL_WORDS of 2 in $<"; exit 1; }

$(SIZE_RUN_DIR)/three_words/unit_stat.txt: flow/measure/unit_synth.tcl flow/sbf_antenna/setup.tcl $(SIZE_THREE_WORD_RTL)
	$(call size_synth,sbf_antenna,$(@D),$(SIZE_THREE_WORD_RTL),$(sbf_antenna_BLACKBOXES))

# $(1) partition report, $(2) output
size_table = python3 flow/measure/size_table.py --run $(SIZE_RUN) --output $(2) \
	--level sbf_antenna partition $(1) "$(SIZE_PARTITION_UNITS)" \
	--level sbf_top top $(SIZE_RUN_DIR)/sbf_top/unit_stat.txt "$(SIZE_TOP_UNITS)" \
	--flow sbf_antenna $(SIZE_FLOW_PARTITION) --flow sbf_top $(SIZE_FLOW_TOP) \
	--three-word $(SIZE_RUN_DIR)/three_words/unit_stat.txt --dropped-lane $(SIZE_DROPPED_LANE)

size: $(SIZE_REPORTS)
	@$(call size_table,$(SIZE_RUN_DIR)/sbf_antenna/unit_stat.txt,$(SIZE_RUN_DIR)/size_table.rst) \
		> $(SIZE_RUN_DIR)/size.log 2>&1; status=$$?; cat $(SIZE_RUN_DIR)/size.log; exit $$status

# $(1) case, $(2) sed script planted into the partition's report, $(3) line that the failure must print
define size_fault
	@mkdir -p $(SIZE_DIR)/cases
	@sed $(2) $(SIZE_RUN_DIR)/sbf_antenna/unit_stat.txt > $(SIZE_DIR)/cases/$(1).txt
	@if $(call size_table,$(SIZE_DIR)/cases/$(1).txt,$(SIZE_DIR)/cases/$(1).rst) > $(SIZE_DIR)/cases/$(1).log 2>&1; then \
		echo "$@: the planted $(1) was not caught, log in $(SIZE_DIR)/cases/$(1).log"; exit 1; \
	fi
	@grep -E '$(strip $(3))' $(SIZE_DIR)/cases/$(1).log || { echo "$@: failed for another reason, log in $(SIZE_DIR)/cases/$(1).log"; exit 1; }
endef

# a stat line in a form the generator does not know, and a unit under another name
SIZE_UNPARSED_LINE = '0,/ cells$$/s/ cells$$/ cells (estimated)/'
SIZE_MISSING_UNIT = 's/sbf_output\$$/sbf_spare$$/g'

size-fault: $(SIZE_REPORTS)
	$(call size_fault,unparsed_line,$(SIZE_UNPARSED_LINE),^FAIL size: .*unparsed line)
	$(call size_fault,missing_unit,$(SIZE_MISSING_UNIT),^FAIL size: .*unit sbf_output of sbf_antenna missing)
	@echo "$@: both planted faults failed the size table"
