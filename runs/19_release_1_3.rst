Release 1.3
===========

Release 1.3 puts spare cells into the base layers of both builds (revision
A0) and makes tcm_sova's first fix with them on metal and vias alone
(revision A1, level ``tcm_sova_a1``): STATUS[3] SYMBOL_LOSS and REVISION at
0x20 (interface document, Revisions). The plan's Spare cells section gives
the mix, count and spacing; design review findings E1 to E5 name the test
or run that answers each.

The release was made from one clean clone at commit 8556338, with no build
folder, beside the folder that holds the locked limits, with the layout
tool at its default four threads (the digest of A0's base layers binds that
count, since a layout repeats exactly only at a fixed count). In that clone
we ran, in order:

* ``make signoff`` (tcm_sova): the layout, the base-layer digest check, the
  whole sign-off run (SIGNOFF PASS) and the own checks up to the power table
  (42 minutes), until the disk filled in the port comparison (below);
* ``make port-compare port-compare-selftest`` again, with the cut logs
  removed (4 minutes);
* ``make DESIGN=tcm_sova_a1 signoff`` (38 minutes: A1's sources, synthesis,
  change list, final stage and GDS, the whole run and its own checks);
* ``make signoff-b`` (43 minutes);
* ``signoff run signoff/tcm_sova.toml --release -j 8`` (13 minutes);
* ``signoff run signoff/tcm_sova_a1.toml --release -j 8`` (18 minutes);
* ``signoff run signoff/tcm_sova_b.toml --release -j 8`` (17 minutes).

``.ci/run`` on clean clones with an empty environment passed at 8556338
(22.5 minutes) and at cbf9a33 (20.1 minutes), each beside the release runs.

Verdicts
--------

All six sign-off runs ended in SIGNOFF PASS with ``lock`` and ``record``
passing, and A1's with ``frozen`` and its eight goals passing.
``signoff/pending`` holds only tcm_sova's own ``model-reference`` row.

.. code-block:: text

   make signoff (tcm_sova)
   PASS  lock         3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 1979 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   make DESIGN=tcm_sova_a1 signoff
   PASS  lock         3 of 3 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 280 s
   PASS  mutants      2 of 2 items passed, 996 s
   PASS  drc          3 of 3 items passed, 1948 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults

   make signoff-b
   PASS  mutants      2 of 2 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1936 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova.toml --release
   PASS  drc          3 of 3 items passed, 618 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/tcm_sova_a1.toml --release
   PASS  frozen       5 of 5 items passed, 290 s
   PASS  drc          3 of 3 items passed, 857 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS tcm_sova_a1: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/tcm_sova_b.toml --release
   PASS  drc          3 of 3 items passed, 891 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 986 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova_b: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks on the same layouts, from the logs:

.. code-block:: text

   tcm_sova
   base-digest: build/flow/final.def matches eco/tcm_sova_a0_base_layers.txt (152250 instances, sha256 d28f2acf00d2816c)
   coverage: 76 groups for 53898 cells, farthest 143.0 um, 0 beyond 150 um
   spare area 11474.3 um2, 0.65 points of the free area (1752406 um2)
   SCAN PASS: 8 chains
   scan-sim: 7 of 7 memories idle through the shift
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   cell area 814386 um2 over a free area of 1752406 um2: utilization 46.5% (outline frozen at 46.0%, now +0.5 points)
   refmatch: sky130 = ihp, 2112 words bit for bit
   Design total with the memories' clock energy from the counted accesses: 73.367 mW (report_power 65.078 mW)
   12 of 12 runs equal, 2513989 lines compared
   PORT COMPARE PASS

   tcm_sova_a1
   connections: 820 unused gates, 8 unused flops, 240 tie cells; 44 gates and 6 flops in use
   SCAN PASS: 8 chains
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   refmatch: sky130 = ihp, 2112 words bit for bit
   worst setup 3.564 ns, worst hold 0.292 ns, 0 of 44 nets on no timed path
   12 of 12 runs pass, 2513989 lines compared, 127185 differences listed, 127185 of them allowed
   PORT COMPARE A1 PASS

   tcm_sova_b
   coverage: 95 groups for 55767 cells, farthest 148.7 um, 0 beyond 150 um
   scan-sim: 11 of 11 memories idle through the shift
   cell area 848359 um2 over a free area of 1839686 um2: utilization 46.1% (outline frozen at 46.0%, now +0.1 points)
   Design total with the memories' clock energy from the counted accesses: 73.002 mW (report_power 56.782 mW)
   PORT COMPARE PASS

