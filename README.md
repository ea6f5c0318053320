# tcm_sova

`tcm_sova` is a soft-output Viterbi decoder for a 64-state four-dimensional
8PSK trellis code, built for IHP SG13G2 at a 100 MHz core clock. It takes one
soft 8PSK symbol per cycle and delivers one 48-bit word of eight 6-bit LLRs
per trellis step of four symbols, 200 Mb/s of information bits. A trace unit
follows the survivor path and the partner path of every step over the update
window and computes each step's LLR word. Registers sit behind AXI4-Lite and
the LLR words leave through an asynchronous FIFO on the outer stage's clock.
The same RTL also builds a synthesized sky130hd reference netlist, which
gives the same LLR stream bit for bit, a derivative, `tcm_sova_b`, whose
decision memories let the trace follow every partner path, a 110 MHz
speed grade, `tcm_sova_110`, at 220 Mb/s, `tcm_sova_c`, tcm_sova laid out
again for a second chip's portrait slot, and `tcm_sova_d`, tcm_sova laid out
again on the product chip's smaller cost-down slot (below).

![routed layout](doc/layout.png)

The routed block: four decision memories in the north and south rows, the
subset memory south-east, the two reorder memories under the keep-out in the
north-east corner, and the logic band between them.

## Release

Release 1.5 (2026-12-25, commit bb06e4c) is the last complete release, with
five levels signed off: tcm_sova (revision A0), its metal-only revision A1
(`tcm_sova_a1`), the derivative tcm_sova_b, the 110 MHz speed grade
`tcm_sova_110` and the derivative `tcm_sova_c` (run record
`runs/21_release_1_5.rst`). Release 1.6, which adds the derivative
`tcm_sova_d` (below) and proves the last mutant survivors equivalent, was
left part-way at commit a2505e4 (run record `runs/22_release_1_6.rst`).

None of the present layouts has been released. All six levels were laid out
from the inputs of commit 4477abf and signed off in the working checkout, not
from a clean checkout (run record `runs/24_reset_wrapper.rst`), and the
digests in `eco/` are theirs, not release 1.5's. The routed edits that the
layouts of commit 749f4c0 needed, a second route of one net on tcm_sova_b
and an enlarged inverter on tcm_sova_c, are kept in `eco/retired/`, outside
the build: they run at commit 749f4c0, where they stand in `flow/designs/`.
The present layouts need neither.

Earlier releases, with their notes in `doc/releases.rst`:

- 1.5 (2026-12-25, bb06e4c): the derivative tcm_sova_c on a second chip's
  portrait slot; `runs/21_release_1_5.rst`.
- 1.4 (2026-12-25, ad4b02d): the 110 MHz speed grade tcm_sova_110;
  `runs/20_release_1_4.rst`.
- 1.3 (2026-12-25, 8556338): spare cells and revision A1;
  `runs/19_release_1_3.rst`.
- 1.2 (2026-12-24, bfcb26d): power recovery; `runs/18_release_1_2.rst`.
- 1.1 (2026-12-24, 88dea5a): the derivative tcm_sova_b;
  `runs/17_release_1_1.rst`.
- 1.0.1 (2026-12-24, c585464): the views' timing; `runs/14_release_1_0_1.rst`.
- 1.0 (2026-12-24, 1f258c2): the first release; `runs/13_release_1_0.rst`.

## Targets and results

Figures come from the whole sign-off runs of the present layouts (run record
`runs/24_reset_wrapper.rst`), in the working checkout on the inputs of
commit 4477abf, both SIGNOFF PASS, and the project's own checks on the same
layouts.

