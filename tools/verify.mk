# VERIFICATION
# The checks read a netlist written from one layout stage. VERIFY_STAGE=final checks the
# routed layout; VERIFY_NETLIST may name any other netlist of the block.
ifeq ($(FLOW_DIR),)
$(error tools/verify.mk must be included after FLOW_DIR is set)
endif

VERIFY_DIR := $(BUILD_DIR)/verify
VERIFY_STAGE ?= 5_stitch
VERIFY_NETLIST ?= $(VERIFY_DIR)/$(VERIFY_STAGE).v
VERIFY_THREADS := 4
# The chains are stitched in STITCH_DIR's layout (tcm_sova's for revision A1, which keeps them).
STITCH_DIR ?= $(FLOW_DIR)
SCAN_CHAINS := $(STITCH_DIR)/reports/scan_chains.txt

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MEMORY_LIBS := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(foreach macro,$(EXTRA_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
MEMORY_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_1P_256x48_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	RM_IHPSG13_2P_1024x32_c2_bm_bist.v $(addsuffix .v,$(EXTRA_MACROS)))
# The reset simulation's models of the extra macros, where its model list lacks them
XRESET_MODELS := $(foreach macro,$(EXTRA_MACROS),\
	$(if $(findstring $(macro),$(file < tb/ihp_models.f)),,tests/models/$(macro).sv))

.PHONY: verify equivalence eqcheck scan-sim scan-sim-selftest xreset-sim

verify: eqcheck scan-sim xreset-sim

equivalence: eqcheck

# NETLIST
$(VERIFY_DIR)/%.v: $(FLOW_DIR)/%.odb tools/verify/write_netlist.tcl
	@mkdir -p $(VERIFY_DIR)/logs
	VERIFY_ODB=$< VERIFY_NETLIST=$@ $(PNR) -threads $(VERIFY_THREADS) -no_splash -exit tools/verify/write_netlist.tcl \
		> $(VERIFY_DIR)/logs/netlist_$*.log 2>&1 || { tail -20 $(VERIFY_DIR)/logs/netlist_$*.log; exit 1; }

# EQUIVALENCE
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. The scan outputs are compared by the shift simulation instead.
EQCHECK_DIR := $(VERIFY_DIR)/eqcheck_$(VERIFY_STAGE)
EQCHECK_WALL := 1200

eqcheck: $(VERIFY_NETLIST) tools/verify/eqcheck_inputs.py
	@rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	@run=$$(readlink -f $(EQCHECK_DIR)); \
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIB) $(MEMORY_LIBS)) --remove-port scan_out \
		--threads $(VERIFY_THREADS) --findings $$run/in/findings.txt -o $$run/in/ref.v $$(cat $(FILE_LIST)) \
		> $$run/ref.log 2>&1 || { tail -20 $$run/ref.log; exit 1; }; \
	python3 tools/verify/eqcheck_inputs.py $(VERIFY_NETLIST) $$run --top $(TOP) \
		$(addprefix --lib ,$(CELL_LIB) $(MEMORY_LIBS)) --clock clk --clock axi_clk --clock llr_clk \
		--hold scan_en=0 --hold test_mode=0 --remove-port scan_out --wall $(EQCHECK_WALL) \
		--threads $(VERIFY_THREADS) || exit 1; \
	start=$$(date +%s); \
	cd $$run && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h "Verdict" run.log; \
	echo "eqcheck: exit $$status in $$(( $$(date +%s) - start )) s ($(EQCHECK_DIR))"; \
	exit $$status

# SCAN SHIFT
# Cells come from the Liberty, whose flops update at the end of the time step, so a clock
# tree's zero-delay buffers cannot race the shift. The memories are the kit's models.
$(VERIFY_DIR)/cells.v: $(CELL_LIB)
	@mkdir -p $(VERIFY_DIR)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Every memory must stay idle through the shift: a checker bound to each memory model fails on
