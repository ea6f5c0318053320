tcm_sova block plan
===================

``tcm_sova`` is a soft-output Viterbi decoder for a 64-state four-dimensional
8PSK trellis code. It takes one soft 8PSK symbol per core cycle and delivers
one 48-bit LLR word, eight 6-bit LLRs, for each trellis step of four symbols.
At the 100 MHz core clock that is 25 Msteps/s, or 200 Mb/s of information
bits. The same RTL builds for IHP SG13G2, which is taken to GDS, and for
sky130hd, which gives a synthesized reference netlist. The two builds differ
only in the SRAM and clock-gate wrappers.

This document is the specification. The ports and registers are specified in
the interface notes (``doc/interface.rst``). The bit-exact reference model in
``model/`` follows this document, and where the two disagree this document
is right and the model is a defect.

Code and mapping
----------------

Each trellis step k carries eight information bits. Three of them,
u(k) = (u0, u1, u2), enter a feedforward encoder. The other five,
v(k) = (v0 .. v4), are uncoded. Information bit i of a step is u_i for
i = 0..2 and v_(i-3) for i = 3..7.

Trellis nodes and states
~~~~~~~~~~~~~~~~~~~~~~~~

Node k is the state before step k, (u(k-1), u(k-2)), newest input first.
Step k's branch leads from node k to node k+1. A state (a, b) has the index
8a + b, so state s has a = s[5:3] and b = s[2:0]. The predecessors of state
(a, b) are the states (b, x), x = 0..7, and x is the survivor decision. The
branch from (b, x) to (a, b) therefore carries u(k) = a, u(k-1) = b and
u(k-2) = x. Every stream starts at node 0 in state 0, so u(-1) = u(-2) = 0.

Subset label
~~~~~~~~~~~~

The encoder gives four subset bits c(k) = (c0, c1, c2, c3), one for each
symbol of the step, from a = u(k), b = u(k-1) and x = u(k-2):

=====  ==============================================
bit    equation (XOR)
=====  ==============================================
c0     a2 ^ b1 ^ b2 ^ x0 ^ x1
c1     a0 ^ a2 ^ b0 ^ b1 ^ b2 ^ x0
c2     a1 ^ b1 ^ x2
c3     a0 ^ b1 ^ x0 ^ x2
=====  ==============================================

The subset index is c = c0 + 2 c1 + 4 c2 + 8 c3. The eight branches that
leave one state all carry different c0..c2, and so do the eight branches that
enter one state. The encoder is not catastrophic (no input sequence of
infinite weight gives an output of finite weight), and its free distance,
counted in subset bits, is 6. Six first-level differences give a squared
distance of at least 6 x 0.586 = 3.5 on the unit circle, against 4.0 between
parallel transitions, so the error events of the trellis set the code's
strength.

Upper label bits
~~~~~~~~~~~~~~~~

The four symbols of step k are sent in the order j = 0, 1, 2, 3. Symbol j
carries a three-bit label (b0, b1, b2) and is the 8PSK point
p = b0 + 2 b1 + 4 b2, at an angle of p times 45 degrees. Its first-level bit
is b0 = c_j. The uncoded bits fill the eight upper label bits through an
(8,5) code, even parity on the second level and pairwise repetition on the
third:

=========  ========================  ====================
symbol j   b1                        b2
=========  ========================  ====================
0          v0                        v3
1          v1                        v3
2          v2                        v4
3          v0 ^ v1 ^ v2              v4
=========  ========================  ====================

Channel input
~~~~~~~~~~~~~

A soft symbol is a pair (I, Q) of 6-bit two's complement numbers, -32 to 31.
The modulator's reference amplitude is not fixed, and the decoder needs no
gain setting because its metrics are correlations.

Branch metrics
--------------

Point metrics
~~~~~~~~~~~~~

Each symbol gives eight point metrics, one for each 8PSK point p. They use
the integer point coordinates below, which are 7 and 5 times the cosine and
sine rounded to keep the odd points within 1% of the even points' radius.

===  ====  ====
p    X_p   Y_p
===  ====  ====
0     7     0
1     5     5
2     0     7
3    -5     5
4    -7     0
5    -5    -5
6     0    -7
7     5    -5
===  ====  ====

The correlation is r_p = I X_p + Q Y_p, from -320 to 320, and the point
metric is m_p = (320 - r_p) >> 3, an unsigned number from 0 to 80. A smaller
metric is a better match.

Subset metrics and the best parallel transition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each subset c has 32 parallel transitions, one for each value of v. The
branch-metric unit finds the best of them in two halves. Pair A is symbols 0
and 1, pair B is symbols 2 and 3, and the parity q = b1 of symbol 0 XOR b1 of
symbol 1 is equal in both pairs for every valid label.

For pair A, with subset bits (c0, c1) and a parity q, option n = 0..3 sets
b1 of symbol 0 to n[0], b1 of symbol 1 to n[0] ^ q, and v3 to n[1]. Its
metric is

  A(n) = m_0(c0 + 2 n[0] + 4 n[1]) + m_1(c1 + 2 (n[0] ^ q) + 4 n[1])

where m_j is the point metric of symbol j. Pair B is the same with symbols 2
and 3, subset bits (c2, c3), b1 of symbol 2 = n[0], b1 of symbol 3 = n[0] ^ q
and v4 = n[1].

For each pair, subset bits and parity, the unit keeps the smallest metric
minA_q, the lowest option n that reaches it, and the smallest metric of the
other three options secA_q (likewise minB_q, secB_q). For subset c it then
forms

* T_q = minA_q + minB_q for q = 0 and 1,
* q* = 0 if T_0 <= T_1, else 1,
* the subset metric BM(c) = T_q*, from 0 to 320,
* the second-best metric
  S2 = min(T_(1-q*), secA_q* + minB_q*, minA_q* + secB_q*),
* the reliability rel(c) = min(7, (S2 - BM(c)) >> 3), three bits,
* the uncoded choice v0 = nA[0], v1 = nA[0] ^ q*, v2 = nB[0], v3 = nA[1],
  v4 = nB[1], where nA and nB are the options chosen at q*.

Add-compare-select
------------------

Path metrics
~~~~~~~~~~~~

Path metrics are 12-bit unsigned numbers taken modulo 4096. Two metrics are
compared by their difference: P is no worse than R when (P - R) mod 4096 is
0 or at least 2048. Every state is reached from every other state in two
steps, so the spread of the 64 metrics of one node never exceeds twice the
largest subset metric, 640, and the comparison needs no normalization. At the
start of a stream state 0 has the metric 0 and every other state 384.

Selection
~~~~~~~~~

For state s = (a, b) at node k+1 the candidates are
M_x = PM_k(8b + x) + BM(c(a, b, x)) mod 4096, x = 0..7. A three-level
tournament selects: level 1 compares (0, 1), (2, 3), (4, 5), (6, 7), level 2
the winners of (0, 1) and (2, 3) and those of (4, 5) and (6, 7), and level 3
the two remaining. At each comparison the lower-numbered side wins when it is
no worse. The winner x* is the survivor decision and PM_(k+1)(s) = M_x*.

