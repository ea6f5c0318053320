# REVISION A1
# A1's RTL and bench are tcm_sova's with the patches below, applied to copies in build/a1.
# Its layout is the change list flow/eco_a1.tcl run on tcm_sova's routed database of the same
# checkout, once that database matches the released base layers (flow/base_digest.mk). The
# frozen check of A1's sign-off starts from a copy of that database's DEF.
A1_DIR := build/a1
A1_RTL_PATCH := eco/tcm_sova_a1_rtl.patch
A1_TB_PATCH := eco/tcm_sova_a1_tb.patch
A1_TEST_MODE_PATCH := eco/tcm_sova_a1_test_mode_tb.patch
A0_FLOW_DIR := build/flow

.PHONY: a1-sources a0-layout

a1-sources: $(A1_DIR)/ihp.f $(A1_DIR)/tb/tcm_sova_tb.sv $(A1_DIR)/tests/test_mode_tb.sv

$(A1_DIR)/ihp.f: rtl/ihp.f $(shell cat rtl/ihp.f) $(A1_RTL_PATCH)
	rm -rf $(A1_DIR)/rtl && mkdir -p $(A1_DIR) && cp -r rtl $(A1_DIR)/rtl
	patch -p1 -s -d $(A1_DIR) < $(A1_RTL_PATCH)
	sed 's|^rtl/|$(A1_DIR)/rtl/|' rtl/ihp.f > $@

$(A1_DIR)/tb/tcm_sova_tb.sv: tb/tcm_sova_tb.sv $(A1_TB_PATCH)
	rm -rf $(A1_DIR)/tb && mkdir -p $(A1_DIR) && cp -r tb $(A1_DIR)/tb
	patch -p1 -s -d $(A1_DIR) < $(A1_TB_PATCH)

$(A1_DIR)/tests/test_mode_tb.sv: tests/test_mode_tb.sv $(A1_TEST_MODE_PATCH)
	rm -rf $(A1_DIR)/tests && mkdir -p $(A1_DIR)/tests && cp tests/test_mode_tb.sv $(A1_DIR)/tests/
	patch -p1 -s -d $(A1_DIR) < $(A1_TEST_MODE_PATCH)

ifeq ($(DESIGN),tcm_sova_a1)
# A1's picture shows the wires of every net the change list touched and the spares it took,
# around the register block and the status unit.
.PHONY: eco-picture
eco-picture: $(FLOW_DIR)/eco_a1.png

$(FLOW_DIR)/eco_a1.png: $(FLOW_DIR)/final.odb flow/eco_picture.py
	python3 flow/eco_picture.py $(FLOW_DIR)/final.def $(FLOW_DIR)/reports/eco_a1_nets.txt \
		$(FLOW_DIR)/reports/eco_a1.txt $(FLOW_DIR)/eco_a1.svg --window 1150 0 1800 700
	convert $(FLOW_DIR)/eco_a1.svg $@
	cp $@ doc/layout_a1.png

a0-layout:
	$(MAKE) --no-print-directory DESIGN=tcm_sova final base-digest-check

$(FLOW_DIR)/10_eco.key: a0-layout FORCE
	@$(STAMP) $@ flow/eco_a1.tcl $(STAGE_COMMON) $(A0_FLOW_DIR)/final.odb --text "$(PNR_VERSION)"

$(FLOW_DIR)/10_eco.odb: $(FLOW_DIR)/10_eco.key
	@mkdir -p $(A1_DIR)/start
	cp $(A0_FLOW_DIR)/final.def $(A1_DIR)/start/final.def
	$(call run_stage,eco_a1,$(A0_FLOW_DIR)/final.odb,$@)
endif

# The new paths' slack through every net of the change list, in both modes.
.PHONY: eco-paths
eco-paths: $(FLOW_DIR)/final.odb flow/eco_paths.tcl
	$(call run_stage,eco_paths,$(FLOW_DIR)/final.odb,,func)
	$(call run_stage,eco_paths,$(FLOW_DIR)/final.odb,,shift)
	@tail -qn1 $(FLOW_DIR)/reports/eco_paths_func.txt $(FLOW_DIR)/reports/eco_paths_shift.txt
