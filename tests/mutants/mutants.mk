# ==============================================================================
# mutants.mk : equivalence proofs of surviving mutants and their fault case
# ==============================================================================

MUTANT_BUILD ?= build/mutants

.PHONY: mutant-proofs mutant-proofs-fault

# Every mutant of tests/mutants/proofs.toml must be proved equivalent
mutant-proofs:
	python3 tests/mutants/prove.py --build $(MUTANT_BUILD)

# Every observable change beside them must be found different
mutant-proofs-fault:
	python3 tests/mutants/prove.py --fault --build $(MUTANT_BUILD)
