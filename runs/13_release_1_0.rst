Release 1.0
===========

The release was made from a clean clone of the repository at commit 1f258c2,
with no build folder, on 2026-12-24. In that clone we ran, in order:

* ``make signoff PNR_THREADS=8`` (32 minutes): synthesis, every layout stage
  to the GDS, the whole sign-off run and the project's own checks;
* ``signoff run signoff/tcm_sova.toml --release`` (13 minutes) on the same
  routed layout;
* ``make views views-selftest views-density`` (12 minutes), then
  ``make refmatch``, ``make clock-report`` and ``make path-groups``.

Verdicts
--------

Both sign-off runs ended in SIGNOFF PASS with 29 checks passed. The release
run's lines, in part:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 76 s
   PASS  slack        39 of 39 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 251 s
   PASS  clocks       22 of 22 items passed, 273 s
   PASS  gatesim      24 of 24 items passed, 372 s
   PASS  ir           2 of 2 items passed, 587 s
   PASS  lvs          11 of 11 items passed, 676 s
   PASS  drc          3 of 3 items passed, 685 s
   PASS  mutants      2 of 2 items passed, 801 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The clone stood outside the folder that holds the locked limits, so the lock
check had nothing to compare there and reads N/A. The same files passed the
lock check in the working checkout, in the runs that recorded the figures
of ``runs/signoff.csv``. ``signoff/pending`` holds one project row, the model's comparison
with the reference rule on ``lowsnr`` and ``noise``, which the read budget
misses (run record 09). No sign-off check is pending.

The project's own checks passed on the same routed layout:

.. code-block:: text

   SCAN PASS: 8 chains
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 819445 um2 over a free area of 1752406 um2: utilization 46.8% (outline frozen at 46.0%, now +0.8 points)
   PASSED                      (floorplan check on the routed DEF)
   refmatch: sky130 = ihp, 2112 words bit for bit
   refmatch: ihp = expected, 2112 words bit for bit
   views-selftest: every check failed on its damaged view

Figures
-------

=================================  ==========================================
figure                             value
=================================  ==========================================
setup slack, slow, func            +0.677 ns (u_dmem2 read to the trace unit)
hold slack, fast, func             +0.060 ns (trace word to R1 data input)
setup slack, slow, shift           +5.055 ns
hold slack, fast, shift            +0.079 ns
throughput, workload               200.0 Mb/s
worst latency                      661 cycles
static IR drop                     0.060% VDD, 0.041% VSS
DRC markers, LVS                   0, clean
mutants caught                     27 of 30, 18 of 20 control
line and branch coverage           100%, 99.2%
power, typical, workload           74.2 mW
cells                              44,225 synthesized, 52,760 placed
=================================  ==========================================

Clocks
------

Spread and insertion delay at the register and memory clock pins, from
``make clock-report`` on the routed layout:

.. code-block:: text

   slow   clock     sinks memory latency_min latency_max  skew_late skew_early
          clk        5507     12      1.778      2.106      0.140      0.127
          axi_clk      52      0      0.568      0.659      0.032      0.029
          llr_clk      73      0      0.554      0.646      0.034      0.031
   fast   clk        5507     12      0.778      0.938      0.078      0.071
          axi_clk      52      0      0.229      0.272      0.019      0.017
          llr_clk      73      0      0.221      0.276      0.031      0.028

Worst paths by group
--------------------

From ``make path-groups`` in function mode. Setup at the slow corner is
bound by the ACS metric loop and the decision-memory reads, as the plan
expects; the trace select loop, now one group read a cycle, keeps 2.69 ns.
Hold at the fast corner is thinnest at the memory write inputs (group
"other") and the AXI address inputs.

.. code-block:: text

   WORST SETUP PATHS, SLOW CORNER
    1  slack 0.663 ns  ACS metric loop  u_acs.pred[8][1] to u_acs...g_column[0].metric[4]
    2  slack 0.672 ns  ACS metric loop  u_acs.pred[8][1] to u_acs...g_column[0].metric[4]
    3  slack 0.675 ns  memory reads     u_dmem2.u_macro/B_DOUT[9] to u_trace.dmem_q[73]
    4  slack 0.678 ns  ACS metric loop  u_acs.pred[8][1] to u_acs...metric[3]
    5  slack 0.681 ns  ACS metric loop
    6  slack 0.685 ns  ACS metric loop
    7  slack 0.696 ns  ACS metric loop
    8  slack 0.699 ns  other            u_acs.bm_cycle[5][1] to u_acs...metric[5]
    9  slack 0.699 ns  ACS metric loop
   10  slack 0.703 ns  other            u_acs.pred[8][1] to u_acs.g_unit[13].u_acs.loser1_held[7]

   WORST HOLD PATHS, FAST CORNER
    1  slack 0.060 ns  other  u_trace.word_data[38] to u_reorder.u_rmem1.u_macro/A_DIN[38]
    2  slack 0.066 ns  other  u_trace.word_index[4] to u_reorder.u_rmem1.u_macro/A_ADDR[4]
    3  slack 0.067 ns  other  u_acs.sub_we to u_smem.u_macro/A_MEN
    4  slack 0.070 ns  other  u_acs.sub_we to u_smem.u_macro/A_WEN
    5  slack 0.079 ns  ports  s_axi_awaddr[4] to u_regs.aw_word_held[2]
    6  slack 0.080 ns  ports  s_axi_awaddr[5] to u_regs.aw_word_held[3]
    7  slack 0.081 ns  ports  s_axi_awaddr[7] to u_regs.aw_word_held[5]
    8  slack 0.081 ns  other  u_trace.word_data[32] to u_reorder.u_rmem1.u_macro/A_DIN[32]
    9  slack 0.083 ns  ports  s_axi_awaddr[6] to u_regs.aw_word_held[4]
   10  slack 0.085 ns  other  u_acs.g_dec_write[1].stored[0] to u_dmem1.u_macro/A_ADDR[2]

   WORST SETUP PATH BY GROUP, SLOW CORNER      WORST HOLD PATH BY GROUP, FAST CORNER
   ACS metric loop    0.663 ns                 ACS metric loop    0.101 ns
   trace select loop  2.690 ns                 trace select loop  0.665 ns
   memory reads       0.675 ns                 memory reads       1.809 ns
   crossings          1.831 ns                 crossings          0.266 ns
   ports              1.327 ns                 ports              0.079 ns

What was not run
----------------

The release run's DRC left out the kit's extra rules, as it does above
10,000 cells, and the density rules ran once on their own for the chip (run
record 11). Correction: an earlier version of this record said that no run
had the extra rules. The whole run of ``make signoff`` runs them, and run
record ``14_release_1_0_1`` says which run ran which rules. The sky130 reference netlist was compared
on the workload case only.
