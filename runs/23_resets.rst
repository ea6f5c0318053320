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
