Release 1.1
===========

Release 1.1 carries both builds, tcm_sova and the derivative tcm_sova_b. It
was made from one clean clone of the repository at commit 88dea5a, with no
build folder, placed beside the folder that holds the locked limits. Neither
layout changed for it. In that clone we ran, in order:

* ``make signoff PNR_THREADS=8`` (35 minutes), with the derivative's
  ``make DESIGN=tcm_sova_b layout PNR_THREADS=8`` (2 minutes) beside its
  first stages;
* ``make signoff-b PNR_THREADS=8`` (38 minutes);
* ``signoff run signoff/tcm_sova.toml --release -j 8 --out build/signoff/release``
  (13 minutes);
* ``signoff run signoff/tcm_sova_b.toml --release -j 8 --out build/tcm_sova_b/signoff/release``
  (14 minutes).

``make signoff`` now runs the same own checks on both builds after the
sign-off run: the scan shift simulation with its new memory check and
self-test, reset from X, the floorplan check, the clock report at both
corners, the path groups, the views with their self-test and the power
table with its self-test, and for tcm_sova the reference match.

Verdicts
--------

All four sign-off runs ended in SIGNOFF PASS with 30 checks passed, ``lock``
among them. The derivative's lock now holds its outline goal (die area
4,167,000 to 4,169,000 um2), which ``goals`` checked. ``signoff/pending``
holds only tcm_sova's own ``model-reference`` row, so the derivative had
nothing open.

.. code-block:: text

   make signoff (tcm_sova)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  drc          3 of 3 items passed, 1702 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make signoff-b
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  drc          3 of 3 items passed, 1908 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 612 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova_b.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 808 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 851 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held both builds' figures to ``runs/signoff.csv``, and
every figure came out equal to the recorded one: tcm_sova's are those of
release 1.0.1 (setup +0.677 ns, hold +0.060 ns, 44,225 cells, 74.2 mW), the
derivative's those of record 16 (setup +0.822 ns, hold +0.058 ns, 45,728
cells, 57.8 mW).

Own checks on the same layouts
------------------------------

.. code-block:: text

   tcm_sova
   SCAN PASS: 8 chains
   scan-sim: 7 of 7 memories idle through the shift
   scan-sim-selftest: the enabled memory was found
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 819445 um2 over a free area of 1752406 um2: utilization 46.8% (outline frozen at 46.0%, now +0.8 points)
   refmatch: sky130 = ihp, 2112 words bit for bit
   refmatch: ihp = expected, 2112 words bit for bit
   arcs     arcs.txt   16 port arcs at 3 corners bound the block's derated timing, optimism at most 0.00 ps
   views-selftest: every check failed on its damaged view
   Design total with the memories' clock energy from the counted accesses: 83.361 mW (report_power 75.210 mW)
   power-table-selftest: every damaged input failed

   tcm_sova_b
   SCAN PASS: 8 chains
   scan-sim: 11 of 11 memories idle through the shift
   scan-sim-selftest: the enabled memory was found
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 846753 um2 over a free area of 1839686 um2: utilization 46.0% (outline frozen at 46.0%, now +0.0 points)
   arcs     arcs.txt   16 port arcs at 3 corners bound the block's derated timing, optimism at most 0.00 ps
   views-selftest: every check failed on its damaged view
   Design total with the memories' clock energy from the counted accesses: 74.691 mW (report_power 58.470 mW)
   power-table-selftest: every damaged input failed

Clocks
~~~~~~

==========  =========  =====  ======  ==============  ==========  ==========
build       clock      sinks  memory  slow, min/max   slow, skew  fast, skew
==========  =========  =====  ======  ==============  ==========  ==========
tcm_sova    clk        5507   12      1.778 / 2.106   0.140 ns    0.078 ns
tcm_sova    axi_clk    52     0       0.568 / 0.659   0.032 ns    0.019 ns
tcm_sova    llr_clk    73     0       0.554 / 0.646   0.034 ns    0.031 ns
tcm_sova_b  clk        5620   20      1.596 / 1.938   0.175 ns    0.137 ns
tcm_sova_b  axi_clk    52     0       0.601 / 0.685   0.020 ns    0.017 ns
tcm_sova_b  llr_clk    73     0       0.714 / 0.812   0.023 ns    0.043 ns
==========  =========  =====  ======  ==============  ==========  ==========

Register writes in either order
-------------------------------

The ``registers`` run now writes CONFIG, CONTROL (set and clear), STATUS
(the clear bit), every read-only register and an unused address with the
address and data in nine orders: together, address first and data first,
each with 0 to 3 idle ``axi_clk`` cycles between the handshakes, which the
bench measures. After each write it reads the whole map back. The low bits
of every value differ from CONTROL and CONFIG, so a write that lands one word
off changes a register. ``doc/interface.rst`` states the outcome for each
order.

