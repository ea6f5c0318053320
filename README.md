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

Release 1.1 was made on 2026-12-24 from one clean checkout at commit
88dea5a, placed where the locked limits are found, and carries both builds,
tcm_sova and the derivative tcm_sova_b (below): `make signoff`,
`make signoff-b`, and then `signoff run signoff/tcm_sova.toml --release` and
`signoff run signoff/tcm_sova_b.toml --release` all ended in
**SIGNOFF PASS** (30 checks each, `lock` among them), and the project's own
checks passed on the same routed layouts (run record
`runs/17_release_1_1.rst`). Neither layout changed. Since 1.0.1:

- the derivative tcm_sova_b is released, with its outline in the locked
  limits;
- the bench writes every register with address and data in either order and
  with idle cycles between, and `doc/interface.rst` states the outcome;
- `make path-groups` reports the read address select of the decision
  memories as a group of its own;
- `make power-table` breaks the power of each build down by group and counts
  the memories' accesses (see Power below);
- the scan shift simulation fails on a memory port enabled in test;
- `make survivor-proofs` proves five mutant survivors equivalent.

## Targets and results

Figures come from the `make signoff` run of release 1.1 from a clean
checkout at commit 88dea5a (run record `runs/17_release_1_1.rst`) unless
another run is named. They equal those of releases 1.0 and 1.0.1, since the
layout did not change; the mutant figures moved with the RTL change that
gave the derivative its parameter.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.677 ns setup slack | 17 |
| hold, fast corner | slack >= 0 | +0.060 ns hold slack | 17 |
| scan shift | 25 MHz, slack >= 0 | +5.055 ns setup (slow corner), +0.079 ns hold (fast corner) | 17 |
| throughput | >= 200 Mb/s | 200.0 Mb/s | 17 (bench) |
| latency, symbol in to LLR out | <= 1,600 cycles | 661 cycles | 17 (bench) |
| static IR drop per rail | <= 3% | 0.060% | 17 |
| utilization of the free area | 46%, outline fixed at RTL freeze | 46.8% routed, outline frozen | 17, floorplan check |
| outline | 1.6:1, keep-out 30% x 25% north-east | 2479.68 x 1549.80 um, keep-out clear | floorplan check |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 only (floorplan check) | 17 |
| DRC (IHP, no waiver) | 0 | 0 markers: 862 rules with the extra rules in `make signoff`, main decks only in the release run | 17 |
| LVS | clean | clean (SRAMs as black boxes) | 17 |
| reference match | bit for bit | 2,112 of 2,112 words equal | 17 (`make refmatch`) |
| instances | about 32,000 (estimate) | 44,225 synthesized, 52,760 placed and routed | 17 |
| power, typical, workload | none | 74.2 mW (sign-off); about 83.4 mW with the memories' accesses counted, an estimate (`make power-table`) | 17 |
| mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 18 of 20 | 17 |
| timing views | bound the block | every arc within 0 to +3 ps of the block's derated timing | 17 (`make views`) |

## Status

Both builds are signed off at release 1.1. All four sign-off runs of the
release passed, and the project's own checks passed on the same routed
layouts: scan shift through all eight chains with every memory idle,
reset-from-X simulation, the floorplan check (frozen outline, keep-out, pin
sides, 46.8% of the free area for tcm_sova), the clock report, the path
groups, the views with their self-test, the power table and, for tcm_sova,
the reference match, in which the sky130 reference netlist and the routed
IHP netlist give the same 2,112 LLR words as the model.

Since the first signed-off pass the trace follows the partner path of every
step over the whole update window, and a new stream starts at once after
the previous one ends (design review S1 and S2, run record 09). Closed with
it: the flow's timing now follows sign-off's (record 10), the mutant
survivors are named (record 12), and the views are read back and the density
for the chip recorded (record 11).

### Power

The sign-off's power figure weights the memories' clock energy by the
product of the enable pins' probabilities, as if they were independent,
while each memory's enable and its write or read enable are one net. This
understates the two-port memories by the enable rate, 7.8 mW in tcm_sova
and 15.9 mW in the derivative, whose banks are enabled half as often.
`make power-table` counts every access at the clock edges: both builds make
the same accesses, and with them counted tcm_sova draws about 83.4 mW and
tcm_sova_b about 74.7 mW. These are estimates on the typical corner. The
derivative's 10% is real, from the lower access energy of its 512x32
macros (run record 17). No limit applies to power, and the figures in the
tables are the sign-off's.

