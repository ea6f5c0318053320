Release 1.2
===========

Release 1.2 is a power recovery of tcm_sova. Its function and the cycle
behaviour at every port are those of release 1.1, its outline and every
target are held, and its power on the workload, with the memories' accesses
counted, falls from 83.36 mW to 73.78 mW (11.5%). The derivative tcm_sova_b
shares the changed unit and flow and was signed off again with it.

The release was made from one clean clone at commit bfcb26d, with no build
folder, beside the folder that holds the locked limits. In that clone we ran,
in order:

* ``make signoff PNR_THREADS=8`` (47 minutes), which now ends with
  the port comparison and its self-test among the own checks;
* ``signoff run signoff/tcm_sova.toml --release -j 8`` (17 minutes);
* ``make signoff-b PNR_THREADS=8`` (46 minutes);
* ``signoff run signoff/tcm_sova_b.toml --release -j 8`` (18 minutes);
* ``make power-detail`` and ``make DESIGN=tcm_sova_b power-detail``.

``.ci/run`` on a clean clone at bfcb26d, with an empty environment, ran
beside the first of these (16 minutes) and passed.

Verdicts
--------

All four sign-off runs ended in SIGNOFF PASS with 30 checks passed, ``lock``
and ``record`` among them, against the figures recorded at bfcb26d.
``signoff/pending`` holds only tcm_sova's own ``model-reference`` row.

.. code-block:: text

   make signoff (tcm_sova)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        39 of 39 items passed, 255 s
   PASS  power        5 of 5 items passed, 367 s
   PASS  ir           2 of 2 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 2206 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova.toml --release
   PASS  drc          3 of 3 items passed, 852 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1025 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make signoff-b
   PASS  mutants      2 of 2 items passed, 1057 s
   PASS  drc          3 of 3 items passed, 2175 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova_b.toml --release
   PASS  drc          3 of 3 items passed, 946 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks on the same layouts, from the ``make signoff`` logs:

.. code-block:: text

   tcm_sova
   SCAN PASS: 8 chains
   scan-sim: 7 of 7 memories idle through the shift
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 809620 um2 over a free area of 1752406 um2: utilization 46.2% (outline frozen at 46.0%, now +0.2 points)
   refmatch: sky130 = ihp, 2112 words bit for bit
   refmatch: ihp = expected, 2112 words bit for bit
   arcs     arcs.txt   16 port arcs at 3 corners bound the block's derated timing, optimism at most 0.01 ps
   Design total with the memories' clock energy from the counted accesses: 73.775 mW (report_power 65.486 mW)
   12 of 12 runs equal, 2513989 lines compared
   PORT COMPARE PASS
   port-compare-selftest: 12 of 12 runs differ first at s_axi_rvalid, the bench failed in 0

   tcm_sova_b
   scan-sim: 11 of 11 memories idle through the shift
   cell area 828725 um2 over a free area of 1839686 um2: utilization 45.0% (outline frozen at 46.0%, now -1.0 points)
   Design total with the memories' clock energy from the counted accesses: 71.379 mW (report_power 55.159 mW)
   PORT COMPARE PASS

Each self-test (scan shift, views, power table, port comparison) failed on
its damaged input as it must. tcm_sova's clock insertion delay is now 1.55 to
2.06 ns at the slow corner and 0.68 to 0.96 ns at the fast one.

Where the power went
--------------------

The analysis was made on the routed layout of release 1.1 with the
activity of the power table (``make power-table``, the routed netlist on
the locked workload from 1 us to 95.035 us) by ``make power-detail``, whose
figures are tied to the table's.

