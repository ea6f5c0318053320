tcm_sova design review
======================

The block plan was reviewed before design work by reviewers who had no part
in it and worked from the requirements and the plan alone. Each finding
below gives the failing case, its severity, the fix that the plan and this
specification now carry, and the test or run that covers it. Findings R1 to
R14 come from the first round and S1 to S4 from a second reading of the
plan. Bench runs are named by their ``+test`` argument.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Competing-path differences were applied one step late, so step k's
       uncoded bits never received the delta of node k+1.
     - serious
     - Step k's branch runs from node k to node k+1, the record of step k
       carries the delta of node k+1, and the window applies it from stage 0.
     - bench runs ``workload`` and ``cases`` (``lowsnr``, ``clean``,
       ``scale0``, ``scale3``) against the model, bit by bit, on streams
       with merged and unmerged records (counts in the cases' headers);
       model test of the window rule
   * - R2
     - Per-bit uncoded differences of the partner path need three more S
       reads per output step than port B can give.
     - serious
     - On each diverged branch all five uncoded bits count as different, so
       S has one read per output step.
     - assertion in the trace unit that S port B reads at most once per
       output step; ``workload`` at full rate
   * - R3
     - The latency figure held only if the reorder read starts as the trace
       ends.
     - minor
     - The read starts as the trace ends.
     - ``workload`` prints ``FIGURE latency_cycles``, held to 1,600 by the
       goal
   * - R4
     - The survivor engine needs 98 reads per block, not 96.
     - minor
     - 98 reads, 77% of the even slots.
     - ``workload`` over 33 blocks at full rate, with every word checked
   * - R5
     - At the end of a stream 64 to 127 steps stayed undelivered, and
       latency was unbounded.
     - serious
     - A stream ends on stop or after 256 idle cycles, and the decoder
       flushes with erasure steps and empty window records.
     - ``ends``, with streams ended by idle cycles and by a stop: every
       accepted word arrives, none extra, the last within 1,600 cycles of
       the end
   * - R6
     - A one-sided FIFO reset sent a cleared pointer across before the
       other side was held.
     - serious
     - The read side is held first, and the write pointer is cleared only
       once the hold is seen in the core domain.
     - ``reset_core``, ``reset_llr`` and ``reset_min`` (reset phase swept
       over a pointer transfer); FIFO unit test
   * - R7
     - Asynchronous reset assertion between the synchronous core and AXI
       domains could tear a transfer.
     - serious
     - Core and AXI resets are asserted and released synchronously.
     - ``reset_axi`` and ``reset_min`` from a random start state; the
       four-state reset simulation
   * - R8
     - A core reset alone restarted step grouping on an arbitrary symbol.
     - serious
     - A core reset leaves the decoder stopped and ENABLE cleared until
       software starts it again.
     - ``reset_core``: restart and full check of the next stream
   * - R9
     - The first trace read of the newest step could meet its last write.
     - minor
     - The first read of a step comes at least one cycle after its last
       write.
     - assertion in the two-port memory wrapper; reference match run
   * - R10
     - The ACS array budget of 9,000 instances was below any netlist that
       does the job.
     - serious
     - Planned size corrected to about 38,000 instances.
     - first synthesis, count by unit in its run record
   * - R11
     - The south macro row might not fit the 46% outline.
     - serious
     - An 80 um AXI gap; S moves to the east edge if the outline is
       narrower.
     - floorplan script and the floorplan check at each placement
   * - R12
     - Latency at less than one symbol per cycle exceeded 1,600 cycles.
     - serious
     - The 1,600-cycle bound holds at one valid symbol per cycle, and each
       idle cycle in a stream adds one cycle.
     - ``gaps`` measures latency less the idle cycles
   * - R13
     - Latency to the reorder read.
     - minor
     - As R3.
     - as R3
   * - R14
     - The trace-select loop carries about 1.8 mm of wire, not 1 mm.
     - minor
     - Figure restated, and each macro's lane is selected beside it.
     - placed timing at the slow corner, path named in the run record

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A competing path that merges at node k-3 rather than k-2 lowers
       every bit of stages 4 and deeper, although both paths agree there.
     - serious
     - Fixed by the trace change (Trace section of the block plan): every
       partner path is followed until it merges or leaves the window,
       under a read budget of 224 group reads a pass, and paths the budget
       cannot follow are cut and counted in CHAIN_CUTS.
     - model test against the reference rule (workload equal; ``lowsnr``
       and ``noise`` listed, where the budget cuts paths); bench runs of
       every case bit for bit, with CHAIN_CUTS equal to the model's (run
       record ``09_trace_change``)
   * - S2
     - Symbols that arrive during a flush are lost without any indication.
     - serious
     - Fixed by the trace change: there is no flush. The last steps of a
       stream get one last pass from node L + 1, and the next stream enters
       the ACS array at once. SYMBOL_DROPS counts only the symbols of an
       incomplete last step, and those of a start held back (T1).
     - bench runs ``restart`` (restart delay 0 to 638 cycles after the end
       is detected) and ``restart_enable`` (every stream ended by software,
       every restart offset), every word against the model (run record
       ``09_trace_change``)
   * - S3
     - A core reset made ``m_llr_valid`` fall asynchronously while the
       outer stage was running.
     - serious
     - The core reset reaches the LLR side through a synchronizer in
       ``llr_clk``.
     - ``reset_core`` with an assertion that ``m_llr_valid`` changes only
       at ``llr_clk`` edges
   * - S4
     - The unsynchronized paths between ``clk`` and ``axi_clk`` had no
       allowance for skew between the two clock pins.
     - serious
     - The integration notes bound the skew to 300 ps, and the constraints
       add it to the uncertainty between the two clocks.
     - sign-off timing in ``func`` at both corners