The metric difference to the best competitor is D = (M_second - M_x*) mod
4096, where M_second is the best of the three candidates that lost directly
to x* (at levels 1, 2 and 3). The stored difference is
delta = min(31, D >> DELTA_SCALE), five bits, where DELTA_SCALE is the
configuration register's field (0 to 3, reset value 2). Each step takes the
field as its fourth symbol is taken and carries it through the branch-metric
unit and the ACS array. ENABLE is 1 then and CONFIG ignores writes, so every
step of a stream uses the value the stream started with, also the steps still
in the pipeline when a register reset ends the stream. A stream that starts
afterwards uses the reset value, even while the ended one drains.

Best state
~~~~~~~~~~

After step k the best state of node k+1 is the state with the best
PM_(k+1), and on equal metrics the lowest state index.

Decision memories
~~~~~~~~~~~~~~~~~

Each state's entry is eight bits, delta in [7:3] and x* in [2:0]. The sixteen
ACS units cover a step in four cycles, g = 0..3. In cycle g unit n (0..15)
computes the state a = n[3:1], b = 2g + n[0]. Step k is stored at the ring
position P(k), which runs on from one stream to the next (see below). The
entry of state (a, b) at node k+1 lies in decision memory D_(b[2:1]), at the
address {P(k), a[2:1]}, in lane {a[0], b[0]} (bits 8 lane + 7 down to 8 lane). So
the sixteen entries of cycle g all go to memory D_g, four words of four
lanes, and a write buffer beside the array writes them one word a cycle, in
address order, from the cycle after they are computed. One read of the
address {k, A} at all four memories returns the sixteen entries of the states
with a[2:1] = A, which we call group A.

The layout is chosen for the trace. The group of a state's entry is fixed by
its a, and the a of a state on a path is the b of the state one node newer.
So the group that a path needs at node j is known as soon as its state at
node j+1 is, before that state's own entry has been read.

The subset memory S holds the subset entries of each step, uncoded choice v
in [4:0] and rel in [7:5], with subset c in the word at {P(k), c[3:2]} and
in lane c[1:0].

The memories are rings of 256 steps. P(k) = (P0 + k) mod 256, where P0 is
the position after the last step of the stream before, so a new stream never
overwrites the steps of an old one that the trace still needs (see Streams).
D_g writes its four words in the cycles g + 1 to g + 4 after cycle g of the
step, so the last word of step k reaches D3 six cycles after the first
reaches D0, and the trace reads no word of a step before the cycle after
that last write.

Trace
-----

Passes
~~~~~~

The steps of a stream are numbered from 0, and output block B holds the
steps 64B to 64B + 63. A trace pass covers one block. With the window depth
D = ``UPDATE_DEPTH`` the trace lag is T = 71 + D (95 at D = 24). The pass of
block B starts once step N = 64B + T has passed the ACS, from the best state
of node N + 1. At the end of a stream with last step L, the steps from the
first block not yet traced to L are covered by one last pass from the best
state of node L + 1. That pass covers at most T steps, so at most two blocks.

Each pass has a start node, its first step F = 64B, its last output step E
(F + 63, or L for the last pass) and its newest partner step K (E + D - 1, or
L for the last pass). It reads the nodes from the start node down to F + 1,
one node after the other. The steps above E are convergence steps, at least
32 of them in a normal pass, and the partner paths of the first T - D - 62
(9 at D = 24) of those are not followed. A pass needs T + 1 <= R.

Survivor path
~~~~~~~~~~~~~

The survivor path is the chain of states s_j, from the start node down to
node F, where s_j is the predecessor that the entry of s_(j+1) gives: with
s_(j+1) = (a, b) and decision x, s_j = (b, x). The entry of s_(k+1) also
gives the survivor's delta of step k, delta_k.

Partner paths
~~~~~~~~~~~~~

Step k's partner path leaves node k+1 through the partner predecessor
p_k = (b, x ^ 1), the survivor decision with bit 0 inverted, and then
follows the survivor decisions of its own states back: c_k = p_k and
c_(j-1) = (b, x') for c_j = (a', b) with entry decision x'. We follow it for
every step k from F to K. It has merged with the survivor path at node j
when c_j = s_j, and from there on the two are equal. It leaves the window
below node k - D + 2, the last state that the update of step k - D + 1 needs.
The partner's entry at node k lies in the same word as the survivor's, so
the survivor read at node k gives c_(k-1) for free.

Group reads and the read budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pass reads one group a cycle at all four decision memories. At node j it
reads the survivor's group, a(s_j)[2:1], first, and then the other groups
that the partner paths still being followed there need, in ascending order.
A partner path of step k is followed at node j when it has neither merged
nor been cut, and max(k - D + 3, F + 2) <= j <= k. Several paths in one
group, or in one state, share a read.

The survivor's group comes first, so a node with one group needs only the
survivor's decision from the node before: capture register, lane select and
next address in one cycle, as in a plain trace. The other groups of node
j - 1 are first wanted a cycle later, so the group set has two cycles.

A group read opens only the memories that hold an entry its node will use,
where that is known when the read is issued. The entry of state s lies in
memory s[2:1], and the paths read at node j were put there by the reads of
node j + 1, whose data is in the capture register by then, apart from the
read still in stage 1. So an other group read opens the memories of the
paths in its group, and a survivor read those and the survivor's own,
unless the read in stage 1 is node j + 1's survivor read or one that brings
a path into the group, when all four open. The capture register takes only
the words read. On the workload this opens 13,856 of the 24,620 memory reads
of four at every group read, where the entries used are in 8,059 (run record
18). The read's timing, address and data path are unchanged.

A pass may make at most R = 224 group reads (``READ_BUDGET``), and it
always keeps one read for each node still to come. At node j, with r reads
made before and n = j - F - 1 nodes still to come, the node reads its
survivor group and then as many of its other groups as r + (its reads) + n
<= R allows. A partner path whose group is not read at node j is cut there:
its state c_j is kept, and it is counted in CHAIN_CUTS. Without a budget a pass
of the model wants up to 211 reads in the workload case, 199 in ``gaps`` and
321 at Es/N0 7 dB (``lowsnr``) or with no signal (``noise``), where paths
are therefore cut. The workload's Es/N0 of 12.5 dB is near where cuts begin:
with other seeds at 12.5 dB one pass in about a hundred wants more than 224
reads, and at 11 dB about half of them do. A pass takes about R + 8 cycles
at most, and R = 224 leaves room for the pass's start inside the 256 cycles
that a block lasts at one symbol a cycle.

Update and LLR word
~~~~~~~~~~~~~~~~~~~

Output step k = m of the pass, F <= m <= E, has the hard bits u(m) = a and
v(m), the uncoded choice of subset c(a, b, x) at step m, with
s_(m+1) = (a, b) and s_m = (b, x). Its reliabilities start at 31 for bits 0
to 2 and at 4 rel + 3 for bits 3 to 7, where rel is that subset's. Then,
for every partner step k from m to min(m + D - 1, K), bit i is lowered to
delta_k (rel_i = min(rel_i, delta_k)) where the partner path of step k
differs from the survivor path at step m:

* k = m: the branches differ, the coded bits are equal. Bits 3 to 7.
* k > m, merged at node m + 1 or above: nothing.
* k > m, cut at node j with m <= j - 2: every bit, because c_(m+1) is not
  known.
* otherwise the branches differ at step m: bits 3 to 7, and bit i of bits 0
  to 2 where bit i of a(c_(m+1)) XOR a is 1.

