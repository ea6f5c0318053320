First whole sign-off
====================

We ran every check once on the routed layout of the previous record
(``signoff run signoff/tcm_sova.toml -j 8``, 26 minutes), with the final DEF,
the merged GDS, the netlist of synthesis and the supply sources at the
crossings with the chip's TopMetal2 straps.

Summary
-------

.. code-block:: text

   PASS  placement    3 of 3 items passed, 42 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  macros       11 of 11 items passed, 162 s
   PASS  rtl          6 of 6 items passed, 221 s
   PASS  clocks       22 of 22 items passed, 244 s
   PASS  power        5 of 5 items passed, 300 s
   PASS  routing      6 of 6 items passed, 335 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  lvs          11 of 11 items passed, 562 s
   PASS  drc          3 of 3 items passed, 1570 s
   FAIL  bench        14 of 15 items passed, 24 s
           fail run/test=backpressure: BENCH FAIL, after: ERROR at 48975.0 ns: overflow: 17 words
           were kept while m_llr_ready was low, the FIFO holds 16
   FAIL  structure    4 of 6 items passed, 32 s
           fail constant_output: 4 constant outputs not listed under [[allow]] ...
           fail unread_input: 37 unread inputs not listed under [[allow]] ...
   FAIL  crossings    1 of 2 items passed, 83 s
           fail unlisted/func: 1273 crossings with no [[crossing]] entry
   FAIL  sdc          20 of 24 items passed, 245 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
   FAIL  gatesim      18 of 20 items passed, 246 s
           fail synth/test=backpressure, final/test=backpressure (the same bench error)
   ERROR coverage, mutants (the same bench error)
   ERROR record       runs/signoff.csv has no row for tcm_sova: run once with --record, and commit it
   SIGNOFF FAIL tcm_sova (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim,
   structure, crossings, sdc, record; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passed: timing at all three corners in both modes,
the clock trees, routing, antennas, the static drop, DRC with the main rules
and LVS. The static drop was 0.039% of the supply on VSS and 0.032% on VDD,
against 3%, with 608 VDD and 563 VSS feed points.

The failures lie outside the layout:

* The backpressure test fails in RTL and gate-level simulation alike (17 words
  kept by a 16-word FIFO), which also stops coverage and mutants.
* structure wants ``[[allow]]`` entries for the tied AXI response outputs and
  the unread low address and data bits.
* crossings has no ``[[crossing]]`` entry yet, and the tool suggests
  ``related_clocks`` for ``clk`` and ``axi_clk``.
* sdc finds no ``[[timing.port]]`` budget for the scan ports in func mode and
  for the functional ports in shift mode.
* record needs a run with ``--record``, which this one was not.

Figures
-------

==================================  ================
figure                              sign-off
==================================  ================
setup slack, slow, func (ns)        +0.655
hold slack, fast, func (ns)         +0.032
hold slack, fast, shift (ns)        +0.040
clock latency clk, slow (ns)        2.19
port skew, worst (ns)               0.105
clock slew at registers (ps)        58
cell area (um2)                     848,252
utilization, cells and macros       62.3 %
placed cells                        54,822
router violations                   0
DRC markers (main rules)            0
antenna violations                  0
static drop VSS / VDD (%)           0.039 / 0.032
power, workload, typical (mW)       67.5
==================================  ================

Unchecked
---------

* The density rules and the extra rules of the DRC deck did not run.
* The TopMetal2 straps' offset within their 100 um pitch is not yet given by
  the chip, so the feed points assume 25 um for VDD and 75 um for VSS.
* The ECO stage made no edit in this layout. Its edit path was tried once on a
  copy, with one delay cell, and routed clean.