Each self-test (digest, spares, scan shift, views, power table, both port
comparisons) failed on its damaged input as it must.

Spare cells and their cost
--------------------------

The spares are inserted after global placement (``flow/spares.tcl``, sourced
by the placement stage), legalized with the stitched design, fixed from then
on, and marked do-not-touch (gates, tie cells and tie nets at insertion,
flops once the tree has taken them). In the release layouts:

===================================  =====================  =====================
item                                 tcm_sova               tcm_sova_b
===================================  =====================  =====================
groups (13 cells, 3 tie cells each)  76                     95
clusters                             regs, status, ctrl,    the same
                                     trace, fifo
spare cells, tie cells               878, 240               1,087, 297
spare flops                          14 (4 axi_clk, 8 clk,  14
                                     2 llr_clk)
spare area                           11,474 um2             14,025 um2
                                     (0.65 points)          (0.76 points)
farthest cell from a group           143.0 um               148.7 um
===================================  =====================  =====================

Before and after, release 1.2 (record 18) against release 1.3's ``make
signoff`` runs:

=============================  ===============  ===============  ===============  ===============
target                         tcm_sova 1.2     tcm_sova 1.3     tcm_sova_b 1.2   tcm_sova_b 1.3
=============================  ===============  ===============  ===============  ===============
setup, slow (func)             +0.536 ns        +0.646 ns        +0.650 ns        +0.584 ns
hold, fast (func)              +0.065 ns        +0.051 ns        +0.038 ns        +0.057 ns
shift setup / hold             +1.617 / +0.065  +1.583 / +0.051  --               +2.045 / +0.058
throughput, latency            200 Mb/s, 661    200 Mb/s, 661    200 Mb/s, 669    200 Mb/s, 669
static IR drop                 0.043%           0.036%           0.185%           0.261%
utilization of the free area   46.2%            46.5%            45.0%            46.1%
cell area                      809,620 um2      814,386 um2      828,725 um2      848,359 um2
placed and routed cells        54,088           55,016           --               57,151
clock skew (sign-off figure)   0.278 ns         0.309 ns         --               0.165 ns
DRC, LVS                       0, clean         0, clean         0, clean         0, clean
power at sign-off              64.6 mW          64.2 mW          54.5 mW          56.1 mW
power table, accesses counted  73.78 mW         73.37 mW         71.38 mW         73.00 mW
mutants, locked bench          26/30, 18/20     26/30, 18/20     27/30, 18/20     27/30, 18/20
=============================  ===============  ===============  ===============  ===============

The derivative's table rose by 1.6 mW in its clock network (6.07 to 7.70 mW,
internal power of the tree's cells, 1,321 of them against 1,356), which was
built again with the new placement; no limit applies to its power, and
tcm_sova's target of 75.0 mW holds (73.37 mW).

