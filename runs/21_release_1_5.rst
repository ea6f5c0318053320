Release 1.5
===========

Release 1.5 adds the derivative tcm_sova_c: tcm_sova's RTL (A0), clocks,
bench, cases and targets on the second chip's portrait slot, 1549.92 x
2479.68 um with the process monitor's keep-out in the south-west corner and
the pins on the north, east and west edges. The four released layouts
(tcm_sova, revision A1, tcm_sova_b and the 110 MHz grade) stay exactly as
released. The plan's section Derivative tcm_sova_c gives the floorplan and
budgets; design review findings G1 to G5 name the test or run that answers
each.

The release was made from one clean clone of commit bb06e4c, placed beside
the working checkout so that the locked limits lie at the same relative path
from both, with an empty build folder of its own. The clean clones' and trials' build folders
of earlier steps were removed first (112 GB free after); the working
checkout's build folder stayed. Commit bb06e4c differs from the clone's first commit, 9e0730e,
only in the floorplan check's DEF reader and its self-test (Closure, below);
the clone was moved to it at 14:36, while tcm_sova's whole run was going on
and before any of the project's own checks had run, and no layout input
changed. In that clone we ran:

* the four layouts side by side (``make layout`` for tcm_sova, tcm_sova_b,
  tcm_sova_110 and tcm_sova_c, 3 to 4 minutes each); tcm_sova_c's final DEF
  matched the working checkout's layout, digest for digest;
* ``make signoff`` (tcm_sova, then revision A1): 14:27 to 16:49 (142
  minutes, ending in A1's own checks);
* ``make signoff-c``, started when A1's whole run had given its verdict, so
  that A1's own checks ran beside it: 16:30 to 17:21 (51 minutes; its own
  checks ran to their end).

On this host a whole sign-off run took about 50 minutes (tcm_sova 51, A1
54; tcm_sova_c's DRC alone 41), twice release 1.4's, most of it in the DRC
deck with its extra rules, so the release's ten runs, one at a time, did not
fit one working session. The first session ran ``make signoff`` (tcm_sova
and A1) and ``make signoff-c``, each to its end, and ``signoff run ...
--release`` for ``signoff/tcm_sova_c.toml`` (17:21 to 17:41),
``signoff/tcm_sova.toml`` (17:41 to 17:59) and ``signoff/tcm_sova_a1.toml``
(17:59 to 18:18), 18 to 19 minutes each. The next session went on in the
same clone, untouched in between (``git status`` showed only the redrawn
layout pictures), with the same build folder, one whole run at a time:

* ``make signoff-b``: 18:38 to 19:41 (verdict at 19:25, then its own checks);
* ``make signoff-110``, started at tcm_sova_b's verdict, so that tcm_sova_b's
  own checks ran beside it: 19:25 to 20:18 (verdict at 20:09);
* ``signoff run signoff/tcm_sova_b.toml --release``: 20:09 to 20:29, beside
  the grade's own checks;
* ``signoff run signoff/tcm_sova_110.toml --release``: 20:29 to 20:47.

The planned order put tcm_sova_b's and the grade's make runs before the
derivative's; the derivative went first so that its whole run and own checks
ended in the first session. Each make run of the release ran to its end
once. The clone's only changed files are the layout pictures, which each
make run draws again.

Verdicts
--------

.. code-block:: text

   tcm_sova      SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova_a1   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults
   tcm_sova_c    SIGNOFF PASS tcm_sova_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova_b    SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova_110  SIGNOFF PASS tcm_sova_110: 30 passed; not applicable: frozen, rebuilt, levels, faults
   --release:
   tcm_sova_c    SIGNOFF PASS tcm_sova_c: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova      SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova_a1   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults
   tcm_sova_b    SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   tcm_sova_110  SIGNOFF PASS tcm_sova_110: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` and ``record`` passed in all of them, and A1's ``frozen`` (base layers,
clock tree, ports, pins and outline: 0 changes). tcm_sova's figures equal
release 1.4's: setup +0.646 ns, hold +0.051 ns, shift +1.583 / +0.051 ns,
200 Mb/s, 661 cycles, IR drop 0.036% (VSS), 814,386 um2, 64.2 mW at sign-off.
A1's: setup +0.646 ns, hold +0.052 ns. Every digest check of ``make
signoff`` passed (A0's base layers and whole layout, A1's whole layout).
The project's own checks passed on both layouts in the same make run: the
digests and their self-tests (12 and 8 cases), the spare cells with their
self-test, scan shift through all 8 chains with every memory idle, reset
from X, the routed floorplan check, the reference match (2,112 words for
A0's and A1's routed netlists), the clock report, path groups, views with
their self-test, the power table with its self-test (tcm_sova 73.4 mW with
the memories' accesses counted), the port comparison with release 1.1 (12
runs equal, self-test reported at ``s_axi_rvalid``), A1's new paths (worst
setup +3.564 ns, hold +0.292 ns in ``func``) and the port comparison between
A0 and A1 (127,172 allowed STATUS bit 3 and 13 allowed 0x20 differences; its
self-test refused the broken A1 in all 12 runs).

tcm_sova_b's figures equal release 1.4's: setup +0.584 ns, hold +0.057 ns,
shift +2.045 / +0.058 ns, 200 Mb/s, 669 cycles, IR drop 0.261%, 848,359
um2, 56.1 mW at sign-off. Its make run checked its base-layer and whole-layout
digests before the whole run and again, with their self-tests (8 and 12
cases), in its own checks, which passed: the spare cells (95 groups, 0
beyond 150 um) with their self-test, scan shift through all 8 chains with
all 11 memories idle (the self-test found the memory that it enabled),
reset from X, the routed floorplan check, the clock report, the path groups
(all paths +0.453 ns setup, +0.060 ns hold, the flow's timer), the views
with their self-test, the power table with its self-test (73.0 mW with the
accesses counted) and the port comparison with release 1.1 (12 of 12 runs
equal, 2,513,792 lines; the self-test's late ``s_axi_rvalid`` bench differed
in all 12).

The grade's figures equal release 1.4's too: setup +0.152 ns at 9.09 ns,
hold +0.050 ns, shift +1.649 / +0.062 ns, 220 Mb/s, 662 cycles, IR drop
0.054%, 820,971 um2, 71.7 mW at sign-off. Its make run checked the whole-DEF
digest recorded at this release from release 1.4's commit, before its whole
run and in its own checks with its self-test (12 cases), and its own checks
passed: the spare cells (75 groups) with their self-test, scan shift through
all 8 chains with all 7 memories idle, reset from X, the routed floorplan
check, the reference match (the sky130 netlist and the grade's routed
netlist each give the model's 2,112 words), the clock report, the path
groups on the placed and the routed layout, the views with their self-test
(optimism at most 0.00 ps) and the power table with its self-test (81.9 mW
with the accesses counted).

The ``--release`` runs of tcm_sova_b and the grade gave the same figures as
their make runs and passed the release bars with nothing open (``lock`` and
``record`` passing in each).

tcm_sova_c's make run ended in SIGNOFF PASS with the same figures as the
working checkout's runs (Targets, below), and its own checks passed: the
spare cells with their self-test, scan shift through all 8 chains with every
memory idle, reset from X, the floorplan check on the placed and the routed
layout with utilization held (46.1%) and the check's self-test, the reference
match (2,112 words), the clock report, the path groups on the placed and the
routed layout, the views with their self-test, and the power table with its
self-test (73.154 mW with the accesses counted). Its ``--release`` run
passed the release bars with nothing open.

The slot
--------

The second chip gives the derivative a portrait slot of 1549.92 x 2479.68 um
(3229 sites by 656 rows, 3,843,306 um2), with its process monitor in the
south-west corner: 743.90 um along the south edge and 387.45 um up the west
edge, snapped outwards to the site and row grid, 744.00 x 389.34 um. The
symbols, ``clk``, ``rst_n``, the scan ports and ``test_mode`` enter from the
demodulator on the north edge, the LLR stream leaves east to the outer
decoder, and AXI4-Lite comes from the control bus on the west edge, north of
the keep-out. The core keeps tcm_sova's margins (20.16 um and 22.68 um), so
the core is 1509.60 x 2434.32 um.

Before the layout: the crossing count
-------------------------------------

With the memories in rows (candidate A), the memories block Metal1 to Metal4
and Metal5 runs east to west, so every net between the two logic bands must
pass the channel between D0 and D1, 138.19 um between their bodies and
118.19 um inside their halos. ``make crossing-count`` counts these nets from
the netlist that keeps the units' borders (``make units``), the ports placed
as the slot gives them and the small top-level glue on the side that its
nets pull it to; the scan wires, stitched later, are estimated at two nets a
chain south of the channel or across it and one more for a chain across it.
It ran from the netlist beside the first floorplan run of candidate A, before
its first global route.

.. code-block:: text

   category                     u_ctrl band 1 u_ctrl band 2
   clocks                                   1             1
   resets                                   1             1
   test and scan enable                     2             2
   subset memory write                     43            43
   subset memory read                      43            43
   trace words to reorder                  78            78
   top-level glue                           0             1
   control and status                      13            54
   scan chains (estimate)                   9             9
   total                                  190           232

   Vertical tracks in the channel, before -> after the global-route capacity cut:
     layer    pitch   cut         138.19 um         118.19 um
     Metal2    0.48  0.65        287 -> 100         246 -> 86
     Metal4    0.48  0.15        287 -> 243        246 -> 209
     total                      574 -> 343        492 -> 295

The count put the channel at 0.55 to 0.79 nets a track after the cuts: tight
but not full. The global route showed that it undercounts: the placer put
parts of band 1's logic (the BMU's tables, 174 registers of them, and parts of
the trace and the ACS array's subset-memory write registers) in band 2, and
repeaters, hold buffers and the clock tree's branches cross as well.

The floorplans
--------------

Each candidate was laid out to placement and global route with the flow's
settings. The path groups are those of the placed database before the tree,
with ideal clocks (``make DESIGN=tcm_sova_c path-groups-placed``); all had no
failing endpoint and no negative slack except where shown. Overflow is the
global router's count of tracks over the adjusted capacity, before and after
the repair on global routes; the cell area is after that repair. tcm_sova's
released layout, rebuilt in the working checkout to its digest, is in the
first column for comparison.

.. code-block:: text

   floorplan                      tcm_sova   A rows     A, empty   B columns  B, R0/R1   B, R0/R1
                                  (rebuilt)             channel    (kept)     under S    under S,
                                                                                         60.48 um
   commit or state                b798e76    f3c5e3e    4a6ced1    2a28485    trial      trial
   ACS metric loop, ns            -          +0.089     +0.003     +0.585     +0.433     -
   read address select, ns        -          +0.546     +0.212     +0.895     +1.112     -
   memory reads, ns               -          +0.424     +0.323     +0.560     +0.555     -
   trace select loop, ns          -          +4.521     +3.707     +4.411     +4.973     -
   ports, ns                      -          +0.435     +0.598     +0.955     +0.869     -
   crossings, ns                  -          +1.873     +0.274     +1.886     +1.267     -
   all paths, ns                  -          +0.089     -0.385     +0.476     +0.318     -
                                                        (TNS -1.720,
                                                        15 ends)
   placed cell area, um2          794,999    797,777    -          797,857    792,748    -
   overflow before repair         1          4,901      3,353      53         566        400
   overflow after repair          21         4,643      3,250      49         732        806
   tightest area                  93%        123%       100%       100%       109%       118%
   where                          -          channel    die's      band 1     east edge  keep-out
                                             mouth      west edge  centre     beside S   edge by R1
   WNS after repair (estimate)    +0.140     -0.171     +0.160     +0.186     +0.155     +0.137
   cell area after repair, um2    814,332    831,746    831,131    814,471    816,533    830,086

The figures marked "-" were not taken: tcm_sova's placed groups were not run
again for this release, the empty channel's placed cell area was not read,
and the last trial's placed groups were not rerun. For A's first layout the
overflow after the repair is the sum of the repaired congestion report's
entries (4,643), since the router's own count was read only before it. A
third trial of B with R0 and R1 unturned across the south end of band 1
stopped at global route: the pocket under S filled with logic from
band 1, and 486 nets had to cross a 71 um gap between R0 and S.

Candidate A overflowed in the channel between D0 and D1 (2,700 tracks) and
along the die's west and east edges beside D0 and D1 (1,700), where nets
went round the row of memories in the 20 um margin. The placer had put 174
of the BMU's table registers, 288 of the trace's and 240 of the ACS array's
in band 2 or the channel, which the crossing count could not foresee. With
no cells in the channel and its Metal2 cut as the layers above, the overflow
fell to 3,250, still in the channel, and placement got worse (every path to
band 2 longer). Candidate B has no such channel: nets cross the columns east
to west on Metal5, and band 1 is one region from the north edge to the
pockets. Its first layout, with R0 and R1 facing each other under S, left
every net to the reorder channel and the FIFO's strip a gap of 16 um above
R1 or the 10 um between the keep-out and R0's halo. Turning R0 and R1 as
well and putting them in the pocket under D0, their channel opening north
into band 1, took the overflow to 53 tracks, about tcm_sova's. The density
maps (``make DESIGN=tcm_sova_c density-picture``) show band 1 evenly filled
in both candidates; A's band 2 and B's pockets hold the rest.

B was kept: no channel overflow, every path group positive and better than
A's at placement (ACS loop +0.585 against +0.089 ns, read address select
+0.895 against +0.546 ns), and 17,000 um2 less cell area after the repair.

Closure
-------

The kept floorplan met every target at its first route, so closure changed
the floorplan and the scripts, not the timing. The routed ECO stage made no
edit (flow figures: setup +0.474 ns at the slow corner, hold +0.049 ns at the
fast one, 814,499 um2). Sign-off's first whole run of that layout (working
checkout at 2a28485) passed every check but ``record``: setup +0.556 ns and
hold +0.048 ns in ``func``, +1.624 and +0.058 ns in ``shift``, IR drop 0.040%,
DRC 0 with the 862 rules of the deck and its extra rules, LVS clean. Its path
groups on the routed layout (``make DESIGN=tcm_sova_c path-groups``) are in
the targets below. The steps on the way, each at its cause:

* The first power grid of candidate A stopped (PDN-0179) on three Metal1
  channels it could not join to the straps: the rows between the keep-out's
  cell blockage and S's halo (x 744.2 to 751.2 um), and the ends of rows
  west of R0 and east of R1 just under D0 and D1 (y 786 to 802 um), whose
  lower edge sat on a row boundary with no halo. S was put with its halo on
  the keep-out's edge and D0 and D1 got a 10 um halo below; the grid then
  built.
  Candidate B places R0 next to the register strip and S in its column, so
  neither leaves a sliver.
* A turned memory's Metal4 supply pins lie east to west, parallel to Metal5,
  so the memory grid's Metal5 straps cannot join them. The turned memories
  get a macro grid with only a connection from Metal4 to the core grid's
  TopMetal1 straps (stacked vias); the unturned ones keep theirs, and the
  released levels, which have none turned, build exactly as before. The
  grid check (PSM-0040) found every shape on VDD and VSS connected, and the
  static drop is 0.040%.
* The floorplan check holds the derivative's utilization within a point of
  46%. On the placed design it takes the placed cells as 97.6% of the routed
  cell area, tcm_sova's share at release 1.4 (794,999 of 814,386 um2, spares
  in both), instead of release 1.0's 96.5% from before the spares.
* The floorplan check on the routed layout reported 66,018 wire shapes in the
  keep-out. Its DEF reader took each routed wire's RECT patch, whose
  numbers are relative to the wire's point, as a point of its own, near the
  die's origin: inside the south-west keep-out, outside tcm_sova's. The
  reader now takes the patch relative to its point (bb06e4c), the layout
  shows no shape in the keep-out, and the self-test adds a patch in the
  middle of the keep-out, which the check reports.
* The first whole sign-off run failed ``record``: ``runs/signoff.csv`` had no
  row for the new level. The row was written with ``--record`` from the
  checks that give the figures (bench, size, placement, routing, power,
  slack, constrained, exceptions; 0d8fad3).

Targets: tcm_sova against tcm_sova_c
------------------------------------

tcm_sova's figures are from its whole run in this release; tcm_sova_c's are
from its whole run and own checks in release 1.5's checkout (``make
signoff-c`` at bb06e4c); the working checkout's runs on the same layout
(equal digests) gave the same figures.

==============================  ========================  ==========================
target                          tcm_sova                  tcm_sova_c
==============================  ========================  ==========================
outline, um                     2479.68 x 1549.80         1549.92 x 2479.68
die area, um2 (goal)            3,843,008                 3,843,306 (3,842,000 to
                                                          3,844,000)
keep-out                        north-east, clear         south-west, clear
setup, slow, func               +0.646 ns                 +0.556 ns
hold, fast, func                +0.051 ns                 +0.048 ns
shift setup / hold              +1.583 / +0.051 ns        +1.624 / +0.058 ns
throughput (locked bench)       200 Mb/s                  200 Mb/s
latency                         661 cycles                661 cycles
static IR drop, worst rail      0.036% (VSS)              0.040% (VDD)
cell area                       814,386 um2               814,499 um2
free area, utilization          1,752,406 um2, 46.5%      1,767,104 um2, 46.1%
synthesized cells               45,283                    45,283
placed and routed cells         55,016                    55,071
DRC (with the extra rules)      0                         0
LVS                             clean                     clean
spare plan (check-spares)       passed                    passed
scan shift simulation           8 chains, memories idle   8 chains, memories idle
reset from X                    passed                    passed
floorplan check                 passed                    passed (utilization held)
clock report, clk slow          1.539 to 2.005 ns, skew   1.528 to 2.031 ns, skew
                                0.304 ns                  0.342 ns
reference match                 2,112 words               2,112 words
views (16 arcs, 3 corners)      optimism 0.00 ps          optimism 0.00 ps
coverage, lines / branches      100% / 99.2%              100% / 99.2%
mutants, all / control          27 of 30, 19 of 20        27 of 30, 19 of 20
power at sign-off               64.2 mW                   64.0 mW
power with accesses counted     73.4 mW (limit 75.0)      73.2 mW (no limit)
==============================  ========================  ==========================

The mutant counts are sign-off's, with the test-mode bench; by the locked
bench alone tcm_sova_c has tcm_sova's 26 of 30 and 18 of 20 and the same
survivors (6, 7 and 14 proven equivalent for tcm_sova, 104 not proven).

Path groups of tcm_sova_c's routed layout (``make DESIGN=tcm_sova_c
path-groups``, the flow's timer, slow corner for setup, fast for hold):

.. code-block:: text

   group                  setup        hold
   ACS metric loop        +0.644 ns    +0.098 ns
   trace select loop      +3.916 ns    +0.820 ns
   read address select    +1.200 ns    +0.335 ns
   memory reads           +0.679 ns    +1.768 ns
   crossings              +1.705 ns    +0.294 ns
   ports                  +1.112 ns    +0.078 ns
   all paths              +0.475 ns    +0.049 ns

The worst setup path is an ACS unit's predecessor register into another
unit's held loser metric, in the band that is narrower than tcm_sova's; the
read address select, the group the plan named with the memory reads, has
+1.200 ns.

Power
-----

``make DESIGN=tcm_sova_c power-table`` on the workload at the typical corner
(estimates):

.. code-block:: text

   group                       cells  internal switching   leakage     total   share
                                            mW        mW        mW        mW       %
   2P 1024x32 macros               5    27.042     0.000     0.003    27.045    41.7
   1P 256x48 macros                2     1.793     0.000     0.000     1.793     2.8
   clock network                1305     1.625     3.753     0.000     5.378     8.3
   ACS array (u_acs)           31537    11.810     9.565     0.005    21.381    33.0
   trace unit (u_trace)         9158     2.251     1.143     0.002     3.395     5.2
   branch metrics (u_bmu)       4537     2.221     1.095     0.001     3.318     5.1
   LLR FIFO (u_fifo)            2301     0.689     0.111     0.001     0.801     1.2
   rest                       103334     0.910     0.844     0.001     1.755     2.7
   sum of the groups          152179    48.340    16.510     0.014    64.864   100.0
   Design total with the memories' clock energy from the counted accesses: 73.154 mW

No power limit applies to the derivative. Its power is within 0.3 mW of
tcm_sova's (73.4 mW with the accesses counted, 64.2 mW at sign-off).

The released layouts and their digests
--------------------------------------

Before any change for the derivative, the grade was rebuilt from release
1.4's commit (ad4b02d) in a clean clone, and the digest of its whole final
DEF was recorded from it (``eco/tcm_sova_110_layout.txt``, written by
``flow/layout_digest.py``; a18924a). The grade rebuilt in the working
checkout at the same time matched it, and ``make DESIGN=tcm_sova_110
layout-digest-selftest`` failed on all 12 damaged copies, one wire moved among
them. ``make signoff-110`` now checks the digest before its sign-off run and
again in its own checks.

After the settings of each design changed (b798e76) the four released levels
were rebuilt in the working checkout and every digest matched; they were
rebuilt again after the turned memories' grid joined the power-grid script
(2a28485), and matched again. In the release every make run checked them:

.. code-block:: text

   digest                             entries     sha256 (start)    checked in this release
   eco/tcm_sova_layout.txt            207,638     36e07045d98dbba3  make signoff
   eco/tcm_sova_a0_base_layers.txt    152,250     d28f2acf00d2816c  make signoff
   eco/tcm_sova_a1_layout.txt         207,682     e2ad9b1b91704eef  make signoff (A1)
   eco/tcm_sova_b_layout.txt          211,761     555a633540ddf541  make signoff-b
   eco/tcm_sova_b_base_layers.txt     154,141     e6cdc4cd53858415  make signoff-b
   eco/tcm_sova_110_layout.txt        204,492     8f7b7118c681716e  make signoff-110
   eco/tcm_sova_c_layout.txt          207,924     976ef2958e93d20f  recorded at this release (2e3bbf5)
   eco/tcm_sova_c_base_layers.txt     152,179     21119d76fe0d514a  recorded at this release (2e3bbf5)

Every digest check of the release's make runs passed: A0's base layers and
whole layout and A1's whole layout in ``make signoff``, tcm_sova_b's base
layers and whole layout in ``make signoff-b``, and the grade's whole layout
in ``make signoff-110``, each before the level's whole run and again with
its self-test in its own checks. tcm_sova_c's two digests were recorded from
the working checkout's layout, and the release checkout's final DEF matches
both; its self-tests pass (12 and 8 cases), and ``make signoff-c`` checks
them from the next release on.

CI
--

The derivative's lane (``ci-lane-c`` in ``tests/ci.mk``) runs its early
sign-off run on its synthesized netlist and the flow to its stitched
placement with the floorplan and scan checks (keep-out, pin edges and spans,
utilization held, macro orientation, chains, layers) and the check's
self-test. ``.ci/run`` on a clean clone at 71c0bb1 (this record's first
commit with the release's verdicts), with an empty HOME and nothing else
running on the host, passed in 748 s (12.5 minutes). At bb06e4c it had
passed in 13.6 minutes beside a whole sign-off run.

What failed on the way, and what was not run
--------------------------------------------

* Candidate A, in both its layouts, overflowed at global route (above) and
  was not routed in detail.
* Two trials of candidate B failed at global route: R0 and R1 facing each
  other under S (566 and 400 tracks of overflow) and R0 and R1 across band 1
  (global routing stopped, 486 nets across a 71 um gap).
* A's first power grid stopped on slivers of rows (Closure, above).
* The first whole sign-off run of tcm_sova_c failed ``record`` (no row), and
  its own checks stopped at the routed floorplan check on the RECT patches
  (Closure, above); the rest of its own checks ran after the fix, on the same
  layout, and passed.
* The release's first clone (at 54092b0) was stopped two minutes into
  tcm_sova's whole run: ``runs/signoff.csv`` had no row for tcm_sova_c, so
  its ``record`` check would have failed. The row was recorded (0d8fad3), and
  a second clone with an empty build folder started again at 9e0730e. That
  one was stopped after a minute to run the levels' make runs so that each
  level's own checks ran beside the next level's whole run; the third start
  (14:22) is the release above.
* At 16:17 the scheduler of the make runs was stopped and tcm_sova_c's make
  run was started by hand after A1's verdict, ahead of tcm_sova_b's and the
  grade's, since all ten runs could not end in the first session.
* Not run: the density rules for the chip's fill on tcm_sova_c's GDS, a
  port comparison of tcm_sova_c with release 1.1 (its RTL and bench are
  A0's, which runs it), the placed path groups of tcm_sova's layout at this
  release, and a detailed route of candidate A.
