# checks that CI runs on every landing

SIGNOFF_JOBS ?= 4
SIGNOFF_CHECKS = lock,design,bench,mutants,coverage

.PHONY: ci ci-model model-check ci-signoff-sbf_antenna ci-signoff-sbf_top ci-early

ci: ci-model ci-signoff-sbf_antenna ci-signoff-sbf_top ci-place ci-early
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
