Release 1.4
===========

Release 1.4 adds the 110 MHz speed grade of tcm_sova (level
``tcm_sova_110``): tcm_sova's RTL, bench and cases at a 9.09 ns core clock
and an 18.18 ns AXI clock, 220 Mb/s, on the same outline. The three released
layouts (tcm_sova, its revision A1 and tcm_sova_b) stay exactly as released
in 1.3, and each now has a digest of its whole routed DEF. The plan's section
Speed grade tcm_sova_110 gives the budgets and the area plan; design review
findings F1 to F4 name the test or run that answers each.

The release was made from one clean clone at commit ad4b02d, with no build
folder, beside the folder that holds the locked limits, with the layout
tool at its default four threads. Old build folders were removed first: the
disk had 74 GB free before and 54 GB after. In that clone we ran:

* ``make signoff`` (tcm_sova, then revision A1; 66 minutes), while
  ``make DESIGN=tcm_sova_b layout`` and ``make DESIGN=tcm_sova_110 layout``
  built those two layouts beside it (2 minutes each);
* ``make signoff-b`` (40 minutes, its layout already built);
* ``make signoff-110`` (35 minutes, its layout already built);
* ``signoff run ... --release -j 8`` for ``signoff/tcm_sova.toml`` (13
  minutes), ``signoff/tcm_sova_a1.toml`` (13), ``signoff/tcm_sova_b.toml``
  (11) and ``signoff/tcm_sova_110.toml`` (10).

Each make run ran to its end once, and only one whole sign-off run ran at a
time. After the release the clone's only changed files were the four
layout pictures, which are drawn again by each run; the generated supply
sources compared equal.

Verdicts
--------

All eight sign-off runs ended in SIGNOFF PASS with ``lock`` and ``record``
passing, and A1's with ``frozen`` and its eight goals passing.
``signoff/pending`` holds only tcm_sova's own ``model-reference`` row; the
grade has no row, since it met every target.