Power table of tcm_sova (``make power-table``, typical corner, the locked
workload from 1 us to 95.035 us, the memories' accesses counted):

=========================  ===============  ===============
group, total mW            release 1.2      release 1.3
=========================  ===============  ===============
2P 1024x32 macros          27.045           27.045
1P 256x48 macros           1.793            1.793
clock network              5.712            5.634
ACS array                  21.709           21.370
trace unit                 3.416            3.415
branch metrics             3.304            3.284
LLR FIFO                   0.809            0.828
rest (spares among them)   1.698            1.708
report_power               65.486           65.078
accesses counted           73.775           73.367 (limit 75.0)
=========================  ===============  ===============


The spares' own power is below the table's resolution: a tied gate draws
only leakage (the whole block leaks 0.014 mW), and the 14 spare flops are 14
of 5,700 clock sinks. The table moved by -0.41 mW, within the spread
of a re-laid block (below).

How the spares were sized
-------------------------

Every trial was a whole layout of both builds (three minutes), judged by
setup and hold at the final stage, cell area and ``make check-spares``.

====================================  ======  ==============  ==============  ===================
trial                                 groups  tcm_sova setup  tcm_sova area   tcm_sova_b setup,
                                              / hold, ns      um2 (points)    hold, ns; area um2
====================================  ======  ==============  ==============  ===================
release 1.2, no spares                0       +0.536 / 0.065  809,620 (46.2)  +0.650 / 0.038;
                                                                              828,725 (45.0)
a flop in every group, spare flops    57      +0.529 / 0.065  817,113 (46.6)  +0.534 / 0.057;
on a tie-high net by mistake                                                  851,656 (46.3)
the same, flops on the domain's       57      +0.471 / 0.067  828,052 (47.3)  -0.314 / 0.040;
most common reset leaf                                                        843,525 (45.9)
groups as 20 um blocks of rows        57      +0.536 / 0.053  830,028 (47.4)  +0.535 / 0.047;
                                                                              848,687 (46.1)
the same and an incremental global    57      +0.469 / 0.065  835,076 (47.7)  +0.404 / 0.064;
placement around the spares                                                   854,568 (46.5)
each flop on its nearest reset leaf,  71      +0.549 / 0.068  828,809 (47.3)  +0.504 / 0.069;
reach tested at 140 um                                                        859,621 (46.7)
flops only in the control clusters    64      +0.416 / 0.068  814,883 (46.5)  +0.574 / 0.061;
                                                                              851,743 (46.3)
every cell counted, reach 140 um      74      +0.515 / 0.055  814,720 (46.5)  +0.431 / 0.062;
                                                                              838,024 (45.6)
and the signal pins counted: release  76      +0.559 / 0.042  814,386 (46.5)  +0.453 / 0.060;
                                                                              848,359 (46.1)
====================================  ======  ==============  ==============  ===================

Setup and hold are the flow's figures at its final stage (layout mode,
extracted); sign-off's for the release layout are +0.646 / +0.051 ns for
tcm_sova.

* The first mix put a flop in every group. Its flops took the reset net that
  most of their domain's flops share, which, counting flops without a reset,
  was a tie-high tree: equivalence then found four A1 flops with no partner.
  The vote now counts only nets that do not trace (through buffers and
  inverters) to a tie cell.
* With a real reset, 57 scattered flops on one reset leaf took 350 fanout
  buffers more, and tcm_sova's cell area rose to 47.3% of the free area; the
  derivative missed setup by 0.314 ns in the ACS array. Each spare flop now
  takes the reset leaf of the nearest register on its domain's reset.
* A short incremental global placement around the fixed spares (instead of
  leaving room to the legalizer alone) made both builds worse (setup 0.469
  and 0.404 ns, 835,076 um2) and was dropped.
* Registers change only in the control units, so the flops went from the
  groups into clusters there (plan, Spare cells); that took tcm_sova from
  47.3% to 46.5%.
* The coverage check measures from the middle of a placed group; with
  groups laid in one row and the reach tested on every fourth cell at 150 um,
  four cells stood 150.4 to 152.7 um away. Groups are now blocks of rows
  centred on their point, every cell counts, the reach is tested at 140 um,
  and the signal pins count as cells, since the port buffers come later
  beside them (three port buffers of tcm_sova_b were 150.7 to 153.9 um away).

Judging the spares early
------------------------

On the first A0 layout with the final mix, ``--only`` runs with their own
``--out`` (equiv, rtl, structure, crossings, timing) passed on tcm_sova with
no entry for the spares: structure lists no open output or tied input of a
spare, equiv and rtl take the unobservable spare registers without a note,
and crossings passes. The same runs on A1 passed with ``frozen``.