On a copy of the RTL with ``aw_word_held[0]`` stuck at 1 the run fails on
both builds (72 errors, the first a STATUS write read back in CONFIG). The
derivative's mutant check (``--only bench,mutants``) then caught survivor 10:
28 of 30 and 18 of 20. tcm_sova's draw did not move with the bench: the same
mutants on the committed and on the new bench give the same verdicts, 26 of
30 and 18 of 20.

The STATUS clear bit is written in every order, but OVERFLOW is 0 in that
part of the run, so the clear itself is still tested only with address and
data together (``backpressure``).

Mutant survivors
----------------

The RTL change that gave tcm_sova the derivative's parameter (record 16)
moved tcm_sova's draw. Release 1.0.1 caught 27 of 30 and 19 of 20, with
survivors 6, 7, 12 and 105; this release catches 26 of 30 and 18 of 20 (bars
26 and 14), with survivors 6, 7, 12, 13, 104 and 106. 13 and 104 are the
old 12 and 105. The new 12 and 106 let a decision memory be written while
``test_en`` is high.

``make survivor-proofs`` runs every proof below with a self-test, a mutation
that is not equivalent and has to fail (2 minutes 46 seconds at ``-j 4``).
The proofs came in after the release commit, at commit 9006bd0, on the
release's RTL.
The equivalence tool was tried first on each. Where it could not hold an
input rule that the design meets (it holds inputs only at constants), the
formal tools (SymbiYosys with PDR) stand in, and the rules they assume are
assertions bound into stream control in every bench test.

=========  =============================  =====================================================
survivor   change                         outcome
=========  =============================  =====================================================
sova 6     R1's read enable on at every   proven equivalent at ``tcm_reorder`` from reset (PDR,
           write                          116 s); the memory's read word is a free value
                                          shared by both copies, and their accesses are
                                          asserted equal in the proof
sova 7     ``drop_pending`` not reset     proven equivalent at ``tcm_ctrl`` from any power-up
                                          value (PDR, 166 s), assuming a core reset of 16
                                          cycles and no symbol during reset, both asserted in
                                          every bench test
sova 13    R1's output register loads     proven equivalent at ``tcm_reorder`` (equivalence
           after every R0 read            tool from a 16-cycle reset, 2 s; PDR, 121 s)
sova 104   ``use_b`` always takes the     appears equivalent, not proven: the two choices
           second pair                    differ only where both are bit 1 of the slot one and
                                          two cycles back, equal because the slot moves by one
                                          on a take or clears; the slot rule is asserted in
                                          every bench test; PDR undecided after 13 minutes
sova 12,   a decision memory written      not caught: the mutation acts only while
sova 106   while ``test_en`` is high      ``test_en`` is high, which no functional test
                                          drives. The scan shift simulation now fails on a
                                          memory port enabled in test, seen on a netlist copy
                                          with one memory's enable on a scan input; it was not
                                          run on a netlist of these mutants
b 6        stage gate of ACS unit 12      proven equivalent at ``tcm_acs_array`` (equivalence
           always open                    tool from reset, 23 s); the extra loads fall where
                                          nothing reads them
b 19       bit 8 of ``g_pred[15].read``   proven equivalent at ``tcm_acs_array`` (equivalence
           cleared                        tool, 14 s)
b 93       the trace's group gate always  appears equivalent, not proven: only ``start_node``
           open                           changes, and it is read only in the cycle after
                                          ``start``, when both copies hold 1; the equivalence
                                          tool fails on a read address while the read is off,
                                          PDR undecided after 33 minutes
b 110      ``slot_valid[2]`` inverted in  appears equivalent, not proven: the changed term
           ``followed_other``             reaches a register only through ``read_other[2]``
                                          in a node's second data cycle, and whenever the two
                                          copies differ there the node's plan is empty, so
                                          neither bank reads and the term is masked; a bounded
                                          check of that property on the trace unit held for
                                          240 cycles (a whole pass) and PDR did not finish in
                                          30 minutes; on 60 bench runs (12 tests, 5 seeds) the
                                          term differed in 3.45 million cycles and the port
                                          logs of both copies were identical
=========  =============================  =====================================================

Read address select
-------------------

``make path-groups`` has a new group, the read address select, with every
path that ends at a decision memory's read address or read enable pin: in
tcm_sova the four memories' 48 pins, in the derivative the eight banks' 88
pins behind the bank select. Its worst paths:

============  ===============  =============  ===============================================
build         setup, slow      hold, fast     worst setup path
============  ===============  =============  ===============================================
tcm_sova      +2.568 ns        +0.197 ns      ``u_trace.surv_state[3]`` to ``u_dmem2`` B_ADDR[1]
tcm_sova_b    +3.488 ns          +0.241 ns       ``u_trace.surv_left[0]`` to ``u_dmem2.u_bank0`` B_MEN
============  ===============  =============  ===============================================

Power of the two builds
-----------------------

Both sign-off power runs take the bench's ``+test=workload`` with the same
seed, at a 10 ns period, and the activity of the whole run (to the final
reset at 94.8 us, 80 ns later in the derivative) from the simulator's toggle
counts on the RTL, mapped to every pin of the final netlist. The stimulus,
window and activity source are the same.

``make power-table`` breaks each build's power down by group from the
routed layout with its typical parasitics, with the activity of a
simulation of the routed netlist on the same workload, from 1 us (after the
power-up register reads) to the end. 99.2% and 98.9% of the cell pins are
annotated from it. The memories' read data outputs and the cells behind
them are held at no activity by the timer, so their switching power is
missing, as each table says.

============================  ===============  ===============
group, mW (typical)           tcm_sova         tcm_sova_b
============================  ===============  ===============
2P 1024x32 memories           32.690 (5)       5.060 (1)
2P 512x32 memories            none             10.633 (8)
1P 256x48 memories            1.793 (2)        1.792 (2)
clock network                 9.562            8.607
ACS array                     21.733           22.275
trace unit                    3.589            3.981
branch metrics                3.351            3.282
LLR FIFO                      0.787            0.793
rest                          1.706            2.046
sum = report_power            75.210           58.470
============================  ===============  ===============

The table's totals are 1.3% and 1.2% above the sign-off's 74.2 and 57.8 mW,
mostly because the memory enables run a little higher inside its window.
The difference between the builds is almost all in the two-port memories.

The memories' clock energy in the kit's Liberty depends on the enables
(``A_MEN & A_WEN``, ``B_MEN & B_REN``), and the timer weights each condition
by the product of the pins' probabilities, as if they were independent. In
the wrappers the enable and the write or read enable are one net, so the
true weight is the probability itself. The timer's figure is therefore low
by the enable rate: tcm_sova's decision memories write at 0.898 of the
edges and read at 0.655, each bank of the derivative at half that (0.449 and
0.327), so the derivative's banks are understated far more. The table
counts every access at the clock edges:

==========================  =========  ======  ======  ==========  ==========  ===========
build, memories             writes     reads   access  timer's     design      design with
                                               power   clock pin   (timer)     accesses
==========================  =========  ======  ======  ==========  ==========  ===========
tcm_sova, 5 x 1024x32       42,240     26,732  40.19   32.35       75.21       83.36
tcm_sova_b, 8 x 512x32      33,792     24,620  24.61   10.07       58.47       74.69
tcm_sova_b, 1 x 1024x32     8,448      2,112   6.37    5.01
==========================  =========  ======  ======  ==========  ==========  ===========

Both builds make the same 42,240 writes and 26,732 reads in the window. Of
the 16.7 mW between them in the timer's figures, about 8.1 mW is the
independence assumption (it understates tcm_sova's two-port memories by
7.8 mW and the derivative's by 15.9 mW) and about 9.2 mW is real: a 512x32
access costs 16.6 pJ less to write and 12.3 pJ less to read than a 1024x32
one. The logic differs by 0.3 mW net (clock network 0.95 mW less in the
derivative, ACS, trace and bank selects more). With the accesses counted,
tcm_sova draws about 83.4 mW and the derivative about 74.7 mW, 10% less.

The sign-off's figure is the timer's, and no limit applies to it, so no
check fails. The figures in the README are the sign-off's, with the table's
access-counted totals beside them as estimates. Nothing in the designs
changed. The table is where a power change of tcm_sova starts: 40 mW of its
83 mW are the two-port memories' access energy.

Not run or not checked
----------------------

* The extra DRC rules in the ``--release`` runs (they ran in both
  ``make signoff`` runs, 862 rules), density, and a DRC inside the SRAM
  macros.
* Survivors sova 12, 106 and 104, b 93 and 110 are not caught or proven (see
  above). The undecided formal runs, the bounded check and the probes for
  b 110 were made on copies outside the repository; only the proofs that
  finished are in ``make survivor-proofs``. b 110 was not examined in test
  mode, where the clock gates are open.
* The bench runs with the proofs' input rules bound in (``make
  survivor-proofs``) ran in the project's simulator, not in the sign-off's.