The partner's uncoded bits are not read, and every uncoded bit of a
diverged branch counts as different. The partner's subset entry would cost
one S read for each followed path and node, up to D - 2 a node, while S gives
one read a cycle, so there is no room for them. The LLR of information bit i
is +rel_i when the hard bit is 0 and -rel_i when it is 1, as 6-bit two's
complement, in bits [6i+5:6i] of the word. A reliability of 0 gives 0
whatever the hard bit.

This rule equals the reference rule in the model, in which every partner
path is followed on its own until it merges or leaves the window, wherever
no path is cut. The model tests both on every case.

Reorder
-------

A pass produces its words newest first. Two single-port 256x48 memories (R0,
R1) put them back in time order. They hold eight block slots of 64 words:
slot s lies in memory R_(s mod 2) at the addresses {s[2:1], index}, so
blocks that follow each other use different memories. Block slots are used
in turn across streams, so a block's slot is free again eight blocks later. The read of a block starts when its pass has ended
and the read of the block before it has ended, and gives one word every four
cycles, oldest first, to the LLR FIFO. In a cycle where the pass writes the
memory that the read wants, the read waits one cycle. A pass starts only when
the trace is idle and the slots it writes have been read out.

Passes wait in a queue of four. Each entry holds the start position, the
best state of the start node, the pass's kind and lengths, and its slots.
The pass of block B is queued once step 64B + T has been written, and the
last pass of a stream once step L has been written, after any pass that step
L queues.

Streams
-------

A stream starts with the first valid symbol after software sets
CONTROL.ENABLE, and that symbol begins step 0. Four valid symbols make a
step; a cycle without ``sym_valid`` only delays the step it falls in. A
stream ends when software clears CONTROL.ENABLE or after 256 consecutive
cycles without a valid symbol. The steps of a stream are its complete steps,
0 to L. The symbols of an incomplete last step are discarded and counted in
SYMBOL_DROPS.

The next valid symbol after the end of a stream, with CONTROL.ENABLE set,
starts a new stream at once, with fresh metrics and step 0. The ACS array
needs nothing from the old stream. The fresh metrics take effect with the
new stream's step 0 as it enters the ACS array, not with its first symbol,
because step L of the old stream can still be in the array then.

The old stream's passes that are still to run, its last pass among them, run in order before the new stream's, and
every word of the old stream leaves ahead of the new stream's words. So every
valid symbol taken while CONTROL.ENABLE is set belongs to a step that is
decoded, or to the incomplete last step of its stream.

The ring positions run on across streams, and a pass reads no step older
than its first step F. After a stream ended by 256 idle cycles at most one
pass waits when the next stream's first pass is due, and that pass is not
late. Streams ended by clearing CONTROL.ENABLE can follow each other faster
than the trace covers them. While four passes wait, or while the reorder
slots of the next waiting pass are still full, a new stream does not start:
its symbols are ignored until both have cleared. The cycle at which a
held-off stream may start is free, and its refused symbols are counted in
SYMBOL_DROPS.
The second condition keeps the ring from being overrun when many short
streams fill the reorder slots faster than they are read out. Either
condition needs several streams to end within a few hundred cycles, so
streams of a few steps each, stopped and restarted by software, and none
arises with streams ended by idle cycles. With the two conditions the oldest
step a pass reads stays within about 200 steps of the newest one written,
inside the ring of 256 (unit bench of the stream control, restart streams
ended by software 1 to 40 cycles apart).

A core reset leaves the decoder stopped, and CONTROL.ENABLE cleared, until
software sets it again.

Latency
-------

At one valid symbol a cycle the pass of block B starts about 4 (64B + T) + 12
cycles after the first symbol of the stream and ends at most R + 8 cycles
later. The read of step k comes 4 (k - 64B) cycles after the read of its
block starts, so the latency from the first symbol of step k to its word at
the port is about 4 T + 12 + R + 8 + 5 = 629 cycles at D = 24 when no pass is
late, against the specification's bound of 1,600 cycles. Each cycle without
a valid symbol inside a stream delays every pass after it by one cycle, so it
adds one cycle to the latency of the steps not yet traced, up to T + 63
steps before it. A pass that waits behind another adds the time it waits.
The last step of a stream leaves the block at most 4 T + 2 (R + 8) + 4 T + 12 cycles after
the stream's end is detected, about 1,240 cycles, and the bench measures
both figures.

Size
----

The block was counted by unit after synthesis at the slow corner, with the
units' borders kept, before and after the trace change that follows every
partner path (run records ``05_size_and_depth`` and ``09_trace_change``):

=====================  ===============  ===============  ==============
unit                   instances at 32  instances at 24  after change
=====================  ===============  ===============  ==============
ACS array (16 units)   30,367           30,367           29,931
update window          9,426            7,026            removed
branch-metric unit     4,131            4,131            4,031
LLR FIFO               1,749            1,784            1,786
trace unit             833              833              7,472
reorder                347              347              637
status and registers   585              604              759
control                209              209              458
top and resets         55               55               60
total                  47,710           45,364           45,134
=====================  ===============  ===============  ==============

Each ACS unit takes about 1,360 instances, so the array alone is close to the
specification's estimate of 32,000 for the whole block. We therefore set
``UPDATE_DEPTH`` to 24, the smallest accepted depth, which comes nearest the
estimate. The trace unit now holds 23 partner-path slots (a 6-bit state, a
5-bit delta and three flags each), the 128-bit capture of a group read and
four minimum trees over the slots, and it takes over the update window's
work. The ACS array gained the decision write buffer (192 flops) and lost the
erasure path. The planned size is about 44,000 instances after synthesis
and about 52,000 placed and routed with scan, clock tree and repair cells.
Nothing is padded or cut to reach a size.

Clocking
--------

==========  ========  ===========================================================
clock       period    source and relation
==========  ========  ===========================================================
clk         10 ns     port, the front end's 400 Msps divided by four
axi_clk     20 ns     port, ``clk`` divided by two outside the block, synchronous
llr_clk     8 ns      port, the outer stage's clock, asynchronous to both
shift       40 ns     every clock port in scan shift
==========  ========  ===========================================================

We time ``clk`` and ``axi_clk`` together, with no synchronizer between them.
Their pins come from separate chip branches and ``axi_clk`` also passes the
divider, so the integration notes bound the skew between the two pins to
300 ps, and the constraints add that skew to the setup and hold uncertainty
of every path between the two clocks. The LLR domain meets the core only in
the FIFO's Gray pointers and reset synchronizers. Those paths are bounded by
a maximum delay of 8 ns, the faster clock's period, so a pointer bit arrives
within one ``llr_clk`` period, and they have no hold check.

Every register bank with an enable sits behind a ``tcm_clock_gate``, whose
test input is ``scan_en | test_mode``. The flops are full scan. Eight chains
are stitched by location after the first global placement, six on ``clk``
and one each on ``axi_clk`` and ``llr_clk``, so no chain crosses a domain.

Memories and SRAM timing
------------------------

=============================  =====  ==========================  ==================
wrapper                        count  IHP macro                   use
=============================  =====  ==========================  ==================
``tcm_mem_2p_1024x32``         5      RM_IHPSG13_2P_1024x32       D0 to D3, S
``tcm_mem_1p_256x48``          2      RM_IHPSG13_1P_256x48        R0, R1
=============================  =====  ==========================  ==================

