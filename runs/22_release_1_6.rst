Release 1.6
===========

Release 1.6 adds the derivative tcm_sova_d: tcm_sova's RTL (A0), clocks,
bench, cases, spare plan and targets on the product chip's cost-down slot,
2346.72 x 1466.64 um, 10.4% less area than tcm_sova's, with the process
monitor's keep-out in the same north-east corner and the pins on tcm_sova's
edges. The five released layouts (tcm_sova, revision A1, tcm_sova_b, the
110 MHz grade and tcm_sova_c) stay exactly as released. The plan's section
Derivative tcm_sova_d gives the slot, its two targets of its own, the
floorplan and the budgets; design review findings H1 to H6 name the test or
run that answers each.

The release is part-way. Its clean checkout has built all six layouts to
their digests and signed off tcm_sova_d, tcm_sova and revision A1 with their
make and ``--release`` runs; the make and ``--release`` runs of tcm_sova_c,
tcm_sova_b and the grade are still to come (Release, below).

The slot
--------

=====================  ==========================  ==========================
item                   tcm_sova                    tcm_sova_d
=====================  ==========================  ==========================
outline                2479.68 x 1549.80 um        2346.72 x 1466.64 um
core                   2439.36 x 1504.44 um        2306.40 x 1421.28 um
                                                   (376 rows of 4805 sites)
keep-out (snapped)     744.00 x 389.34 um at       744.00 x 389.34 um at
                       (1735.68, 1160.46)          (1602.72, 1077.30)
band between rows      673.5 um                    590.4 um
strip east of D3       313.9 um                    181.0 um
strip east of S        272.2 um                    139.2 um
free area              1,752,406 um2               1,360,575 um2
=====================  ==========================  ==========================

The keep-out is given in microns (``keepout_width`` 743.90,
``keepout_height`` 387.45), since tcm_sova's shares of 0.30 and 0.25 would
give 704.16 x 366.66 um here. The floorplan check reads the box at (1602.72,
1077.30) to the die's corner from the same settings, on the placed and on the
routed layout: 0 instances and 0 shapes in it, blockages on placement and on
7 routing layers.

From the settings, before the first layout, the free area is the core
(3,278,040 um2) less the keep-out with the row beside it (268,139 um2), the
five 2-port memories with their halos (1,456,890 um2) and the two 1-port
memories with theirs (192,594 um2): 1,360,417 um2, against the plan's
estimate of about 1,360,600 um2. The floorplan reported 1,360,575 um2 (R1's
top halo and the keep-out's row overlap by 158 um2). tcm_sova's routed cells
with their spares, 814,386 um2 at release 1.4, would take 59.9% of it, the
plan's 60%; the ceiling of 61% is 829,950 um2.

Placement density (H1)
----------------------

The derivative's settings set the placement density to 0.72 before the
first run. The first placement of candidate A reported:

.. code-block:: text

   [INFO GPL-0023] Placement target density:       0.7200
   [INFO GPL-0107] Timing-driven: repair_design delta area: 78269.590 um^2 (+8.91%)
   [INFO GPL-1002] Placed Cell Area           951859.6751
   [INFO GPL-1003] Available Free Area       1353335.6576
   [INFO GPL-1004] Minimum Feasible Density        0.7033 (cell_area / free_area)

A trial at tcm_sova's 0.62, in a build folder of its own, did not stop as the
review expected. The placer warned and chose a density itself:

.. code-block:: text

   [INFO GPL-0019] Utilization:                    64.938 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.6500.
   [INFO GPL-0110] Timing-driven: new target density: 0.7091

The padded cells needed 0.65, the review's estimate, and 0.70 once the
timing-driven repair had added its cells. We keep 0.72 in the derivative's
settings, so that the density is the settings' and not the placer's, and the
shared 0.62 stays.

Candidates
----------

Both candidates were laid out to placement and global route at four threads,
with the same netlist. Candidate A is A0's floorplan in the smaller core.
Candidate B, computed from the memories' LEF sizes, takes 10 um off the
30 um halos on the memories' pin sides: 3 x 705.49 + 2 x 695.49 um of the
2-port memories' pin edges and 2 x 606.48 um of the 1-port ones, 10 um each,
47,204 um2 of free area. B answers A's band, where the tightest areas of A's
first route lay, and the reorder channel's mouth, which the congestion map
showed hot.

.. code-block:: text

                                    A (kept)            B
   halos on the pin sides           30 um               20 um
   commit or state                  edcac64             working tree (trial)
   free area, um2                   1,360,575           1,407,779
   placed cell area, um2            788,406             789,371
   ACS metric loop, ns              +0.602              +0.616
   read address select, ns          +1.183              +1.113
   memory reads, ns                 +0.643              +0.676
   trace select loop, ns            +3.301              +2.900
   ports, ns                        +1.336              +1.246
   crossings, ns                    +1.820              +1.745
   all paths, ns                    +0.465              +0.518
   overflow before repair           4                   78
   overflow after repair            8                   78
   edges short of real tracks       0                   0
   tightest area                    93%                 96%
   where                            band centre         strip east of D3
   WNS after repair (estimate)      +0.173              +0.137
   hold after repair (estimate)     +0.066              +0.078
   cell area after repair, um2      812,044             812,445
   utilization after repair         59.7%               57.7%

The path groups are the placed database's (``make DESIGN=tcm_sova_d
path-groups-placed``, ideal clocks, slow corner, every group with TNS 0 and
no failing endpoint in both). The overflow is counted over the capacity after
the layer cuts, as for the released levels (tcm_sova 21 tracks after its
repair, tcm_sova_c 49).