Trace and stream-end change
---------------------------

The change that follows every partner path and starts a new stream at once
(Trace, Reorder and Streams sections of the block plan) was reviewed before
its RTL, from the requirements and the changed plan sections, by a reviewer
who had no part in it. Findings T1 to T8 come from that review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A 96-step stream stopped by software, then twenty 1-step streams
       started about 12 cycles apart, left 21 passes waiting, one of them
       480 cycles late, each needing a best state that the array has since
       overwritten.
     - serious
     - A queue of four passes holds each pass's start position and best
       state. While it is full a new stream does not start, and its symbols
       are counted in SYMBOL_DROPS. The plan states when that can happen.
     - assertion in the RTL on the queue; stream-control unit bench with
       software restarts 1 to 40 cycles apart (up to 60 of 640 streams
       held back at 1 cycle, none from 12 cycles)
   * - T2
     - Streams ended by clearing CONTROL.ENABLE were in no test, and the
       idle-ended ``restart`` case never leaves a pass late.
     - medium
     - The bench plays the ``restart`` streams again, each ended by
       software, with the restart delay swept.
     - bench run ``restart_enable``
   * - T3
     - The trace could read a decision word still in the write buffer (the
       last word of a step reaches D3 three cycles after the first reaches
       D0), and the last pass could be queued before the normal pass that
       step L itself triggers.
     - medium
     - The first read of a step comes after its last buffered write, and
       the last pass is queued once step L has been written, after any pass
       that step L queues.
     - assertion in the RTL that no pass reads a step before its last
       write or a position overwritten since; bench runs ``restart`` and
       ``restart_enable``
   * - T4
     - A restart within about 10 cycles of a software stop took fresh
       metrics while step L was still in the ACS array.
     - medium
     - Fresh metrics take effect with step 0 of the new stream as it enters
       the array.
     - bench run ``restart_enable`` (short restart delays)
   * - T5
     - With slots 0 to 3 in R0, consecutive blocks share a memory, reads
       wait on writes, and latency rises to about 1,000 cycles.
     - medium
     - Slot s lies in R_(s mod 2).
     - ``workload`` latency figure (661 cycles)
   * - T6
     - The new trace unit and write buffer are smaller than the update
       window they replace, so utilization of the frozen outline falls by
       two to three points.
     - medium
     - The outline stays frozen. The floorplan check reports the
       utilization that results, and the run record states the change and
       its cause. The trace unit came out close to the update window's
       size, and utilization rose from 46.4% to 46.8%.
     - floorplan check on the routed layout (run record
       ``09_trace_change``)
   * - T7
     - At 12.5 dB another seed wants 227 reads in one pass of 124, and at
       11 dB about half the passes are cut.
     - minor
     - The plan states where cuts begin, and CHAIN_CUTS counts them.
     - model tests; bench prints the cuts of each case
   * - T8
     - Wording: the convergence steps above K, the partner reads a node
       (D - 2), the two-cycle trace step, the ring positions across
       streams, the floorplan's update window, and the latency after a gap.
     - minor
     - Text corrected.
     - none needed

Derivative tcm_sova_b
---------------------

The derivative tcm_sova_b (last section of the block plan), whose decision
memories are split in two banks so that the trace follows every partner path,
was reviewed before its RTL by a reviewer who had no part in it. The review
worked from the requirements and the derivative's section, with the Decision
memories, Trace, Reorder, Streams, Latency, Size, Memories and SRAM timing and
Floorplan sections for context, and checked the read schedule against the
trace unit and the write buffer of tcm_sova and the macros' Liberty views.

The following were found right and need no change: the bound of four groups a
node and two a bank, the room that two cycles on two banks give every group
(start node, last pass, a partner path's first nodes, where it lies in the
survivor's group, and paths that move in the first cycle, which the moved flag
keeps from moving again in the second), the write buffer's word order (each
512x32 macro takes words 0 and 1 or 2 and 3 of its step in consecutive
cycles), the read-after-last-write rule, and the arithmetic of 384 group
reads, 200, 597 and 1,172 cycles, and 1.611 and 0.148 mm2. Findings B1 to B8
follow. Model counts come from the model's two-bank schedule.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The requirements give four two-port 1024x32 decision memories, seven
       macros in all, a second source with the sky130 product's cycle
       behaviour, and one design in the repository. tcm_sova_b has eight
       512x32 decision memories and eleven macros. It gives other LLR words
       wherever tcm_sova cuts paths (94 of 400 words in ``lowsnr`` and 78 of
       300 in ``noise``, run record ``09_trace_change``), and other word
       timing, because every pass takes 200 cycles.
     - serious
     - The plan states that tcm_sova is the block that meets the requirements
       and stays the one delivered and signed off. The derivative's section
       gets a table of its departures from the requirements (decision
       memories and macro count, outline, LLR words and their timing, ID),
       and says that tcm_sova_b is built only once these are accepted as a
       change of the requirements, with targets of its own.
     - the derivative's own sign-off configuration and limits (B5); sign-off
       of tcm_sova unchanged
   * - B2
     - There is no floorplan for eleven macros, and the present one cannot
       take them. At 46% utilization the derivative's core is about 2,555 um
       wide (B3). Its south row holds three 685.49 um strips with the 80 um
       AXI gap (2,157 um) and its north row two west of the keep-out (1,391
       of about 1,770 um). That is five places with the pins facing the
       logic for nine two-port macros (D_0,0 to D_3,1 and S), so four strips
       have none.
     - serious
     - The Floorplan section gets the derivative's floorplan before its RTL.
       It places the four extra strips, either as a second tier in a row
       with a channel of at least the reorder channel's 60 um for the outer
       strip's pins and capture register, or one turned R90 on the west edge,
       where about 1,080 um lie between the rows. D_g,0 stands beside D_g,1,
       so that their shared write bus, their lane selects and the 2:1 bank
       select stay local. The section gives the wire length from each bank's
       read address to its four macros in both rows, and from each D_g write
       bus to its two macros. It carries the AXI gap through every tier of
       the south row and gives every macro its Metal5 straps within the IR
       drop budget. It notes that signals cross the tiers on Metal5 only.
       The derivative gets its own macro slot table for eleven instances
       (the present table rejects every 512x32 instance) and its own
       floorplan check targets.
     - floorplan check at each placement of tcm_sova_b; sign-off placement,
       routing, power grid and IR drop on its layout; path groups report
   * - B3
     - The Size section compares bare macro area (0.148 mm2 more). With the
       flow's halos (10 um at the sides, 30 um at the pin edge) the eleven
       macros take 1.895 mm2 against 1.658 mm2 for the seven. That is
       0.238 mm2 more before any channel. At tcm_sova's routed cell area
       (819,445 um2) the outline grows from 2,479.68 x 1,549.80 um
       (3.84 mm2) to about 2,575 x 1,610 um (4.15 mm2). With about 0.85 mm2
       of cells it grows to about 2,597 x 1,623 um. Those cells include the
       second lane select of each slot, the second capture register and
       hold buffers on 208 more driven macro inputs (432 against 224).
     - medium
     - The derivative's Size section gives the macro area with halos and
       channels, a cell area estimate that includes the hold buffers, and
       the outline derived as for tcm_sova. The integration notes give
       tcm_sova_b as a separate block, 8 to 10% larger in area than
       tcm_sova, with its own outline and pin edges.
     - first synthesis and placement of tcm_sova_b, with the measured cell
       area in its run record; floorplan check of utilization against 46%
   * - B4
     - The plan of node j is made "in the last data cycle of node j + 2, as
       in tcm_sova", where that cycle is the data cycle of the node's last
       read. When node j + 2 reads only in its first cycle, its last data is
       at t_j - 2, not t_j - 1. The plan of node j is then registered at
       t_j - 1 and replaces node j + 1's plan while node j + 1 still issues
       its second cycle. Node j + 1's second groups are not read, and their
       paths are lost. In the model's workload case 563 of the 3,136 nodes
       use their second cycle right after a node that did not.
     - serious
     - The plan register of node j is loaded only at the end of the fixed
       second data cycle of node j + 2 (t_j - 1), whether or not that cycle
       read. It takes the wants of both data cycles, and those of the first
       are held in a register. At a pass start it is cleared for the start
       node and the node below it, which need only the survivor's group in
       every pass.
     - unit bench of the trace on tcm_sova_b against the model's schedule
       cycle by cycle (``workload``, ``lowsnr``); the assertion that every
       followed path's group is read, seen to fail once with the plan made at
       a node's last read
   * - B5
     - The plan names no wrapper for the 512x32 memory, no sky130 build of
       tcm_sova_b and no reference match for it. It does not say how the
       second top is synthesized, laid out, checked in CI and signed off.
       Adding DMEM_BANKS changes the RTL of the released tcm_sova.
     - medium
     - The Memories section gets a table for tcm_sova_b. It lists eight
       ``tcm_mem_2p_512x32`` (on IHP RM_IHPSG13_2P_512x32, on sky130 one
       sky130_sram_2kbyte_1rw1r_32x512_8 each, with read data taken at the
       next edge as in the 1024x32 wrappers), ``tcm_mem_2p_1024x32`` for S
       and the two reorder memories. The plan states that tcm_sova_b has its
       own file lists, synthesis, sky130 reference netlist, reference match,
       flow settings, sign-off configuration and limits, and which of its
       checks CI runs. It also states that tcm_sova with DMEM_BANKS = 1 is
       proven equal to the release netlist.
     - equivalence of the new tcm_sova netlist with the release 1.0 netlist;
       reference match of the two tcm_sova_b netlists; ``make signoff`` on
       both tops
   * - B6
     - The top bench, the case files and the trace unit bench check
       tcm_sova. They expect ID 0x534F5641, a longest pass of READ_BUDGET + 8
       = 232 cycles, CHAIN_CUTS equal to the model's cuts and the words of
       the budget rule, and they check one group read a cycle in the model's
       order. On tcm_sova_b they would fail on the ID and on every word where
       tcm_sova cuts a path, and they cannot check reads on two banks.
     - medium
     - The plan states that the model's tcm_sova_b build (no budget, two
       banks, two cycles a node) gives the derivative's words and read
       schedule, with a word file for each case and build. The reference test
       has no listed miss on tcm_sova_b. The bench takes the build as a
       parameter (ID 0x534F5642, longest pass 200 cycles, CHAIN_CUTS 0, its
       own word files). The trace unit bench checks each cycle's reads on
       both banks against the model. The interface notes give the
       derivative's ID, CHAIN_CUTS held at 0 and READ_BUDGET without effect.
       The stream-control unit bench is run again on tcm_sova_b, whose
       figures (streams held back at restarts 1 to 8 cycles apart, none from
       12) were measured with tcm_sova's pass lengths, while a pass of
       tcm_sova_b over N nodes always takes 2N + 8 cycles.
     - top bench on both builds, every case; trace unit bench on both builds,
       seen to fail on corrupted vectors; model test of the reference rule on
       tcm_sova_b; stream-control unit bench on tcm_sova_b
   * - B7
     - The Select loop says that every read address of tcm_sova_b comes from
       a register. None does. Each bank's word bit A[0] and read enable come
       from the plan and survivor-group registers through the first and
       second cycle selects and the bank steering, and each bank's address
       drives four macros in both macro rows. The path is in no budget of
       the plan and in no path group.
     - minor
     - The plan says that each address is formed from registers within its
       cycle and gives the path's budget (register, selects, wire to the four
       macros with their hold buffers, macro setup). The alternative is to
       register each bank's address and enable for both cycles of a node at
       the plan edge, with the selects then inside the plan loop. The path
       groups get a trace address group.
     - sign-off timing at both corners; path groups report with the trace
       address group
   * - B8
     - The latency of 597 cycles applies the formula that gives 629 cycles
       for tcm_sova, where the bench measured 661. With the workload's
       longest pass (211 reads, about 219 cycles) the formula gives 616, so
       about 45 cycles of the measured path are missing from it. The
       derivative's passes never end early either. On clean input (at most
       96 group reads a pass in the model) tcm_sova's pass takes about 104
       cycles and the derivative's 200, so its words come about 96 cycles
       later than tcm_sova's, while the plan presents 597 against 629 as a
       gain.
     - minor
     - The derivative's latency is given as tcm_sova's measured figure
       corrected for the pass length (about 640 cycles, the same at every
       Es/N0), the comparison with tcm_sova is stated for both clean and
       noisy input, and 1,172 cycles is marked as a bound from the formula.
       Both stay well inside the specification's 1,600 cycles.
     - top bench on tcm_sova_b, ``FIGURE latency_cycles`` held to 1,600, and
       the spread of the blocks' first words within one 200-cycle pass

