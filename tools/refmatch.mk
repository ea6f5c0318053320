# GATE-LEVEL LLR MATCH
# The sky130hd reference netlist and the routed netlist decode the sustained workload. Their LLR
# streams must agree bit for bit with each other and with the model's words.
ifeq ($(VERIFY_DIR),)
$(error tools/refmatch.mk must be included after tools/verify.mk)
endif

REFMATCH_DIR := $(BUILD_DIR)/refmatch
REFMATCH_CASE := tests/cases/workload
REFMATCH_THREADS := 4
REFMATCH_IHP_NETLIST ?= $(VERIFY_DIR)/final.v
REFMATCH_SKY130_NETLIST ?= $(REFERENCE_DIR)/tcm_sova.v
REFMATCH_STUCK := u_trace.word_data[1]$$_DFF_P_

# In the kit's models only the registers take UNIT_DELAY. At 1 ns their outputs change after
# every gated clock edge of the same instant, and the logic behind them has no delay.
SKY130_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SKY130_SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
REFMATCH_SKY130_MODELS := $(SKY130_CELL_MODELS)/primitives.v $(SKY130_CELL_MODELS)/sky130_fd_sc_hd.v \
	$(SKY130_SRAM_MODELS)/sky130_sram_2kbyte_1rw1r_32x512_8.v $(SKY130_SRAM_MODELS)/sky130_sram_1kbyte_1rw1r_32x256_8.v
REFMATCH_SKY130_DEFINES := +define+FUNCTIONAL +define+UNIT_DELAY=\#1

# The routed netlist has a clock tree of zero-delay buffers, so its cells come from the Liberty,
# whose registers update at the end of the time step.
REFMATCH_IHP_MODELS := $(VERIFY_DIR)/cells.v tests/clock_gate_model.sv $(MEMORY_MODELS)
REFMATCH_IHP_DEFINES := +define+FUNCTIONAL

.PHONY: refmatch wrapper-list refmatch-selftest

refmatch: wrapper-list $(REFMATCH_DIR)/sky130.llr $(REFMATCH_DIR)/ihp.llr
	python3 tests/refmatch.py compare --expected $(REFMATCH_CASE).llr $(REFMATCH_DIR)/sky130.llr $(REFMATCH_DIR)/ihp.llr

wrapper-list:
	@python3 tests/refmatch.py lists rtl/sky130.f rtl/ihp.f

# refmatch_sim NAME NETLIST MODELS DEFINES
# A run that ends without its closing line keeps its words in NAME.partial.llr and shows
# their first difference from the model's.
define refmatch_sim
	@mkdir -p $(REFMATCH_DIR)
	@rm -f $@ $(REFMATCH_DIR)/$(1).partial.llr
	@start=$$(date +%s%N); \
	poppy sim --top refmatch_tb -nospecify --threads $(REFMATCH_THREADS) --timescale 1ns/1ps $(4) $(3) $(2) \
		tests/refmatch_tb.sv +symbols=$(REFMATCH_CASE).sym +capture=$@ > $(REFMATCH_DIR)/$(1).log 2>&1; \
	status=$$?; \
	echo "refmatch: $(1) simulated in $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status, $(REFMATCH_DIR)/$(1).log"; \
	grep -E "^(NOTE|ERROR|CAPTURE|FATAL)|[Ff]atal|[Ee]rror" $(REFMATCH_DIR)/$(1).log | head -20; \
	if [ $$status -ne 0 ] || ! grep -q "^CAPTURE DONE" $(REFMATCH_DIR)/$(1).log; then \
		test -f $@ && mv $@ $(REFMATCH_DIR)/$(1).partial.llr; \
		python3 tests/refmatch.py compare --expected $(REFMATCH_CASE).llr $(REFMATCH_DIR)/$(1).partial.llr; \
		echo "refmatch: the $(1) run did not finish"; exit 1; \
	fi
endef

$(REFMATCH_DIR)/sky130.llr: $(REFMATCH_SKY130_NETLIST) tests/refmatch_tb.sv $(REFMATCH_CASE).sym
	$(call refmatch_sim,sky130,$(REFMATCH_SKY130_NETLIST),$(REFMATCH_SKY130_MODELS),$(REFMATCH_SKY130_DEFINES))

$(REFMATCH_DIR)/ihp.llr: $(REFMATCH_IHP_NETLIST) $(VERIFY_DIR)/cells.v tests/clock_gate_model.sv tests/refmatch_tb.sv \
		$(REFMATCH_CASE).sym
	$(call refmatch_sim,ihp,$(REFMATCH_IHP_NETLIST),$(REFMATCH_IHP_MODELS),$(REFMATCH_IHP_DEFINES))

# SELF-TEST
# The comparison must fail on a flipped bit, an unknown digit, a short, empty or missing
# capture, the list check on a list with an extra shared file, and the whole match on a
# reference netlist whose trace word register has one LLR bit stuck at 0.
refmatch-selftest: $(REFMATCH_DIR)/sky130.llr $(REFMATCH_DIR)/stuck.llr
	python3 tests/refmatch.py selftest --expected $(REFMATCH_CASE).llr $(REFMATCH_DIR)/sky130.llr rtl/sky130.f rtl/ihp.f
	@if python3 tests/refmatch.py compare --expected $(REFMATCH_CASE).llr $(REFMATCH_DIR)/sky130.llr \
		$(REFMATCH_DIR)/stuck.llr; then echo "refmatch-selftest: the stuck register went unseen"; exit 1; fi
	@echo "refmatch-selftest: every broken input failed"

$(REFMATCH_DIR)/stuck.v: $(REFMATCH_SKY130_NETLIST) tests/refmatch.py tools/refmatch.mk
	@mkdir -p $(REFMATCH_DIR)
	python3 tests/refmatch.py stuck $< '$(REFMATCH_STUCK)' $@

$(REFMATCH_DIR)/stuck.llr: $(REFMATCH_DIR)/stuck.v tests/refmatch_tb.sv $(REFMATCH_CASE).sym
	$(call refmatch_sim,stuck,$<,$(REFMATCH_SKY130_MODELS),$(REFMATCH_SKY130_DEFINES))
