Resets
======

Three defects of the resets were found at the ports and in the design's own
assertions, on every build that was simulated: tcm_sova A0 and A1,
tcm_sova_b and the sky130 reference. The grade, tcm_sova_c and tcm_sova_d
have A0's RTL. We mended each in the RTL, added a testbench that fails
before the mend and passes after it, and laid every level out again.

Defects and mends
-----------------

**ENABLE lost after a core reset.** The register block cleared ENABLE while
its core reset input was low, and that input came from a flop
(``core_active``) that rose one ``clk`` edge after the core reset
synchronizer's output. The core left reset at the second ``clk`` edge after
``rst_n`` rose, but the clear still held at the third, so a CONTROL write
whose handshakes completed there was answered OKAY and lost, and the decoder
stayed stopped until software wrote ENABLE again. The core reset
synchronizer is now written out in ``tcm_sova`` (``core_first``,
``core_active``), and its last flop is both the source of the reset net and
the level that the register block and the LLR FIFO take. A first attempt
took a copy of the last stage from the first stage, which the crossing check
refused, since the first stage of a synchronizer may feed one flop only.
Writes that take effect at the first or second edge after ``rst_n`` rises
are still lost, as during the reset, and the interface notes (Resets) say so
with the edges at which the core enters and leaves reset.

**DELTA_SCALE changed under a stream by the register reset.** The ACS array
took the scale straight from the register block, and the register reset set
it to 2 while steps taken before ENABLE fell were still in the branch-metric
and ACS pipeline, so their deltas, and the words within the update window
before the end, changed. The branch-metric unit now takes the scale as each
step's fourth symbol is taken, when ENABLE is 1 and CONFIG cannot change, and
passes it on with ``bm_valid``. The ACS array takes it with ``bm_valid`` and
carries it with each state into the entry stage, where the delta is formed,
so the last states of a step keep it while the next step enters. A stream
that starts while an ended one drains uses the register's value at its own
steps. The register block's other outputs need no copy: ENABLE is meant to
fall with the reset, and the OVERFLOW clear is a pulse.

**The trace's read-count check after power-up.** The check counters
``reads`` and ``subset_reads`` cleared only when a pass started. After a
power-up from random state they kept their start value, and the assertion
``subset_reads <= outputs`` could fire until the first pass. They now clear
while the core reset is low, as do the read check's ``opened`` flags, the
only other checking state that the reset left alone.

Tests
-----

The reset testbench (``tests/reset_tb.sv``) runs beside the test-mode bench
in every level's sign-off:

==========================  ==================================================
run                         what it checks
==========================  ==================================================
``enable_after_reset``      rst_n released in both phases of ``axi_clk``;
                            CONTROL writes while low and at the first and
                            second edges are lost, writes at the third and
                            fourth start a stream whose 120 words, STEPS and
                            drops are right; a CONFIG write at the third edge
                            is kept
``scale_after_reset``       eight streams of 100 to 300 steps at DELTA_SCALE
                            3, 0 and 1, each cut by a register reset at a
                            random symbol; the cut stream's words equal the
                            same symbols stopped by software; CONFIG reads 2;
                            a stream started while the cut one drains decodes
                            at 2
``powerup`` (six seeds)     power-up from random state, the three resets low
                            for 16 to 40 cycles and released in random order,
                            sometimes rst_n alone again; register reset
                            values, then short_a's words
``reset_entry``             counter, STATUS and CONTROL reads at the edges
                            around rst_n's fall, in both phases
==========================  ==================================================

Before the mend (commit 8ca2a58) each of the first three fails for its
defect:

.. code-block:: text

   CONTROL written 1 at R + 3: register 04 reads 00000000, expected 00000001
   trial 0, DELTA_SCALE 3: word 53 of 57 reads f82fbef9f844, f82fbef9f842 is due
   tcm_trace.sv:952: Assertion failed in reset_tb.dut.u_trace

The read-count assertion fires after about one power-up in 330 (6 of 2,000
seeds on tcm_sova, 5 of 2,000 on tcm_sova_b), so the six seeds are three at
which it fires on each build; after the mend all 2,000 pass on both.

The power-up runs release the three resets for the first four ``clk`` cycles
before asserting them. The simulator starts every variable from a random
two-state value, and a reset net that starts at 0 and stays there gives an
asynchronous clear no edge, so the counters kept random values after a
legal reset in 52 of 400 seeds with the resets low from time zero. The
hardware and a four-state simulation clear by level, so this is a limit of
the simulation, not of the design. The first version of the run showed it
(seed 14) and was changed for this reason.