.. code-block:: text

   make signoff (tcm_sova)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 716 s
   PASS  drc          3 of 3 items passed, 1426 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make DESIGN=tcm_sova_a1 signoff
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 759 s
   PASS  drc          3 of 3 items passed, 1521 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults

   make signoff-b
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 847 s
   PASS  drc          3 of 3 items passed, 1880 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make signoff-110
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 892 s
   PASS  drc          3 of 3 items passed, 1812 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova.toml --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 626 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 791 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova_a1.toml --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 243 s
   PASS  drc          3 of 3 items passed, 666 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/tcm_sova_b.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 578 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 672 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova_110.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 431 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 567 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every digest check of the make runs passed (tcm_sova's base layers and
whole layout before its sign-off run and in its own checks, A1's whole
layout twice, tcm_sova_b's base layers and whole layout twice), with the
self-tests. The project's own checks passed on all four layouts: spares with
their self-test, the scan shift simulation through all eight chains with
every memory idle and its self-test, reset from X, the routed floorplan
check, the clock report, the path groups, the views with their self-test,
the power table with its self-test, the port comparisons of A0 and
tcm_sova_b with release 1.1 and of A0 with A1 with their self-tests, A1's
new paths, and the reference match of A0, A1 and the grade (2,112 words
each). A0's, A1's and tcm_sova_b's figures equal release 1.3's: setup
+0.646, +0.646 and +0.584 ns, hold +0.051, +0.052 and +0.057 ns, sign-off
power 64.2, 64.2 and 56.1 mW. A1's views and power table now come from the
release run.

The grade's budgets and area plan
---------------------------------

At 9.09 ns the slow corner leaves 8.79 ns after 0.3 ns of setup uncertainty.
The two-port memory's read (7.78 ns derated) leaves 1.01 ns for the wire to
its capture register, the setup and the skew between the clock pins. The
worst path of release 1.3 took 9.05 ns and every endpoint with less than
+0.909 ns at 10 ns fails at 9.09 ns.

47.0% of the free area (1,752,406 um2) is 823,630 um2 of cells, against
814,386 um2 at release 1.3: the grade had 9,244 um2 for its synthesis at
9.09 ns, the cells that the 100 MHz power recovery made smaller, and every
repair. Three attempts were allowed before a miss would be listed.

The first placement at 9.09 ns
------------------------------

The first layout took tcm_sova's settings unchanged at the grade's clocks
(synthesis at normal effort, the same repairs). By group, on the placed
database before the tree with ideal clocks and the placement's wire
estimate (``make DESIGN=tcm_sova_110 path-groups-placed``):

=====================  ===========  ==========  =================
group                  worst slack  TNS         failing endpoints
=====================  ===========  ==========  =================
ACS metric loop        -0.227 ns    -11.270 ns  167
trace select loop      +1.084 ns    0           0
read address select    -0.118 ns    -0.218 ns   3
memory reads           +0.158 ns    0           0
crossings              +1.735 ns    0           0
ports                  +1.332 ns    0           0
all paths              -0.227 ns    -14.158 ns  206
=====================  ===========  ==========  =================

The standard cells took 805,202 um2 at that point, with the spares and
before the tree. Once the tree was built the flow read -0.396 ns with
82.7 ns of TNS over 672 endpoints, the trace's read-next and word-capture
registers among the worst. The stock repair closed that: the layout reached
+0.157 ns at the flow's routed extraction with hold at +0.058 ns, and no
overflow. Its cells, however, took 839,935 um2, 47.9% of the free area and
16,305 um2 over the ceiling:

=====================================  ===========  ===========
cell area, um2                         release 1.3  first at 9.09
=====================================  ===========  ===========
netlist (scan flops counted)           730,653      743,360
after placement, spares and tree       810,779      821,985
after the repair behind the tree       810,797      829,740
after the repair on global routes      814,332      839,864
routed                                 814,386      839,935
=====================================  ===========  ===========

So the grade's limit was its area, not its timing. The synthesis at 9.09 ns
took 12,707 um2 more than at 10 ns, and the repairs behind the tree and on
global routes took 17,950 um2 against 3,607 um2 at 10 ns, 10,124 um2 of it on
global routes.

Closure
-------

Each trial was a whole layout of the grade (under two minutes at four
threads), judged by the flow's routed figures and the cell area. The
synthesis and repair settings of the grade live in
``flow/designs/tcm_sova_110.tcl`` and the Makefile's grade block.

=======================================  ==========  ==========  ========  ========  ======
trial                                    netlist     routed      setup     hold      within
                                         um2         um2         ns        ns        ceiling
=======================================  ==========  ==========  ========  ========  ======
first layout (tcm_sova's settings)       743,360     839,935     +0.157    +0.058    no
netlist synthesized at 10 ns             730,653     874,869     +0.163    +0.062    no
the same, global-route repair -0.5 ns,   730,653     842,370     -0.017    +0.054    no
recovery margin 0.2 ns
normal effort, global-route repair       743,360     834,502     -0.070    +0.043    no
-0.5 ns
synthesis for area                       741,736     855,089     +0.147    +0.053    no
a lower price of area per period in      743,360     839,886     +0.135    +0.048    no
the repair behind the tree
high effort                              725,486     823,964     +0.240    +0.046    no
high effort, global-route repair         725,486     820,971     +0.148    +0.050    yes
-0.3 ns (released)
highest effort                           720,651     837,092     +0.169    +0.068    no
highest effort, global-route repair      720,651     818,044     -0.003    +0.082    yes
-0.3 ns, routed ECO setup repair
four synthesis draws at high effort      720,689     830,654     +0.156    +0.068    no
the same, global-route repair -0.3 ns,   720,689     825,046     +0.018    +0.068    no
routed ECO setup repair
=======================================  ==========  ==========  ========  ========  ======

The netlist column counts the synthesized cells with the scan flops' growth
(81,633 um2) as the floorplan stage reports it. Setup and hold are the
flow's figures at its final stage.

Two causes were found and each got its fix:

* Synthesis for the 9.09 ns clock at normal effort mapped the logic larger
  (46,708 cells) than at 10 ns (45,290), and a netlist made at 10 ns cost
  the repairs far more than that (874,869 um2). At high effort the netlist
  came out at 45,274 cells and 643,853 um2, 17,873 um2 under the normal one
  at 9.09 ns and 5,167 um2 under tcm_sova's at 10 ns. Its placement reads
  worse (-1.392 ns on the trace's capture-to-slack paths, 813 failing
  endpoints at ideal clocks), and the repair behind the tree closes it for
  7,600 um2. The highest effort made the netlist another 4,800 um2 smaller
  but took 29,500 um2 on global routes, and four draws at high effort
  15,000 um2.
* The estimate on global routes reads setup below the routed extraction:
  in the trials that stopped the repair there short, the routed layout read
  0.26 ns (-0.5 ns margin) and 0.28 ns (-0.3 ns) above the global-route
  figure after repair. A repair on global routes that closes to 0 therefore
  buys slack that the routed layout does not need. The grade's repair there
  stops 0.3 ns short (4,900 um2 instead of 7,900 um2), and the routed ECO
  stage (``flow/eco.tcl``) now repairs setup on the extraction where it
  still misses, as it repairs hold. On the released layout it had nothing to
  do (worst setup +0.148 ns, hold +0.050 ns on the extraction).

The highest effort with the same two settings was smaller still (818,044
um2) but left -0.003 ns at the flow's routed extraction after its ECO, too
narrow to take. We took high effort with the repair on global routes 0.3 ns
short: 820,971 um2 (46.8%), 2,659 um2 under the ceiling.

Nothing else was changed for the grade. The ACS array's placement, the
shuffle's layers, the clock tree at the memory clock pins and the macros'
places are tcm_sova's; the grade did not need them moved. Its tree is
deeper than tcm_sova's (``clk`` insertion 1.97 to 2.44 ns at the slow corner,
against 1.78 to 2.11 ns), and the limiting path is the two-port memory's
read, as the budget foretold:

::

    1  slack 0.148 ns  memory reads
       from u_dmem0.u_bank0.u_macro/B_DOUT[26]
       to   u_trace.g_word_capture.g_word[0].word_q[26]$_DFF_P_/D
       arrival 10.518 ns, required 10.666 ns, launch clock 2.227 ns, capture clock 2.127 ns

Path groups of the released grade (``make DESIGN=tcm_sova_110 path-groups``,
routed, slow corner for setup, fast for hold):

=====================  ===========  ==========
group                  setup        hold
=====================  ===========  ==========
ACS metric loop        +0.234 ns    +0.081 ns
trace select loop      +2.452 ns    +0.661 ns
read address select    +0.666 ns    +0.171 ns
memory reads           +0.148 ns    +1.781 ns
crossings              +0.987 ns    +0.444 ns
ports                  +0.883 ns    +0.062 ns
all paths              +0.148 ns    +0.050 ns
=====================  ===========  ==========

Targets at 100 MHz and at 110 MHz
----------------------------------

From the release's ``make signoff`` and ``make signoff-110`` runs (the grade's
figures equal those of its earlier whole run, on a final DEF that compares
equal):

