# TESTS
# make test is the landing check: model tests, the bench with coverage and mutants through
# sign-off on both builds, the flow through global placement and stitching, equivalence of that
# netlist, and the early sign-off run. Revision A1 and the 110 MHz grade run their bench alone
# here, and their coverage and mutants in their whole sign-off runs (make signoff, make
# signoff-110), so that CI stays within its time. The derivative tcm_sova_c, whose RTL and
# bench are tcm_sova's, runs its early run on its synthesized netlist and the floorplan and scan
# checks on its placed design here, and its bench, coverage and mutants in make signoff-c. The
# derivative tcm_sova_d does the same, with its bench, coverage and mutants in make signoff-d.
#
# It runs in lanes side by side, each lane's steps in order (-j1), with each lane's output kept
# together. First: tcm_sova's and tcm_sova_b's bench, coverage and mutants at six threads each,
# and beside them, on at most three, the model tests, the flow to stitching with its checks,
# equivalence and the early runs of tcm_sova and tcm_sova_b. Then A1 and the grade, each lane
# its bench and its early run at five threads, beside the derivatives' early runs and
# placements with the floorplan checks. No two lanes share a build folder.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_THREADS := 8
CI_LANE_THREADS := 6
BENCH_CHECKS := lock,design,bench,coverage,mutants
CI_LANES := $(MAKE) --output-sync=recurse -j

.PHONY: test test-model bench-signoff bench-signoff-b bench-signoff-a1 bench-signoff-110 early-signoff \
	early-signoff-netlist early-signoff-b early-signoff-a1 early-signoff-110 \
	ci-lane-function ci-lane-function-b ci-lane-flow ci-lane-a1 ci-lane-110 ci-lane-c ci-lane-d

test:
	$(CI_LANES) 3 ci-lane-function ci-lane-function-b ci-lane-flow
	$(CI_LANES) 4 ci-lane-a1 ci-lane-110 ci-lane-c ci-lane-d

ci-lane-function:
	$(MAKE) -j1 bench-signoff SIGNOFF_THREADS=$(CI_LANE_THREADS)

ci-lane-function-b:
	$(MAKE) -j1 bench-signoff-b SIGNOFF_THREADS=$(CI_LANE_THREADS)

ci-lane-flow:
	$(MAKE) -j1 test-model ci-flow check-selftest check-synchronizers check-synchronizers-selftest equivalence \
		early-signoff early-signoff-b SIGNOFF_THREADS=3
	$(MAKE) -j1 DESIGN=tcm_sova_b check-synchronizers

ci-lane-a1:
	$(MAKE) -j1 bench-signoff-a1 early-signoff-a1 SIGNOFF_THREADS=5

ci-lane-110:
	$(MAKE) -j1 bench-signoff-110 early-signoff-110 SIGNOFF_THREADS=5

# The derivative: its early run on its synthesized netlist, and its placed design held to the
# floorplan and scan targets (keep-out, pin edges, utilization, macro orientation, chains, layers).
ci-lane-c:
	$(MAKE) -j1 DESIGN=tcm_sova_c early-signoff-netlist ci-flow check-selftest SIGNOFF_THREADS=4

ci-lane-d:
	$(MAKE) -j1 DESIGN=tcm_sova_d early-signoff-netlist ci-flow check-selftest SIGNOFF_THREADS=4

test-model:
	python3 -m pytest -q tests/test_model.py

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) -j $(SIGNOFF_THREADS) \
		--out $(BUILD_DIR)/signoff/ci_function

bench-signoff-b:
	$(MAKE) DESIGN=tcm_sova_b bench-signoff

# Revision A1's patches apply, and its bench passes on its RTL.
bench-signoff-a1:
	$(MAKE) DESIGN=tcm_sova_a1 a1-sources bench-signoff BENCH_CHECKS=lock,design,bench

# The grade's bench measures 220 Mb/s at its core period.
bench-signoff-110:
	$(MAKE) DESIGN=tcm_sova_110 bench-signoff BENCH_CHECKS=lock,design,bench

early-signoff: $(FLOW_DIR)/5_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/5_stitch.def -j $(SIGNOFF_THREADS) \
		--out $(BUILD_DIR)/signoff/ci_early

# The levels that CI does not place are held to their constraints on their synthesized netlists.
early-signoff-netlist: synth
	signoff run $(SIGNOFF_CONFIG) --early $(NETLIST) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/ci_early

early-signoff-b:
	$(MAKE) DESIGN=tcm_sova_b early-signoff-netlist

early-signoff-a1:
	$(MAKE) DESIGN=tcm_sova_a1 early-signoff-netlist