At the slow corner the two-port macro gives its data 7.41 ns after the clock
(7.78 ns with the 5% derate) and the single-port macro 5.26 ns. With 0.3 ns
of uncertainty about 1.7 ns is left for wire and setup, so every read lands
in a register placed beside the macro. A trace read takes two cycles from
address to captured data, and the pass keeps one read a cycle in flight by
looking a node ahead (see Trace).
The macro inputs need 0.85 to 1.03 ns of hold at the slow corner and 0.34 to
0.40 ns at the fast one, so hold buffers are expected on every address, data
and enable pin.

The sky130 wrappers use pairs of sky130 SRAMs and register their outputs so
that a read issued at edge n gives data that the core registers at edge n+1
on both kits. The reference match between the two builds rests on this.

Port bandwidth
--------------

The symbol port takes one symbol a cycle, 12 bits at 100 MHz. One LLR word
leaves every four core cycles, 25 Mwords/s, while ``llr_clk`` can take 125
Mwords/s, so the FIFO fills only while the outer stage holds ``m_llr_ready``
low. At full rate 16 words last 64 core cycles of back-pressure before the
first drop.

Floorplan
---------

The outline is a 1.6:1 rectangle with a keep-out in the northeast corner of
30% of the width by 25% of the height, which the chip's process monitor
takes. No cells, macros or block wiring enter it. The standard cells fill
46% of the free area, which is the core less the keep-out less the macro
footprints with their halos. With W = 1.6 H, the free area is
0.925 x 1.6 H^2 less the macros, so

  H = sqrt((A_cells / 0.46 + A_macros) / (1.6 x 0.925)).

The macros cover 5 x 685.49 x 385.37 + 2 x 596.48 x 118.78 = 1.463 mm2.
With the plan's first estimate of 0.81 mm2 of cells this gives a die of
about 2360 x 1475 um. The outline was fixed at RTL freeze from the measured
cell area at D = 24 with scan flops, clock tree and repair cells and without
fill, 806,400 um2, and the memories with their halos at 1.65 mm2. That gives
a die of 2479.68 x 1549.80 um (410 rows, core area 3.67 mm2) with a keep-out
of 744.0 x 389.3 um, and the routed block fills 46.4% of the free area
(run records ``06_whole_signoff_406_rows`` and ``07_whole_signoff_410_rows``). The macros stand on the periphery with their pin edges facing the
logic band, so that every read lands in a register beside its macro:

* D0, D1 and S in the south row, pins up, with an 80 um gap for the AXI pins
  between D1 and S, so that D0 and D1 stand side by side under the ACS
  array and the trace unit, which write and read all four decision
  memories every cycle, while S, read once a step, takes the far end;
* D2 and D3 in the north row west of the keep-out, pins down;
* R0 and R1 stacked on the east side below the keep-out, both with their
  pins down: R1's pins face a 60 um reorder channel above R0, and R0's face
  the LLR FIFO and the LLR pins below it. Both are written by the trace and
  read by the FIFO, so both want their pins towards the south-east corner,
  and mirroring R1 to face it would put its pins against the keep-out.

The ACS array and the trace unit share the centre between the four decision
memories, whose address pins lie near the middle of each pin edge. The
branch-metric unit sits west of the array next to the symbol pins, and the
trace unit's update logic east of its reads, towards the reorder memories.

Power
-----

The supply is a mesh of Metal1 rails, Metal5 straps (horizontal) and
TopMetal1 straps (vertical). The macros carry their supply pins on Metal4,
and Metal5 straps cross them. The block's supply pins are the TopMetal1
straps, and TopMetal2 stays with the chip. No strap enters the keep-out.
Static drop is at most 3% of the supply on each rail, fed from the crossings
of the block's TopMetal1 straps with the chip's TopMetal2 straps at the
pitch that the integration notes state.

Spare cells
-----------

From release 1.3 the base layers of both builds carry spare cells (revision
A0), so that a late fix can be made on metal and vias alone. The mix follows
the fixes that this RTL would need:

=============================  ==========================================  =======================
fix                            cells                                       where
=============================  ==========================================  =======================
a state bit (a flag, a held    scan flop with asynchronous reset, 2:1      the control units: the
write bit, a history bit)      mux for its enable                          register block, status
                                                                           unit, stream control,
                                                                           trace, LLR FIFO
a counter's gating, an enable  two-input NAND and NOR, inverter,           every group
                               OR-AND-invert
a read-multiplexer bit         AND-OR, NAND and NOR for the address        every group; more in
                               decode                                      the register block
a datapath or compare bit      XOR                                         every group
hold on a new path, a port or  delay cell, buffer                          every group; two for
a fan-out split                                                            each new clk/axi_clk
                                                                           crossing by the
                                                                           register block and the
                                                                           status unit
=============================  ==========================================  =======================

Registers only change in the control units, so the spare flops stand in
clusters there, each a scan flop of its unit's clock domain: four on
``axi_clk`` by the register block, four on ``clk`` by the status unit, two on
``clk`` by the stream control and two by the trace, and two on ``llr_clk`` by
the FIFO's read side. The register block's cluster also holds four NAND, six
NOR, two inverters, three muxes, two AND-OR and two delay cells, and the
status unit's two NAND, two NOR, an inverter, a mux, an AND-OR and two delay
cells: the decode of a new address and field and the crossing of a new
flag. A group holds two NAND, two NOR, an inverter, a mux, an AND-OR, an
OR-AND-invert, an XOR, a buffer and a delay cell, 13 cells, with its 23
inputs on three tie-low cells (the kit's fan-out limit of 8 holds on tie
nets too), 134 um2 in all.

Spacing: every logic cell has a group within 150 um. The groups start from
a triangular lattice of 260 um pitch (a covering radius of 150 um), each
point moved to the mean place of the cells nearest it after global
placement; points that cover no cell go, and a group is then added at the
cell farthest from any group until every cell and every signal pin (where
the port buffers will stand) is within 140 um, which leaves 10 um for
legalization and the cells that repair adds later. The count follows the
placement: tcm_sova gets 77 groups and tcm_sova_b 93 in their present
layouts (run record ``24_reset_wrapper``), since tcm_sova_b's outline is
larger and its macros leave more channels.

Place and keeping: the spares are inserted after global placement and before
the scan chains are stitched, each group as a block of rows 20 um wide
centred on its point, and legalized with the stitched design. From there
they are fixed (FIRM), and gates, tie cells and tie nets are marked
do-not-touch, so that repair, power recovery, hold repair, the routed ECO
stage and fill neither move, resize nor remove them. The spare flops' clock
pins sit on their domain's clock net when the tree is built, so they are
sinks of the tree like any register, and are marked do-not-touch after it.
Each takes the reset leaf of the nearest register on its domain's
synchronized reset, scan enable from the scan enable net, and is stitched
into its domain's chain; only D is tied.

Cost (run record 19): tcm_sova's spares take 11,474 um2, 0.65 points of the
free area, and the routed block stands at 46.5% (814,386 um2 over
1,752,406 um2); tcm_sova_b's take 14,025 um2 (0.76 points) and it stands at
46.1%. A tied gate draws leakage only; each spare flop adds a clock pin to
the tree.

A check (``make check-spares``) holds each routed layout to this plan: the
reach from every cell, the mix of every group and cluster, tie fan-out, and
each spare's connections, with A1's used spares taken from its change
report.

Revision A1
~~~~~~~~~~~

