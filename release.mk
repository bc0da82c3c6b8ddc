# drop per rail across both levels, and the hand-off folder of both levels

.PHONY: ir-rails ir-rails-fault release release-files release-check release-fault

# measure.mk gives ANT_SIGNOFF and TOP_SIGNOFF defaults of its own, so here only a value from the
# command line or the environment replaces the folders that make signoff writes
signoff_folder = $(if $(filter-out undefined default file,$(origin $(1))),$($(1)),$(SIGNOFF_DIR)/$(2))
RELEASE_ANT_SIGNOFF = $(call signoff_folder,ANT_SIGNOFF,sbf_antenna)
RELEASE_TOP_SIGNOFF = $(call signoff_folder,TOP_SIGNOFF,sbf_top)

IR_RAILS_DIR ?= build/ir_rails
IR_RAILS_RUN ?= ir_rails
# the requirement: 3% per rail at 1.25 times the full load
IR_RAILS_LOAD = 1.25
IR_RAILS_LIMIT = 3
IR_RAILS = python3 flow/measure/ir_rails.py --bumps signoff/sbf_top.power.toml --limit $(IR_RAILS_LIMIT)

ir-rails:
	$(IR_RAILS) --top $(RELEASE_TOP_SIGNOFF) --partition $(RELEASE_ANT_SIGNOFF) --load $(IR_RAILS_LOAD) \
		--out $(IR_RAILS_DIR) --run $(IR_RAILS_RUN)

# each case links the sign-off folders' files and replaces one: the partition without its VSS log,
# a line in the top's VDD log that the script does not know, and the top's report without its VDD_SW
# item. Three times the full load must exceed the limit.
IR_FAULT_DIR = $(IR_RAILS_DIR)/cases
ir_case = mkdir -p $(IR_FAULT_DIR)/$(1) && cp -rs $(abspath $(2))/ir $(IR_FAULT_DIR)/$(1)/ir && \
	ln -s $(abspath $(2))/report.json $(IR_FAULT_DIR)/$(1)/report.json

# $(1) case, $(2) arguments, $(3) line that the failure must print
define ir_fault
	@if $(IR_RAILS) $(2) --out $(IR_FAULT_DIR)/$(1)_out > $(IR_FAULT_DIR)/$(1).log 2>&1; then \
		echo "$@: $(1) was not caught, log in $(IR_FAULT_DIR)/$(1).log"; exit 1; \
	fi
	@grep -E '$(strip $(3))' $(IR_FAULT_DIR)/$(1).log || { echo "$@: $(1) failed for another reason"; exit 1; }
endef

# the last case is three times the full load: twice it put VSS at 2.955% on so_top_9 and so_ant_10,
# under the limit
ir-rails-fault:
	@rm -rf $(IR_FAULT_DIR)
	@$(call ir_case,partition_no_vss,$(RELEASE_ANT_SIGNOFF)) && rm $(IR_FAULT_DIR)/partition_no_vss/ir/VSS.log
	$(call ir_fault,partition_no_vss,--top $(RELEASE_TOP_SIGNOFF) --partition $(IR_FAULT_DIR)/partition_no_vss,\
		^FAIL ir VSS: missing .*/VSS.log)
	@$(call ir_case,top_unknown_line,$(RELEASE_TOP_SIGNOFF)) && rm $(IR_FAULT_DIR)/top_unknown_line/ir/VDD.log && \
		sed '2i [WARNING PSM-0000] planted line' $(RELEASE_TOP_SIGNOFF)/ir/VDD.log > $(IR_FAULT_DIR)/top_unknown_line/ir/VDD.log
	$(call ir_fault,top_unknown_line,--top $(IR_FAULT_DIR)/top_unknown_line --partition $(RELEASE_ANT_SIGNOFF),\
		^FAIL ir VDD: unparsed line 2 of)
	@$(call ir_case,top_no_vdd_sw,$(RELEASE_TOP_SIGNOFF)) && rm $(IR_FAULT_DIR)/top_no_vdd_sw/report.json && \
		sed 's|"drop/VDD_SW"|"drop/removed"|' $(RELEASE_TOP_SIGNOFF)/report.json > $(IR_FAULT_DIR)/top_no_vdd_sw/report.json
	$(call ir_fault,top_no_vdd_sw,--top $(IR_FAULT_DIR)/top_no_vdd_sw --partition $(RELEASE_ANT_SIGNOFF),\
		^FAIL ir VDD_SW: VDD_SW has no figures)
	$(call ir_fault,triple_load,--top $(RELEASE_TOP_SIGNOFF) --partition $(RELEASE_ANT_SIGNOFF) --load 3,\
		^FAIL ir VSS: .* at 3 x full load)
	@echo "$@: every planted fault failed the sum"