Revision A1
-----------

Change list (``flow/eco_a1.tcl``, on A0's routed database of the same
checkout, in the layout tool): 50 spares connected, found by query (the
nearest unused spare of each master, a spare flop by its clock's root port):

================================  =====  =========================================
spares                            count  use
================================  =====  =========================================
scan flops (sdfrbpq_1)            6      w_bit3_held and the clear request on
                                         ``axi_clk`` (register block's cluster);
                                         clear-seen, two history bits and the
                                         flag on ``clk`` (status unit's cluster)
NOR2, NAND2                       15, 9  the write and read address decode, the
                                         status write, the clear pulse
2:1 mux                           5      write data bit 3 and strobe 0 as the
                                         write chooses them, the held bit, the
                                         word decode of both address sources
AND-OR                            5      address or held, the flag's next
                                         state, the two read-mux bits
inverters                         4      the pulse, the decode, and a copy of
                                         ``u_regs.aw_held``, whose net drives 8
                                         pins, from its inverted copy
buffer                            1      the unread ``s_axi_wdata[3]`` port
delay cells                       5      three from the clear request into
                                         ``clk``, two from the flag into
                                         ``axi_clk``
================================  =====  =========================================

They come from the register block's cluster (10), the status unit's (13)
and groups g39, g40, g42, g45 and g49 (27), all within 250 um of the register
block.

Frozen check of A1's sign-off (start: a copy of A0's final DEF):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
         base_layers 0 changes, clock_tree 0 changes, ports 0 changes,
         pins 0 changes, outline 0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
            nets_rerouted 103
   PASS  goals        8 of 8 items passed (cells added, removed, moved and
                      resized at most 0 among them)

The change list destroyed the wires of 101 nets (the 44 new nets, the nets
whose pins it moved, the spares' tie nets and the taken flops' outputs) and
the router laid them anew. The frozen check counts 103: in clearing spacing
around the new wires the router also moved pieces of two nets that the change
list did not touch (``net2967``, a scan enable branch to six clock gates, and
``net5142``, an address decode net by the register block), with their
connections unchanged. Only metal and vias changed.

New paths (``make DESIGN=tcm_sova_a1 eco-paths``, routed, extracted, worst
setup at the slow corner and hold at the fast one through each new net):

.. code-block:: text

   mode func: worst slack through each net of the change list, ns (setup slow, hold fast)
   net                              setup      hold  worst setup path
   eco_a1_ar_loss                   3.564     0.494  spare_status_ff0/Q -> u_regs.s_axi_rdata[3]$_DFF_PP0_/D
   eco_a1_bit3_next                 6.730     0.298  s_axi_wvalid -> spare_regs_ff2/D
   eco_a1_loss_clear_d0             5.121     0.360  spare_regs_ff3/Q -> spare_status_ff0/D
   eco_a1_loss_clear_next           4.750     0.595  s_axi_awaddr[4] -> spare_regs_ff3/D
   eco_a1_loss_next                 5.121     0.392  spare_regs_ff3/Q -> spare_status_ff0/D
   eco_a1_read_bit0                 4.424     0.292  s_axi_araddr[3] -> u_regs.s_axi_rdata[0]$_DFF_PP0_/D
   eco_a1_read_bit3                 3.564     0.358  spare_status_ff0/Q -> u_regs.s_axi_rdata[3]$_DFF_PP0_/D
   eco_a1_wdata3_port               5.713     0.298  s_axi_wdata[3] -> spare_regs_ff3/D
   worst setup 3.564 ns, worst hold 0.292 ns, 0 of 44 nets on no timed path

   mode shift: worst slack through each net of the change list, ns (setup slow, hold fast)
   worst setup 24.424 ns, worst hold 0.292 ns, 0 of 44 nets on no timed path

A1's whole sign-off gives the block's figures unchanged from A0's: setup
+0.646 ns, hold +0.052 ns, shift +1.549 / +0.052 ns.

The first trial of the change list took two delay cells from the clear
request (``axi_clk``) into ``clk``: at the fast corner ``axi_clk`` reached the
spare flop 0.64 ns ahead of ``clk`` at the status unit's, and with the 0.35
ns hold uncertainty between the clocks the path missed hold by 0.070 ns. A
third delay cell mended it. The first sign-off runs on A1 then found
``u_regs.w_held`` driving 9 pins (limit 8) and ``s_axi_wdata[3]`` meeting
logic without a port buffer: the change list now takes every source through
a copy that has room (the net itself, one behind a repair buffer, or a spare
inverter on an inverted copy) and gives the port a spare buffer.

A1's bench is the locked bench with A1's expectations of STATUS bit 3 and
0x20, plus four tests (``eco/tcm_sova_a1_tb.patch``, written from the
function): ``symbol_loss``, ``symbol_loss_edges`` (a drop at each core cycle
from three before the clear's edge to four after, in five write orders; the
oracle is OVERFLOW's behaviour under the same timing, which keeps drops
counted from one core cycle before the edge), ``symbol_loss_resets`` and
``revision``. They run as an extra bench of A1's configuration. On A0 all
four fail; of 21 broken A1 copies each is caught, six of them (clear in both
core cycles, bit 3 not held, strobe ignored, ``axi_rst_n`` clearing the flag,
clear driven by bit 0, clear ignoring recent drops) only by the new tests.
A1's copy of the test-mode bench (``eco/tcm_sova_a1_test_mode_tb.patch``)
expects bit 3 where the test drops symbols.

Port comparison, A0 against A1 (``make port-compare-a1``, every run of the
locked bench): 12 of 12 runs pass, 2,513,989 port lines compared, 127,185 differences
listed and all allowed: 127,172 in STATUS bit 3, each after a symbol drop
that the core log holds (2,015 drops; 197 SYMBOL_DROPS reads agree with the
log), and 13 in bit 0 of 0x20. The locked bench fails on A1 where it expects
A0's values, only in those bits (reset_axi 1 read, reset_min 2, registers
13), as the comparison requires. Its self-test (A1 with bit 3 set on CONTROL
reads) fails in all 12 runs, and 17 damaged logs each fail.

Carried items
-------------

Clock skew. Record 18 gave 0.278 ns of clock skew at the slow corner for
a tree built to a 0.10 ns bound; release 1.3 gives 0.309 ns. The figure is
not a ``report_clock_skew`` result: it is the spread of ``clk`` arrival over
the register clock pins, each the mean of its early and late derated
arrival, with memory and clock-gate pins left out and no CRPR. On release
1.2's layout (sign-off's extraction, reproduced to the picosecond with
OpenROAD on copies of its files) its ends were ``u_trace.cut_count[4]``
(1.690 ns, ungated, 8 tree cells) and
``u_acs.g_unit[13].u_acs.loser1_held[11]`` (1.968 ns, behind ACS unit 13's
stage gate, 10 tree cells), which no timing path joins. Both share the tree
down to ``clkbuf_2_0_0_clk`` (0.690 ns); the late side reaches the stage gate
at 1.622 ns and passes three more tree cells behind it. The bound holds
inside each gated net (28 ps median, 83 ps at most over 125 gates) but not
across gates: 1,082 registers arrive at 1.90 ns or later, 1,041 of them in
the ACS array (575 behind its 16 stage gates), and the 408 under 1.75 ns are
in the BMU, trace, stream control and reorder.