A1 (tcm_sova only) adds STATUS[3] SYMBOL_LOSS and REVISION (interface
document, Revisions) as a change on metal. Its RTL is the patch
``eco/tcm_sova_a1_rtl.patch``: in the status unit a flag, a clear-seen bit
and two bits of symbol-drop history on ``clk``, built like OVERFLOW's; in the
register block the clear request and write data bit 3 held for a data-first
write, both on ``axi_clk`` with the block's reset, and two read-mux bits. The
change list ``flow/eco_a1.tcl`` runs on A0's routed database of the same
checkout: it finds the registers by their RTL names, the ports behind their
buffers, and the nearest unused spare of each kind, and connects 50 spares:
the six cluster flops, the decode, two copies through spare buffer and
inverter where a net is at its fan-out limit, a spare buffer at the unread
``s_axi_wdata[3]`` port, and three delay cells from ``axi_clk`` into ``clk`` and
two back. No cell is added, removed, moved or resized, fill stays, and only
the nets whose pins changed are routed again. A digest of A0's base layers
(``eco/tcm_sova_a0_base_layers.txt``, written by ``flow/base_digest.py``) is
recorded at the release, and the A1 build fails when a rebuilt A0 differs
from it.

Derivative tcm_sova_b
---------------------

The derivative tcm_sova_b follows every partner path. It differs from
tcm_sova only in its decision memories and in the read schedule of the trace
that they allow. Ports, clocks, modes, port budgets, resets, registers, the
stream rules, scan, clock gating and ``UPDATE_DEPTH`` = 24 are those of
tcm_sova. The ID register reads 0x534F5642 in tcm_sova_b and 0x534F5641 in
tcm_sova. Both builds come from the same units: the top ``tcm_sova`` takes a
parameter ``DMEM_BANKS`` (1 or 2), and ``tcm_sova_b`` is a top of its own that
sets it to 2.

tcm_sova is the block that meets the requirements as written, and it stays
the one delivered. tcm_sova_b departs from them where the table says, and is
signed off against limits of its own (``signoff/tcm_sova_b.limits.toml``),
which keep every target of tcm_sova:

=========================  ==============================  ==============================
item                       tcm_sova                        tcm_sova_b
=========================  ==============================  ==============================
decision memories          four 2P 1024x32                 eight 2P 512x32 in two banks
macros                     seven                           eleven
partner paths              cut under 224 group reads       every path followed
LLR words                  budgeted rule                   the reference rule
trace pass                 up to 232 cycles                2N + 8 cycles over N nodes
outline                    2479.68 x 1549.80 um            2582.40 x 1614.06 um
ID register                0x534F5641                      0x534F5642
sky130 reference netlist   yes                             not built
=========================  ==============================  ==============================

Reads a pass wants
~~~~~~~~~~~~~~~~~~

A pass reads the nodes from its start node down to F + 1, T + 1 = 96 nodes at
D = 24 (a last pass reads fewer). At each node it needs the survivor's group
and the groups of the partner paths followed there, so at most four groups,
and 4 (T + 1) = 384 group reads bound every pass whatever the input. The
model's passes want up to 211 in the workload case and 321 at Es/N0 7 dB.
The decision memories of tcm_sova give one group read a cycle, and a block
lasts 256 cycles at one symbol a cycle, so no schedule on them follows every
path. tcm_sova_b needs at least 384 / 256 = 1.5 group reads a cycle, and we
give it two.

Decision memories in two banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each decision memory D_g of tcm_sova is split by a[2] into two
RM_IHPSG13_2P_512x32 macros, D_g,0 and D_g,1, eight macros in all. The entry
of state (a, b) at node k+1 lies in D_(b[2:1]),(a[2]), at the address
{P(k), a[1]}, in lane {a[0], b[0]}. Group A = a[2:1] therefore lies in bank
h = A[1] at the word A[0]: groups 0 and 1 in bank 0, groups 2 and 3 in
bank 1. A group read of group A at node k+1 reads the address {P(k), A[0]} at
the four memories of bank A[1], and the two banks read independently, so a
cycle gives one group of each bank.

A node's groups fall at most two in each bank. We split by a[2] rather than
by step parity, which would let a cycle read two groups only of two
neighbouring nodes. The groups of node j - 1 are known only after node j + 1
has been read, and pairs of nodes would then wait on each other. The second
shape that serves, a second copy of each 1024x32 macro, gives any two groups
a cycle, but costs about 1.06 mm2 of macro area against 0.15 mm2 for the
banks.

The write buffer of the ACS array is unchanged. D_g writes the word
{P(k), A} in the same cycle as in tcm_sova, to D_g,(A[1]) at {P(k), A[0]}, so
each macro takes two of the four words of a step and its write port is idle
half the time. Each macro has its own write and read port, so writes never
delay a read, and the rule that the trace reads no word of a step before the
cycle after its last write stands as in tcm_sova.

Read schedule
~~~~~~~~~~~~~

A pass gives each node exactly two cycles, whatever the node needs:

* first cycle: the survivor's group on its bank, and on the other bank the
  lower-numbered group of that bank that the node needs;
* second cycle: the remaining group of each bank, where the node needs it.

With at most two groups a bank, the two cycles hold every group of every
node, so no path is ever cut. The budget logic is left out
(``READ_BUDGET`` has no effect in tcm_sova_b). A read issued in cycle t has
its data in the capture register at t + 2. Node j + 2 issues in the cycles
t_j - 4 and t_j - 3, where t_j is the first cycle of node j, so its data
cycles are t_j - 2 and t_j - 1, whether or not the second one read.

The group plan of node j, the groups of node j other than the survivor's,
comes from the paths that move at node j + 2. It is loaded into the plan
register only at the end of node j + 2's second data cycle (t_j - 1), from
the wants of that cycle and those of the first data cycle, which are held in
a register. In tcm_sova the plan is made at a node's last read, and here that
would overwrite the plan of node j + 1 while node j + 1 still issues its
second cycle. Node j uses the plan from t_j to t_j + 1. At a pass start the
plan is cleared, since the start node and the node below it need only the
survivor's group. The survivor's group of node j, x(j + 2)[2:1], comes from
the data of node j + 2's first cycle, at t_j - 2, and is registered one cycle
before it is used.

Each bank has its own 128-bit capture register. A path's entry is taken from
the bank of its group, a[2] of its state, when that bank read its group in
the cycle. In the first data cycle the paths shift slots and the paths of the
two groups read move back one node, and in the second the paths not yet moved
whose group is read move, exactly as the survivor and other data cycles of
tcm_sova do. An assertion in the trace fails if a followed path's group is
not read at its node, and CHAIN_CUTS stays 0.

Select loop
~~~~~~~~~~~

The loop that sets the pace of tcm_sova, from the lane select of a survivor
entry to the next read address in one cycle, is gone. Every read address of
tcm_sova_b is selected, by the cycle of the node and the bank, from
registers: the position, the survivor's group and the plan. The select and
the wire to the four macros of a bank form a path of their own, reported as
its own path group. The longest loop is now the group plan:
capture register, lane select of 23 slots from one of two banks, the wanted
groups, and the plan register, within one cycle as in tcm_sova with one
more 2:1 select. The read path itself is shorter, since the 512x32 macro gives
its data 6.56 ns after the clock at the slow corner against 7.41 ns for the
1024x32.

Pass time and latency
~~~~~~~~~~~~~~~~~~~~~

