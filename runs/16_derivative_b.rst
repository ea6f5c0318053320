Derivative tcm_sova_b: two banks, every partner path followed
=============================================================

tcm_sova cuts partner paths where a pass wants more than its 224 group reads,
so its words differ from the reference rule on ``lowsnr`` (94 of 400) and
``noise`` (78 of 300) (run record 09). tcm_sova_b splits each decision memory
into two 512x32 macros by a[2], reads one group from each bank a cycle and
gives every node two cycles (block plan, section Derivative tcm_sova_b). The
plan was reviewed before the RTL (findings B1 to B8), and the RTL, model,
bench, flow and sign-off configuration followed. This record gives the
development run in the working checkout, with the RTL of commit 050be6d and
the flow of commit d402102. The release from a clean checkout is run record
``17_release_1_1``.

Reads a pass wants and gets
---------------------------

From the model, on the bench's cases, the most group reads that one pass
wants, and what each build gets:

=========  ======  ===============  ===============  ===================
case       words   most reads       tcm_sova gets    tcm_sova_b gets
                   a pass wants     (paths cut)      (paths cut)
=========  ======  ===============  ===============  ===================
workload   2112    211              211 (0)          211 (0)
gaps       600     199              199 (0)          199 (0)
ends       393     197              197 (0)          197 (0)
scale0     300     207              207 (0)          207 (0)
scale3     300     213              213 (0)          213 (0)
clean      300     96               96 (0)           96 (0)
short_a    120     188              188 (0)          188 (0)
short_b    120     194              194 (0)          194 (0)
lowsnr     400     321              224 (243)        321 (0)
noise      300     321              224 (162)        321 (0)
cycle      300     302              224 (102)        302 (0)
restart    51520   227              224 (4)          227 (0)
=========  ======  ===============  ===============  ===================

Sixteen more streams of 1,000 steps at 7 dB and with no signal wanted 317 to
326 reads a pass, inside the bound of 384. The derivative's words equal the
reference rule on every case, and the model raises if a node wants more than
two groups in a bank or a path is cut (``tests/test_model.py``, 79 passed and
tcm_sova's two listed misses). The trace unit bench checks every cycle's
reads on both banks against the model's schedule, and every banked pass took
2N + 6 cycles from take to done, the longest 198 cycles. With the plan loaded
at a node's last read (finding B4) the no-cut assertion fired on a scratch
copy.

The top bench ran every case on tcm_sova_b with its own words: ID
0x534F5642, CHAIN_CUTS 0 on every case, throughput 200.0 Mb/s, worst latency
669 cycles (661 on tcm_sova). Its first words all leave 602 cycles after
their symbols, since every pass takes the same time.

Size by unit
------------

Instances after synthesis at the slow corner with the units' borders kept
(``make units``):

====================  ========  ==========
unit                  tcm_sova  tcm_sova_b
====================  ========  ==========
ACS array             29,688    29,122
trace unit            7,491     8,595
branch-metric unit    4,014     4,023
LLR FIFO              1,784     1,784
reorder               638       638
status and registers  779       742
control               460       460
top and resets        60        74
not in a unit         8         8
total                 44,922    45,446
====================  ========  ==========

The trace unit grew by 1,104 instances (second capture register, second
read address, a bank select in each slot), as the plan estimated.

Layout
------

The outline was fixed from the netlist's cell area after global route,
846,158 um2: 2582.40 x 1614.06 um (427 rows), 8.5% more area than tcm_sova.
Global route left 10 tracks of overflow after repair, and detailed routing
ended clean. On the routed layout the cells take 846,753 um2 of a free area
of 1,839,686 um2, 46.0% (floorplan check, PASSED).

Sign-off
--------

``make signoff-b`` ran the whole sign-off. Every check passed but ``record``,
which had no row for tcm_sova_b yet. The figures were then recorded by check
groups (``--only ... --record``) and committed (commit f0a4c97).

==================================  ============================================
figure                              tcm_sova_b
==================================  ============================================
setup slack, slow, func             +0.822 ns (ACS array)
hold slack, fast, func              +0.058 ns
static IR drop                      0.147% VDD, 0.097% VSS
DRC                                 0 markers, 862 rules with the extra rules
LVS                                 clean (SRAMs as black boxes)
mutants caught                      27 of 30, 18 of 20 control
line and branch coverage            99.75%, 98.69%
power, typical, workload            57.8 mW
cells                               45,728 synthesized, 44,311 counted
==================================  ============================================

The power is lower than tcm_sova's 74.2 mW. We did not break the figure down
by instance, so the cause is not established.

The project's own checks on the routed layout:

.. code-block:: text

   SCAN PASS: 8 chains
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 846753 um2 over a free area of 1839686 um2: utilization 46.0% (outline frozen at 46.0%, now +0.0 points)
   views-selftest: every check failed on its damaged view

   clock     sinks memory latency_min latency_max  skew_late skew_early   (slow)
   clk        5620     20      1.596      1.938      0.175      0.158
   axi_clk      52      0      0.601      0.685      0.020      0.018
   llr_clk      73      0      0.714      0.812      0.023      0.020
   clock     sinks memory latency_min latency_max  skew_late skew_early   (fast)
   clk        5620     20      0.690      0.899      0.137      0.124
   axi_clk      52      0      0.249      0.292      0.017      0.015
   llr_clk      73      0      0.282      0.355      0.043      0.039

   WORST SETUP PATH BY GROUP, SLOW CORNER (flow timing)
   ACS metric loop    slack 0.756 ns
   trace select loop  slack 1.503 ns
   memory reads       slack 0.905 ns
   crossings          slack 1.366 ns
   ports              slack 1.139 ns

The clock skew of ``clk`` is 35 ps more at the slow corner than tcm_sova's
(0.140 ns), with 20 memory clock pins on the tree against 12.

Not done
--------

* The read-address select of the two banks is not reported as a path group
  of its own, as the plan asks (finding B7). Its paths fall in the group of
  other paths, whose worst setup in the flow's timing is +0.711 ns (in the
  ACS array).
* The derivative's mutant survivors (6, 10, 19, 93 and 110 of its own draw)
  are not yet answered with tests; the check's bars are met. Worked out from
  the RTL and run by hand on a copy with all 12 bench runs (all passed):
  6, 19, 93 and 110 appear equivalent at the ports in function mode, by
  reasoning and counters, not by proof. 10 (``aw_word_held[0]`` stuck at 1
  in the register block) is a test gap, also in tcm_sova's bench: a write
  whose address comes before its data lands one word off (ID onto CONTROL,
  STATUS onto CONFIG), and the bench makes such writes only to CONFIG and an
  unused address. A write of ID with its data three cycles after the address,
  then a read of CONTROL, catches it on a copy of the bench; it is not in the
  committed bench.
* No sky130 reference of tcm_sova_b is built.

Clean checkout
--------------

``make signoff-b PNR_THREADS=8`` from a clean clone at commit cd42f79,
beside the locked limits, with no build folder, ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1976 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 8 chains
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 846753 um2 over a free area of 1839686 um2: utilization 46.0% (outline frozen at 46.0%, now +0.0 points)

Its figures equal those recorded. The own checks after the floorplan check
(clock report, path groups, views) were still running when this record was
written, and the ``--release`` run was not made.