Decision memory reads. One enable opened all four decision memories on
every group read, 6,155 group reads or 24,620 memory reads in the window at
48.27 pJ each, 12.6 mW. A count at RTL of the entries the trace takes from
each read (the survivor's, and each partner path read at that node) gave:

===============  =====  =====  =====  =====  ===============
reads            1      2      3      4      memory reads
                 used   used   used   used   used / opened
===============  =====  =====  =====  =====  ===============
survivor, 3,136  1,879  1,045    195     17    4,622 / 12,544
other, 3,019     2,623    374     22      0    3,437 / 12,076
===============  =====  =====  =====  =====  ===============

So 8,059 of the 24,620 memory reads were used. Opening only those would save
8.5 mW. The survivor group of node j is known two nodes ahead, but the
memory that holds its entry is ``x(j+1)[2:1]``, which a survivor read issued
right behind node j + 1's (1,061 of the 3,136) cannot know: the data is then
still inside the memory, whose read takes 7.4 ns at the slow corner.

Clock gates and kept loads. 73% of all register clock edges (17.0 million
of 23.2 million) load the value the register already holds, 3.9 mW at the
Liberty's energy for such an edge. 1.16 mW of it is in the ACS units' stage
registers, whose gates are open at 0.898 of the edges, where the metrics'
upper bits rarely change. The largest single gates are the trace's slot gate
(320 registers, enable 0.658, 85% kept, 0.39 mW), the predecessor registers
(0.28 mW), the decision write buffer (0.26 mW) and the capture register
(128 registers, 0.13 mW). ``make power-detail`` lists every gate.

ACS array, 21.73 mW. Registers 10.22 mW (2,412 registers, 9.0 mW of it
internal), combinational cells 11.51 mW, of which add, compare and select
take 8.61 mW. The metric shuffle (unit to bank, bank to predecessor
registers, predecessors and branch metrics to the adders) is 1,592 nets at
0.59 mW, 0.34 mW of it in the wires (35.9 pF) and 0.25 mW in the pins
(20.7 pF). The array's power is in its arithmetic, not in its wiring.

Clock network, 9.56 mW. Tree buffers and inverters 5.14 mW internal (1,286
cells, mostly of drives 8 and 16), clock gates 0.33 mW, wires 2.06 mW, the
inputs of tree cells and gates 0.97 mW and the sinks' clock pins 1.07 mW of
switching. The registers' clock pins draw another 8.5 mW inside the unit
groups as the timer counts it. The tree of clk had 8 to 12 levels (9.4 on
average) to the registers and 11 to 12 to the memories, with 1.78 to 2.11 ns
of insertion delay at the slow corner, and its registers saw 52 ps of clock
slew at the typical corner against a limit of 150 ps.

Candidates and estimates
------------------------

===================================================  ==========  ======================================
candidate                                            estimate    decision
===================================================  ==========  ======================================
open only the decision memories a read uses, where   5.5 mW      built: RTL count of the opened memories
known at issue (all four behind a survivor read or               (13,856 of 24,620) at 48.27 pJ
an other read still in stage 1 that brings a path
into the group)
clock tree: buffers sized for the 150 ps slew limit  1.5 to 3    built: leaf buffers of drive 8 to 4
instead of the builder's 84 ps aim                   mW          and their inputs; judged at layout
relax the tree's skew bound from 0.05 to 0.10 ns     0.5 to 1    built: the balancing cells of the
                                                     mW          gated branches
give spare setup slack above 0.3 ns to power         0.5 to 1    built: the arithmetic is sized for
                                                     mW          timing that the slow corner leaves
capture register takes only the words read           0.1 mW      built, with the enables above
slot registers gated per slot                        0.25 mW     not built: the slot logic changed for
                                                                 the enables, and the gain is small
decision write buffer loaded once instead of         0.4 mW      not built: more select logic on the
shifted                                                          memories' write data
ACS losers kept as saturated 8-bit differences       0.9 mW      not built: 192 fewer registers, but
                                                     less        112 more subtractors in the loop
subset memory holding the symbols, entries           1.5 mW      not built: a second BMU in the trace,
recomputed in the trace                              less        and reads per step double
512x32 banks as in the derivative                    9 mW        not built: a macro count and
                                                                 floorplan of another design
shorter metric shuffle by floorplan                  < 0.3 mW    not built: 0.59 mW in all
===================================================  ==========  ======================================

The estimate of the memory enables came from the RTL count before the
layout, and the layout's table gave the same reads (15,968 against 13,856
opened plus 2,112 subset reads).

The changes
-----------

* Trace (commit 877dc07): each read opens the memories that hold an entry
  its node will use. The states and valid flags of the partner paths after
  the current cycle, which the slot registers load anyway, give for each of
  the four groups the memories of the paths in it. An other read opens those
  of its group, a survivor read those and the survivor's own, unless the read
  in stage 1 is a survivor read or an other read that brings a path into the
  group, when it opens all four. The capture register's four words have a
  clock gate each, open only for a memory that read. At RTL every read is
  checked to have opened each memory its node uses, on every bench run.
* Clock tree and repair (commit b4e411f): a slew aim of 200 ps at the slow
  corner (121 ps at the typical corner at sign-off), a skew bound of 0.10 ns,
  and ``repair_timing -recover_power`` after the setup repair, keeping 0.3 ns
  of setup slack. The routed hold margin went from 0.02 to 0.04 ns (below).
* Power table (commit e7da58e): a memory's enable pins may sit on nets that a
  repair buffer split from one net. This does not change a figure of release
  1.1's table.

The floorplan did not change: the shuffle's wires are 0.34 mW, and the tree's
depth fell with its buffers (below).

Trials, each a whole layout (two minutes) and the power table:

================================================  ========  ==========  ==========
layout                                            design,   cell area   setup,
                                                  mW        um2         slow (flow)