A pass over N nodes issues reads for 2N cycles, and its last word leaves the
trace about 8 cycles after its last read, so a normal pass takes
2 (T + 1) + 8 = 200 cycles, inside the 256 cycles of a block. With every
input, passes keep pace with the blocks, and the queue of four passes and
the eight reorder slots work as in tcm_sova. By the formula of the Latency
section the latency from the first symbol of step k to its word is about
4 T + 12 + 200 + 5 = 597 cycles at D = 24 when no pass is late, against 629
for tcm_sova, whose bench measures 661. The same difference puts tcm_sova_b
near 630 cycles. A pass never ends early, so on clean input its words leave
later than tcm_sova's, which end a pass after 96 reads. The last step of a
stream leaves at most about 4 T + 2 x 200 + 4 T + 12 = 1,172 cycles after
the stream's end is detected. The bench measures both figures on both
builds.

Size of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The trace unit gains a second 128-bit capture register, a second read
address and a 2:1 select in each of the 23 slots and at the survivor, and
loses the budget logic, for about 1,000 instances more. The macros cover
8 x 685.49 x 219.77 + 685.49 x 385.37 + 2 x 596.48 x 118.78 = 1.611 mm2,
0.148 mm2 more than tcm_sova, and with the halos of the Floorplan section
(10 um at the sides, 30 um at the pin edge) 1.895 mm2 against 1.658 mm2. The
eight 512x32 macros have 208 more driven inputs than the four 1024x32 ones,
and each needs hold buffers. We estimate about 46,000 instances after
synthesis and about 0.85 mm2 of routed cell area, which puts the outline
near 2,600 x 1,620 um, 8 to 10% more area than tcm_sova. The outline is fixed
at the derivative's own RTL freeze from its measured cell area, as for
tcm_sova.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A die sized for 46% of the free area has room along its edges for five of
the nine two-port macros with their pins towards the logic, so the banks of
each decision memory share a place. D_g,0 stands on the core's edge and
D_g,1 directly above it (below it in the north row), the two facing each
other across a channel of 90.72 um of rows. Both read ports and the write
port of a bank pair open into that channel, so the capture registers, the
bank's address select and the write steering sit in it, and the 2:1 select
between the banks is local to each memory. Pairs stand 60.48 um apart, so
each channel opens at both ends into rows that lead to the centre. The rows
keep the roles of tcm_sova's floorplan:

* the D0 and D1 pairs and S in the south row, with the 80 um AXI gap between
  the D1 pair and S;
* the D2 and D3 pairs in the north row west of the keep-out;
* R1 and R0 under the keep-out on the east side, pins down, with the 60 um
  reorder channel;
* the ACS array and the trace unit in the centre band between the rows,
  the branch-metric unit west beside the symbol pins.

We placed the trial netlist in five arrangements and judged them at global
route. Splitting the banks between the south and north rows needs more edge
length than the die has, overflowed global route by about 2,200 tracks and
missed setup by 0.5 ns, because each write buffer then feeds two distant
macros. Both banks of a pair facing the core, stacked, overflowed by about
the same, and a pair gap of 100.8 um by about 1,500 tracks. The face-to-face
pairs left 10 tracks of overflow after repair on the real netlist, against 4
for tcm_sova, with 1.7 ns of slack on the decision reads after placement.

The outline was fixed at the derivative's RTL freeze from its netlist's cell
area after global route (846,158 um2): 427 rows, a die of 2582.40 x 1614.06
um with the keep-out of 774.7 x 403.5 um. The die, the macro slots and the
channels are in ``flow/designs/tcm_sova_b.tcl``.

Build and tests of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  =====  ==========================  ==================
wrapper                        count  IHP macro                   use
=============================  =====  ==========================  ==================
``tcm_mem_2p_512x32``          8      RM_IHPSG13_2P_512x32        D_g,h
``tcm_mem_2p_1024x32``         1      RM_IHPSG13_2P_1024x32       S
``tcm_mem_1p_256x48``          2      RM_IHPSG13_1P_256x48        R0, R1
=============================  =====  ==========================  ==================

tcm_sova_b has its own file list, synthesis, flow settings, floorplan,
build folders and sign-off configuration, and ``make signoff-b`` builds it
from the committed files to the whole sign-off run and the project's own
checks. tcm_sova with ``DMEM_BANKS`` = 1 must stay equal to its released
netlist, which the equivalence check of its own build shows. The model's
tcm_sova_b build (no budget, two banks, two cycles a node) gives the
derivative's words, one word file a case (``tests/cases/b_*.llr``), and its
words equal the reference rule on every case. The top bench runs every case
on both builds with each build's own words, ID and longest pass, and prints
CHAIN_CUTS, which reads 0 on tcm_sova_b. The trace unit bench checks both
builds, and the stream-control bench runs again with the derivative's pass
lengths. No sky130 reference netlist of tcm_sova_b is built.

Speed grade tcm_sova_110
------------------------

A ground station whose front end runs at 440 Msps needs tcm_sova at a
110 MHz core clock, 220 Mb/s. The grade ``tcm_sova_110`` is tcm_sova's RTL,
bench, cases and memory models unchanged, on the same outline, pin edges,
keep-out, macro slots and spare plan, so its cycle behaviour is A0's by
construction. Only the clocks and the layout's own settings differ.

===============  ==================  ==========================================
item             tcm_sova            tcm_sova_110
===============  ==================  ==========================================
``clk``          10.0 ns             9.09 ns
``axi_clk``      20.0 ns             18.18 ns, still ``clk`` divided by two
``llr_clk``      8.0 ns              8.0 ns
scan shift       40 ns               40 ns
throughput       200 Mb/s            220 Mb/s
port budgets     4.5 / 11 / 3.2 ns   the same, in ns
utilization      46% +- 1 point      the same, at most 47.0% with the spares
power            75.0 mW target      no limit, reported
===============  ==================  ==========================================

The constraints take the grade from ``SDC_GRADE`` (100 or 110) and derive
``axi_clk``'s period from ``clk``'s, so tcm_sova and tcm_sova_b read them as
before. The grade builds in ``build/tcm_sova_110`` with its settings in
``flow/designs/tcm_sova_110.tcl``, sourced after tcm_sova's, and
``make signoff-110`` takes it to GDS, its whole sign-off run and its own
checks. The released layouts must not move when the grade is added, so each
has a digest of its whole routed DEF and of its base layers, and every make
run of a released level checks them.

Budgets at 9.09 ns
~~~~~~~~~~~~~~~~~~

After the setup uncertainty of 0.3 ns, 8.79 ns remain at the slow corner.
The two-port memory's read takes 7.78 ns derated, which leaves 1.01 ns for
the wire to the capture register, its setup and the skew between the two
clock pins, and the 5% derate on about 1.8 ns of clock insertion takes up to
0.18 ns of that less the common path. The one-port memory's read (5.52 ns)
leaves about 3.3 ns. The trace select loop must fit 8.79 ns less the
memory's address setup. The worst path of release 1.3 took 9.05 ns (+0.646 ns
at 10 ns) and must come to 8.79 ns, about 3% shorter, and every endpoint with
less than +0.909 ns at 10 ns fails at 9.09 ns. The power recovery of release
1.2 gave back slack above 0.3 ns through smaller cells, so the shortfall is
spread over many paths.

Area budget
~~~~~~~~~~~

47.0% of the free area (1,752,406 um2) is 823,630 um2 of cells, against
814,386 um2 at release 1.3, so the grade has about 9,200 um2, 1.1% of the
cell area, for the synthesis at 9.09 ns, the cells that the recovery made
smaller, and every repair. Three attempts were allowed from the start: a
grade that misses 9.09 ns within the ceiling after three is listed with its
best figure and what limits it.

