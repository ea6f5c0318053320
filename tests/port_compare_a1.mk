# PORT COMPARISON OF REVISIONS A0 AND A1
# Every bench run of design.json is simulated on the current RTL (revision A0, the side "current"
# of port-compare) and on a copy patched to revision A1. A1 may differ only in s_axi_rdata on a
# read response, in bit 0 of 0x20 and in bit 3 of STATUS (0x08), each of which A1 reads as 1.
# Bit 3 may differ only if the core log of A0 shows a symbol drop since the last reset and
# before the edge that takes the read address. Every difference is listed, and any other
# difference fails. The bench expects 0 in both bits, so an A1 run may end in BENCH FAIL, but
# only with errors about those reads. This file is read after port_compare.mk.
PORT_COMPARE_A1_PATCH := eco/tcm_sova_a1_rtl.patch

# The self-test adds bit 3 to CONTROL reads in a copy of A1, so the comparison must fail there.
PORT_COMPARE_A1_SELFTEST_PATCH := tests/port_compare_a1_control_bit3.patch
PORT_COMPARE_A1_SELFTEST_ADDRESS := 04
PORT_COMPARE_A1_SELFTEST_RUN := test-registers

port_compare_a1_results = $(foreach run,$(port_compare_runs),$(PORT_COMPARE_DIR)/$(1)/results/$(run).json)

.PHONY: port-compare-a1 port-compare-a1-selftest port-compare-a1-design

port-compare-a1-design:
	@test "$(DESIGN)" = tcm_sova || { echo "port-compare-a1: revision A1 is a patch of tcm_sova only"; exit 1; }

port-compare-a1: port-compare-a1-design
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(PORT_COMPARE_DIR)/current/obj/bench $(PORT_COMPARE_DIR)/a1/obj/bench \
		&& $(MAKE) --no-print-directory -j $(PORT_COMPARE_JOBS) $(call port_compare_a1_results,a1); status=$$?; \
	echo "port-compare-a1: built and ran in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
	@python3 tests/port_compare_a1.py summary --out $(PORT_COMPARE_DIR)/a1_summary.txt \
		--title "$(DESIGN): revision A0 (current RTL) against A1 ($(PORT_COMPARE_A1_PATCH))" \
		$(call port_compare_a1_results,a1)

port-compare-a1-selftest: port-compare-a1-design
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(PORT_COMPARE_DIR)/current/obj/bench $(PORT_COMPARE_DIR)/a1/obj/bench \
		$(PORT_COMPARE_DIR)/a1_control/obj/bench \
		&& $(MAKE) --no-print-directory -j $(PORT_COMPARE_JOBS) $(call port_compare_a1_results,a1) \
			$(call port_compare_a1_results,a1_control); status=$$?; \
	echo "port-compare-a1-selftest: built and ran in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
	@if python3 tests/port_compare_a1.py summary --out $(PORT_COMPARE_DIR)/a1_selftest_summary.txt \
		--title "$(DESIGN): revision A0 against A1 with bit 3 set in CONTROL reads" \
		$(call port_compare_a1_results,a1_control); then \
		echo "port-compare-a1-selftest: the CONTROL reads went unseen"; exit 1; fi
	@python3 tests/port_compare_a1.py selftest --address $(PORT_COMPARE_A1_SELFTEST_ADDRESS) \
		--good-log $(PORT_COMPARE_DIR)/current/logs/$(PORT_COMPARE_A1_SELFTEST_RUN).log \
		--a1-log $(PORT_COMPARE_DIR)/a1/logs/$(PORT_COMPARE_A1_SELFTEST_RUN).log \
		--a1-results $(call port_compare_a1_results,a1) \
		--broken-results $(call port_compare_a1_results,a1_control)

# RTL
$(PORT_COMPARE_DIR)/a1/rtl.stamp: $(FILE_LIST) $(shell cat $(FILE_LIST)) $(PORT_COMPARE_A1_PATCH)
	@rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(PORT_COMPARE_A1_PATCH)
	@touch $@

$(PORT_COMPARE_DIR)/a1_control/rtl.stamp: $(FILE_LIST) $(shell cat $(FILE_LIST)) $(PORT_COMPARE_A1_PATCH) \
		$(PORT_COMPARE_A1_SELFTEST_PATCH)
	@rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -p1 -d $(@D) < $(PORT_COMPARE_A1_PATCH)
	patch -s -p1 -d $(@D) < $(PORT_COMPARE_A1_SELFTEST_PATCH)
	@touch $@

# BENCH, RUNS AND RESULTS
$(foreach side,a1 a1_control,$(eval $(call port_compare_side,$(side))))

define port_compare_a1_result
$(PORT_COMPARE_DIR)/$(1)/results/%.json: $(PORT_COMPARE_DIR)/current/logs/%.log $(PORT_COMPARE_DIR)/$(1)/logs/%.log \
		tests/port_compare_a1.py tests/port_compare.py
	@mkdir -p $$(@D)
	@python3 tests/port_compare_a1.py compare $$(word 1,$$^) $$(word 2,$$^) --run $$* --result $$@ || true
endef

$(foreach side,a1 a1_control,$(eval $(call port_compare_a1_result,$(side))))
