# SURVIVOR PROOFS ON NETLISTS
# gatesyn synthesizes the mutated copy and eqcheck proves it against the original RTL in mode
# replace from a 16-cycle reset. eqcheck refuses a path through a link and inputs in its own
# folder, so each run works in the real folder with its inputs in in/.
SURVIVOR_DIR ?= build/survivors
SURVIVOR_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SURVIVOR_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
SURVIVOR_WALL := 900

# sources and macro libraries of each top
SURVIVOR_FILES_tcm_acs_array := ihp/tcm_clock_gate.sv tcm_prefix_add.sv tcm_metric_cmp.sv tcm_acs.sv tcm_acs_array.sv
SURVIVOR_FILES_tcm_reorder := ihp/tcm_clock_gate.sv ihp/tcm_mem_1p_256x48.sv tcm_reorder.sv
SURVIVOR_LIBS_tcm_acs_array := $(SURVIVOR_LIB)
SURVIVOR_LIBS_tcm_reorder := $(SURVIVOR_LIB) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

comma := ,
empty :=
space := $(empty) $(empty)
survivor_quoted = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# run name, top, patch, expected exit of eqcheck
SURVIVOR_NETLIST_RUNS := \
	sova-14-netlist:tcm_reorder:reorder_bank1_load_always:0 \
	sova-14-netlist-selftest:tcm_reorder:reorder_bank1_load_never:1 \
	sova_b-6:tcm_acs_array:acs_unit12_stage_gate_on:0 \
	sova_b-6-selftest:tcm_acs_array:acs_unit12_stage_gate_off:1 \
	sova_b-19:tcm_acs_array:acs_array_pred15_bit8:0 \
	sova_b-19-selftest:tcm_acs_array:acs_array_pred15_bit8_g1:1

SURVIVOR_NETLIST_TARGETS := $(foreach run,$(SURVIVOR_NETLIST_RUNS),survivor-$(word 1,$(subst :, ,$(run))))

.PHONY: survivor-netlist-proofs $(SURVIVOR_NETLIST_TARGETS)

survivor-netlist-proofs: $(SURVIVOR_NETLIST_TARGETS)

define survivor_netlist_rule
survivor-$(1):
	@rm -rf $(SURVIVOR_DIR)/$(1) && mkdir -p $(SURVIVOR_DIR)/$(1)/in
	@run=$$$$(readlink -f $(SURVIVOR_DIR)/$(1)); \
	cp -r rtl $$$$run/original && cp -r rtl $$$$run/mutant && \
	patch -s -d $$$$run/mutant -p2 < tests/equivalence/patches/$(3).patch || exit 1; \
	gatesyn ref --top $(2) $$(addprefix --lib ,$(SURVIVOR_LIBS_$(2))) --threads 1 -o $$$$run/in/ref.v --findings $$$$run/in/findings.txt \
		$$(addprefix $$$$run/original/,$(SURVIVOR_FILES_$(2))) > $$$$run/ref.log 2>&1 || { tail -5 $$$$run/ref.log; exit 1; }; \
	gatesyn --top $(2) $$(addprefix --lib ,$(SURVIVOR_LIBS_$(2))) --lef $(SURVIVOR_LEF) --same-polarity --registers keep --keep-power-up \
		--threads 1 --stages $$$$run/in/st -o $$$$run/in/net.v $$(addprefix $$$$run/mutant/,$(SURVIVOR_FILES_$(2))) \
		> $$$$run/synth.log 2>&1 || { tail -5 $$$$run/synth.log; exit 1; }; \
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(2)'" "verilog_design2_top: '$(2)'" "liberty_files: [$(call survivor_quoted,$(SURVIVOR_LIBS_$(2)))]" \
		"mode: replace" "reset: {rst_n: 0}" "reset_cycles: 16" "constants: {test_en: 0}" "golden_x: free" \
		"coarse_cells: true" "clock: ['clk']" "hints: ['in/st']" "budget_wall_s: $(SURVIVOR_WALL)" "threads: 1" \
		"report_json: report.json" "log_file: eq.log" "trace_vcd: diff.vcd" > $$$$run/job.yaml; \
	start=$$$$(date +%s); \
	cd $$$$run && eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	echo "$(3): eqcheck exit $$$$status in $$$$(( $$$$(date +%s) - start )) s, expected $(4)"; \
	grep -h "Verdict" run.log; \
	test $$$$status -eq $(4)
endef

$(foreach run,$(SURVIVOR_NETLIST_RUNS),$(eval $(call survivor_netlist_rule,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run))),$(word 3,$(subst :, ,$(run))),$(word 4,$(subst :, ,$(run))))))

# BENCH WITH THE PROOFS' INPUT RULES
# The rules that the proofs assume (tests/assertions/survivor_constraints.sv) are bound into
# the RTL and checked in every bench test. The self-test breaks the slot order in a copy of
# stream control, which the checks have to catch.
SURVIVOR_BENCH_TESTS := workload reset_core reset_axi reset_llr reset_min backpressure registers gaps ends cases \
	restart restart_enable
SURVIVOR_MODELS := tests/clock_gate_model.sv tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv \
	tests/models/ihp_sram_2p_model.sv tests/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv

.PHONY: survivor-bench-checks survivor-bench-selftest

survivor-bench-checks: survivor-bench-selftest
	@mkdir -p $(SURVIVOR_DIR)/bench
	@for test in $(SURVIVOR_BENCH_TESTS); do \
		poppy sim -f rtl/ihp.f $(SURVIVOR_MODELS) tb/tcm_sova_tb.sv tests/assertions/survivor_constraints.sv \
			--top tcm_sova_tb --seed 1 --threads 1 +test=$$test > $(SURVIVOR_DIR)/bench/$$test.log 2>&1 \
			&& grep -q "BENCH PASS" $(SURVIVOR_DIR)/bench/$$test.log \
			|| { echo "$$test: FAIL"; grep -m5 ERROR $(SURVIVOR_DIR)/bench/$$test.log; exit 1; }; \
		echo "$$test: pass"; \
	done

survivor-bench-selftest:
	@rm -rf $(SURVIVOR_DIR)/bench_selftest && mkdir -p $(SURVIVOR_DIR)/bench_selftest
	@copy=$(SURVIVOR_DIR)/bench_selftest; cp -r rtl $$copy/rtl; \
	sed -i "s/slot <= slot + 2'd1;/slot <= slot + 2'd2;/" $$copy/rtl/tcm_ctrl.sv; \
	sed "s#^rtl/#$$copy/rtl/#" rtl/ihp.f > $$copy/ihp.f; \
	poppy sim -f $$copy/ihp.f $(SURVIVOR_MODELS) tb/tcm_sova_tb.sv tests/assertions/survivor_constraints.sv \
		--top tcm_sova_tb --seed 1 --threads 1 +test=reset_min > $$copy/sim.log 2>&1; \
	if grep -q "slot_order" $$copy/sim.log; then echo "bench self-test: slot_order caught a broken slot order"; \
	else echo "bench self-test: the broken slot order went unseen"; exit 1; fi
