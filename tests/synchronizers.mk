# SYNCHRONIZERS
# Every flop whose data or clear comes straight from a reset port or from a flop or memory of
# another clock domain lies inside a synchronizer wrapper (tcm_sync, tcm_reset_sync), on the
# level's synthesized netlist and on the sky130 reference. axi_clk is clk divided by two outside
# the block, so the two are one domain. The self-test damages copies of the netlist (a wrapper's
# flop renamed out of it, an emptied wrapper, new flops fed or cleared straight from a reset port
# or another domain, a clock from logic, a connection that cannot be read) and each must fail.
SYNC_PORTS := --clock clk --clock axi_clk --clock llr_clk --synchronous clk,axi_clk \
	--reset rst_n --reset axi_rst_n --reset llr_rst_n
SYNC_IHP := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNC_IHP_LIBERTY := --liberty $(SYNC_IHP)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist $(EXTRA_MACROS),\
		--liberty $(SYNC_IHP)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
SYNC_SKY130 := $(PDK_ROOT)/sky130A/libs.ref
SYNC_SKY130_LIBERTY := --liberty $(SYNC_SKY130)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	$(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
		--liberty $(SYNC_SKY130)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SYNC_CHECK := python3 tests/check_synchronizers.py

.PHONY: check-synchronizers check-synchronizers-selftest check-synchronizers-reference

check-synchronizers: $(NETLIST)
	$(SYNC_CHECK) $(NETLIST) --top $(TOP) --file-list $(FILE_LIST) $(SYNC_PORTS) $(SYNC_IHP_LIBERTY) \
		--out $(BUILD_DIR)/reports/synchronizers.txt

check-synchronizers-selftest: $(NETLIST)
	$(SYNC_CHECK) $(NETLIST) --top $(TOP) --file-list $(FILE_LIST) $(SYNC_PORTS) $(SYNC_IHP_LIBERTY) \
		--selftest --work $(BUILD_DIR)/synchronizers_selftest

check-synchronizers-reference: $(REFERENCE_DIR)/tcm_sova.v
	$(SYNC_CHECK) $(REFERENCE_DIR)/tcm_sova.v --top tcm_sova --file-list rtl/sky130.f $(SYNC_PORTS) \
		$(SYNC_SKY130_LIBERTY) --out $(REFERENCE_DIR)/synchronizers.txt