Spare cells and revision A1
---------------------------

The plan's section on spare cells and the metal-only fix of release 1.3 was
reviewed before the scripts were written. Findings E1 to E5 follow; each
names the test or run that answers it, with results in run record
``19_release_1_3``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Spare flops with scan enable, scan input and clock tied stay out of
       scan: stitching stops at a clock net driven by a tie cell, the scan
       enable check counts flops it does not reach, and the floorplan check
       fails on scan flops in no chain. A1 would then have to splice its
       registers into a chain on metal.
     - serious
     - Spare flops are real scan flops: scan enable on the scan enable net,
       clock on their domain's clock, stitched into their domain's chain in
       A0; only D is tied.
     - ``make scan-sim`` through every chain with every memory idle on A0
       and again on A1; the routed floorplan check (chains by domain);
       ``make check-spares`` (each spare flop's clock, reset, scan enable and
       chain neighbours)
   * - E2
     - Flops hung on the tree's leaves after it is built break the leaf
       fan-out of 8, the skew bound and the 0.35 ns hold uncertainty between
       ``clk`` and ``axi_clk``; A1 needs about six of them (two on
       ``axi_clk``: the clear request and write data bit 3 of a data-first
       write, which synthesis dropped; four on ``clk``: the flag, a
       clear-seen bit and two bits of drop history).
     - serious
     - Spare flops are sinks of their domain's tree when it is built, with
       resets on the domain's synchronized reset; clusters of at least two on
       ``axi_clk`` by the register block and four on ``clk`` by the status
       unit; two delay cells for each new crossing.
     - A1's sign-off timing in func and shift at both corners;
       ``make DESIGN=tcm_sova_a1 eco-paths`` lists every new net with its
       worst setup and hold slack
   * - E3
     - The frozen check opens its start with OpenROAD, which cannot read the
       layout tool's database, so a start given as that database could not
       be read and the check would fail.
     - serious
     - The start is a copy of A0's final DEF, kept apart from A1's own
       ``files.def``.
     - the frozen check in A1's sign-off passes (not N/A), with cells added,
       removed, moved and resized held to 0 as goals
   * - E4
     - A tool or script update re-lays A0; the frozen check then compares A1
       with the new A0 and passes although A1 no longer fits the released
       masks.
     - serious
     - A digest of A0's base layers (every instance with master, place and
       orientation, fill included) is recorded at the release, and the A1
       build fails when a rebuilt A0 differs; the change list finds spares
       and nets by query.
     - ``make base-digest-check`` before A1's change list and in tcm_sova's
       ``make signoff``; ``make base-digest-selftest`` (one cell moved by a
       site, one flipped, a cut digest, a DEF without components: each
       fails)
   * - E5
     - The register block holds the clear for one ``axi_clk`` cycle, which
       the core sees for two ``clk`` cycles. A flag cleared in both core
       cycles loses a drop that came in the first; one cleared once loses a
       drop in the write's own core cycle. OVERFLOW keeps every drop from the
       write's cycle on.
     - serious
     - SYMBOL_LOSS follows OVERFLOW's rule in ``axi_clk`` cycles exactly,
       built with the same clear-seen bit and two bits of drop history.
     - A1's bench: drops in each core cycle from two before the write's edge
       to two after, in every write order

