Release 1.0.1
=============

Release 1.0.1 was made from a clean clone of the repository at commit
c585464, with no build folder, placed beside the folder that holds the
locked limits so that the lock check has something to compare. The layout
and the RTL are those of release 1.0. What changed is the hand-off views'
timing, their check, and the SRAM models that the benches use (run record
``15_memory_collision``). In that clone we ran, in order:

* ``make signoff PNR_THREADS=8`` (30 minutes): synthesis, every layout stage
  to the GDS, the whole sign-off run and the project's own checks;
* ``signoff run signoff/tcm_sova.toml --release -j 8 --out build/signoff/release``
  (13 minutes) on the same routed layout;
* ``make views views-selftest`` (2 minutes), then ``make refmatch
  clock-report path-groups``.

Verdicts
--------

Both sign-off runs ended in SIGNOFF PASS with 30 checks passed, ``lock``
among them. Lines of the release run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 121 s
   PASS  slack        39 of 39 items passed, 173 s
   PASS  gatesim      24 of 24 items passed, 373 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          11 of 11 items passed, 614 s
   PASS  drc          3 of 3 items passed, 626 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

The layout is unchanged, so the record check held the run's figures to
``runs/signoff.csv`` as recorded for release 1.0, and every figure came out
equal: setup slack +0.677 ns, hold slack +0.060 ns, 44,225 synthesized cells,
819,445 um2 of cell area, 74.2 mW, 661 cycles of latency and 200.0 Mb/s.

The project's own checks passed on the same layout:

.. code-block:: text

   SCAN PASS: 8 chains
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 819445 um2 over a free area of 1752406 um2: utilization 46.8% (outline frozen at 46.0%, now +0.8 points)
   refmatch: sky130 = ihp, 2112 words bit for bit
   refmatch: ihp = expected, 2112 words bit for bit
   arcs     arcs.txt   16 port arcs at 3 corners bound the block's derated timing, optimism at most 0.00 ps
   bounds   reports/bounds_*.txt   552 figures of clocked outputs and clocks, bit by bit, optimism at most 0.00 ps
   views-selftest: lib_raw: views: optimistic: llr_output_max at slow_1p08V_125C: m_llr_valid view 1.740 ns, block 1.827 ns
   views-selftest: every check failed on its damaged view

Which run ran which DRC rules
-----------------------------

The two sign-off runs do not run the same DRC deck. Earlier records said
that the extra rules had never run, which was wrong for every whole run
without ``--release``.

===========================  ===========================================  ========  ======
run                          rules                                        markers   time
===========================  ===========================================  ========  ======
``make signoff``             862 KLayout rules: front, back and wells     0         1621 s
                             decks and the extra rules in six tiles
``signoff run --release``    the main decks only; the extra rules are     0         626 s
                             left out above 10,000 cells
===========================  ===========================================  ========  ======

Neither run checks density, which the block alone does not meet (run record
``11_views_and_density``), and both treat the SRAM macros as the kit's black
boxes.

Timing views
------------

The views now bound the block's own derated timing. The writer's clock-to-
output arcs and clock-tree latency, which it writes without the derates, are
moved pin by pin by ``flow/views_bound.py``. ``make views`` compared every
port group in both directions at the three corners (48 rows, ``arcs.txt``),
and every view figure equals the block's to the picosecond or is at most
3 ps pessimistic (AXI setup). The self-test's new case, the slow view as
release 1.0 shipped it, fails on 194 arcs, first on ``m_llr_valid`` at
1.740 ns against the block's 1.827 ns. The integration notes carry the
table.

Mutants and SRAM models
-----------------------

With the project's SRAM models, whose two-port read of a word written at the
same edge returns undefined data, the mutant check caught 27 of 30 (90%) and
19 of 20 in control logic (95%). Mutant 92 is caught, and 6, 7, 12 and 105
survive as before. The gate simulations (``gatesim``, 24 items) passed with
the same models.

Clocks
------

=========  =====  ==============  ==============  ==============
clock      sinks  slow, min/max   slow, skew      fast, skew
=========  =====  ==============  ==============  ==============
clk        5507   1.778 / 2.106   0.140 ns        0.078 ns
axi_clk    52     0.568 / 0.659   0.032 ns        0.019 ns
llr_clk    73     0.554 / 0.646   0.034 ns        0.031 ns
=========  =====  ==============  ==============  ==============

What was not run
----------------

The extra DRC rules in the release run (see above), density, and a DRC
inside the SRAM macros.