| target | specification | tcm_sova (A0) | revision A1 |
|---|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.590 ns | +0.590 ns |
| hold, fast corner | slack >= 0 | +0.081 ns | +0.081 ns |
| scan shift | 25 MHz, slack >= 0 | +1.262 ns setup (slow), +0.081 ns hold (fast) | +1.262 ns setup (slow), +0.081 ns hold (fast) |
| throughput | >= 200 Mb/s | 200.0 Mb/s | 200.0 Mb/s |
| latency, symbol in to LLR out | <= 1,600 cycles | 661 cycles | 661 cycles |
| static IR drop per rail | <= 3% | 0.037% (VSS) | 0.037% (VSS) |
| layout | rebuilt by make to the signed-off layout | whole-DEF and base-layer digests recorded and matched | whole-DEF digest recorded and matched; A0's base layers |
| utilization of the free area | 46% +- 1 point, outline fixed at RTL freeze | 46.6% with the spares (817,487 of 1,752,406 um2) | the same cells |
| outline | 1.6:1, keep-out 30% x 25% north-east | 2479.68 x 1549.80 um, keep-out clear | frozen |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 only | the same |
| DRC (IHP, no waiver) | 0 | 0 (862 rules, with the extra rules) | 0 (with the extra rules) |
| LVS | clean | clean (SRAMs as black boxes) | clean |
| reference match | bit for bit | 2,112 of 2,112 words | 2,112 of 2,112 words (A1's routed netlist) |
| synchronizers | behind wrappers | every flop fed or cleared straight from a reset port or the other clock domain inside one, on the netlist and the sky130 reference (16 inputs each) | the same, on A1's netlist |
| port activity | equal to release 1.1 but for a stream that a register reset ends (A0); only STATUS[3] and 0x20 differ from A0 (A1) | equal on all 12 runs, but for 3 words of a stream that a register reset ended at DELTA_SCALE 0 (allowed) | 127,185 differences, all allowed (127,172 STATUS bit 3 after a logged drop, 13 at 0x20) |
| metal-only change | no cell added, removed, moved or resized | | 0 added, removed, moved or resized; base layers, clock tree, ports, pins and outline unchanged; 50 spares taken, 100 nets routed again |
| instances | about 32,000 (estimate) | 45,435 synthesized, 55,377 placed and routed | 45,537 synthesized (the patched RTL); the same 55,377 |
| power, typical, workload | at most 75.0 mW with the memories' accesses counted | 73.5 mW, an estimate (`make power-table`); 64.3 mW at sign-off | 73.5 mW with the accesses counted; 64.3 mW at sign-off |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 by the locked bench; 27 of 30, 19 of 20 with the test-mode and reset benches | 26 of 30, 18 of 20 by A1's bench; 27 of 30, 19 of 20 with the test-mode and reset benches |
| timing views | bound the block | 16 port arcs at 3 corners, optimism at most 0.00 ps | 16 port arcs at 3 corners, optimism at most 0.01 ps |

## Status

All six levels are laid out from the present RTL and signed off in the
working checkout, each with a whole sign-off run ending in SIGNOFF PASS
(with `--record`, whose figures are in `runs/signoff.csv`) and the project's
own checks on the same layout (run record `runs/24_reset_wrapper.rst`):
tcm_sova, revision A1, tcm_sova_b, the grade, tcm_sova_c and tcm_sova_d.
A1's run includes its frozen check against A0's layout (no cell added,
removed, moved or resized; base layers, clock tree, ports, pins and outline
unchanged). The own checks are the whole-layout and base-layer digests with
their self-tests, the spare cells with the check's self-test, scan shift
through all eight chains with every memory idle, reset-from-X simulation,
the floorplan check, the clock report, the path groups, the views with their
self-test, the power table with its self-test, the port comparison with
release 1.1 (A0 and tcm_sova_b) and between A0 and A1 with their
self-tests, A1's new paths, the synchronizer check on every level's
synthesized netlist and on the sky130 reference (every flop fed or cleared
straight from a reset port or from the other clock domain lies inside a
synchronizer wrapper; `make check-synchronizers`, with its self-test), and
the reference match of A0, A1, the grade, tcm_sova_c and tcm_sova_d, in
which the sky130 reference netlist and each routed IHP netlist give the same
2,112 LLR words as the model.

Every level's sign-off runs the reset bench (`tests/reset_tb.sv`) beside the
test-mode bench: a CONTROL write at the edges after a core reset, DELTA_SCALE
across a register reset, power-up from random state, and register reads at
the edges around the core's entry into reset.

### Power

The 110 MHz grade draws 82.0 mW on the workload with the memories' accesses
counted and 71.7 mW at sign-off, about its clock ratio over tcm_sova's
(`make DESIGN=tcm_sova_110 power-table`, workload at 9.09 ns). No power limit
applies to the grade. The figures below are tcm_sova's at 100 MHz.

tcm_sova draws 73.5 mW on the workload with the memories' accesses counted
(`make power-table`, typical corner) and 64.3 mW at sign-off. The memories'
read enables and the recovery of slack above 0.3 ns into smaller cells keep
it there (run record 18). tcm_sova_b draws 56.0 mW at sign-off and 72.9 mW
with its accesses counted.

The sign-off's figure weights each memory's clock energy by the product of
its enable pins' probabilities, as if they were independent, while the
enable and the write or read enable are one signal. It therefore understates
the two-port memories by the enable rate; the two totals of tcm_sova's
layout differ by 9.2 mW. `make power-table` counts every access at the clock
edges, so its totals are the ones the power target was measured with. Both
are estimates at the typical corner. At release 1.2 the timer appeared to
count the registers' clock pins about 3 mW high, by an edge count from the
Liberty (`make power-detail`, run record 18), in both figures; that count
was not repeated on the present layouts.

### Open, and listed

- The model's comparison with the reference rule, in which every partner
  path is followed with no read budget, differs on `lowsnr` (94 of 400
  words) and `noise` (78 of 300), where a pass would need up to 321 group
  reads and the decision memories give 256 in a block. The budget of 224
  reads cuts paths there and counts them in CHAIN_CUTS. The workload and
  every case at 12.5 dB match word for word. This stands in
  `signoff/pending` as tcm_sova's own row. tcm_sova_b follows every path
  and matches the reference rule on every case.
- Every mutant survivor is caught or proven. The sign-off's draw numbers
  tcm_sova's survivors 6, 7, 14 and 104, and `make survivor-proofs` proves
  them equivalent, with the derivative's 6, 19, 93 and 111. The test-mode and
  reset benches do not count at a release. The proofs hold `test_en` at 0:
  in test mode mutant 104 changes the branch-metric unit's pair tables,
  which no bench observes. The proofs of 93 and 111 rest on the memories
  ignoring their read address while the read is off, as the memory model
  does.
- The reset bench's power-up runs release the resets for the first four
  `clk` cycles before asserting them. The simulator starts from random
  two-state values, and a reset net that starts low and stays low gives an
  asynchronous clear no edge, so counters kept random values in 52 of 400
  seeds with the resets low from time zero. The hardware and a four-state
  simulation clear by level; the runs as they stand do not cover a start
  with the resets low from time zero.
- The port comparison with release 1.1 allows words of a stream that a
  register reset ends to differ (at most 32 in a window from the reset until
  the LLR side has been idle for 2,000 lines), since the present RTL keeps
  such a stream's DELTA_SCALE for its last steps, where release 1.1 changed
  it. Three words differ in tcm_sova's `reset_min` run and six in
  tcm_sova_b's; every other line of the twelve runs is equal.
- The sign-off power figure understates the memories (above).
- Revision A1 takes the write handshakes from the `s_axi_awready` and
  `s_axi_wready` nets ahead of their port buffers, and the added load moves
  the views' worst AXI clock-to-output arc (`s_axi_awready`) from 1.805 ns
  to 2.400 ns at the slow corner, inside the 11 ns output budget; its worst
  AXI setup arc goes from 3.299 to 4.203 ns through the new read decode,
  inside the 11 ns input budget. Taking the handshakes from the clock gates'
  enables would have left the outputs alone; that is for a later revision.
- Synthesis at the highest mapping effort and repair on global routes
  stopping short of the routed extraction keep the grade within its area
  (plan, Speed grade tcm_sova_110). tcm_sova and tcm_sova_b are within
  theirs with the flow's own settings, and the two are not applied to them.
- The grade's, tcm_sova_c's and tcm_sova_d's views name the block
  `tcm_sova`, like tcm_sova's, so each chip must take them from its level's
  build folder. None of them runs a port comparison with release 1.1 (their
  RTL and bench are A0's, which runs it), and none has density figures of
  its own. All three have A0's mutant survivors, which the same proofs cover.
- tcm_sova_d's spare groups follow A0's plan (a group within 150 um of every
  cell), which gives 63 groups on its smaller core against 77 on tcm_sova's;
  the control units' clusters are the same.
- The crossing count of a floorplan in rows (`make crossing-count`) counts
  the nets between the units as synthesized; the placer moved parts of band
  1's logic into band 2, so the demand at global route was about twice the
  count (an estimate from the overflow, run record 21). It stands as a
  lower bound.
- The whole `make signoff` run ran the DRC deck with its extra rules; the
  release run leaves them out above 10,000 cells. The density rules ran once
  for the chip's fill, which the block alone does not meet (integration
  notes).
- The timing views' output arcs are moved as whole tables, so at loads well
  above the 20 fF port budget their load-dependent part carries no derate
  (integration notes, an estimate of about 60 ps at 0.3 pF).
- No sky130 reference of tcm_sova_b is built.

The RTL was frozen at commit 7224d17. The trace change after it was made for
review findings S1 and S2, with the review as the reason in each commit, the
read enables of release 1.2 for power, with the power table as the reason,
the reset mend, with each defect and its failing test as the reason (run
record 23), and the core reset synchronizer's wrapper, with the
requirements' rule and the synchronizer check as the reason (run record
24). Revision A1's RTL change stands only as a patch in `eco/`; the RTL in
`rtl/` is A0's.