Speed grade tcm_sova_110
------------------------

The plan's section on the 110 MHz speed grade was reviewed before the first
script, and its budgets were recomputed. Findings F1 to F4 follow; each names
the test or run that answers it, with results in run record
``20_release_1_4``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The grade's period written into tcm_sova's constraints, or a setting
       changed in the stage scripts that tcm_sova and tcm_sova_b share,
       re-lays both. A0's base-layer digest sees a moved instance, but
       tcm_sova_b, whose base layers carry spares for a later fix, has no
       digest, so its change passes unseen.
     - serious
     - The grade changes nothing that a released level reads in value. The
       constraints take the grade from ``SDC_GRADE`` and read 10 ns for the
       released levels; the grade's settings live in
       ``flow/designs/tcm_sova_110.tcl``, sourced only for the grade; new
       shared settings default to the released values. tcm_sova_b gets a
       base-layer digest.
     - A0, A1 and tcm_sova_b rebuilt from a clean checkout after the
       grade's changes match every digest; ``make base-digest-check`` and
       ``make layout-digest-check`` in each released level's
       ``make signoff``
   * - F2
     - A route setting shared with A0 moves only wires and vias. A0's
       base-layer digest passes, A1's frozen check compares A1 with the same
       rebuilt A0 and passes, and A1 differs from the released A1 on nets
       that its change never touched.
     - serious
     - A digest of each released routed layout's whole final DEF (a hash
       for each section: instances, pins, every net's wires and vias, supply
       nets), recorded from release 1.3's layouts, and make fails on any
       difference.
     - ``make layout-digest-check`` for A0, A1 and tcm_sova_b;
       ``make layout-digest-selftest`` fails on one signal wire, one via,
       one supply shape, one pin or one cell moved, and on a cut digest
   * - F3
     - Every endpoint with less than +0.909 ns at 10 ns fails at 9.09 ns,
       and the ceiling of 47.0% leaves about 9,200 um2 over release 1.3's
       814,386 um2 for synthesis at 9.09 ns, the cells that the power
       recovery made smaller, and every repair. Upsizing many paths by 3%
       may not fit.
     - serious
     - The plan states the area budget, the shortfall is measured by path
       group at the first placement at 9.09 ns, and three attempts are
       planned from the start.
     - ``make DESIGN=tcm_sova_110 path-groups-placed`` (worst slack, total
       negative slack and failing endpoints by group, cell area) on the
       first placement and on each closure step, in the grade's record
   * - F4
     - The grade takes A0's spare plan, written against release 1.2's
       75.0 mW target, while it is expected at about 81 mW with the accesses
       counted.
     - minor
     - No power limit applies to the grade, and its locked limits carry
       none. IR drop is expected near 0.04%.
     - the grade's power table and IR drop in its record and integration
       notes

