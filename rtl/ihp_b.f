rtl/ihp/tcm_clock_gate.sv
rtl/ihp/tcm_mem_2p_1024x32.sv
rtl/ihp/tcm_mem_2p_512x32.sv
rtl/ihp/tcm_mem_1p_256x48.sv
rtl/tcm_sync.sv
rtl/tcm_reset_sync.sv
rtl/tcm_prefix_add.sv
rtl/tcm_metric_cmp.sv
rtl/tcm_bmu_pair.sv
rtl/tcm_bmu.sv
rtl/tcm_acs.sv
rtl/tcm_acs_array.sv
rtl/tcm_ctrl.sv
rtl/tcm_trace.sv
rtl/tcm_reorder.sv
rtl/tcm_llr_fifo.sv
rtl/tcm_status.sv
rtl/tcm_regs.sv
rtl/tcm_sova.sv
rtl/tcm_sova_b.sv