### Open, and listed

- The model's comparison with the reference rule, in which every partner
  path is followed with no read budget, differs on `lowsnr` (94 of 400
  words) and `noise` (78 of 300), where a pass would need up to 321 group
  reads and the decision memories give 256 in a block. The budget of 224
  reads cuts paths there and counts them in CHAIN_CUTS. The workload and
  every case at 12.5 dB match word for word. This stands in
  `signoff/pending` as tcm_sova's own row. tcm_sova_b follows every path
  and matches the reference rule on every case.
- Mutant survivors not caught and not proven (run record 17): tcm_sova's
  104 (`use_b` in the branch-metric unit, which appears equivalent under
  the slot rule that the bench asserts; the formal run did not finish),
  12 and 106 (a decision memory written while `test_en` is high, which no
  functional test drives; the scan shift simulation now checks that the
  memories stay idle in test, but it was not run on these mutants), and the
  derivative's 93 and 110 (both appear equivalent; 110 held a bounded
  check over a whole pass). tcm_sova's 6, 7
  and 13 and the derivative's 6 and 19 are proven equivalent by
  `make survivor-proofs`.
- The sign-off power figure understates the memories (above).
- The whole `make signoff` run ran the DRC deck with its extra rules; the
  release run leaves them out above 10,000 cells. The density rules ran once
  for the chip's fill, which the block alone does not meet (integration
  notes).
- The timing views' output arcs are moved as whole tables, so at loads well
  above the 20 fF port budget their load-dependent part carries no derate
  (integration notes, an estimate of about 60 ps at 0.3 pF).
- No sky130 reference of tcm_sova_b is built.

Since release 1.0.1 the RTL carries the derivative's parameter. tcm_sova's
netlist differs from the release's only in the names of its four decision
memory instances, one level down, its equivalence with the RTL passes, and
its routed layout equals the release's apart from those names, with the same
figures.

The RTL was frozen at commit 7224d17; the trace change after it was made for
review findings S1 and S2, with the review as the reason in each commit.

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

Figures from the `make signoff-b` run of release 1.1 from a clean checkout
at commit 88dea5a (run record `runs/17_release_1_1.rst`); they equal those
recorded for the derivative in run record 16:

| target | specification | measured |
|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.822 ns |
| hold, fast corner | slack >= 0 | +0.058 ns |
| throughput | >= 200 Mb/s | 200.0 Mb/s |
| latency | <= 1,600 cycles | 669 cycles |
| static IR drop per rail | <= 3% | 0.147% |
| utilization of the free area | 46%, outline fixed at RTL freeze | 46.0% |
| outline | 4,167,000 to 4,169,000 um2 (locked) | 2582.40 x 1614.06 um, 4,168,149 um2 |
| partner paths cut | none | 0 on every case; reads a pass wants up to 321, bound 384 |
| DRC, LVS | 0, clean | 0 markers (862 rules), clean |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 |
| cells | at most 92,000 (twice the estimate) | 45,728 synthesized |
| power, typical, workload | none | 57.8 mW (sign-off); about 74.7 mW with the memories' accesses counted, an estimate |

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
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks on the routed layout (scan shift, reset from X, floorplan, clock report, path groups, views, power table, reference match) |
| `make signoff-b` | the same for the derivative tcm_sova_b (also `make DESIGN=tcm_sova_b TARGET`) |
| `make views` | the hand-off views with their read-back checks: GDS, abstract LEF, Liberty per corner, netlists, SPEF and SDC by mode |
| `make views-selftest` | damaged copies of the views, each of which the checks must reject |
| `make views-density` | the kit's density rules on the hand-off GDS, for the chip's fill |
| `make reference` | the sky130hd reference netlist |
| `make refmatch` | gate-level runs of both builds on the sustained workload, compared word by word |
| `make clock-report` | clock skew and insertion delay of each clock at both corners |
| `make path-groups` | the worst paths by group at both corners |
| `make power-table` | power by group of the routed layout at the typical corner, with the memories' accesses counted (`power-table-selftest` damages its inputs) |
| `make survivor-proofs` | equivalence proofs of mutant survivors, each with a mutation that must fail |
| `make scan-sim`, `make xreset-sim` | scan shift through every chain with the memories idle, and reset from unknown state, on a layout stage's netlist |

The test command is `make test`. `python3 model/gen_cases.py` writes the
bench's cases into `tests/cases/` from the reference model.
