# POWER TABLE
# Power by group of the routed layout at the typical corner, with the activity of a simulation of
# the routed netlist running the bench's workload at the level's core period (CORE_PERIOD_NS, the
# bench's own 10 ns unless set). The window opens at POWER_FROM_NS, after the resets and the
# power-up register reads and ahead of the first symbol, and ends with the run.
ifeq ($(VERIFY_DIR),)
$(error tools/power.mk must be included after tools/verify.mk)
endif

POWER_DIR := $(BUILD_DIR)/power
POWER_THREADS := 4
POWER_FROM_NS := 1000
POWER_NETLIST := $(VERIFY_DIR)/final.v
POWER_MODELS := $(addprefix tests/models/,ihp_sram_2p_model.sv RM_IHPSG13_2P_1024x32_c2_bm_bist.sv \
	RM_IHPSG13_1P_256x48_c2_bm_bist.sv $(addsuffix .sv,$(EXTRA_MACROS)))
POWER_GROUPS := RM_IHPSG13_2P_1024x32_c2_bm_bist $(EXTRA_MACROS) RM_IHPSG13_1P_256x48_c2_bm_bist \
	clock u_acs u_trace u_bmu u_fifo rest

.PHONY: power-table power-table-selftest

power-table: $(POWER_DIR)/power_table.txt
	@cat $<

# ACTIVITY
# The simulator writes the activity of the block in SAIF, and each memory port's enable states at
# its clock edges in the log. The simulator takes the window's start in ticks (1 ps), and
# read_saif finds no instance by an escaped name, so the names are written plain.
$(POWER_DIR)/raw.saif: $(POWER_NETLIST) $(VERIFY_DIR)/cells.v tests/clock_gate_model.sv $(POWER_MODELS) \
		tb/tcm_sova_tb.sv tests/power_access_count.sv
	@mkdir -p $(POWER_DIR)/logs
	@rm -f $@
	@start=$$(date +%s); \
	poppy sim --top tcm_sova_tb -nospecify --threads $(POWER_THREADS) +define+FUNCTIONAL $(SIM_DEFINES) \
		$(VERIFY_DIR)/cells.v tests/clock_gate_model.sv $(POWER_MODELS) $(POWER_NETLIST) tb/tcm_sova_tb.sv \
		tests/power_access_count.sv +test=workload +power_from_ns=$(POWER_FROM_NS) \
		$(if $(CORE_PERIOD_NS),+period_ns=$(CORE_PERIOD_NS)) \
		--activity $(POWER_DIR)/raw.saif --activity-scope tcm_sova_tb.dut --activity-from $(POWER_FROM_NS)000 \
		> $(POWER_DIR)/logs/workload.log 2>&1; status=$$?; \
	echo "power: workload simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -E "^(ERROR|BENCH|FIGURE cycles)|[Ff]atal|[Ee]rror" $(POWER_DIR)/logs/workload.log | head -20; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(POWER_DIR)/logs/workload.log && test -s $(POWER_DIR)/raw.saif \
		|| { echo "power: the workload run failed ($(POWER_DIR)/logs/workload.log)"; exit 1; }

$(POWER_DIR)/activity.saif: $(POWER_DIR)/raw.saif flow/power_table.py
	python3 flow/power_table.py saif $< $@

# STATIC POWER
$(POWER_DIR)/instances.tsv: $(POWER_DIR)/activity.saif $(FLOW_DIR)/final.odb flow/power_table.tcl flow/settings.tcl \
		$(DESIGN_SETTINGS) constraints/tcm_sova.sdc
	@start=$$(date +%s); \
	POWER_DEF=$(FLOW_DIR)/final.def POWER_SPEF=$(FLOW_DIR)/final.spef POWER_SAIF=$< POWER_SCOPE=tcm_sova_tb/dut \
	POWER_DIR=$(POWER_DIR) openroad -threads $(POWER_THREADS) -no_splash -exit flow/power_table.tcl \
		> $(POWER_DIR)/logs/power_table.log 2>&1 || { tail -20 $(POWER_DIR)/logs/power_table.log; exit 1; }; \
	echo "power: static power in $$(( $$(date +%s) - start )) s"

# TABLE
$(POWER_DIR)/power_table.txt: $(POWER_DIR)/instances.tsv flow/power_table.py
	python3 flow/power_table.py table $(POWER_DIR) --design $(TOP) --log $(POWER_DIR)/logs/workload.log \
		--saif $(POWER_DIR)/activity.saif --groups $(POWER_GROUPS) \
		--liberty $(foreach macro,$(filter RM_%,$(POWER_GROUPS)),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
		--cell-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SELF-TEST
# The table check must fail on a group left out and on group totals that miss the whole.
power-table-selftest: $(POWER_DIR)/power_table.txt
	python3 flow/power_table.py selftest $(POWER_DIR) --design $(TOP) --log $(POWER_DIR)/logs/workload.log \
		--saif $(POWER_DIR)/activity.saif --groups $(POWER_GROUPS) \
		--liberty $(foreach macro,$(filter RM_%,$(POWER_GROUPS)),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
		--cell-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# POWER DETAIL
# The power table taken down to the clock gates and the loads that keep their value, the ACS
# array's parts and metric shuffle, and the clock network with its levels and insertion delay.
# Every figure is tied to the table, and the self-test damages the inputs of each tie.
POWER_DETAIL_DIR := $(BUILD_DIR)/power_detail
POWER_DETAIL_ARGS := --power-dir $(POWER_DIR) --design $(TOP) --saif $(POWER_DIR)/activity.saif \
	--groups $(POWER_GROUPS) --cell-liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	--clock-report $(FLOW_DIR)/reports/clock_report_slow.txt

.PHONY: power-detail

power-detail: $(POWER_DIR)/power_table.txt $(FLOW_DIR)/final.def flow/power_detail.tcl flow/power_detail.py
	$(MAKE) clock-report
	@mkdir -p $(POWER_DETAIL_DIR)/logs
	@for corner in typical slow; do \
		start=$$(date +%s); \
		POWER_DETAIL_CORNER=$$corner POWER_DETAIL_DIR=$(POWER_DETAIL_DIR) POWER_DEF=$(FLOW_DIR)/final.def \
		POWER_SPEF=$(FLOW_DIR)/final.spef POWER_SAIF=$(POWER_DIR)/activity.saif POWER_SCOPE=tcm_sova_tb/dut \
		openroad -threads $(POWER_THREADS) -no_splash -exit flow/power_detail.tcl \
			> $(POWER_DETAIL_DIR)/logs/power_detail_$$corner.log 2>&1 \
			|| { tail -20 $(POWER_DETAIL_DIR)/logs/power_detail_$$corner.log; exit 1; }; \
		echo "power-detail: $$corner corner in $$(( $$(date +%s) - start )) s"; \
	done
	python3 flow/power_detail.py report $(POWER_DETAIL_DIR) $(POWER_DETAIL_ARGS)
	python3 flow/power_detail.py selftest $(POWER_DETAIL_DIR) $(POWER_DETAIL_ARGS)