==============================  ======================  ======================
target                          tcm_sova (100 MHz)      tcm_sova_110
==============================  ======================  ======================
core clock                      10.0 ns                 9.09 ns
setup, slow, func               +0.646 ns               +0.152 ns
hold, fast                      +0.051 ns               +0.050 ns
shift setup / hold              +1.583 / +0.051 ns      +1.649 / +0.062 ns
throughput (locked bench)       200 Mb/s                220 Mb/s
latency                         661 cycles              662 cycles
static IR drop, worst rail      0.036% (VSS)            0.054% (VSS), VDD 0.045%
cell area, utilization          814,386 um2, 46.5%      820,971 um2, 46.8%
synthesized cells               45,283                  45,267
placed and routed cells         55,016                  55,206
DRC (with the extra rules)      0                       0
LVS                             clean                   clean
spare plan (check-spares)       passed                  passed
scan shift simulation           8 chains, memories      8 chains, memories
                                idle                    idle
reset from X                    passed                  passed
floorplan check                 passed                  passed
reference match                 2,112 words             2,112 words
views (16 arcs, 3 corners)      optimism 0.00 ps        optimism 0.00 ps
coverage, lines / branches      100% / 99.2%            100% / 99.2%
mutants, all / control          26 of 30, 18 of 20      26 of 30, 18 of 20
power at sign-off               64.2 mW                 71.7 mW
power with accesses counted     73.4 mW (limit 75.0)    81.9 mW (no limit)
==============================  ======================  ======================

tcm_sova's shift hold was first written here as +0.080 ns. The whole run of
release 1.5 on the same layout (its digest matches) gives +0.051 ns at the
fast corner, as the README had it (run record ``21_release_1_5``).

The shift figures are the first rows of sign-off's shift-mode setup report at
the slow corner and hold report at the fast corner. The grade's hold is the
worst over both modes.

The grade's power table (``make DESIGN=tcm_sova_110 power-table``, typical
corner, its workload run at 9.09 ns):

=========================  ===============
group                      mW
=========================  ===============
2P 1024x32 memories        29.815
1P 256x48 memories         1.974
clock network              7.522
ACS array                  23.406
trace unit                 3.750
branch metrics             3.599
LLR FIFO                   0.859
rest                       1.897
timer's total              72.822
with counted accesses      81.911
=========================  ===============

With the bench's own 10 ns the same table read 74.7 mW (counted) and
69.2 mW, since the activity is counted in time; the grade's table therefore
runs its workload at the grade's period (``CORE_PERIOD_NS``). All of these
are estimates at the typical corner.


The released layouts and their digests
--------------------------------------

