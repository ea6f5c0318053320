# tcm_sova

`tcm_sova` is a soft-output Viterbi decoder for a 64-state four-dimensional
8PSK trellis code, built for IHP SG13G2 at a 100 MHz core clock. It takes one
soft 8PSK symbol per cycle and delivers one 48-bit word of eight 6-bit LLRs
per trellis step of four symbols, 200 Mb/s of information bits. A trace unit
follows the survivor path and the partner path of every step over the update
window and computes each step's LLR word. Registers sit behind AXI4-Lite and
the LLR words leave through an asynchronous FIFO on the outer stage's clock.
The same RTL also builds a synthesized sky130hd reference netlist, which
gives the same LLR stream bit for bit, and a derivative, `tcm_sova_b`, whose
decision memories let the trace follow every partner path (below).

![routed layout](doc/layout.png)

The routed block: four decision memories in the north and south rows, the
subset memory south-east, the two reorder memories under the keep-out in the
north-east corner, and the logic band between them.

## Release

Release 1.2 was made on 2026-12-24 from one clean checkout at commit
bfcb26d, placed where the locked limits are found, and carries both builds,
tcm_sova and the derivative tcm_sova_b (below): `make signoff`,
`make signoff-b`, and then `signoff run signoff/tcm_sova.toml --release` and
`signoff run signoff/tcm_sova_b.toml --release` all ended in
**SIGNOFF PASS** (30 checks each, `lock` among them), and the project's own
checks passed on the same routed layouts (run record
`runs/18_release_1_2.rst`). It is a power recovery of tcm_sova with the
function of release 1.1. Since 1.1:

- a decision memory read opens only the memories whose entries the trace
  uses where that is known at issue, and the capture register takes only the
  words read: 15,968 memory reads on the workload instead of 26,732;
- the clock tree is built for the 150 ps slew limit with a skew bound of
  0.10 ns, and spare setup slack above 0.3 ns is given back to power;
- tcm_sova's power on the workload, with the memories' accesses counted, is
  73.8 mW instead of 83.4 mW, and 64.6 mW instead of 74.2 mW at sign-off;
- `make port-compare` shows the activity at every port equal to release
  1.1's, cycle by cycle, on every bench run of both builds;
- a second bench runs the block in test mode with the memory idle check and
  writes the STATUS clear in every order;
- `make power-detail` takes the power table down to clock gates, the ACS
  array's parts and the clock network;
- the view checks run in the layout tool (`tools/README.rst`).

## Targets and results

Figures come from the `make signoff` run of release 1.2 from a clean
checkout at commit bfcb26d (run record `runs/18_release_1_2.rst`) unless
another run is named.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.536 ns setup slack | 18 |
| hold, fast corner | slack >= 0 | +0.065 ns hold slack | 18 |
| scan shift | 25 MHz, slack >= 0 | +1.617 ns setup (slow corner), +0.065 ns hold (fast corner), shift mode | 18 |
| throughput | >= 200 Mb/s | 200.0 Mb/s | 18 (bench) |
| latency, symbol in to LLR out | <= 1,600 cycles | 661 cycles | 18 (bench) |
| static IR drop per rail | <= 3% | 0.043% | 18 |
| utilization of the free area | 46%, outline fixed at RTL freeze | 46.2% routed, outline frozen | 18, floorplan check |
| outline | 1.6:1, keep-out 30% x 25% north-east | 2479.68 x 1549.80 um, keep-out clear | floorplan check |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 only (floorplan check) | 18 |
| DRC (IHP, no waiver) | 0 | 0 markers: 862 rules with the extra rules in `make signoff`, main decks only in the release run | 18 |
| LVS | clean | clean (SRAMs as black boxes) | 18 |
| reference match | bit for bit | 2,112 of 2,112 words equal (sky130 reference rebuilt from the new RTL) | 18 (`make refmatch`) |
| port activity against release 1.1 | equal | equal at every port and clock edge on all 12 bench runs | 18 (`make port-compare`) |
| instances | about 32,000 (estimate) | 45,283 synthesized, 54,088 placed and routed | 18 |
| power, typical, workload | at most 75.0 mW with the memories' accesses counted (10% below release 1.1's 83.4 mW) | 73.8 mW with the accesses counted, an estimate (`make power-table`); 64.6 mW at sign-off | 18 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 by the locked bench; 27 of 30, 19 of 20 with the test-mode bench | 18 |
| timing views | bound the block | 16 port arcs at 3 corners bound the block's derated timing, optimism at most 0.01 ps | 18 (`make views`) |

