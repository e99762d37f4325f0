# FUNCTION CHECKS
SIGNOFF_CONFIG := signoff/bohinj_lfs.toml
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test bench-checks
test: bench-checks flow-ci

bench-checks:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci
