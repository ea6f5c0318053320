Releases
========

Each release is made from one clean checkout, placed beside the working
checkout so that the locked limits lie at the same relative path, with an
empty build folder. Its run record gives the runs, their verdicts and times.

Release 1.5
-----------

Release 1.5 was made on 2026-12-25 from one clean checkout at commit
bb06e4c, placed where the locked limits are found, with an empty build
folder. It carries five levels: tcm_sova (revision A0), its metal-only
revision A1 (``tcm_sova_a1``), the derivative tcm_sova_b, the 110 MHz speed
grade ``tcm_sova_110``, and the derivative ``tcm_sova_c`` for the second chip's
portrait slot. ``make signoff`` (tcm_sova and then revision A1),
``make signoff-b``, ``make signoff-110``, ``make signoff-c``, and ``signoff run ...
--release`` for ``signoff/tcm_sova.toml``, ``signoff/tcm_sova_a1.toml``,
``signoff/tcm_sova_b.toml``, ``signoff/tcm_sova_110.toml`` and
``signoff/tcm_sova_c.toml`` all ended in **SIGNOFF PASS** (30 checks for
tcm_sova, tcm_sova_b, tcm_sova_110 and tcm_sova_c, 31 for A1 with its frozen
check; ``lock`` and ``record`` in each). Every digest check passed: the four
released layouts are release 1.4's to the byte. The project's own checks
passed on all five layouts (run record ``runs/21_release_1_5.rst``). A whole
sign-off run takes about 50 minutes on this host, so the release's runs
went on over two working sessions in the same checkout and build folder,
one whole run at a time; the record gives their times. Since 1.4:

- the derivative tcm_sova_c is tcm_sova's RTL, clocks, bench and targets
  on the second chip's portrait outline (1549.92 x 2479.68 um, keep-out
  south-west, pins north, east and west), with its own build folder,
  settings and floorplan (``flow/designs/tcm_sova_c*.tcl``), configuration
  and locked limits, and ``make signoff-c``; its memories stand in two columns
  turned a quarter, which beat a floorplan in rows (global-route overflow
  53 tracks against 4,901);
- each design's settings give its keep-out corner and size, pin edges,
  spans and gaps, and scan edge, and the floorplan, row cut, pin placement,
  chain stitching, the floorplan check and the views' checks read them;
  tcm_sova, A1, tcm_sova_b and the grade rebuild to their digests with them;
- the grade has a digest of its whole routed layout, taken from release
  1.4's commit, and ``make signoff-110`` checks it;
- ``make crossing-count`` counts the nets between two logic bands from the
  netlist, and ``make density-picture`` draws the placed cells' density;
- the floorplan check reads a routed wire's RECT patch relative to its point
  (it had reported wires at the die's origin), and holds tcm_sova_c's
  utilization within a point of 46%;
- CI runs the derivative's early sign-off run on its synthesized netlist and
  the floorplan and scan checks on its placed design; its bench, coverage
  and mutants are tcm_sova's and run in its whole sign-off run. ``.ci/run``
  on a clean clone at 71c0bb1, with an empty HOME and nothing else running,
  passed in 12.5 minutes (748 s).

Release 1.4
-----------

Release 1.4 was made on 2026-12-25 from one clean checkout at commit
ad4b02d, placed where the locked limits are found. It carries four levels:
tcm_sova (revision A0), its metal-only revision A1 (``tcm_sova_a1``), the
derivative tcm_sova_b, and the 110 MHz speed grade of tcm_sova
(``tcm_sova_110``). ``make signoff`` (tcm_sova and then revision A1),
``make signoff-b``, ``make signoff-110``, and ``signoff run ... --release`` for
``signoff/tcm_sova.toml``, ``signoff/tcm_sova_a1.toml``,
``signoff/tcm_sova_b.toml`` and ``signoff/tcm_sova_110.toml`` all ended in
**SIGNOFF PASS** (30 checks for tcm_sova, tcm_sova_b and tcm_sova_110, 31
for A1 with its frozen check; ``lock`` and ``record`` in each). The project's
own checks passed on the same routed layouts (run record
``runs/20_release_1_4.rst``). Since 1.3:

- the speed grade tcm_sova_110 runs tcm_sova's RTL at a 9.09 ns core clock
  (220 Mb/s) on the same outline, with its own build folder, settings
  (``flow/designs/tcm_sova_110.tcl``), configuration and locked limits; the
  constraints take the grade from ``SDC_GRADE`` and read as before for the
  other levels;
- tcm_sova, A1 and tcm_sova_b were rebuilt at this release to exactly
  release 1.3's layouts: each has a digest of its whole routed DEF
  (``eco/*_layout.txt``, every section hashed: instances, pins, every net's
  wires and vias, supply nets) and tcm_sova_b a base-layer digest like A0's,
  and every ``make signoff`` of a released level fails on a difference;
- the path-group report gives each group's total negative slack and failing
  endpoints, also on the placed database (``make path-groups-placed``);
- the routed ECO stage repairs setup as well as hold where the routed
  extraction misses it (no released layout needed it);
- CI runs A1's and the grade's bench alone (their coverage and mutants run
  in their whole sign-off runs in ``make signoff`` and ``make signoff-110``) and
  an early sign-off run on the grade's netlist, in 14.2 minutes at 5590bd2.
  On a later, slower host the same steps took 31.2 minutes one after
  another (at c8cc55c), so ``make test`` now runs them in lanes side by side
  (tests/ci.mk), which took 14.8 minutes there at 0ec7ebb.

Earlier releases
----------------

* 1.3 (2026-12-25, commit 8556338): spare cells in the base layers of both
  builds (revision A0) and revision A1, tcm_sova's first metal-only fix (run
  record ``runs/19_release_1_3.rst``).
* 1.2 (2026-12-24, commit bfcb26d): power recovery of tcm_sova, with
  tcm_sova_b signed off again (``runs/18_release_1_2.rst``).
* 1.1 (2026-12-24, commit 88dea5a): the derivative tcm_sova_b beside
  tcm_sova (``runs/17_release_1_1.rst``).
* 1.0.1 (2026-12-24, commit c585464): the hand-off views' timing and their
  check, and the benches' SRAM models (``runs/14_release_1_0_1.rst``).
* 1.0 (2026-12-24, commit 1f258c2): the first signed-off release of tcm_sova
  (``runs/13_release_1_0.rst``).