The fourth run, ``reset_entry``, was added after the first whole sign-off
run of the mended RTL. That run's mutant draw holds a new mutant, the core
reset net's test-mode select inverted, so that the core enters reset as soon
as ``rst_n`` falls. It survived every bench, since the core's state is
cleared either way. The run reads the counters, STATUS and CONTROL at the
edges around the core's entry into reset, in both phases of ``rst_n``'s fall
against ``axi_clk``. It fails on that mutant (STEPS read as 0 at the first
edge after the fall) and on ENABLE cleared one ``axi_clk`` edge early or
late, and passes on the RTL both before and after the mend. The interface
notes (Resets) now give those edges.

Port comparison with release 1.1
--------------------------------

Release 1.1's run ``reset_min`` cuts a stream at DELTA_SCALE 0 with a
register reset. Since the mend that stream's last steps keep their scale, so
three of its words differ from release 1.1's (six in tcm_sova_b's run). The
comparison now goes on past such words and allows only ``m_llr_data`` to
differ, in a window that opens with ``axi_rst_n`` low and ``rst_n`` high and
closes when the LLR side has been idle for 2,000 lines, at most 32 words a
window. Its self-test adds three changed logs, each of which fails: a word
changed far from any reset, a symbol changed inside a window, and 33 words
changed after a register reset.

Layouts
-------

Every level was laid out again from the mended RTL with its own settings,
unchanged but for the grade's synthesis effort (below). Revision A1 is its
change list again, on A0's new routed database: 50 spares taken and 101 nets
routed again (103 before). The flow's figures at its final stage:

=============  ===========  ==========  ==========  ============  ===========
level          setup, ns    hold, ns    cells       cell area     utilization
                                                    um2
=============  ===========  ==========  ==========  ============  ===========
tcm_sova       +0.392       +0.058      54,745      814,473       46.5%
tcm_sova_b     +0.503       +0.064      58,073      850,299       46.2%
tcm_sova_c     +0.469       +0.064      55,232      817,496       46.3%
tcm_sova_d     +0.533       +0.075      53,929      805,866       59.2%
grade, high    +0.044       +0.067      55,978      830,636       47.4%
grade, max     +0.113       +0.042      55,670      820,669       46.8%
=============  ===========  ==========  ==========  ============  ===========

Global route left overflow after its repair on three levels, where earlier
layouts had little: tcm_sova_b 519 tracks on 350 gcell edges (10 at release
1.1), tcm_sova_d 159 (8 at release 1.6) and tcm_sova_c 129, against 2 on
tcm_sova and 1 on the grade. Detailed routing closed each of them with no
violation, and the routing and DRC checks of sign-off passed, but we did not
look into the cause.

Speed grade
-----------

At high effort the grade's layout took 830,636 um2, 7,006 um2 over its
ceiling of 47.0% (823,630 um2), with setup +0.044 ns. Its synthesized cells
were 638,972 um2 (720,678 with the scan flops' growth), 4,800 um2 under
release 1.4's, but the repairs grew: the placement's timing-driven repair
87,819 um2 against 74,358 on tcm_sova, 430 hold buffers behind the tree, 264
on global routes, and 345 more in the routed ECO, where the extraction read
hold at +0.003 ns against the ECO's 0.04 ns margin. At the highest effort the
netlist came to 637,776 um2, the placement's repair 85,184 um2 and the layout
820,669 um2 (46.8%) with setup +0.113 ns and hold +0.042 ns, the routed ECO
making no edit. At release 1.4 that effort had left -0.003 ns; the routed
ECO's setup repair has been in the flow since, and the grade now maps at the
highest effort. It was the one trial.

Port buffer of tcm_sova_d
-------------------------

tcm_sova_d's first whole sign-off run failed one item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 141 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rst_n

The port had its buffer after ``buffer_ports``, but the repair behind the
tree took it out for setup (``axi_rst_n`` to the register synchronizer's
first flop is held to 8 ns by the reset ports' maximum delay), and the
repair on global routes later hung a slew buffer beside the flop. The routed
ECO stage (``flow/eco.tcl``) now lists every input whose net meets logic
with no buffer between and buffers it at its port before it routes again.
On tcm_sova_d it added the buffer on ``axi_rst_n`` and routed 84 nets again
(setup +0.533 ns, hold +0.075 ns by the flow's extraction, 806,163 um2,
59.3%). No other level has such a port: their final layouts were read for
it, and each was rebuilt through the new ECO stage to the same final
database and digests (below, where the ECO changed).

Tied byte masks of tcm_sova_c
-----------------------------

tcm_sova_c's first whole sign-off run failed on three pins:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 178 s
           fail slew/func/slow_1p08V_125C: 3 pins over; worst u_reorder.u_rmem1.u_macro/A_BM[21]
                0.6918 ns (at most 0.5952), u_reorder.u_rmem1.u_macro/A_BM[22] 0.6918 ns (at most 0.5952)

The reorder memories' byte masks are tied high through a chain of inverters.
The flow's timer treats the net as constant and gives it a slew of 0.02 ns,
so no repair saw the single sg13g2_inv_1 (``rebuffer514``) that drives three
of the mask pins over a long wire in the portrait floorplan. Sign-off times
the net as switching. The routed ECO stage now takes a list of cells to
resize by name from the level's own file (``flow/designs/tcm_sova_c_eco.tcl``,
read only by that stage), and tcm_sova_c enlarges ``rebuffer514`` to
sg13g2_inv_4. Entering the ECO's edit step also padded 122 endpoints whose
hold was narrow for coupling (100 buffers), as that step does: 818,215 um2
(46.3%), setup +0.468 ns, hold +0.068 ns by the flow's extraction. The
electrical check passed on every other level.

A net of tcm_sova_b read in two parts
-------------------------------------

tcm_sova_b's first whole sign-off run failed its parasitics check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 168 s
           fail slow_1p08V_125C: 1 of 57409 loaded nets have no or partial parasitics
                (unrouted or open?): _20136_

The extraction put the A1 pin of ``_59874_`` on a part of its own, apart
from the driver and the three other loads, though the wires reach all five
pins, the router's check found none open and the same run's LVS passed
(12 of 12 items). We did not find why the extraction split it. The ECO stage
now also takes a list of nets to route again, and tcm_sova_b's own file
(``flow/designs/tcm_sova_b_eco.tcl``) lists ``_20136_``, which the router
then laid on Metal3 between the pins. The parasitics and electrical checks,
run alone on the new layout, passed, and so did the whole run (below). The
ECO's edit step padded narrow hold endpoints here too (73 cells): 850,828
um2 (46.2%), setup +0.503 ns, hold +0.078 ns by the flow's extraction.

Sign-off
--------

Each level had one whole sign-off run with ``--record`` in the working
checkout, on the final layout above, and the project's own checks on the
same layout (``make own-checks`` for the level). tcm_sova's first whole run
ended SIGNOFF FAIL on its record alone (excepted endpoints 1,120 against
1,122 recorded, two fewer since the core reset's flops changed), which the
run with ``--record`` renews. tcm_sova_b's, tcm_sova_c's and tcm_sova_d's
first runs failed as above and were stopped before their DRC.

==============  ===========  ==========  ===============  =========  =======  ========
level           setup, ns    hold, ns    shift, ns        IR drop    DRC      power,
                (slow)       (fast)      (setup, hold)                        mW
==============  ===========  ==========  ===============  =========  =======  ========
tcm_sova        +0.483       +0.056      +1.675, +0.064   0.055%     0        64.3
tcm_sova_a1     +0.483       +0.056      +1.678, +0.064   0.055%     0        64.3
tcm_sova_b      +0.586       +0.075      +1.832, +0.075   0.186%     0        55.9
tcm_sova_110    +0.125       +0.041      +1.201, +0.041   0.045%     0        71.1
tcm_sova_c      +0.511       +0.068      +1.924, +0.068   0.050%     0        64.3
tcm_sova_d      +0.582       +0.073      +1.668, +0.073   0.093%     0        63.2
==============  ===========  ==========  ===============  =========  =======  ========

Every run passed LVS and ran the DRC deck with its extra rules (862 rules).
A1's frozen check found 0 cells added, removed, moved or resized, and its
base layers, clock tree, ports, pins and outline unchanged, with 103 nets
routed again. Mutants on A0's RTL: 26 of 30 and 17 of 20 in control by the
locked bench, 27 of 30 and 19 of 20 with the test-mode and reset benches;
coverage 100% of lines and branches with them (99.0% of branches by the
locked bench). Before the reset mend tcm_sova's setup slack was +0.646 ns:
the new layout's worst path is in the ACS array (``u_acs.pred[9][0]`` to a
runner-up register), 0.16 ns worse, and still met.

The reference match ran on tcm_sova, A1, the grade, tcm_sova_c and
tcm_sova_d: the sky130 reference netlist, synthesized from the mended RTL,
and each level's routed netlist gave the same 2,112 words as the model.
The grade's worst setup path is still the two-port decision memory's read
into the trace's capture register (+0.125 ns at 9.09 ns).

Not run
-------

- No clean checkout has built and signed off these layouts, and no
  ``--release`` run was made; the runs are the working checkout's.
- The cause of the global-route overflow on tcm_sova_b, tcm_sova_c and
  tcm_sova_d, and of the extraction's split of ``_20136_``, was not looked
  into.
- The power-up runs do not cover a start with the resets low from time zero
  in the two-state simulator (above).

.ci/run passed alone on a clean clone with an empty HOME, with the reset
bench in its bench lanes: at 7df8bc5 in 664 s and at 22cabea, after every
whole run, in 521 s.
