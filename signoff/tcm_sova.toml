# The supply sources are generated from the final DEF (make signoff/tcm_sova.sources.toml).
include = ["signoff/tcm_sova.limits.toml", "signoff/tcm_sova.sources.toml"]
design = "design.json"

# axi_clk is clk divided by two outside the block, with aligned rising edges.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/tcm_sova.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.sv", "tests/models/ihp_sram_2p_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tests/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tcm_sova.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/tcm_sova.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement"

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# The specification gives the scan ports a budget in shift and the functional ports one in
# func. The other mode keeps the same figures, so every port delay has a stated budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = "m_llr_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# TEST MODE AND STATUS CLEAR
# The memory idle check fails on any memory access, so only the test mode run binds it.
[[extra_bench]]
top = "test_mode_tb"
files = ["tests/test_mode_tb.sv", "tests/memory_idle_check.sv"]
defines = ["MEMORY_IDLE_CHECK"]
plusargs = ["+test=test_mode"]

[[extra_bench]]
top = "test_mode_tb"
files = ["tests/test_mode_tb.sv"]
plusargs = ["+test=after_test", "+test=status_clear"]

# RESETS
# The power-up runs start from random state. Their seeds are ones at which the trace's
# read-count check fired before its counters cleared in reset.
[[extra_bench]]
top = "reset_tb"
files = ["tests/reset_tb.sv"]
plusargs = ["+test=enable_after_reset", "+test=scale_after_reset", "+test=powerup +seed=31 +verilator+rand+reset+2 +verilator+seed+31", "+test=powerup +seed=136 +verilator+rand+reset+2 +verilator+seed+136", "+test=powerup +seed=1884 +verilator+rand+reset+2 +verilator+seed+1884", "+test=powerup +seed=307 +verilator+rand+reset+2 +verilator+seed+307", "+test=powerup +seed=1646 +verilator+rand+reset+2 +verilator+seed+1646", "+test=powerup +seed=1679 +verilator+rand+reset+2 +verilator+seed+1679", "+test=reset_entry"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every access with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata*", "s_axi_wstrb*"]
reason = "registers are word aligned, and write data bits outside the writable fields are ignored"

# CLOCK DOMAINS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage[1]"]
reason = "the core reset state taken into llr_clk, so that the read side is held on llr_clk edges"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "axi_rst_n", "llr_rst_n", "u_fifo.u_core_hold.q"]
reason = "each reset reaches its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "axi_rst_n", "llr_rst_n"]
reason = "test_mode bypasses the reset synchronizers, so the resets reach the clears directly in test"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].word"]
reason = "FIFO words are read only after the write pointer that covers them has passed its synchronizer"
