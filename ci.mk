# checks that CI runs on every landing

SIGNOFF_JOBS ?= 4
SIGNOFF_CHECKS = lock,design,bench,mutants,coverage

.PHONY: ci ci-model model-check ci-signoff-sbf_antenna ci-signoff-sbf_top ci-early check-stage-inputs \
	check-stage-inputs-fault

ci: ci-model check-stage-inputs check-stage-inputs-fault ci-signoff-sbf_antenna ci-signoff-sbf_top ci-place ci-early
	@echo "ci: every check passed"

ci-model:
	python3 -m model
	python3 -m model.schedule --check --workers $(NUM_CORES)

# the three-lane variant drops samples with two-word packers, so this must fail
model-check:
	python3 -m model.schedule --check --lanes 3 --workers $(NUM_CORES); test $$? -ne 0

ci-signoff-sbf_antenna:
	signoff run signoff/sbf_antenna.toml --only $(SIGNOFF_CHECKS) --out build/ci/sbf_antenna -j $(SIGNOFF_JOBS)

ci-signoff-sbf_top:
	signoff run signoff/sbf_top.toml --only $(SIGNOFF_CHECKS) --out build/ci/sbf_top -j $(SIGNOFF_JOBS)

ci-early: ci-place synth-sbf_top
	signoff run signoff/sbf_antenna.toml --early build/sbf_antenna/4_place.odb --out build/ci/early_sbf_antenna -j $(SIGNOFF_JOBS)
	signoff run signoff/sbf_top.toml --early build/sbf_top/1_synth.v --out build/ci/early_sbf_top -j $(SIGNOFF_JOBS)

# the top's post-route ECO stages reach most of their scripts through eco_open.tcl, so their inputs
# must hold the files sourced at the second level
STAGE_INPUT_SCRIPTS = flow/sbf_top/eco_route.tcl flow/sbf_top/eco_fix.tcl
NESTED_SOURCES = flow/lib/checks.tcl flow/lib/eco.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl flow/lib/report.tcl \
	flow/sbf_top/isolation.tcl flow/sbf_top/abstract.tcl flow/sbf_top/setup.tcl flow/lib/kit.tcl

check-stage-inputs:
	@$(foreach script,$(STAGE_INPUT_SCRIPTS),$(foreach file,$(NESTED_SOURCES),\
		$(if $(filter $(file),$(call sources,$(script))),,echo "check-stage-inputs: $(script) misses $(file)"; exit 1;)))
	@echo "check-stage-inputs: every nested source is a stage input"

# with the first level alone, the check must fail
check-stage-inputs-fault:
	@if $(MAKE) --no-print-directory check-stage-inputs 'sources=$$(call direct_sources,$$(1))' > /dev/null 2>&1; then \
		echo "check-stage-inputs-fault: first-level sources were not caught"; exit 1; \
	fi
	@echo "check-stage-inputs-fault: first-level sources were caught"