================================================  ========  ==========  ==========
release 1.1                                       83.36     819,445     +0.663
memory enables, old tree                          78.18     842,729     +0.730
  and slew aim 150 ps                             76.14     828,254     +0.775
  and slew aim 200 ps                             75.39     826,862     +0.678
  slew aim 200 ps and power recovery              74.54     808,894     +0.365
  slew aim 200 ps and skew 0.10 ns                74.56     821,696     +0.766
all four changes, capture by word                 73.76     808,638     +0.539
  and routed hold margin 0.04 ns (released)       73.78     809,620     +0.539
================================================  ========  ==========  ==========

The first layout of the new RTL missed both the power target and the
utilization (48.1% of the free area, 2.1 points over the frozen 46%). The
tree and the recovery brought both back.

Power before and after
----------------------

``make power-table``, typical corner, with the method and window of release
1.1:

============================  ===========  ===========
group, mW                     release 1.1  release 1.2
============================  ===========  ===========
2P 1024x32 memories           32.690       27.045
1P 256x48 memories            1.793        1.793
clock network                 9.562        5.712
ACS array                     21.733       21.709
trace unit                    3.589        3.416
branch metrics                3.351        3.304
LLR FIFO                      0.787        0.809
rest                          1.706        1.698
sum = report_power            75.210       65.486
memory reads                  26,732       15,968
memory access power           40.187       34.662
design, accesses counted      83.361       73.775
============================  ===========  ===========

The target was at most 75.0 mW; the release is 1.23 mW under it. By the
release's ``make power-detail``, the clock tree's buffers fell from 5.14 to 1.33 mW internal, with 1,208 cells, 7 to 10
levels to the registers (8.5 on average) and 1.60 to 2.06 ns of insertion
delay at the slow corner. Kept loads fell from 3.91 to 3.81 mW, the capture
register's from 0.13 to 0.07 mW.

The timer adds each register clock pin's unconditioned power group at full
weight on top of the conditional ones. In this library that group is as
large as they are, so by an edge count from the Liberty the registers' clock
pins draw 3.1 mW less than both tables say (an estimate, not checked against
another power tool). It is the same method before and after.

Targets before and after
------------------------

tcm_sova, from the ``make signoff`` runs of releases 1.1 and 1.2 and their
own checks:

=================================  ==================  ===========  ===========
target                             specification       release 1.1  release 1.2
=================================  ==================  ===========  ===========
setup slack, func, slow            >= 0                +0.677 ns    +0.536 ns
hold slack, func, fast             >= 0                +0.060 ns    +0.065 ns
setup slack, shift, slow           >= 0                +1.624 ns    +1.617 ns
hold slack, shift, fast            >= 0                +0.079 ns    +0.065 ns
throughput                         >= 200 Mb/s         200.0        200.0
latency                            661 cycles, held    661          661
static IR drop                     <= 3%               0.060%       0.043%
utilization of the free area       46% +- 1 point      46.8%        46.2%
DRC, 862 rules                     0                   0            0
LVS                                clean               clean        clean
synthesized cells                  <= 96,000           44,225       45,283
placed cells                                           52,760       54,088
clock slew at registers, typical   <= 150 ps           52 ps        121 ps
clock skew, slow (sign-off)                            0.143 ns     0.278 ns
mutants, locked bench              26 of 30, 14 of 20  26, 18       26, 18
reference match                    2,112 words         2,112        2,112
power, sign-off                                        74.2 mW      64.6 mW
power table, accesses counted      <= 75.0 mW          83.36 mW     73.78 mW
=================================  ==================  ===========  ===========

The README of release 1.1 gave the shift setup slack as +5.055 ns, the figure
of release 1.0; its own sign-off report gave +1.624 ns, on a path from
``rst_n`` to a status counter's clear. The worst hold paths at the fast corner
end at ``u_fifo.u_core_hold.q`` in func and at ``u_regs.aw_word_held[3]``
from ``s_axi_awaddr[5]`` in shift, both with +0.065 ns.

Derivative
----------

tcm_sova_b takes the changed trace unit, in which its banked reads are
unchanged, and the new clock tree and repair. Its power table:

============================  ===========  ===========
group, mW (typical)           release 1.1  release 1.2
============================  ===========  ===========
2P 1024x32 memory             5.060        5.060
2P 512x32 memories            10.633       10.633
1P 256x48 memories            1.792        1.792
clock network                 8.607        6.070
ACS array                     22.275       21.635
trace unit                    3.981        3.951
branch metrics                3.282        3.265
LLR FIFO                      0.793        0.790
rest                          2.046        1.961
sum = report_power            58.470       55.159
design, accesses counted      74.691       71.379
============================  ===========  ===========

Its banks already read only where a path needs them, so its memories are
unchanged, and the saving is the clock tree and the recovery, 3.3 mW.
Sign-off: setup +0.650 ns (was +0.822), hold +0.038 ns (was +0.058), shift
setup +1.265 ns and hold +0.063 ns, IR drop 0.185%, clock slew 121 ps, DRC
0, LVS clean, 45,891 synthesized cells, 54.5 mW (was 57.8).