At 9.09 ns with tcm_sova's settings the layout meets timing but not the
ceiling: the synthesis at the shorter period and the repairs after the tree
and on global routes each take area (run record ``20_release_1_4``). Area,
not timing, binds the grade, and two settings of its own keep it under the
ceiling:

* The grade is synthesized at the highest mapping effort, whose netlist is
  the smallest, at the cost of a worse placement (ideal-clock slack well
  below tcm_sova's) that the repair after the tree closes.
* The estimate on global routes reads setup 0.26 to 0.35 ns below the routed
  extraction of the same layout, so the repair there stops 0.4 ns short, and
  the routed ECO stage repairs setup, as it does hold, where the extraction
  still misses it.

The present layout takes 820,040 um2 (46.8%), with setup +0.177 ns and hold
+0.052 ns at sign-off and the routed ECO making no edit (run record
``24_reset_wrapper``). Settings that did not serve are
listed in run records ``20_release_1_4``, ``23_resets`` and
``24_reset_wrapper``.

Derivative tcm_sova_c
---------------------

A second chip, a compact receiver, takes the decoder as it is but has room for
it only in a portrait slot: its process monitor sits in the slot's south-west
corner, the demodulator to the north, the outer decoder to the east and the
control bus to the west. The level ``tcm_sova_c`` is tcm_sova's RTL, bench,
cases, memory models, clocks and targets on that slot's outline. It takes
A0's function, not A1's.

================  ==============================  ===================================
item              tcm_sova                        tcm_sova_c
================  ==============================  ===================================
outline           2479.68 x 1549.80 um            1549.92 x 2479.68 um (3229 sites by
                                                  656 rows), 3,843,306 um2
keep-out          north-east, 744.00 x 389.34 um  south-west, 743.90 x 387.45 um
                                                  snapped outwards, 744.00 x 389.34 um
symbols, ``clk``  west                            north
LLR stream        east                            east
AXI4-Lite         south                           west, north of the keep-out
free area         1,752,406 um2                   1,767,104 um2
utilization       46% +- 1 point                  the same, held by the floorplan check
================  ==============================  ===================================

The derivative builds in ``build/tcm_sova_c`` with its settings in
``flow/designs/tcm_sova_c.tcl`` and its floorplan in
``flow/designs/tcm_sova_c_floorplan.tcl``, both read after tcm_sova's, and
``make signoff-c`` takes it to GDS, its whole sign-off run and its own checks.
Each design's settings give its keep-out corner and size, its pin edges with
their spans, the gaps and spans that the floorplan check holds them to, and
the edge of its scan ports, and the floorplan, the row cut and blockage beside
the keep-out, pin placement, chain stitching, the floorplan check and the
views' checks read them there. The released layouts rebuild to their digests
with those scripts.

Floorplan
~~~~~~~~~

The memories block Metal1 to Metal4 and Metal5 runs east to west, so a net
crosses a memory only east to west on Metal5, between the memory grid's straps,
and north to south only through a gap between memories. In a core 1509.6 um
wide, two unturned two-port memories (685.49 um each) fill a row and leave a
channel of 138.6 um. The ACS array, the BMU and the trace hold about 0.70 of
the 0.81 mm2 of cells, and they must face all four decision memories, since
the trace's read address select closes a one-cycle path to every decision
memory's address and enables.

Two floorplans were laid out to placement and global route (run record
``21_release_1_5`` has the comparison):

* Rows (candidate A): D2 and D3 on the north edge (R0, pins down), band 1 of
  832 um under them, D0 and D1 (MX, pins up) under band 1, R0 and R1 under D0
  and D1, and band 2 with S east of the keep-out. Every net between the bands
  passes the channel between D0 and D1. Counted from the netlist that keeps
  the units' borders (``make crossing-count``), 190 nets crossed with the
  stream control in band 1 and 232 with it in band 2 (191 and 233 on the
  present netlist, run record ``24_reset_wrapper``), against 295 to 343
  vertical tracks on Metal2 and Metal4 after the capacity cuts. The first global route
  overflowed by 4,901 tracks, in the channel and along the die's west and
  east edges, where nets went round D0 and D1; with no cells in the channel
  and its Metal2 cut as the layers above, 3,250. The count missed what the
  placer adds: the BMU's tables and parts of the trace went to band 2, and
  repeaters and the clock tree cross as well.
* Columns (candidate B, kept): the five two-port memories turned a quarter,
  385.37 um wide, D2 and D0 west (R90, pins east) and D3, D1 and S east
  (R270, pins west), each column from the north edge down with 10 um between
  memories. Band 1 is the 678.8 um between the columns' halos, from the north
  edge to the south pocket under S. The reorder memories are turned as well
  (R90 and R270), facing each other across a reorder channel of 60.48 um in
  the pocket under D0, north of the keep-out, with an 80 um strip on the west
  edge for the register block and the AXI pins. Nets cross the columns east
  to west on Metal5. The first global route overflowed by 53 tracks, every
  path group was positive at placement, and the cells took 814,471 um2 after
  the repair on global routes.

Two other places for the reorder memories were tried and dropped: unturned in
the pocket under S, facing each other (overflow 566, then 400 with a narrower
reorder channel, since every net to the reorder channel passed a gap of 16 to
39 um or the edge of the keep-out), and unturned across the south end of band
1 (the pocket under S filled with logic that reached band 1 through a 71 um
gap, 486 nets across it, and global routing stopped).

The memories' Metal4 supply pins lie east to west once turned, parallel to
Metal5, so the turned memories join the core grid's TopMetal1 straps straight
above them through stacked vias (a macro grid with only the connection), and
the unturned memories keep their Metal5 straps.

Budgets
~~~~~~~

Budgets are tcm_sova's at 10 ns: 1.7 ns after each macro read for the wire,
the capture register's setup and the skew. With the memories in columns, the
trace's read address select spans from D0's data pins on the west column's
east edge to D3's address pins on the east column's west edge, 0.74 mm across
the band plus up to 1.4 mm along it, about the 1.9 to 2.0 mm of tcm_sova; the
read address select and memory reads groups are the ones to watch, with the
ACS loop, whose array lies in a band narrower than tcm_sova's. Setup near
tcm_sova's +0.6 ns, IR drop near 0.04% and power near tcm_sova's are
expected; no power limit applies to the derivative and its table is reported.

Places of the kept floorplan (lower-left corners, um):

==============  =====  ===================  ==========================================
macro           turn   place                faces
==============  =====  ===================  ==========================================
D2              R90    (20.16, 1769.04)     band 1, from the west column's top
D0              R90    (20.16, 1073.52)     band 1, 10 um under D2
D3              R270   (1144.32, 1769.04)   band 1, from the east column's top
D1              R270   (1144.32, 1073.52)   band 1, 10 um under D3
S               R270   (1144.32, 378.00)    band 1, at the east column's foot
R0              R90    (100.32, 400.68)     R1, across the 60.48 um reorder channel
R1              R270   (279.36, 400.68)     R0; the channel opens north to band 1
==============  =====  ===================  ==========================================

Band 1 is 678.8 um wide between the columns' halos and runs from the north
edge down to the keep-out's edge, with the register strip (80 um) and the
reorder memories in the pocket under D0 and the FIFO's pocket under S east of
the keep-out. The free area, the core less the keep-out with the row beside it and the
memories with their halos, is 1,767,104 um2, 0.8% more than tcm_sova's.

What closure changed
~~~~~~~~~~~~~~~~~~~~

Closure changed the floorplan, not sizing or the tree: the reorder memories
moved from facing each other under S to turned under D0, which took the
global-route overflow from 566 to 53 tracks, and the turned memories have
their own connection to the grid (run record ``21_release_1_5``). The
present layout meets every target with the routed ECO making no edit: setup
+0.543 ns and hold +0.036 ns at sign-off, 823,304 um2, 46.6% of the free
area (run record ``24_reset_wrapper``).

Derivative tcm_sova_d
---------------------

The product chip's cost-down stepping keeps the decoder in the same place,
with the same shape and neighbours, and gives it 10.4% less area. The level
``tcm_sova_d`` is tcm_sova's RTL (A0), bench, cases, memory models, clocks,
``UPDATE_DEPTH`` of 24 and spare plan on that outline. The cells and memories
do not shrink, so the free area does, and the utilization is what the outline
leaves.

================  ==============================  ===================================
item              tcm_sova                        tcm_sova_d
================  ==============================  ===================================
outline           2479.68 x 1549.80 um            2346.72 x 1466.64 um (4889 sites by
                                                  388 rows), 3,441,793 um2
core              2439.36 x 1504.44 um            2306.40 x 1421.28 um
keep-out          north-east, 30% x 25% of the    north-east, 743.90 x 387.45 um,
                  outline, 744.00 x 389.34 um     snapped outwards to 744.00 x
                  snapped                         389.34 um at (1602.72, 1077.30)
free area         1,752,406 um2                   1,360,575 um2
utilization       46% +- 1 point                  at most 61%
================  ==============================  ===================================

Targets of its own
~~~~~~~~~~~~~~~~~~

The chip gives the derivative a smaller outline for the same cells, so two
of tcm_sova's targets are replaced for it:

* The standard cells, spares counted, take at most 61% of the free area. This
  is a ceiling, not a band, because the outline is given: the cells may not
  grow by more than a point over the estimate below, and trimming halos,
  which adds free area, is allowed.
* The keep-out is the process monitor's size, 743.90 x 387.45 um in the
  north-east corner, and not 30% by 25% of the outline, which here would be
  704.16 x 366.66 um and leave part of the monitor uncovered. The settings
  give it in microns.

Every other target is tcm_sova's. The floorplan check holds both, on the
placed design in CI (where the ceiling is scaled by the placed cells' share
of the routed area, 97.6%, to 59.5%) and on the routed one in
``make signoff-d``.

Free area and utilization
~~~~~~~~~~~~~~~~~~~~~~~~~

From the settings, before the first layout:

=========================================  ============
part of the core                           um2
=========================================  ============
core, 2306.40 x 1421.28 um                 3,278,040
keep-out with the row beside it            268,139
five 2-port memories with their halos      1,456,890
two 1-port memories with their halos       192,594
free area                                  1,360,417
=========================================  ============

The floorplan reports 1,360,575 um2, since R1's top halo and the keep-out's
row overlap by 158 um2. tcm_sova's routed cell area with its spares was
814,386 um2 at release 1.4, 59.9% of this free area, which leaves 15,600 um2
under the ceiling (829,950 um2).

A0's rows fit the smaller core as they are. The band between the rows of
memories is 590.4 um inside the halos (673.5 um in tcm_sova), the strip
between D3's halo and the keep-out 181.0 um (313.9 um) and the strip east of
S's halo 139.2 um (272.2 um). The plan of release 1.6 put the cells' density
about 29% higher everywhere and the tightest global-route area at 115 to 120%
of its capacity.

Placement density
~~~~~~~~~~~~~~~~~

The placer pads each cell by a site on either side. At the first placement
of the derivative the padded cells took 878,834 um2 of 1,353,336 um2 of
placeable area, a uniform density of 0.65, and 0.70 once the timing-driven
repair had added its cells (951,860 um2). tcm_sova's setting of 0.62 is below
both. Given 0.62, the placer warned (GPL-0302) and raised the target to 0.65
itself, so the derivative's settings give their own density of 0.72, above
the 0.70 that the cells need, and tcm_sova's setting stays as it is.

Floorplan
~~~~~~~~~

Two floorplans were laid out to placement and global route (run record
``22_release_1_6`` has the comparison):

* Candidate A (kept) is A0's floorplan in the smaller core: D0, D1 and S in
  the south row (MX, pins up) with the AXI gap between D1 and S, D2 and D3 in
  the north row (R0, pins down), and R1 and R0 under the keep-out at the east
  edge with the reorder channel between them. Its first global route was 4
  tracks over the adjusted capacity, 8 after the repair, with no edge short of
  real tracks. The tightest area, in the ACS array near the band's centre, is
  at 93% of what the detailed router can fill, as in tcm_sova.
* Candidate B takes 10 um off the 30 um halos on the memories' pin sides,
  which adds 47,204 um2 of free area (3 x 705.49 + 2 x 695.49 um of the 2-port
  memories' edges and 2 x 606.48 um of the 1-port ones, 10 um each) and takes
  the utilization to 57.7%. Its first global route was 78 tracks over, 68 of
  them along the die's east edge beside R0, where the wider reorder channel
  drew the FIFO's nets round R0's east end, and its tightest area, in the
  strip between D3 and the keep-out, at 96%.

A was kept: it is the cleaner route, its timing after the repair on global
routes is better (+0.173 against +0.137 ns by the estimate), and its cells
are the same size (812,044 against 812,445 um2), at 59.7% of its free area,
under the ceiling.

Wiring against tcm_sova
~~~~~~~~~~~~~~~~~~~~~~~

================================  ==============  ==============
first global route                tcm_sova        tcm_sova_d
================================  ==============  ==============
capacity, Metal2 to Metal5        1,753,323       1,472,574
wire, um                          4,795,512       4,427,766
usage of the capacity             29.2%           31.4%
overflow after the repair         21              8
tightest area                     93%             93%
================================  ==============  ==============

The capacity fell by 16%, but the wire fell by 7.7%, since every distance in
the smaller core is shorter, and the placer spread the band's cells evenly.
The plan's 115 to 120% assumed the same wiring in the smaller band, and did
not happen.

Budgets
~~~~~~~

Budgets are tcm_sova's at 10 ns. The shorter distances help the ACS loop and
the trace's read address select (D0's data pins to D3's address pins about
1.67 mm instead of 1.75 mm). At placement, before the tree, the ACS loop had
+0.602 ns, the read address select +1.183 ns and the memory reads +0.643 ns.
Setup near tcm_sova's +0.6 ns, IR drop near 0.04% and power within a
milliwatt or two of tcm_sova's are expected. No power limit applies, and the
power table is reported.

What closure changed
~~~~~~~~~~~~~~~~~~~~

Nothing after the floorplan: candidate A met every target at its first route
(run record ``22_release_1_6``), and no padding, layer change or sizing was
needed. The present layout meets every target with the routed ECO stage
making no edit (run record ``24_reset_wrapper``): sign-off's setup
+0.672 ns and hold +0.043 ns, shift +1.965 and +0.043 ns, IR drop 0.052%,
and 812,623 um2 of cells, 59.7% of the free area. The derivative's own settings
hold only its outline, its keep-out in microns, its utilization target and
ceiling, and its placement density.