# NAME=SOURCE of each file of a level: $(1) level, $(2) its sign-off folder, $(3) its GDS, $(4) the
# folder of its LEF and Liberty views. Sign-off extracts each corner into parasitics/SS.spef and so on.
RELEASE_OUT ?= build/release
RELEASE_CORNERS = slow:SS typical:TT fast:FF
release_level = $(1)/$(1).gds=$(3) $(1)/$(1).lef=$(4)/$(1).lef \
	$(foreach corner,$(VIEW_CORNERS),$(1)/$(1)_$(corner).lib=$(4)/$(1)_$(corner).lib) \
	$(1)/$(1).v=$(2)/layout/final.v \
	$(foreach pair,$(RELEASE_CORNERS),$(1)/$(1)_$(firstword $(subst :, ,$(pair))).spef=$(2)/parasitics/$(lastword $(subst :, ,$(pair))).spef) \
	$(foreach sdc,$(sort $(wildcard constraints/$(1)/*.sdc)),$(1)/$(notdir $(sdc))=$(sdc)) \
	$(1)/$(1).upf=upf/$(1).upf
RELEASE_FILES = $(call release_level,sbf_antenna,$(RELEASE_ANT_SIGNOFF),build/sbf_antenna/6_final.gds,$(VIEWS)) \
	$(call release_level,sbf_top,$(RELEASE_TOP_SIGNOFF),build/sbf_top/6_final.gds,$(RELEASE_DIR)) \
	$(foreach rail,VDD VDD_SW VSS,ir/$(rail).txt=$(IR_RAILS_DIR)/$(rail).txt)
RELEASE_PACK = python3 flow/lib/release.py pack --out $(RELEASE_OUT) \
	--signed-off $(RELEASE_ANT_SIGNOFF)/report.json --signed-off $(RELEASE_TOP_SIGNOFF)/report.json

# the drop first, which fails at once without both sign-off runs, then the partition's GDS and views
# before the top's, which merge and read them. The files must be those that sign-off read.
.NOTPARALLEL: release
release: ir-rails gds-sbf_antenna views-sbf_antenna gds-sbf_top release-sbf_top
	$(RELEASE_PACK) $(RELEASE_FILES)

release-files:
	@printf '%s\n' $(RELEASE_FILES)

release-check:
	python3 flow/lib/release.py check $(RELEASE_OUT)

# a small release of committed files must fail with a source missing, and its check with a file
# removed, a file that differs from the one that a sign-off report lists, or a report left open on
# a row that is not a fault of the command
RELEASE_FAULT_DIR ?= build/release_fault
RELEASE_FAULT_FILES = $(foreach level,sbf_antenna sbf_top,$(level)/$(level).upf=upf/$(level).upf \
	$(foreach sdc,$(sort $(wildcard constraints/$(level)/*.sdc)),$(level)/$(notdir $(sdc))=$(sdc)))

# $(1) case, $(2) command, $(3) line that the failure must print
define release_fault
	@if $(2) > $(RELEASE_FAULT_DIR)/$(1).log 2>&1; then \
		echo "$@: $(1) was not caught, log in $(RELEASE_FAULT_DIR)/$(1).log"; exit 1; \
	fi
	@grep -E '$(strip $(3))' $(RELEASE_FAULT_DIR)/$(1).log || { echo "$@: $(1) failed for another reason"; exit 1; }
endef

release-fault:
	@rm -rf $(RELEASE_FAULT_DIR) && mkdir -p $(RELEASE_FAULT_DIR)
	$(call release_fault,missing_source,python3 flow/lib/release.py pack --out $(RELEASE_FAULT_DIR)/missing_source \
		$(RELEASE_FAULT_FILES) sbf_top/sbf_top.gds=$(RELEASE_FAULT_DIR)/sbf_top.gds,\
		^FAIL release: missing $(RELEASE_FAULT_DIR)/sbf_top.gds)
	@python3 flow/lib/release.py pack --out $(RELEASE_FAULT_DIR)/removed $(RELEASE_FAULT_FILES) \
		> $(RELEASE_FAULT_DIR)/removed_pack.log && rm $(RELEASE_FAULT_DIR)/removed/sbf_top/sbf_top.upf
	$(call release_fault,removed,python3 flow/lib/release.py check $(RELEASE_FAULT_DIR)/removed,\
		^FAIL release: missing $(RELEASE_FAULT_DIR)/removed/sbf_top/sbf_top.upf)
	@printf '{"top": "sbf_top", "verdict": "PASS", "inputs": {"upf/sbf_top.upf": "%064d"}}\n' 0 \
		> $(RELEASE_FAULT_DIR)/report.json
	$(call release_fault,not_signed_off,python3 flow/lib/release.py pack --out $(RELEASE_FAULT_DIR)/not_signed_off \
		--signed-off $(RELEASE_FAULT_DIR)/report.json $(RELEASE_FAULT_FILES),\
		^FAIL release: upf/sbf_top.upf is not the file that sign-off)
	@printf '%s\n' '{"top": "sbf_top", "verdict": "OPEN", "inputs": {}, "checks": {"drc": {"status": "open",' \
		'"items": [{"name": "rule/M1.S.1", "status": "fail", "pending": "spacing not fixed yet"}]}}}' \
		> $(RELEASE_FAULT_DIR)/open_report.json
	$(call release_fault,open_not_tool,python3 flow/lib/release.py pack --out $(RELEASE_FAULT_DIR)/open_not_tool \
		--signed-off $(RELEASE_FAULT_DIR)/open_report.json $(RELEASE_FAULT_FILES),\
		^FAIL release: .*drc/rule/M1.S.1 is open on a row that is not a fault of the command)
	@echo "$@: every planted fault failed the release"