Its utilization is 45.0% of the free area (828,725 um2 over 1,839,686 um2),
1.0 point under the frozen 46%, at the edge of the range: the recovery took
18,000 um2 and the derivative gained no logic.

Port activity
-------------

``make port-compare`` builds the locked bench on release 1.1's RTL (taken
from git at 88dea5a) and on the current RTL, logs all 33 ports at every
rising edge of the three clocks, and compares the logs line by line. Every
bench run of both builds is equal, 2,513,989 lines for tcm_sova and 2,513,792
for the derivative. The self-test answers each register read one
``axi_clk`` later, which AXI allows and the bench passes, and the comparison
must report ``s_axi_rvalid`` as the first difference of every run.

Test mode and the STATUS clear
------------------------------

A second bench of the same top, ``tests/test_mode_tb.sv``, named under
``[[extra_bench]]`` in both configurations, runs the block with
``test_mode`` high and ``scan_en`` alternating between shift and capture,
with symbols and register traffic, the memory idle check bound; then it
leaves test mode, resets, and decodes a case word for word. Its
``status_clear`` run sets OVERFLOW by holding ``m_llr_ready`` low and writes
the clear bit together, address first and data first with 0 to 3 idle
cycles, and with 12 idle cycles and a STATUS read between the halves. In
test every clock gate is open, so a trace pass would start on garbage; the
test-mode segments stay under the 96 steps that start the first pass and
end in a reset, and only the memories' write logic is exercised there.

It catches tcm_sova's mutants 12 and 106 (a decision memory written while
``test_en`` is high) and, in the derivative, mutant 12 (a bank read enabled
in test). Extra benches do not count at a release, so the release's mutant
figures are the locked bench's alone.

The RTL change moved the draw. With both benches tcm_sova catches 27 of 30
and 19 of 20; by the locked bench alone, which binds at a release, 26 of 30
and 18 of 20 (bars 26 and 14). The derivative catches 28 of 30 and
18 of 20 with both benches, 27 of 30 and 18 of 20 by the locked bench alone
(its mutant 12, a bank read enabled in test, is caught by the test-mode
bench). The survivors and their answers:

==========  =====================================  ===============================================
survivor    change                                 answer
==========  =====================================  ===============================================
sova 6      R1's read enable on at every write     proven equivalent (``make survivor-proofs``)
sova 7      ``drop_pending`` not reset             proven equivalent (``make survivor-proofs``)
sova 14     R1's output register loads after       proven equivalent (``make survivor-proofs``),
            every R0 read                          the old 13
sova 104    ``use_b`` always takes the second      appears equivalent, not proven (record 17);
            pair                                   the branch-metric unit did not change
sova 12,    a decision memory written while        caught by the test-mode bench, not by the
sova 106    ``test_en`` is high                    locked bench
b 6, b 19   ACS unit 12's stage gate open; bit 8   proven equivalent (``make survivor-proofs``)
            of ``g_pred[15].read`` cleared
b 93        the trace's group gate always open     appears equivalent, not proven (record 17)
b 111       ``slot_valid[2]`` inverted in          appears equivalent, not proven (record 17,
            ``followed_other``                     there numbered 110)
==========  =====================================  ===============================================

``make -j4 survivor-proofs`` passed on this RTL, every proof with its
self-test failing as it must. The new logic of the read enables left no
survivor: mutant 13, an enable held off, is caught by the locked bench.

What failed on the way
----------------------

* The first trial layout of the new RTL, with the old tree, was at 78.18 mW
  and 48.1% utilization.
* The power table's check that a memory's enable pins share a net failed on
  that layout: a repair buffer drove the subset memory's ``B_MEN`` apart from
  ``B_REN``. The check now follows buffers back to one source.
* With the slower clock edges, the routed hold margin of 0.02 ns left +0.026
  ns at sign-off's fast corner. 0.04 ns gave +0.065 ns.
* A first release run from commit 917ba64 was stopped during layout: the
  figures had moved, so ``runs/signoff.csv`` was recorded first (``--only``
  runs with ``--record`` on both builds) at commit bfcb26d.

Not run or not checked
----------------------

* The extra DRC rules in the ``--release`` runs, density, and a DRC inside
  the SRAM macros.
* The trace's read check is an RTL assertion; the gate-level runs of sign-off
  check the outputs but not that assertion.
* The survivors' reasoning of record 17 for the derivative's 93 and 111 (the
  old 110) was not repeated on the new RTL. Their logic did not change, but
  the slot update around 111 was rewritten.
* The STA overstatement of the registers' clock pins was not checked with
  another power tool.