By region (the congestion reports' edges, tracks over the cut capacity):

.. code-block:: text

   region                               A before  A after   B before  B after
   band (ACS array, BMU, trace)         2         8         9         10
   corner of D3's halo and the strip    2         0         1         0
   die's east edge beside R0            0         0         68        68
   AXI gap, strip east of S, FIFO       0         0         0         0
   total                                4         8         78        78

A's tightest area after the repair is in the ACS array, at the band's
centre, at 93% of what the detailed router can fill, as tcm_sova's; the
congestion map shows the band's centre, the strip east of D3 and the mouth
of the reorder channel warmest, none over. B's wider reorder channel drew
the FIFO's and the reorder unit's nets round R0's east end, into the 20 um
between R0 and the die's edge, which overflowed by 68 tracks. The density
maps (``make DESIGN=tcm_sova_d density-picture``) show the band evenly
filled in both.

A was kept: 8 tracks of overflow against 78, better timing after the repair,
the same cell area, and 59.7% of its free area, under the ceiling. B's only
gain, 2 points of utilization, is not needed.

Wiring against tcm_sova
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   first global route               tcm_sova        tcm_sova_d (A)
   capacity, Metal2 to Metal5       1,753,323       1,472,574
   wire, um                         4,795,512       4,427,766
   usage of the capacity            29.2%           31.4%
   overflow after the repair        21              8
   tightest area                    93%             93%

The plan expected the same wiring in a band 12% lower, and a tightest area of
115 to 120%. The wire fell with the distances (7.7%), and the placer spread
the band's cells evenly, so the tightest area stayed at 93%.

Closure
-------

Candidate A met every target at its first route, so closure changed nothing
after the floorplan: no padding, no layer change, no sizing and no tree
change. Detailed routing started with 8 tracks over the cut capacity and no
edge short of real tracks (H5), and ended with 0 violations. The routed ECO
stage made no edit:

.. code-block:: text

   eco: no edits, worst setup 0.580 ns, worst hold 0.063 ns
   cells 54745 (buffers and delay cells 4982), cell area 812060 um2

The clock tree and the repairs after placement added 23,654 um2 (788,406 um2
placed, 812,044 um2 after the repair on global routes), against 19,387 um2 in
tcm_sova (794,999 um2 placed, 814,386 um2 routed), so the derivative's cells
are 0.3% smaller than tcm_sova's and not larger.

The floorplan check holds the derivative's ceiling: 61% of its free area on
the routed layout, and 61% x 0.976 = 59.5% on the placed one, where the
clock tree and the repair cells are missing (tcm_sova's placed cells were
97.6% of its routed ones at release 1.4). Its self-test adds copies of a
scan flop until the placed cells are a point over the ceiling, and the check
reports it:

.. code-block:: text

   utilization over its limit: exit 1, FAIL utilization 60.5% is over the ceiling of 59.5%

For tcm_sova_c, whose settings hold the utilization within a point of 46%,
the same self-test case fails on 46.9% against 44.9%.

The spare plan is A0's: groups on a lattice with a reach of 150 um, and
the control units' clusters. On the smaller core the lattice has 67 groups
with logic near them, against 76 on tcm_sova's; ``make DESIGN=tcm_sova_d
check-spares`` found every one of the 53,753 cells within 137.5 um of a
group, and 10,266 um2 of spares (0.75 points of the free area).

First whole sign-off run
------------------------

``signoff run signoff/tcm_sova_d.toml -j 10 --record`` in the working
checkout on the layout of commit edcac64, 22:10 to 22:52 (41 minutes, the
DRC deck 41 of them), beside the own checks and the released levels'
rebuild:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 924 s
   PASS  mutants      2 of 2 items passed, 1067 s
   PASS  lvs          11 of 11 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 2474 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcm_sova_d: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make DESIGN=tcm_sova_d own-checks`` passed on the same layout: the spare
cells with their self-test, the scan shift simulation through 8 chains with
7 of 7 memories idle (its self-test found the enabled memory), reset from X,
the floorplan check on the placed and routed layouts with its self-test (10
faults, each found), the reference match (sky130 = routed IHP = expected,
2,112 words), the clock report, the path groups at placement and on the
routed layout, the views with their self-test, and the power table with its
self-test.

Targets: tcm_sova against tcm_sova_d
------------------------------------

tcm_sova's figures are from its whole run in release 1.5; tcm_sova_d's from
the run above and its own checks.

==============================  ========================  ==========================
target                          tcm_sova                  tcm_sova_d
==============================  ========================  ==========================
outline, um                     2479.68 x 1549.80         2346.72 x 1466.64
die area, um2 (goal)            3,843,008                 3,441,793 (3,441,500 to
                                                          3,442,100)
keep-out                        north-east, 30% x 25%,    north-east, the monitor's
                                clear                     size, clear
setup, slow, func               +0.646 ns                 +0.646 ns
hold, fast, func                +0.051 ns                 +0.056 ns
shift setup / hold              +1.583 / +0.051 ns        +1.994 / +0.056 ns
throughput (locked bench)       200 Mb/s                  200 Mb/s
latency                         661 cycles                661 cycles
static IR drop, worst rail      0.036% (VSS)              0.060% (VDD)
cell area                       814,386 um2               812,060 um2
free area, utilization          1,752,406 um2, 46.5%      1,360,575 um2, 59.7%
                                (46% +- 1)                (at most 61%)
synthesized cells               45,283                    45,283
placed and routed cells         55,016                    54,745
DRC (with the extra rules)      0                         0
LVS                             clean                     clean
spare plan (check-spares)       passed, 76 groups         passed, 67 groups
scan shift simulation           8 chains, memories idle   8 chains, memories idle
reset from X                    passed                    passed
floorplan check                 passed                    passed (ceiling held)
clock report, clk slow          1.539 to 2.005 ns, skew   1.715 to 2.153 ns, skew
                                0.304 ns                  0.257 ns
reference match                 2,112 words               2,112 words
views (16 arcs, 3 corners)      optimism 0.00 ps          optimism 0.01 ps
coverage, lines / branches      100% / 99.2%              100% / 99.2%
mutants, all / control          27 of 30, 19 of 20        27 of 30, 19 of 20
power at sign-off               64.2 mW                   63.6 mW
power with accesses counted     73.4 mW (limit 75.0)      72.8 mW (no limit)
==============================  ========================  ==========================

The coverage and mutant figures are sign-off's with the test-mode bench; by
the locked bench alone tcm_sova_d has 99.2% of branches and 26 of 30 and 18
of 20 mutants, tcm_sova's, with the same survivors (6, 7, 14 and 104).

Path groups of the routed layout (``make DESIGN=tcm_sova_d path-groups``,
the flow's timer, slow corner for setup, fast for hold):

.. code-block:: text

   group                  setup        hold
   ACS metric loop        +0.630 ns    +0.073 ns
   trace select loop      +2.800 ns    +0.486 ns
   read address select    +1.068 ns    +0.187 ns
   memory reads           +0.636 ns    +1.720 ns
   crossings              +1.472 ns    +0.236 ns
   ports                  +0.999 ns    +0.063 ns
   all paths              +0.580 ns    +0.063 ns

Sign-off's worst setup path is a memory read, D0's ``B_DOUT[17]`` into the
trace's word capture (+0.646 ns); the IR drop is higher than tcm_sova's, with
the same straps over denser cells, and far inside 3%.

Power
-----

``make DESIGN=tcm_sova_d power-table`` on the workload at the typical corner
(estimates):

.. code-block:: text

   group                       cells  internal switching   leakage     total   share
                                            mW        mW        mW        mW       %
   2P 1024x32 macros               5    27.042     0.000     0.003    27.045    41.9
   1P 256x48 macros                2     1.793     0.000     0.000     1.793     2.8
   clock network                1318     1.990     3.746     0.000     5.736     8.9
   ACS array (u_acs)           31371    11.768     9.012     0.005    20.785    32.2
   trace unit (u_trace)         9258     2.250     1.111     0.002     3.362     5.2
   branch metrics (u_bmu)       4550     2.217     1.053     0.001     3.270     5.1
   LLR FIFO (u_fifo)            2283     0.687     0.099     0.001     0.787     1.2
   rest                        72560     0.921     0.786     0.001     1.708     2.6
   sum of the groups          121347    48.666    15.807     0.014    64.487   100.0
   Design total with the memories' clock energy from the counted accesses: 72.777 mW

No power limit applies to the derivative. Its power is within a milliwatt of
tcm_sova's (73.4 mW with the accesses counted, 64.2 mW at sign-off).

The released layouts and their digests
--------------------------------------

The changes for the derivative touch the make files (its level, its CI lane,
``make signoff-d``) and the floorplan check and its self-test (the ceiling),
none of the layout scripts or the released levels' settings. At commit
edcac64, in a clean clone with an empty build folder, the five released
layouts were built one after another and checked against their digests
(``make layout``, then the digest checks):

.. code-block:: text

   level           layout   digests
   tcm_sova        309 s    base layers d28f2acf00d2816c, layout 36e07045d98dbba3: match
   tcm_sova_a1     89 s     layout e2ad9b1b91704eef: match
   tcm_sova_b      250 s    base layers e6cdc4cd53858415, layout 555a633540ddf541: match
   tcm_sova_110    285 s    layout 8f7b7118c681716e: match
   tcm_sova_c      172 s    base layers 21119d76fe0d514a, layout 976ef2958e93d20f: match

The clone's only changed files were the layout pictures, which ``make
layout`` draws again.

The derivative's own digests
----------------------------

The digests of tcm_sova_d's whole final DEF (176,551 statements, sha256
3e85ab03c09345d4) and of its base layers (121,347 instances, sha256
84f521620c2cc415) were recorded from its first layout, built at edcac64
(a2505e4), and their self-tests pass on it (12 and 8 cases). ``make
signoff-d`` checks both before its whole run and again in its own checks,
so the release's layout must be that one.

CI
--

``make test`` runs the derivative's early sign-off run on its synthesized
netlist and its placement with the floorplan checks and their self-test as a
fourth lane beside A1's, the grade's and tcm_sova_c's. ``.ci/run`` on a
clean clone at 340468f, with an empty HOME, passed in 684 s (11.4 minutes)
with the survivor proofs (below) running beside it on up to three threads.
Alone on the host, on a clean clone at 40ed977 with an empty HOME, it passed
in 743 s (12.4 minutes), under the 20-minute bound. Why the run alone took
59 s longer was not looked into.

Mutant survivors
----------------

tcm_sova's survivor 104 (also A1's, the grade's, tcm_sova_c's and
tcm_sova_d's) and tcm_sova_b's 93 and 111 (record 17's 110) had stood unproven
since record 17. Each is now proven equivalent by formal runs in ``make
survivor-proofs``, each run with a self-test on a mutation that is not
equivalent and must fail. Every proof holds ``test_en`` at 0, as the earlier
ones do.

==========  ===================================  ============================================
survivor    mutant                               proof
==========  ===================================  ============================================
sova 104    the select of ``use_b`` stuck at 1   stream control obeys the slot rules (PDR, 1 s);
            (``phase ? pair_b[1] : pair_b[0]``   under them the unchanged branch-metric unit's
            always takes ``pair_b[1]``)          select equals ``pair_b[1]`` whenever a pair
                                                 table loads (PDR, 1 s); the miter of the unit
                                                 and the mutant, with that assumed on the
                                                 original, by k-induction (151 s)
b 93        the trace's group gate always open   on the unchanged banked trace unit every
                                                 survivor read uses ``start_node`` equal to
                                                 ``start`` of the cycle before (k-induction
                                                 with 15 lemmas, 9 s); the miter with that
                                                 assumed (k-induction, 180 s)
b 111       ``slot_valid[2]`` inverted in        slot 2's group is never read in a node's
            ``followed_other``                   second data cycle unless its path is cut or
                                                 has moved (k-induction at depth 16 with 26
                                                 lemmas and b 93's, 18 s); the miter with that
                                                 assumed (k-induction, 212 s)
==========  ===================================  ============================================

Reading 104 first showed a gap in the slot rules that the bench asserts
(``tests/assertions/survivor_constraints.sv``, bound into every bench test by
``make survivor-bench-checks``): none checked the first cycle after a core
reset, and under those rules alone the mutant differs on a take in slot 3
right after reset. The design never does that, since stream control's slot
is a register that the reset clears. The rules gain ``slot_after_reset``
(the slot leaves a core reset at 0); all 12 bench runs pass with it, and the
run that proves stream control obeys the slot rules covers it.

``make -j4 survivor-proofs`` at ac23dec, from an empty folder, passed in 542 s
beside the release's sign-off runs, every proof passing and every self-test
failing; the times above are the proofs' own in that run. Earlier attempts that did not close: PDR on each
condition alone, undecided after 21 to 70 minutes, and PDR and k-induction
at depth 8 on 104's miter with the rules assumed directly. The lemmas that
closed the induction were read off the solver's counterexamples (valid paths
as a prefix, the pass counters without wrap, a plan only while two nodes
remain).

The proofs leave these out:

* Test mode. With ``test_en`` high every clock gate is open, and mutant 104
  then changes the pair tables, which no bench observes. For b 93 the gate is
  open in test mode anyway.
* The derivative's two proofs share the memories' read words between the
  copies and compare the read addresses only while a read is on, so they
  rest on the macro ignoring its address while its read is off, as the
  memory model does.
* The self-tests of the k-induction miters are bounded checks from a reset of
  2 cycles instead of the proofs' 16, which took 14 to 21 minutes a check.
* The proof of b 111's condition cuts the trace's capture registers to free
  values, which only adds behaviour.

Release
-------

The release is made from one clean clone of commit a2505e4, placed beside
the working checkout so that the locked limits lie at the same relative path
from both (``signoff lock``: 0 of 72 locked files missing or changed), with
an empty build folder of its own. Before it the build folders of release
1.5's clone, of CI's clone, of the rebuild above and of the trials were
removed (108 GB free after). The commits after a2505e4 change no input of a
release run: the survivor proofs (``tests/equivalence``, and
``tests/assertions``, which only ``make survivor-proofs`` reads), this
record, the plan, the README and the integration notes.

Since release 1.5 (bb06e4c) these files that the released levels' make runs
read have changed, so every one of them runs again in this checkout:

* ``Makefile`` (the derivative's level) and ``tests/ci.mk`` (``make
  signoff-d``, its CI lane, the derivatives' own checks in one branch), read
  by every make run;
* ``flow/check_floorplan.py`` and ``flow/test_check_floorplan.py`` (the
  ceiling and its self-test case), read by every level's floorplan check
  and by tcm_sova_c's self-test;
* ``flow/base_digest.mk`` and ``flow/layout_digest.mk`` (comments), and
  ``eco/tcm_sova_c_*.txt`` (tcm_sova_c's digests, checked by ``make
  signoff-c`` from this release on);
* ``runs/signoff.csv`` (tcm_sova_d's rows), read by every run's ``record``.

In that clone, one whole sign-off run at a time:

* the six layouts one after another (``make DESIGN=... layout``, 23:12 to
  23:27, 1 to 3 minutes each), then every digest: the base layers of A0,
  tcm_sova_b, tcm_sova_c and tcm_sova_d and the whole layouts of all six
  match;
* ``make signoff-d``: 23:27 to 00:12, SIGNOFF PASS (30 checks, ``lock`` and
  ``record``), both digests before the run and again with their self-tests
  in the own checks, every own check passing, figures equal to the working
  checkout's run above;
* ``signoff run signoff/tcm_sova_d.toml --release``: 00:12 to 00:27, SIGNOFF
  PASS (30 checks);
* ``make signoff`` (tcm_sova, then revision A1): 00:27 to 02:16, SIGNOFF PASS
  for tcm_sova (30 checks) and A1 (31, with ``frozen``), every digest check
  and own check passing on both (setup +0.646 ns on both, hold +0.051 and
  +0.052 ns, release 1.5's figures);
* ``signoff run signoff/tcm_sova.toml --release``: 02:16 to 02:32, SIGNOFF
  PASS (30 checks);
* ``signoff run signoff/tcm_sova_a1.toml --release``: 02:32 to 02:49, SIGNOFF
  PASS (31 checks, with ``frozen``).

Still to run, in the same clone and build folder in the next working
session: ``make signoff-c``, ``make signoff-b`` and ``make signoff-110``,
each with its level's ``--release`` run.

.. code-block:: text

   tcm_sova_d    SIGNOFF PASS tcm_sova_d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova      SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova_a1   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults
   --release:
   tcm_sova_d    SIGNOFF PASS tcm_sova_d: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova      SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova_a1   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults

What was not run
----------------

* A third floorplan was not laid out: A met every target at its first route.
* The release's runs of tcm_sova_c, tcm_sova_b and the grade (above).
* The derivative's fill density for the chip was not measured, as for the
  grade and tcm_sova_c.
* No port comparison with release 1.1 runs for the derivative; its RTL and
  bench are A0's, which runs it.