Before any change for the grade, each released layout's whole final DEF was
recorded as a digest (``flow/layout_digest.py``: a SHA-256 and a statement
count for each DEF section, and one over every statement) from the final DEFs
of release 1.3's own clean checkout, which the working build matched byte for
byte. tcm_sova_b got a base-layer digest like A0's.

=================================  ==========  ================  =========================
digest                             entries     sha256 (start)    checked in this release
=================================  ==========  ================  =========================
``eco/tcm_sova_layout.txt``        207,638     36e07045d98dbba3  ``make signoff``, twice
``eco/tcm_sova_a1_layout.txt``     207,682     e2ad9b1b91704eef  A1's ``make signoff``, twice
``eco/tcm_sova_b_layout.txt``      211,761     555a633540ddf541  ``make signoff-b``, twice
``eco/tcm_sova_a0_base_layers``    152,250     d28f2acf00d2816c  A0's and A1's make runs
``eco/tcm_sova_b_base_layers``     154,141     e6cdc4cd53858415  ``make signoff-b``, twice
=================================  ==========  ================  =========================

A0, A1 and tcm_sova_b were first rebuilt from a clean clone at af38113, the
commit that added the grade's constraints, settings and shared variables,
and every digest matched. The release's clean checkout matched them again.
The self-tests fail as they must: the layout digest on one signal wire moved
(Metal3, 0.42 um), one via moved, one VDD stripe moved, one pin moved, one
cell moved by a site, a wrong NETS count, a DEF without NETS, a cut or
halved digest and a missing DEF (12 cases on each of the three layouts);
tcm_sova_b's base-layer digest on one cell moved by a site and one flipped
(8 cases). A0's DEF checked against A1's digest fails on NETS alone (59
nets changed, 44 removed), as a metal-only revision should.

The changes shared with the released levels are these, each read as before
by them: the constraints' period by ``SDC_GRADE`` (10.0 ns and 20.0 ns when
unset), ``route_setup_margin`` and ``routed_setup_margin`` (0 ns, as the
repairs used before), the ECO stage's setup repair (not entered: the released
layouts read +0.559 ns (A0) and +0.453 ns (tcm_sova_b) there), the synthesis effort from
``SYNTH_EFFORT`` (unset) and the grade's settings file (sourced only with
``FLOW_GRADE``). The sky130 reference netlist is built with neither grade
nor effort, and its rebuild equals release 1.3's byte for byte.


What failed on the way, and what was not run
--------------------------------------------

* The grade's own checks first rebuilt the shared sky130 reference netlist,
  because the constraints had changed, with the grade's ``SDC_GRADE`` and
  ``SYNTH_EFFORT`` in the environment, so it would have been synthesized at
  9.09 ns and high effort. The run was stopped during that synthesis. The
  reference is now built with neither, and its rebuild equals release 1.3's.
* The first power table of the grade ran the workload at the bench's 10 ns
  and read 74.7 mW with the accesses counted. It now runs at 9.09 ns
  (81.9 mW).
* Two trials with the routed ECO stage's setup repair ended below 0 at the
  flow's extraction (-0.003 ns) or above the ceiling (825,046 um2), and
  were not taken. The ECO stage's setup repair is therefore proven only on
  those trials; the released layouts never enter it.
* Not run: a port comparison of the grade with release 1.1 (its RTL and
  bench are A0's, whose comparison passed), density figures of the grade,
  and survivor proofs of the grade's mutants (its survivors are A0's, on the
  same RTL). The ACS array's region, the shuffle's layers, the clock tree at
  the memory clock pins and macro moves were not tried, since the grade
  closed without them.
* CI (``.ci/run`` on a clean clone with an empty environment) passed at
  5590bd2 in 14.2 minutes, with the end of the grade's DRC run on two cores
  beside it for its first ten minutes. A1's coverage and mutants no longer
  run there; they run in A1's whole run in ``make signoff``.
* After the release, on a later host, ``.ci/run`` at c8cc55c passed in
  31.2 minutes with its steps one after another, against 14.2 minutes at
  5590bd2 on the earlier one; no commit between the two changes what CI
  runs, and no speed test of the earlier host was kept. ``make test`` now
  runs the steps in lanes side by side: tcm_sova's and tcm_sova_b's bench,
  coverage and mutants at six threads each beside the model tests, the flow
  to stitching, equivalence and the early runs of both on at most three
  (four during placement), then A1's and the grade's bench and early run at
  seven each.
  At 0ec7ebb it passed on that host in 14.8 minutes with the same verdicts
  and survivors. The figures of this record do not depend on CI.