Derivative tcm_sova_c
---------------------

The plan's section on the derivative for the second chip's portrait slot was
reviewed before the first script. Findings G1 to G5 follow; each names the test
or run that answers it, with results in run record ``21_release_1_5``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A band of about 700 um between the rows of memories holds the ACS
       array, the BMU and the trace (about 0.70 of the 0.81 mm2 of cells) at
       about 66% local density, above the placement density of 0.62, while
       the trace must stay beside all four decision memories.
     - serious
     - Band 1 of about 830 um for the rows (candidate A, 832 um as laid);
       the columns (candidate B) give band 1 the whole height between them.
     - the density maps and path groups of both candidates' first
       placements (``make DESIGN=tcm_sova_c density-picture
       path-groups-placed``), the record's first table
   * - G2
     - With rows of memories, every net between the bands must pass one
       channel of at most 138 um between D0 and D1 (118 um inside their
       halos), since the memories block Metal1 to Metal4 and Metal5 runs
       east to west.
     - serious
     - Count the crossing nets from the netlist, read the channel's
       overflow at the first global route, and lay out the columns as well,
       crossed east to west on Metal5.
     - ``make crossing-count`` (190 to 232 nets against 295 to 343 tracks);
       global-route overflow of both candidates, in the record: A 4,901
       tracks (3,250 with an empty channel), B 53
   * - G3
     - The keep-out box, the row cut and blockage beside it, the pin
       exclusion, the floorplan check's pin rules, the views' obstruction
       check and its self-test, and chain stitching assume tcm_sova's
       north-east keep-out and its sides.
     - serious
     - Each design's settings give the keep-out corner and size, the pin
       edges, spans and gaps, and the scan edge; every script reads them.
     - the derivative's own checks and self-tests on its layout
       (``make DESIGN=tcm_sova_c own-checks``); A0, A1, tcm_sova_b and the
       grade rebuilt to their recorded digests after the change
   * - G4
     - The trace select's wire was planned at about 0.8 mm, but D0's data
       pins to D3's address pins are about 1.9 mm with the memories two
       over two.
     - minor
     - The plan says 1.9 to 2.0 mm and names the read address select and
       memory reads groups as the ones to watch.
     - path groups at placement and on the routed layout
       (``make DESIGN=tcm_sova_c path-groups-placed path-groups``)
   * - G5
     - A width of 1549.80 um is 3228.75 sites, which puts the core's east
       edge off the site grid.
     - minor
     - The outline is 1549.92 x 2479.68 um, 3229 sites by 656 rows
       (3,843,306 um2, inside the locked die-area goal).
     - the floorplan check (die equal to the settings) and sign-off's
       ``die_area_um2`` goal