## Derivative tcm_sova_b

`tcm_sova_b` is built from the same units with `DMEM_BANKS` = 2: each
decision memory is two 512x32 macros split by a[2], the trace reads one group
from each bank a cycle and gives every node two cycles, so no partner path is
ever cut and its words equal the reference rule on every case, `lowsnr` and
`noise` among them. Ports, clocks, registers (ID 0x534F5642, CHAIN_CUTS
always 0) and every target are tcm_sova's. It has eleven macros, stacked as
face-to-face bank pairs in tcm_sova's rows. No sky130 reference of it is
built. `make signoff-b` builds it to GDS, the whole sign-off and the
project's own checks in `build/tcm_sova_b/`.

![routed layout of tcm_sova_b](doc/layout_b.png)

It carries the same spare cells as tcm_sova (93 groups and the five
clusters) and no fix. Figures from its whole sign-off run on its present
layout (SIGNOFF PASS, 29 checks; run record `runs/24_reset_wrapper.rst`), and
the project's own checks on the same layout:

| target | specification | measured |
|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.134 ns |
| hold, fast corner | slack >= 0 | +0.076 ns |
| scan shift | 25 MHz, slack >= 0 | +1.407 ns setup, +0.076 ns hold |
| throughput | >= 200 Mb/s | 200.0 Mb/s |
| latency | <= 1,600 cycles | 669 cycles |
| static IR drop per rail | <= 3% | 0.254% (VDD) |
| utilization of the free area | 46% +- 1 point, outline fixed at RTL freeze | 45.8% with the spares (842,977 of 1,839,686 um2) |
| outline | 4,167,000 to 4,169,000 um2 (locked) | 2582.40 x 1614.06 um, 4,168,149 um2 |
| partner paths cut | none | 0 on every case; reads a pass wants up to 321, bound 384 |
| DRC, LVS | 0, clean | 0 markers (862 rules, with the extra rules), clean |
| port activity against release 1.1 | equal but for a stream that a register reset ends | equal on all 12 bench runs, but for 6 words of a stream that a register reset ended (allowed) |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 by the locked bench; survivors 6, 19, 93 and 111 proven equivalent |
| cells | at most 92,000 (twice the estimate) | 45,586 synthesized, 56,915 placed and routed |
| power, typical, workload | none | 56.0 mW (sign-off); 72.9 mW with the memories' accesses counted, an estimate |