## Status

Both builds are signed off at release 1.2. All four sign-off runs of the
release passed, and the project's own checks passed on the same routed
layouts: scan shift through all eight chains with every memory idle,
reset-from-X simulation, the floorplan check (frozen outline, keep-out, pin
sides, 46.2% of the free area for tcm_sova), the clock report, the path
groups, the views with their self-test, the power table with its self-test,
the port comparison with release 1.1 with its self-test and, for tcm_sova,
the reference match, in which the sky130 reference netlist, rebuilt from the
new RTL, and the routed IHP netlist give the same 2,112 LLR words as the
model.

Since the first signed-off pass the trace follows the partner path of every
step over the whole update window, and a new stream starts at once after
the previous one ends (design review S1 and S2, run record 09). Closed with
it: the flow's timing now follows sign-off's (record 10), the mutant
survivors are named (record 12), and the views are read back and the density
for the chip recorded (record 11).

### Power

Release 1.2 took tcm_sova's power on the workload from 83.4 mW to 73.8 mW
with the memories' accesses counted (`make power-table`, typical corner), and
from 74.2 mW to 64.6 mW at sign-off. The memory reads fell from 26,732 to
15,968 (5.5 mW), the clock network from 9.6 mW to 5.7 mW, and the logic
sized beyond its timing gave back the rest (run record 18). The derivative
went from 57.8 mW to 54.5 mW at sign-off, and from 74.7 mW to 71.4 mW with its
accesses counted.

The sign-off's figure weights each memory's clock energy by the product of
its enable pins' probabilities, as if they were independent, while the
enable and the write or read enable are one signal. It therefore understates
the two-port memories by the enable rate (8.3 mW in tcm_sova at release
1.2). `make power-table` counts every access at the clock edges, so its
totals are the ones the power target was measured with. Both are estimates
at the typical corner. The timer also appears to count the registers'
clock pins about 3 mW high, by an edge count from the Liberty (`make
power-detail`), in both figures and both releases. No limit of the
specification applies to power.

### Open, and listed

- The model's comparison with the reference rule, in which every partner
  path is followed with no read budget, differs on `lowsnr` (94 of 400
  words) and `noise` (78 of 300), where a pass would need up to 321 group
  reads and the decision memories give 256 in a block. The budget of 224
  reads cuts paths there and counts them in CHAIN_CUTS. The workload and
  every case at 12.5 dB match word for word. This stands in
  `signoff/pending` as tcm_sova's own row. tcm_sova_b follows every path
  and matches the reference rule on every case.
- Mutant survivors not caught and not proven (run records 17 and 18):
  tcm_sova's 104 (`use_b` in the branch-metric unit, which appears
  equivalent under the slot rule that the bench asserts; the formal run did
  not finish), and the derivative's 93 and 111 (both appear equivalent; 111,
  numbered 110 before, held a bounded check over a whole pass on the RTL of
  release 1.1). tcm_sova's 6, 7 and 14 and the derivative's 6 and 19 are
  proven equivalent by `make survivor-proofs`. tcm_sova's 12 and 106 are
  caught by the test-mode bench, which does not count at a release.
- The sign-off power figure understates the memories (above).
- The derivative's utilization is 45.0% of the free area, at the lower edge
  of the 1-point range, since the power recovery took cell area and the
  derivative gained no logic.