Derivative tcm_sova_d
---------------------

The plan's section on the derivative for the cost-down chip's smaller slot
was reviewed before the first script. Findings H1 to H6 follow; each names
the test or run that answers it, with results in run record
``22_release_1_6``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - At the shared placement density of 0.62, set at 46%, the padded
       cells (about 0.89 mm2 over about 1.358 mm2 of placeable area) need a
       uniform density of about 0.65 to 0.66, and the first placement and
       CI's flow to stitching stop.
     - serious
     - The derivative's own settings give a density of 0.72 from this
       budget; the shared setting stays, so the released layouts keep their
       digests.
     - the first placement of candidate A at 0.72 (padded cells need 0.70
       after the timing-driven repair); a trial at 0.62, where the placer
       warned (GPL-0302) and raised the target to 0.65 itself instead of
       stopping
   * - H2
     - The first text dropped the utilization and keep-out targets, so the
       floorplan check held nothing (a layout grown to 65% by repair would
       pass) and the derivative departed from 46% and 30% by 25% with no
       stated target.
     - serious
     - Two targets of the derivative's own, with the reason, in the
       specification: at most 61% of the free area, spares counted, and the
       keep-out at the monitor's size. The floorplan check holds both in CI
       and in make.
     - the floorplan check on the placed and routed layouts
       (``make DESIGN=tcm_sova_d check-floorplan check-floorplan-routed``),
       and its self-test, which fails on cells added over the ceiling
   * - H3
     - The derivative's settings are read after tcm_sova's, whose keep-out
       is 0.30 and 0.25 of the outline: 704.16 x 366.66 um here, short of
       the monitor, and every check reading the same settings would pass.
     - minor
     - The settings give ``keepout_width`` 743.90 and ``keepout_height``
       387.45 um (box at 1602.72, 1077.30).
     - the floorplan check's keep-out figures on the routed layout
   * - H4
     - Candidate B's examples did not fit: two turned reorder memories need
       about 318 um and the strip east of D3 is about 180 um, and one there
       leaves rows without a TopMetal1 strap.
     - minor
     - B is computed from the LEF sizes first and trims the 30 um pin-side
       halos instead (10 um less gives about 47,000 um2).
     - B's geometry (47,204 um2 more free area) and global route in the
       record's first table
   * - H5
     - The detailed-route gate (no overflow at all) was stricter than any
       released level: tcm_sova ended its repair 21 tracks over the cut
       capacity and tcm_sova_c 49, and both routed clean.
     - minor
     - Detailed routing starts when no edge is short of real tracks and
       the overflow over the cut capacity is no worse than the released
       levels'.
     - the routed candidate's overflow in the record (8 tracks, no edge
       short of real tracks, 0 routing violations)
   * - H6
     - A die-area goal of 3,441,000 to 3,444,000 um2 passes 4888 to 4892
       sites at 388 rows.
     - minor
     - The locked goal is 3,441,500 to 3,442,100 um2, within half a site
       column of 3,441,793 um2.
     - sign-off's goals check on the routed layout
