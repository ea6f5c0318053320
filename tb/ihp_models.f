+define+FUNCTIONAL
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tests/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv
tests/models/ihp_sram_2p_model.sv
tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv
