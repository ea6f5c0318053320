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

Release 1.0.1 was made on 2026-12-24 from a clean checkout at commit c585464,
placed where the locked limits are found: `make signoff` and then
`signoff run signoff/tcm_sova.toml --release` both ended in **SIGNOFF PASS**
(30 checks, `lock` among them), and `make views views-selftest`,
`make refmatch`, `make clock-report` and `make path-groups` passed on the
same routed layout (run record `runs/14_release_1_0_1.rst`). The layout and
the RTL are those of release 1.0 (commit 1f258c2, run record 13). Since 1.0:

- the Liberty views bound the block's own derated timing on every arc, and
  `make views` fails where a view is more than 5 ps optimistic (the
  un-derated view of 1.0 is a self-test case);
- the benches use the project's own SRAM models, in which a two-port read
  of a word written at the same edge returns undefined data, so mutant 92
  is caught (run record 15);
- the run records say which sign-off run ran which DRC rules.

## Targets and results

Figures come from the `make signoff` run from a clean checkout at commit
c585464 (run record `runs/14_release_1_0_1.rst`) unless another run is named.
They equal those of release 1.0, since the layout did not change.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.677 ns setup slack | 14 |
| hold, fast corner | slack >= 0 | +0.060 ns hold slack | 14 |
| scan shift | 25 MHz, slack >= 0 | +5.055 ns setup, +0.079 ns hold | 14 |
| throughput | >= 200 Mb/s | 200.0 Mb/s | 14 (bench) |
| latency, symbol in to LLR out | <= 1,600 cycles | 661 cycles | 14 (bench) |
| static IR drop per rail | <= 3% | 0.060% | 14 |
| utilization of the free area | 46%, outline fixed at RTL freeze | 46.8% routed, outline frozen | 14, floorplan check |
| outline | 1.6:1, keep-out 30% x 25% north-east | 2479.68 x 1549.80 um, keep-out clear | floorplan check |
| signal layers | Metal1 to Metal5 | Metal1 to Metal5 only (floorplan check) | 14 |
| DRC (IHP, no waiver) | 0 | 0 markers: 862 rules with the extra rules in `make signoff`, main decks only in the release run | 14 |
| LVS | clean | clean (SRAMs as black boxes) | 14 |
| reference match | bit for bit | 2,112 of 2,112 words equal | 14 (`make refmatch`) |
| instances | about 32,000 (estimate) | 44,225 synthesized, 52,760 placed and routed | 14 |
| power, typical, workload | none | 74.2 mW | 14 |
| mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | 14 |
| timing views | bound the block | every arc within 0 to +3 ps of the block's derated timing | 14 (`make views`) |

## Status

The block is signed off at release 1.0.1. Both sign-off runs of the release passed, and the
project's own checks passed on the same routed layout: scan shift through all
eight chains, reset-from-X simulation, the floorplan check (frozen outline,
keep-out, pin sides, 46.8% of the free area) and the reference match, in
which the sky130 reference netlist and the routed IHP netlist give the same
2,112 LLR words as the model.

Since the first signed-off pass the trace follows the partner path of every
step over the whole update window, and a new stream starts at once after
the previous one ends (design review S1 and S2, run record 09). Closed with
it: the flow's timing now follows sign-off's (record 10), the mutant
survivors are named (record 12), and the views are read back and the density
for the chip recorded (record 11).

Open, and listed:

- The model's comparison with the reference rule, in which every partner
  path is followed with no read budget, differs on `lowsnr` (94 of 400
  words) and `noise` (78 of 300), where a pass would need up to 321 group
  reads and the decision memories give 256 in a block. The budget of 224
  reads cuts paths there and counts them in CHAIN_CUTS. The workload and
  every case at 12.5 dB match word for word. This stands in
  `signoff/pending` as the project's own row.
- Four mutants survive as equivalent, each with its reason (records 12
  and 15).
- The whole `make signoff` run ran the DRC deck with its extra rules; the
  release run leaves them out above 10,000 cells. The density rules ran once
  for the chip's fill, which the block alone does not meet (integration
  notes).
- tcm_sova_b: no release 1.1 yet; its five mutant survivors are not yet answered with tests; its
  read-address select is not reported as a path group of its own (run record
  16).
- The timing views' output arcs are moved as whole tables, so at loads well
  above the 20 fF port budget their load-dependent part carries no derate
  (integration notes, an estimate of about 60 ps at 0.3 pF).

Since release 1.0.1 the RTL carries the derivative's parameter. tcm_sova's
netlist differs from the release's only in the names of its four decision
memory instances, one level down, its equivalence with the RTL passes, and
its routed DEF, rebuilt, equals the release's apart from those names.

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

Figures from the `make signoff-b` run in the working checkout (run record
`runs/16_derivative_b.rst`, RTL of commit 050be6d, figures recorded at
f0a4c97):

| target | specification | measured |
|---|---|---|
| core clock, slow corner with OCV | 100 MHz, setup slack >= 0 | +0.822 ns |
| hold, fast corner | slack >= 0 | +0.058 ns |
| throughput | >= 200 Mb/s | 200.0 Mb/s |
| latency | <= 1,600 cycles | 669 cycles |
| static IR drop per rail | <= 3% | 0.147% |
| utilization of the free area | 46%, outline fixed at RTL freeze | 46.0%, outline 2582.40 x 1614.06 um |
| partner paths cut | none | 0 on every case; reads a pass wants up to 321, bound 384 |
| DRC, LVS | 0, clean | 0 markers (862 rules), clean |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 |
| cells | at most 92,000 (twice the estimate) | 45,728 synthesized |
| power, typical, workload | none | 57.8 mW |

`make signoff-b` from a clean checkout at commit cd42f79 then ended in
**SIGNOFF PASS** (30 checks, `lock` and `record` among them), with scan
shift, reset-from-X and the floorplan check passing. Release 1.1 (the
`--release` runs of both builds from one clean checkout) has not been made
yet.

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
| `make signoff` | everything to GDS, the whole sign-off run and the project's own checks on the routed layout |
| `make signoff-b` | the same for the derivative tcm_sova_b (also `make DESIGN=tcm_sova_b TARGET`) |
| `make views` | the hand-off views with their read-back checks: GDS, abstract LEF, Liberty per corner, netlists, SPEF and SDC by mode |
| `make views-selftest` | damaged copies of the views, each of which the checks must reject |
| `make views-density` | the kit's density rules on the hand-off GDS, for the chip's fill |
| `make reference` | the sky130hd reference netlist |
| `make refmatch` | gate-level runs of both builds on the sustained workload, compared word by word |
| `make clock-report` | clock skew and insertion delay of each clock at both corners |
| `make path-groups` | the worst paths by group at both corners |

The test command is `make test`. `python3 model/gen_cases.py` writes the
bench's cases into `tests/cases/` from the reference model.
