# FUNCTION CHECKS
SIGNOFF_CONFIG := signoff/bohinj_lfs.toml
SIGNOFF_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants,faults

.PHONY: test bench-checks
test: bench-checks reset-structure reset-structure-selftest flow-ci

bench-checks:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci

# RESET STRUCTURE
# The resets run with every subsystem reset watched for a change between clock edges. The
# sign-off's mutant benches run on netlists without internal names, so this run stands apart,
# on the RTL. Its self-test puts the untimed reset assertion back in a copy and must fail.
RESET_STRUCTURE_WORK := $(BUILD)/reset_structure

.PHONY: reset-structure reset-structure-selftest
reset-structure:
	scripts/reset_structure.sh . $(RESET_STRUCTURE_WORK)/rtl

reset-structure-selftest:
	rm -rf $(RESET_STRUCTURE_WORK)/bad
	mkdir -p $(RESET_STRUCTURE_WORK)/bad
	cp -r rtl tb models design.json $(RESET_STRUCTURE_WORK)/bad/
	patch -s -p1 -d $(RESET_STRUCTURE_WORK)/bad < tests/cases/untimed_reset_assertion.patch
	@if scripts/reset_structure.sh $(RESET_STRUCTURE_WORK)/bad $(RESET_STRUCTURE_WORK)/bad/work \
	    > $(RESET_STRUCTURE_WORK)/bad.log 2>&1; then \
	  echo "reset-structure-selftest: the untimed reset passed"; exit 1; \
	fi
	@grep -q "a core reset changed .* after the last core clock edge" $(RESET_STRUCTURE_WORK)/bad/work/resets_1.log || \
	  { echo "reset-structure-selftest: the run did not fail on the reset structure"; exit 1; }
	@grep -m 2 "reset changed" $(RESET_STRUCTURE_WORK)/bad/work/resets_1.log