## Speed grade tcm_sova_110

`tcm_sova_110` is tcm_sova's RTL, bench and cases at a 110 MHz core clock
(9.09 ns, `axi_clk` 18.18 ns), 220 Mb/s, on tcm_sova's outline, pin edges,
macro slots and spare plan. Its synthesis maps at the highest effort and its
repair on global routes stops 0.4 ns short of the routed extraction, which
keeps it within its area (plan, Speed grade tcm_sova_110). `make signoff-110`
builds it to GDS, the whole sign-off and the project's own checks in
`build/tcm_sova_110/`.

![routed layout of tcm_sova_110](doc/layout_110.png)

Figures from its whole sign-off run on its present layout (SIGNOFF PASS, 29
checks; run record `runs/24_reset_wrapper.rst`), and the project's own checks
on the same layout:

| target | specification | measured |
|---|---|---|
| core clock, slow corner with OCV | 110 MHz (9.09 ns), setup slack >= 0 | +0.177 ns |
| hold, fast corner | slack >= 0 | +0.052 ns |
| scan shift | 25 MHz, slack >= 0 | +1.019 ns setup, +0.052 ns hold |
| throughput | >= 220 Mb/s | 220.0 Mb/s |
| latency | <= 1,600 cycles | 662 cycles |
| static IR drop per rail | <= 3% | 0.046% (VDD) |
| utilization of the free area | 46% +- 1 point, at most 47.0%, spares counted | 46.8% (820,040 um2) |
| outline | tcm_sova's, 3,842,000 to 3,844,000 um2 (locked) | 2479.68 x 1549.80 um |
| DRC, LVS | 0, clean | 0 markers (862 rules, with the extra rules), clean |
| reference match | bit for bit | 2,112 of 2,112 words (the grade's routed netlist) |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 by the locked bench; 27 of 30, 19 of 20 with the test-mode and reset benches |
| cells | at most 64,000 | 44,825 synthesized, 55,636 placed and routed |
| timing views | bound the block at the grade's clocks | 16 port arcs at 3 corners, optimism at most 0.00 ps |
| power, typical, workload | none | 71.7 mW (sign-off); 82.0 mW with the memories' accesses counted, an estimate |

By the flow's extraction the worst setup path is in the ACS array, from a
branch-metric register to a path metric (+0.104 ns), and the two-port
decision memory's read into the trace's capture register, which the budget
foretold as the tightest, follows at +0.347 ns. The views are named `tcm_sova`
and must be taken from the grade's build, since its clock tree is deeper
than tcm_sova's (integration notes).

## Derivative tcm_sova_c

`tcm_sova_c` is tcm_sova's RTL (A0), clocks, bench, cases and targets on the
second chip's portrait slot: 1549.92 x 2479.68 um, with the chip's process
monitor in the south-west corner and the symbols north, the LLR stream east
and AXI4-Lite west. Its memories stand in two columns, turned a quarter with
their pins facing the logic between them, which Metal5 crosses east to west;
a floorplan in rows left every net between its two logic bands one channel
and overflowed at global route (plan, Derivative tcm_sova_c; run record 21).
`make signoff-c` builds it to GDS, the whole sign-off and the project's own
checks in `build/tcm_sova_c/`. Its views are named `tcm_sova` and must be
taken from this build.

![routed layout of tcm_sova_c](doc/layout_c.png)

Figures from its whole sign-off run on its present layout (SIGNOFF PASS, 29
checks; run record `runs/24_reset_wrapper.rst`), and the project's own checks
on the same layout:

| target | specification | measured |
|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.543 ns |
| hold, fast corner | slack >= 0 | +0.036 ns |
| scan shift | 25 MHz, slack >= 0 | +2.686 ns setup, +0.036 ns hold |
| throughput | >= 200 Mb/s | 200.0 Mb/s |
| latency | <= 1,600 cycles | 661 cycles |
| static IR drop per rail | <= 3% | 0.049% (VSS) |
| utilization of its own free area | 46% +- 1 point, spares counted | 46.6% (823,304 of 1,767,104 um2) |
| outline | 3,842,000 to 3,844,000 um2 (locked), 1549.92 x 2479.68 um | 3,843,306 um2 |
| keep-out | south-west, 744.00 x 389.34 um, clear | no cell, macro, wire or strap in it; blocked on placement and every routing layer; no obstruction of the abstract in it |
| pin edges | symbols, `clk`, `rst_n`, scan, `test_mode` north; LLR east; AXI west, north of the keep-out | north 33 pins (x 440.6 to 1108.8 um), east 52 (y 294.0 to 354.5 um), west 100 (y 400.7 to 1054.2 um) |
| layers | signals Metal1 to Metal5; supply Metal5 and TopMetal1 | as specified; TopMetal2 unused |
| DRC, LVS | 0, clean | 0 markers (862 rules, with the extra rules), clean |
| spare plan | A0's | `make check-spares` passed, with its self-test |
| scan shift simulation | every chain, every memory idle | 8 chains |
| reset from X | control outputs known | passed |
| floorplan check, clock report, path groups | run | passed; clk insertion 1.743 to 2.265 ns slow; every group positive |
| reference match | bit for bit, 2,112 words | 2,112 of 2,112 words (its routed netlist) |
| coverage, mutants | under its configuration | 100% lines, 99.2% branches by the locked bench; mutants 26 of 30, 18 of 20 by the locked bench; 27 of 30, 19 of 20 with the test-mode and reset benches |
| cells | at most 64,000 | 45,435 synthesized, 55,736 placed and routed |
| timing views | bound the block | 16 port arcs at 3 corners, optimism at most 0.00 ps |
| power, typical, workload | none | 64.7 mW (sign-off); 73.9 mW with the memories' accesses counted, an estimate |

## Derivative tcm_sova_d

`tcm_sova_d` is tcm_sova's RTL (A0), clocks, bench, cases, spare plan and
floorplan on the product chip's cost-down slot: 2346.72 x 1466.64 um, 10.4%
less area than tcm_sova's, with the process monitor's keep-out in the same
north-east corner at the monitor's size and the pins on tcm_sova's edges. The
same cells in the smaller free area take about 60% of it, so the specification
gives the derivative two targets of its own: at most 61% of its free area,
spares counted, and the keep-out at the monitor's size instead of 30% by 25%
of the outline (plan, Derivative tcm_sova_d). Its own settings set the
placement density to 0.72. tcm_sova's floorplan routed with 8 tracks of
global-route overflow after the repair (51 in its present layout, which
detailed routing cleared) and was kept; trimming the memories'
pin-side halos added free area but overflowed by 78 tracks along the east
edge (run record 22). `make signoff-d` builds it to GDS, the whole sign-off
and the project's own checks in `build/tcm_sova_d/`. Its views are named
`tcm_sova` and must be taken from this build.

![routed layout of tcm_sova_d](doc/layout_d.png)

Figures from its whole sign-off run on its present layout (SIGNOFF PASS, 29
checks; run record `runs/24_reset_wrapper.rst`), and the project's own checks
on the same layout:

| target | specification | measured |
|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.672 ns |
| hold, fast corner | slack >= 0 | +0.043 ns |
| scan shift | 25 MHz, slack >= 0 | +1.965 ns setup, +0.043 ns hold |
| throughput | >= 200 Mb/s | 200.0 Mb/s |
| latency | <= 1,600 cycles | 661 cycles |
| static IR drop per rail | <= 3% | 0.052% (VSS) |
| utilization of its own free area | at most 61%, spares counted | 59.7% (812,623 of 1,360,575 um2) |
| outline | 3,441,500 to 3,442,100 um2 (locked), 2346.72 x 1466.64 um | 3,441,793 um2 |
| keep-out | north-east, the monitor's 743.90 x 387.45 um (744.00 x 389.34 um snapped), clear | no cell, macro, wire or strap in it; blocked on placement and every routing layer; no obstruction of the abstract in it |
| pin edges | symbols, `clk`, `rst_n`, scan, `test_mode` west; LLR east; AXI south | west 33 pins (y 443.5 to 1022.3 um), east 52 (y 400.7 to 567.8 um), south 100 (x 1417.0 to 1486.1 um) |
| layers | signals Metal1 to Metal5; supply Metal5 and TopMetal1 | as specified; TopMetal2 unused |
| DRC, LVS | 0, clean | 0 markers (862 rules, with the extra rules), clean |
| spare plan | A0's | `make check-spares` passed, with its self-test; the plan's lattice gives 63 groups on the smaller core (77 on tcm_sova's), every cell within 137.7 um of one |
| scan shift simulation | every chain, every memory idle | 8 chains |
| reset from X | control outputs known | passed |
| floorplan check, clock report, path groups | run | passed, with the floorplan check's self-test; clk insertion 1.618 to 2.028 ns slow; every group positive |
| reference match | bit for bit, 2,112 words | 2,112 of 2,112 words (its routed netlist) |
| coverage, mutants | under its configuration | 100% lines, 99.2% branches by the locked bench; mutants 26 of 30, 18 of 20 by the locked bench; 27 of 30, 19 of 20 with the test-mode and reset benches |
| cells | at most 64,000 | 45,435 synthesized, 54,588 placed and routed |
| timing views | bound the block | 16 port arcs at 3 corners, optimism at most 0.00 ps |
| power, typical, workload | none | 63.7 mW (sign-off); 72.9 mW with the memories' accesses counted, an estimate |

## Documents

- `doc/plan.rst`: the specification, with the decoding rules, clocking,
  memories, floorplan and power, and the derivation of the main sizes.
- `doc/interface.rst`: ports, registers, resets and the outcome of requests
  that meet.
- `doc/integration.rst`: what the chip must provide around the block, the
  hand-off views and what the chip's fill must do.
- `doc/port_note.rst`: what changed from the sky130 build and how the two
  builds were compared.
- `doc/design_review.rst`: the review findings and the tests that cover them.
- `doc/releases.rst`: what each release carried and changed.
- `eco/`: revision A1's RTL and bench changes as patches, its design file,
  and the digests of every level's current layout: base layers (tcm_sova,
  tcm_sova_b, tcm_sova_c, tcm_sova_d) and whole routed layouts (all six).
  `eco/retired/` keeps routed edits that earlier layouts needed, outside the
  build, with the commit at which they run named in their header.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.

## Building and testing

The tools used are named with their versions in `tools/README.rst`, which
also says which tool runs each step. The project also needs the `signoff`
command, which is the project's sign-off, and the IHP SG13G2 and sky130 kits
in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the landing check, in lanes side by side within 15 threads: model tests, the bench, coverage and mutants through sign-off on both builds, the bench alone on revision A1 (its patches applied) and on the 110 MHz grade, the flow through placement and scan stitching with its checks on tcm_sova, tcm_sova_c and tcm_sova_d, equivalence of that netlist with the RTL, and the early sign-off run on each level |
| `make layout` | synthesis to the routed, filled GDS with the spare cells, and the layout picture |
| `make signoff` | everything to GDS, the base-layer and layout digest checks, the whole sign-off run and the project's own checks on the routed layout (spares, scan shift, reset from X, floorplan, clock report, path groups, views, power table, port comparison, reference match), then the same for revision A1 (`make DESIGN=tcm_sova_a1 signoff`) |
| `make signoff-b` | the same for the derivative tcm_sova_b (also `make DESIGN=tcm_sova_b TARGET`), with its digests |
| `make signoff-110` | the same for the 110 MHz grade in `build/tcm_sova_110/` (also `make DESIGN=tcm_sova_110 TARGET`), with its layout digest |
| `make signoff-c` | the same for the derivative tcm_sova_c in `build/tcm_sova_c/` (also `make DESIGN=tcm_sova_c TARGET`), with its digests |
| `make signoff-d` | the same for the derivative tcm_sova_d in `build/tcm_sova_d/` (also `make DESIGN=tcm_sova_d TARGET`) |
| `make crossing-count` | the nets that must cross between two logic bands of a floorplan in rows, from the netlist with the units' borders, against the channel's tracks |
| `make density-picture`, `make congestion-picture` | the placed cells' density map and the global router's congestion map, to compare floorplans |
| `make layout-digest-check` | a rebuilt layout's whole final DEF against its recorded digest (`layout-digest-record`, `layout-digest-selftest`) |
| `make path-groups-placed` | the worst paths, total negative slack and failing endpoints by group on the placed database, before the tree |
| `make DESIGN=tcm_sova_a1 layout` | revision A1: its RTL and benches patched from `eco/` into `build/a1/`, tcm_sova's layout checked against the recorded digest, the change list on its routed database, extraction, final checks and GDS |
| `make DESIGN=tcm_sova_a1 eco-paths` | every net of A1's change list with its worst setup and hold slack, in both modes |
| `make check-spares` | the spare cells of a routed layout against the plan: reach from every cell, mix, tie fan-out, connections (`check-spares-selftest` damages a copy) |
| `make base-digest-check` | a rebuilt layout's base layers against its recorded digest; A1 is checked against A0's (`base-digest-record`, `base-digest-selftest`) |
| `make port-compare-a1` | every locked bench run on revision A0's and A1's RTL, with differences allowed only in STATUS bit 3 after a symbol drop and in 0x20 bit 0 (`port-compare-a1-selftest`) |
| `make views` | the hand-off views with their read-back checks: GDS, abstract LEF, Liberty per corner, netlists, SPEF and SDC by mode |
| `make views-selftest` | damaged copies of the views, each of which the checks must reject |
| `make views-density` | the kit's density rules on the hand-off GDS, for the chip's fill |
| `make reference` | the sky130hd reference netlist |
| `make refmatch` | gate-level runs of both builds on the sustained workload, compared word by word |
| `make clock-report` | clock skew and insertion delay of each clock at both corners |
| `make path-groups` | the worst paths by group at both corners |
| `make power-table` | power by group of the routed layout at the typical corner, with the memories' accesses counted (`power-table-selftest` damages its inputs) |
| `make power-detail` | the power table taken down to clock gates and their kept loads, the ACS array's parts and the clock network's, with tree levels and insertion delay |
| `make port-compare` | every bench run on release 1.1's RTL and on the current RTL, compared at every port and clock edge, with the words of a stream that a register reset ends allowed to differ (`port-compare-selftest` delays a read response and changes logs) |
| `make check-synchronizers` | every flop fed or cleared straight from a reset port or from the other clock domain lies inside a synchronizer wrapper, on the level's synthesized netlist (`check-synchronizers-selftest` damages copies; `check-synchronizers-reference` runs it on the sky130 reference) |
| `make survivor-proofs` | equivalence proofs of mutant survivors, each with a mutation that must fail |
| `make scan-sim`, `make xreset-sim` | scan shift through every chain with the memories idle, and reset from unknown state, on a layout stage's netlist |

The test command is `make test`. `python3 model/gen_cases.py` writes the
bench's cases into `tests/cases/` from the reference model.