==========  =====  =====  =====  =====  =====  =====  =====
ns          1.65   1.70   1.75   1.80   1.85   1.90   1.95
            -1.70  -1.75  -1.80  -1.85  -1.90  -1.95  -2.00
registers   8      400    1,674  1,285  1,050  1,006  76
==========  =====  =====  =====  =====  =====  =====  =====

Release 1.3's clock report shows the same shape: earliest
``u_ctrl.untraced[0]`` at 1.701 ns, latest ``u_acs.g_unit[3].u_acs.pm_held[7]``
at 2.005 ns (late arrivals, memory pins at 1.757 to 1.880 ns). The pairs
that timing sees are small: ``report_clock_skew`` with derate, uncertainty
and CRPR gave 1.067 ns for a clock-gating check and -0.545 ns of hold skew on
release 1.2, both between registers whose paths met. The spread is the
gated ACS branches' extra depth, and it costs no slack.

Survivor 111 of tcm_sova_b. Record 17's bounded check was repeated on the
current RTL outside the repository: the condition that masks the mutation
(``slot_valid[2]`` inverted in ``followed_other`` reaches a register only
through ``read_other[2]`` in a node's second data cycle, where the node's
plan is then empty) held on one copy of the trace unit for 480 solver steps,
240 cycles from power-up, a whole pass (22 minutes), and the same condition
on slot 5 failed at step 53, as it must. A two-copy miter of the unit with
and without the mutation reached only 87 of 480 steps (43 cycles) in 40
minutes without a difference. A bounded check is not a proof; 111 stays
listed as not proven, and the check is not in ``make survivor-proofs``.

