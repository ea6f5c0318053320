# PORT COMPARISON
# Every bench run of design.json (design_b.json for the derivative) is simulated on release 1.1's
# RTL, taken from git, and on the current RTL, with every port of the top logged at each rising
# clock edge. The two logs of a run must be equal line for line, and both runs must pass. The
# core's symbol drops and resets are logged beside the ports for port-compare-a1 and are not
# compared here.
PORT_COMPARE_DIR := $(BUILD_DIR)/port_compare/$(DESIGN)
PORT_COMPARE_RELEASE := 88dea5a
PORT_COMPARE_DESIGN := $(if $(filter tcm_sova_b,$(DESIGN)),design_b.json,design.json)
PORT_COMPARE_JOBS := 4
PORT_COMPARE_MODELS := tests/clock_gate_model.sv $(addprefix tests/models/,ihp_sram_2p_model.sv \
	RM_IHPSG13_2P_1024x32_c2_bm_bist.sv RM_IHPSG13_1P_256x48_c2_bm_bist.sv $(addsuffix .sv,$(EXTRA_MACROS)))
PORT_COMPARE_BENCH := tb/tcm_sova_tb.f $(shell cat tb/tcm_sova_tb.f) tests/port_log.sv $(PORT_COMPARE_MODELS)

# The self-test answers each read one axi_clk later in a copy of the current RTL. AXI allows
# it, so the bench passes, and only the comparison can see it.
PORT_COMPARE_SELFTEST_PATCH := tests/port_compare_late_rvalid.patch
PORT_COMPARE_SELFTEST_PORT := s_axi_rvalid

port_compare_runs = $(shell python3 tests/port_compare.py runs $(PORT_COMPARE_DESIGN))
port_compare_results = $(foreach run,$(port_compare_runs),$(PORT_COMPARE_DIR)/$(1)/results/$(run).json)

.PHONY: port-compare port-compare-selftest

port-compare:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(PORT_COMPARE_DIR)/release_1_1/obj/bench $(PORT_COMPARE_DIR)/current/obj/bench \
		&& $(MAKE) --no-print-directory -j $(PORT_COMPARE_JOBS) $(call port_compare_results,current); status=$$?; \
	echo "port-compare: built and ran in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
	@python3 tests/port_compare.py summary --out $(PORT_COMPARE_DIR)/summary.txt \
		--title "$(DESIGN): release 1.1 ($(PORT_COMPARE_RELEASE)) against the current RTL" \
		$(call port_compare_results,current)

port-compare-selftest:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j 2 $(PORT_COMPARE_DIR)/release_1_1/obj/bench $(PORT_COMPARE_DIR)/late_rvalid/obj/bench \
		&& $(MAKE) --no-print-directory -j $(PORT_COMPARE_JOBS) $(call port_compare_results,late_rvalid); status=$$?; \
	echo "port-compare-selftest: built and ran in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0
	@if python3 tests/port_compare.py summary --out $(PORT_COMPARE_DIR)/selftest_summary.txt \
		--title "$(DESIGN): release 1.1 ($(PORT_COMPARE_RELEASE)) against the current RTL with late read responses" \
		$(call port_compare_results,late_rvalid); then \
		echo "port-compare-selftest: the late read responses went unseen"; exit 1; fi
	@python3 tests/port_compare.py selftest --port $(PORT_COMPARE_SELFTEST_PORT) \
		--good-log $(PORT_COMPARE_DIR)/release_1_1/logs/$(firstword $(port_compare_runs)).log \
		--reset-log $(PORT_COMPARE_DIR)/release_1_1/logs/test-reset_min.log \
		$(call port_compare_results,late_rvalid)

# RTL
# Reading git leaves the checkout as it is.
$(PORT_COMPARE_DIR)/release_1_1/rtl.stamp:
	@rm -rf $(@D)/rtl && mkdir -p $(@D)
	git archive $(PORT_COMPARE_RELEASE) rtl | tar -x -C $(@D)
	@test -s $(@D)/$(FILE_LIST) || { echo "port-compare: no $(FILE_LIST) at $(PORT_COMPARE_RELEASE)"; exit 1; }
	@touch $@

$(PORT_COMPARE_DIR)/current/rtl.stamp: $(FILE_LIST) $(shell cat $(FILE_LIST))
	@mkdir -p $(@D)
	@touch $@

$(PORT_COMPARE_DIR)/late_rvalid/rtl.stamp: $(FILE_LIST) $(shell cat $(FILE_LIST)) $(PORT_COMPARE_SELFTEST_PATCH)
	@rm -rf $(@D)/rtl && mkdir -p $(@D)
	cp -r rtl $(@D)/rtl
	patch -s -d $(@D) -p1 < $(PORT_COMPARE_SELFTEST_PATCH)
	@touch $@

port_compare_root = $(if $(filter current,$(1)),.,$(PORT_COMPARE_DIR)/$(1))

# BENCH AND RUNS
# The bench is built as sign-off builds it, with the port log bound into the top. Two builds
# run at a time on two threads each.
define port_compare_side
$(PORT_COMPARE_DIR)/$(1)/obj/bench: $(PORT_COMPARE_DIR)/$(1)/rtl.stamp $(PORT_COMPARE_BENCH)
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL $(SIM_DEFINES) --x-initial unique --x-assign unique \
		--top-module tcm_sova_tb --Mdir $$(@D) -o bench $(PORT_COMPARE_MODELS) \
		$$$$(sed 's|^|$(call port_compare_root,$(1))/|' $(call port_compare_root,$(1))/$(FILE_LIST)) \
		-f tb/tcm_sova_tb.f tests/port_log.sv > $(PORT_COMPARE_DIR)/$(1)/build.log 2>&1 \
		|| { tail -20 $(PORT_COMPARE_DIR)/$(1)/build.log; exit 1; }; \
	echo "port-compare: $(1) bench built in $$$$(( $$$$(date +%s) - start )) s"

# The run's exit status goes beside its log, and the comparison judges both.
$(PORT_COMPARE_DIR)/$(1)/logs/%.log: $(PORT_COMPARE_DIR)/$(1)/obj/bench $(PORT_COMPARE_DESIGN)
	@mkdir -p $$(@D)
	@plusargs=$$$$(python3 tests/port_compare.py plusargs $(PORT_COMPARE_DESIGN) $$*) || exit 1; \
	$$< +verilator+seed+1 $$$$plusargs > $$@ 2>&1; echo $$$$? > $$(basename $$@).exit

.PRECIOUS: $(PORT_COMPARE_DIR)/$(1)/logs/%.log
endef

$(foreach side,release_1_1 current late_rvalid,$(eval $(call port_compare_side,$(side))))

# A run that differs still leaves its result, so that the summary lists every run.
define port_compare_result
$(PORT_COMPARE_DIR)/$(1)/results/%.json: $(PORT_COMPARE_DIR)/release_1_1/logs/%.log $(PORT_COMPARE_DIR)/$(1)/logs/%.log \
		tests/port_compare.py
	@mkdir -p $$(@D)
	@python3 tests/port_compare.py compare $$(word 1,$$^) $$(word 2,$$^) --run $$* --result $$@ \
		--sides release_1_1 $(1) || true
endef

$(foreach side,current late_rvalid,$(eval $(call port_compare_result,$(side))))