- The whole `make signoff` run ran the DRC deck with its extra rules; the
  release run leaves them out above 10,000 cells. The density rules ran once
  for the chip's fill, which the block alone does not meet (integration
  notes).
- The timing views' output arcs are moved as whole tables, so at loads well
  above the 20 fF port budget their load-dependent part carries no derate
  (integration notes, an estimate of about 60 ps at 0.3 pF).
- No sky130 reference of tcm_sova_b is built.

The RTL was frozen at commit 7224d17. The trace change after it was made for
review findings S1 and S2, with the review as the reason in each commit, and
the read enables of release 1.2 for power, with the power table as the
reason.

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

Figures from the `make signoff-b` run of release 1.2 from a clean checkout
at commit bfcb26d (run record `runs/18_release_1_2.rst`):

| target | specification | measured |
|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.650 ns |
| hold, fast corner | slack >= 0 | +0.038 ns |
| throughput | >= 200 Mb/s | 200.0 Mb/s |
| latency | <= 1,600 cycles | 669 cycles |
| static IR drop per rail | <= 3% | 0.185% |
| utilization of the free area | 46%, outline fixed at RTL freeze | 45.0% |
| outline | 4,167,000 to 4,169,000 um2 (locked) | 2582.40 x 1614.06 um, 4,168,149 um2 |
| partner paths cut | none | 0 on every case; reads a pass wants up to 321, bound 384 |
| DRC, LVS | 0, clean | 0 markers (862 rules), clean |
| port activity against release 1.1 | equal | equal on all 12 bench runs |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 by the locked bench; 28 of 30 with the test-mode bench |
| cells | at most 92,000 (twice the estimate) | 45,891 synthesized |
| power, typical, workload | none | 54.5 mW (sign-off); about 71.4 mW with the memories' accesses counted, an estimate |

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
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.

## Building and testing

The tools used are named with their versions in `tools/README.rst`, which
also says which tool runs each step. The project also needs the `signoff`
command, which is the project's sign-off, and the IHP SG13G2 and sky130 kits
in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make test` | the landing check: model tests, the bench, coverage and mutants through sign-off on both builds, the flow through placement and scan stitching with its checks, equivalence of that netlist with the RTL, and the early sign-off run |
| `make layout` | synthesis to the routed, filled GDS and the layout picture |
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks on the routed layout (scan shift, reset from X, floorplan, clock report, path groups, views, power table, port comparison, reference match) |
| `make signoff-b` | the same for the derivative tcm_sova_b (also `make DESIGN=tcm_sova_b TARGET`) |
| `make views` | the hand-off views with their read-back checks: GDS, abstract LEF, Liberty per corner, netlists, SPEF and SDC by mode |
| `make views-selftest` | damaged copies of the views, each of which the checks must reject |
| `make views-density` | the kit's density rules on the hand-off GDS, for the chip's fill |
| `make reference` | the sky130hd reference netlist |
| `make refmatch` | gate-level runs of both builds on the sustained workload, compared word by word |
| `make clock-report` | clock skew and insertion delay of each clock at both corners |
| `make path-groups` | the worst paths by group at both corners |
| `make power-table` | power by group of the routed layout at the typical corner, with the memories' accesses counted (`power-table-selftest` damages its inputs) |
| `make power-detail` | the power table taken down to clock gates and their kept loads, the ACS array's parts and the clock network's, with tree levels and insertion delay |
| `make port-compare` | every bench run on release 1.1's RTL and on the current RTL, compared at every port and clock edge (`port-compare-selftest` delays a read response) |
| `make survivor-proofs` | equivalence proofs of mutant survivors, each with a mutation that must fail |
| `make scan-sim`, `make xreset-sim` | scan shift through every chain with the memories idle, and reset from unknown state, on a layout stage's netlist |

The test command is `make test`. `python3 model/gen_cases.py` writes the
bench's cases into `tests/cases/` from the reference model.