Integration notes: both builds' clock insertion and IR drop and A1's
register differences now come from this release (interface document and
integration notes, Revisions).

Not run, and weaknesses
-----------------------

* The release's ``make signoff`` was interrupted once: while its own checks
  ran the port comparison, the machine's disk filled (old build folders of
  earlier releases and trials had taken it), the simulations' logs were cut
  short and ``port-compare`` failed with them, and ``make signoff`` stopped
  before A1. Its whole sign-off run of tcm_sova had passed (above), and its
  own checks had passed up to the power table. After the old folders were
  removed, ``make port-compare port-compare-selftest`` (with its cut logs
  removed), ``make DESIGN=tcm_sova_a1 signoff`` and the rest were run in the
  same checkout; no file of the checkout changed between them.
* A1's views, its power table and its picture were made after the release
  commit, in the working checkout, once the views' and power table's make
  rules took the top module's name rather than the level's (commits 06c82b3
  and 1a38dfb); the layout they read is the release's (A0's and
  A1's final DEFs there and in the release checkout compare equal). A1's
  views match A0's at every port arc within 3 ps except three: the worst AXI
  setup arc goes from 3.240 ns (``s_axi_araddr[6]``) to 3.721 ns
  (``s_axi_araddr[3]``) at the slow corner through the new read decode, the
  worst AXI hold arc from 0.141 to 0.114 ns (``s_axi_wdata[1]``), and the
  worst AXI clock-to-output arc from 1.574 ns (``s_axi_awready``) to 2.934
  ns (``s_axi_wready``), because the change list loads the write readies
  ahead of their port buffers. All stay inside the 11 ns AXI budgets; taking
  the handshakes from the clock gates' enables instead would have left the
  outputs alone.
* Two nets that the change list did not touch had wires moved by the router
  (above).
* The port comparison between A0 and A1 takes any STATUS bit 3 of 1 after a
  drop as allowed, also one that a bit-3 clear should have cleared; the
  locked bench never writes bit 3, and A1's own bench tests the clear.
* A1's bench: drops from a new stream refused while four trace passes wait
  are not tested as a source of SYMBOL_LOSS of their own; the bench prints
  the first 25 errors only. A1's copy of the test-mode bench drops symbols
  only in its status-clear test.
* The spare cells' own power was not measured apart; the estimate above
  rests on leakage and clock-sink counts.
* The base-layer digest covers the DEF's components (every instance with
  master, place and orientation, fill included), not its wires or special
  nets, which a metal-only change may alter.
* ``make check-spares`` reads the free area from the floorplan check's note,
  and checks each spare flop's chain neighbours, not the whole chain (the
  scan shift simulation does that).
* Survivor 111's bounded check ran outside the repository (carried items).
* CI on a clean clone passed at 8556338 in 22.5 minutes and at cbf9a33 in
  20.1 minutes, each with the release running beside it, and at 41a4926 in
  22.0 minutes alone: over its 20-minute aim. A1's bench and mutants add
  about four minutes of it.

Rows of ``runs/runs.csv``: the trials above and the release rows.