# a port enabled at a clock edge, and each must report.
# scan_sim NETLIST LOG
define scan_sim
	@mkdir -p $(VERIFY_DIR)/logs
	@lengths=$$(awk '$$1 == "chain" { printf "+length%d=%d ", $$2, $$4 }' $(SCAN_CHAINS)); \
	test -n "$$lengths" || { echo "scan-sim: no chains in $(SCAN_CHAINS)"; exit 1; }; \
	memories=$$(grep -c '^ *RM_IHPSG13_' $(1)); \
	poppy sim --top scan_shift_tb -nospecify --threads $(VERIFY_THREADS) $(VERIFY_DIR)/cells.v \
		tests/clock_gate_model.sv $(MEMORY_MODELS) $(1) $(SIM_DEFINES) tests/scan_shift_tb.sv \
		tests/memory_idle_check.sv $$lengths \
		> $(2) 2>&1; status=$$?; \
	grep -E "^chain|^MEMORY|ERROR|FAIL|PASS|error" $(2) | head -40; \
	reported=$$(grep -c "^MEMORY IDLE .*, 0 with a port enabled" $(2)); \
	echo "scan-sim: $$reported of $$memories memories idle through the shift"; \
	test $$status -eq 0 && grep -q "SCAN PASS" $(2) && test "$$memories" -gt 0 && test "$$reported" -eq "$$memories"
endef

scan-sim: $(VERIFY_NETLIST) $(STITCH_DIR)/5_stitch.odb $(VERIFY_DIR)/cells.v tests/scan_shift_tb.sv \
		tests/clock_gate_model.sv tests/memory_idle_check.sv
	$(call scan_sim,$(VERIFY_NETLIST),$(VERIFY_DIR)/logs/scan_sim_$(VERIFY_STAGE).log)

# The memory check must fail on a copy of the netlist whose first memory takes its write enable
# from a scan input.
scan-sim-selftest: $(VERIFY_NETLIST) $(STITCH_DIR)/5_stitch.odb $(VERIFY_DIR)/cells.v tests/scan_shift_tb.sv \
		tests/clock_gate_model.sv tests/memory_idle_check.sv
	@mkdir -p $(VERIFY_DIR)/selftest
	sed '0,/\.A_MEN([^)]*)/s//.A_MEN(scan_in[0])/' $(VERIFY_NETLIST) > $(VERIFY_DIR)/selftest/memory_enable.v
	@! cmp -s $(VERIFY_NETLIST) $(VERIFY_DIR)/selftest/memory_enable.v || { echo "scan-sim-selftest: no memory enable to break"; exit 1; }
	@if $(MAKE) --no-print-directory scan-sim VERIFY_NETLIST=$(VERIFY_DIR)/selftest/memory_enable.v \
		VERIFY_STAGE=selftest_memory_enable; then echo "scan-sim-selftest: the enabled memory went unseen"; exit 1; fi
	@grep -q "port A enable is" $(VERIFY_DIR)/logs/scan_sim_selftest_memory_enable.log \
		|| { echo "scan-sim-selftest: the run failed for another reason"; exit 1; }
	@echo "scan-sim-selftest: the enabled memory was found"

# RESETS FROM X
# Four states, the kit's cell and memory models, no timing.
xreset-sim: $(VERIFY_NETLIST) tests/xreset_tb.sv tb/ihp_models.f
	@mkdir -p $(VERIFY_DIR)/logs
	@log=$(VERIFY_DIR)/logs/xreset_sim_$(VERIFY_STAGE).log; \
	poppy sim --top xreset_tb -nospecify --seed 1 --threads $(VERIFY_THREADS) -f tb/ihp_models.f $(XRESET_MODELS) \
		$(VERIFY_NETLIST) $(SIM_DEFINES) tests/xreset_tb.sv > $$log 2>&1; status=$$?; \
	grep -E "ERROR|FAIL|PASS|error" $$log | head -40; \
	test $$status -eq 0 && grep -q "XRESET PASS" $$log
