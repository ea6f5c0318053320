# TESTS
# make test is the landing check: model tests, the bench with coverage and mutants through
# sign-off on both builds, the flow through global placement and stitching, equivalence of that
# netlist, and the early sign-off run.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_THREADS := 8

.PHONY: test test-model bench-signoff bench-signoff-b early-signoff

test: test-model bench-signoff bench-signoff-b ci-flow check-selftest equivalence early-signoff

test-model:
	python3 -m pytest -q tests/test_model.py

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
		--out $(BUILD_DIR)/signoff/ci_function

bench-signoff-b:
	$(MAKE) DESIGN=tcm_sova_b bench-signoff

early-signoff: $(FLOW_DIR)/5_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_stitch.def -j $(SIGNOFF_THREADS) \
		--out $(BUILD_DIR)/signoff/ci_early

# SIGN-OFF
# Rebuilds the block to GDS from the committed files, runs the whole sign-off, then the
# project's own checks on the routed layout. It runs outside CI. The derivative has no sky130
# reference, so it has no reference match.
.PHONY: signoff signoff-b check-floorplan-routed own-checks

check-floorplan-routed: final
	python3 flow/check_floorplan.py $(FLOW_DIR)/final.def flow/settings.tcl

ifeq ($(DESIGN),tcm_sova)
own-checks: layout
	$(MAKE) scan-sim scan-sim-selftest xreset-sim VERIFY_STAGE=final
	$(MAKE) check-floorplan-routed refmatch clock-report path-groups views views-selftest
	$(MAKE) power-table power-table-selftest
	$(MAKE) port-compare port-compare-selftest

signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
	$(MAKE) own-checks
else
own-checks: layout
	$(MAKE) scan-sim scan-sim-selftest xreset-sim VERIFY_STAGE=final
	$(MAKE) check-floorplan-routed clock-report path-groups views views-selftest
	$(MAKE) power-table power-table-selftest
	$(MAKE) port-compare port-compare-selftest

signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/$(DESIGN)
	$(MAKE) own-checks
endif

signoff-b:
	$(MAKE) DESIGN=tcm_sova_b signoff