early-signoff-110:
	$(MAKE) DESIGN=tcm_sova_110 early-signoff-netlist

# SIGN-OFF
# Rebuilds the block to GDS from the committed files, runs the whole sign-off, then the
# project's own checks on the routed layout. It runs outside CI. The derivative has no sky130
# reference, so it has no reference match.
.PHONY: signoff signoff-b signoff-110 signoff-c signoff-d check-floorplan-routed own-checks

check-floorplan-routed: final
	python3 flow/check_floorplan.py $(FLOW_DIR)/final.def flow/settings.tcl

# tcm_sova's run goes on to revision A1, whose layout starts from tcm_sova's. Every layout,
# rebuilt, must match the recorded digests of its base layers and of its whole routed layout.
ifeq ($(DESIGN),tcm_sova)
own-checks: layout
	$(MAKE) base-digest-check base-digest-selftest layout-digest-check layout-digest-selftest
	$(MAKE) check-spares check-spares-selftest
	$(MAKE) scan-sim scan-sim-selftest xreset-sim VERIFY_STAGE=final
	$(MAKE) check-floorplan-routed refmatch clock-report path-groups views views-selftest
	$(MAKE) power-table power-table-selftest
	$(MAKE) port-compare port-compare-selftest
	$(MAKE) check-synchronizers check-synchronizers-selftest check-synchronizers-reference

signoff: layout
	$(MAKE) base-digest-check layout-digest-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS)
	$(MAKE) own-checks
	$(MAKE) DESIGN=tcm_sova_a1 signoff
else ifeq ($(DESIGN),tcm_sova_a1)
own-checks: layout
	$(MAKE) layout-digest-check layout-digest-selftest check-spares
	$(MAKE) scan-sim scan-sim-selftest xreset-sim VERIFY_STAGE=final
	$(MAKE) check-floorplan-routed refmatch clock-report path-groups eco-paths views views-selftest
	$(MAKE) power-table power-table-selftest
	$(MAKE) DESIGN=tcm_sova port-compare-a1 port-compare-a1-selftest
	$(MAKE) check-synchronizers

signoff: layout synth a1-sources
	$(MAKE) layout-digest-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/$(DESIGN)
	$(MAKE) own-checks
else ifeq ($(DESIGN),tcm_sova_110)
own-checks: layout
	$(MAKE) layout-digest-check layout-digest-selftest
	$(MAKE) check-spares check-spares-selftest
	$(MAKE) scan-sim scan-sim-selftest xreset-sim VERIFY_STAGE=final
	$(MAKE) check-floorplan-routed refmatch clock-report path-groups-placed path-groups views views-selftest
	$(MAKE) power-table power-table-selftest
	$(MAKE) check-synchronizers

signoff: layout
	$(MAKE) layout-digest-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/$(DESIGN)
	$(MAKE) own-checks
else ifneq ($(filter tcm_sova_c tcm_sova_d,$(DESIGN)),)
# The derivatives are held to their digests like the other levels, so that a release rebuilds
# exactly the layout that was signed off.
own-checks: layout
	$(MAKE) base-digest-check base-digest-selftest layout-digest-check layout-digest-selftest
	$(MAKE) check-spares check-spares-selftest
	$(MAKE) scan-sim scan-sim-selftest xreset-sim VERIFY_STAGE=final
	$(MAKE) check-floorplan check-selftest check-floorplan-routed
	$(MAKE) refmatch clock-report path-groups-placed path-groups views views-selftest
	$(MAKE) power-table power-table-selftest
	$(MAKE) check-synchronizers

signoff: layout
	$(MAKE) base-digest-check layout-digest-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/$(DESIGN)
	$(MAKE) own-checks
else
own-checks: layout
	$(MAKE) base-digest-check base-digest-selftest layout-digest-check layout-digest-selftest
	$(MAKE) check-spares check-spares-selftest
	$(MAKE) scan-sim scan-sim-selftest xreset-sim VERIFY_STAGE=final
	$(MAKE) check-floorplan-routed clock-report path-groups views views-selftest
	$(MAKE) power-table power-table-selftest
	$(MAKE) port-compare port-compare-selftest
	$(MAKE) check-synchronizers

signoff: layout
	$(MAKE) base-digest-check layout-digest-check
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD_DIR)/signoff/$(DESIGN)
	$(MAKE) own-checks
endif

signoff-b:
	$(MAKE) DESIGN=tcm_sova_b signoff

signoff-110:
	$(MAKE) DESIGN=tcm_sova_110 signoff

signoff-c:
	$(MAKE) DESIGN=tcm_sova_c signoff

signoff-d:
	$(MAKE) DESIGN=tcm_sova_d signoff
