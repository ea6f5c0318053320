# TESTS
# make test is the landing check: model tests, the bench through sign-off, the flow through
# global placement and stitching, equivalence of that netlist, and the early sign-off run.
SIGNOFF_CONFIG := signoff/tcm_sova.toml
SIGNOFF_THREADS := 8

.PHONY: test test-model bench-signoff early-signoff

test: test-model bench-signoff ci-flow check-selftest equivalence early-signoff

test-model:
	python3 -m pytest -q tests/test_model.py

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) \
		--out build/signoff/ci_function

early-signoff: $(FLOW_DIR)/5_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_stitch.def -j $(SIGNOFF_THREADS) \
		--out build/signoff/ci_early
