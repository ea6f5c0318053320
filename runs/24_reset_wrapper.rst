Core reset synchronizer behind its wrapper
==========================================

The requirements ask for synchronizers behind wrappers. The mend of the lost
ENABLE write after a core reset (run record ``23_resets``) had written the
core reset's two synchronizer flops (``core_first``, ``core_active``) and
their test-mode select out in ``tcm_sova``, because the register block's
ENABLE clear and the LLR side's hold need the synchronizer's last stage
ahead of its test bypass, which the wrapper did not bring out. The RTL of
every level had it: tcm_sova A0 and A1, tcm_sova_b, the grade, tcm_sova_c,
tcm_sova_d and the sky130 reference. No port or register showed it.

Mend
----

``tcm_reset_sync`` now brings out its last stage as a second output,
``rst_sync_n``, beside the reset net ``rst_out_n`` with its test bypass. The
core reset is its instance ``u_core_reset`` again, which drives the core
reset net and ``core_active``, so the core, the register block's ENABLE clear
and the LLR side's hold still enter reset at the second ``clk`` edge after
``rst_n`` falls and leave it at the second edge after it rises. The other
three instances leave the new output open, which the Verilator waiver names.
The unit benches of the register block and the LLR FIFO build their resets
the same way, A1's RTL patch was regenerated for the shifted lines (the same
edits), and the crossing lists name the synchronizer's last flop
(``u_core_reset.stage[1]``). The reset bench's runs and the unit benches
pass.

Check
-----

``tests/check_synchronizers.py`` (``make check-synchronizers``) reads a
level's synthesized netlist, the cells' Liberty and the RTL's hierarchy. It
traces every flop's clock back to a clock port, through buffers and clock
gates, with ``clk`` and ``axi_clk`` as one domain, and every data and clear
pin back through buffers and inverters only. A flop whose data or clear
comes that way from a reset port, or from a flop or memory of the other
domain, must lie inside one of the wrapper instances that the RTL names
(``tcm_sync``, ``tcm_reset_sync``). It also fails on a wrapper with no flop
in the netlist, on a clock it cannot trace, on any connection it cannot
read, and when it judges nothing.

On the netlist synthesized from commit 749f4c0, before the mend:

.. code-block:: text

   synchronizer wrappers from the RTL: 6
   flop inputs straight from a reset port or another domain: 16
   FAIL core_first: data pin D straight from reset port rst_n, outside any synchronizer wrapper
   synchronizers: FAIL

After the mend it passes on tcm_sova, tcm_sova_b and the sky130 reference,
each with 16 such inputs, all inside the seven wrappers (``u_core_reset``,
``u_axi_reset``, ``u_llr_reset`` and the FIFO's ``u_core_hold``,
``u_read_hold``, ``u_rd_sync`` and ``u_wr_sync``). Its self-test damages
copies of the netlist seven ways and each fails: a wrapper's flop renamed out
of it, a wrapper emptied, a new flop fed from a reset port through a buffer
and an inverter, a new flop fed from the other domain, a new flop cleared
straight from a reset port, a clock taken from a flop, and a connection that
cannot be read. The first version counted ``axi_clk`` as a domain of its
own and failed on ``u_status.clear_seen``, which takes the register block's
OVERFLOW clear; ``axi_clk`` is ``clk`` divided by two, timed with it and
joined without synchronizers (plan, Clocking), so the check takes
the two as one domain.

CI runs the check and its self-test on tcm_sova and the check on
tcm_sova_b; every level's own checks run it, and tcm_sova's also on the
reference.

Layouts
-------

Every level was laid out again from the mended RTL as a new run with its own
settings, and A1 as its change list on A0's new routed database (50 spares,
100 nets). The routed edits of the earlier layouts, tcm_sova_b's second route
of ``_20136_`` and tcm_sova_c's enlarged ``rebuffer514``, named cells and
nets of those layouts; they moved to ``eco/retired/``, outside the build, and
run at commit 749f4c0. The flow's figures at the final stage, by its own
extraction:

=============  ===========  ==========  ==========  ============  ===========
level          setup, ns    hold, ns    cells       cell area     utilization
                                                    um2
=============  ===========  ==========  ==========  ============  ===========
tcm_sova       +0.500       +0.085      55,377      817,487       46.6%
tcm_sova_b     +0.020       +0.069      56,915      842,977       45.8%
grade, 0.3 ns  +0.155       +0.045      55,888      825,545       47.1%
grade, 0.4 ns  +0.104       +0.054      55,636      820,040       46.8%
tcm_sova_c     +0.533       +0.041      55,736      823,304       46.6%
tcm_sova_d     +0.583       +0.065      54,588      812,623       59.7%
=============  ===========  ==========  ==========  ============  ===========

The synthesized netlist came out 745 cells larger than the one from 749f4c0
(45,442 against 44,697), from the same settings; the layouts are within
their areas. The crossing count of a floorplan in rows (``make
crossing-count``) gives 191 nets with the stream control in band 1 and 233
with it in band 2 on the present netlist, one more each than the 190 and 232
of release 1.5. The netlist changed and the core reset synchronizer is now
counted as one unit in band 1; which net was added was not looked into.

Speed grade
~~~~~~~~~~~

With its settings as they stood, the grade came to 825,545 um2, 47.1% of the
free area, over its 47.0% ceiling (823,630 um2), with setup +0.155 ns and
hold +0.045 ns. The repair on global routes took 5,267 um2 there: the
estimate read -0.527 ns before it, the repair upsized 1,640 cells and left
-0.138 ns, well past its aim of -0.3 ns, and the routed extraction then read
+0.155 ns, 0.29 ns above the estimate. The repair now stops 0.4 ns short on
the grade: the same placement repairs to -0.248 ns on global routes (819,969
um2), the routed extraction reads +0.104 ns with hold +0.054 ns, the routed
ECO makes no edit, and the layout is 820,040 um2 (46.8%). It was the one
trial.

Routed ECO
~~~~~~~~~~

The routed ECO stage buffered ``scan_en`` at its port on tcm_sova, where the
repair had left the port net meeting logic with no buffer, and routed 433
nets again. On tcm_sova_b it repaired a setup miss of -0.232 ns on the routed
extraction (17 cells upsized) and padded narrow hold endpoints (235 buffers),
and routed 477 nets again. It made no edit on the grade, tcm_sova_c or
tcm_sova_d.

Global route left 1 track of overflow after its repair on tcm_sova, 33 on
tcm_sova_b, 4 on the grade, 105 on tcm_sova_c and 51 on tcm_sova_d; detailed
routing cleared each with no violation.

Sign-off
--------

Each level had one whole sign-off run with ``--record`` in the working
checkout on the inputs of commit 4477abf, on the final layout above, and the
project's own checks on the same layout (``make own-checks`` for the level),
the synchronizer check among them. Before the whole runs, the structure,
crossings, electrical, parasitics and slack checks ran alone (``--only``) on
tcm_sova_b, the grade, tcm_sova_c and tcm_sova_d, and passed.

==============  ===========  ==========  ===============  =========  =======  ========
level           setup, ns    hold, ns    shift, ns        IR drop    DRC      power,
                (slow)       (fast)      (setup, hold)                        mW
==============  ===========  ==========  ===============  =========  =======  ========
tcm_sova        +0.590       +0.081      +1.262, +0.081   0.037%     0        64.3
tcm_sova_a1     +0.590       +0.081      +1.262, +0.081   0.037%     0        64.3
tcm_sova_b      +0.134       +0.076      +1.407, +0.076   0.254%     0        56.0
tcm_sova_110    +0.177       +0.052      +1.019, +0.052   0.046%     0        71.7
tcm_sova_c      +0.543       +0.036      +2.686, +0.036   0.049%     0        64.7
tcm_sova_d      +0.672       +0.043      +1.965, +0.043   0.052%     0        63.7
==============  ===========  ==========  ===============  =========  =======  ========

Every run ended SIGNOFF PASS, passed LVS and ran the DRC deck with its extra
rules (862 rules). A1's frozen check found 0 cells added, removed, moved or
resized, and its base layers, clock tree, ports, pins and outline unchanged.
Mutants on A0's RTL: 26 of 30 and 18 of 20 in control by the locked bench,
27 of 30 and 19 of 20 with the test-mode and reset benches; coverage 100% of
lines and branches with them (99.2% of branches by the locked bench). The
draw numbers tcm_sova's survivors 6, 7, 14 and 104, the same mutations as
5, 6, 14 and 104 of the draw at 749f4c0, so the survivor proofs took their
names again; ``make -j4 survivor-proofs`` passed, each proof with its
expected result and each self-test failing. The draw no longer holds the
mutant of the core reset net's test-mode select that only the reset bench's
``reset_entry`` run caught; it holds ``u_core_reset.stage[1]`` stuck at 1,
which the locked bench catches. tcm_sova_b's survivors are 6, 19, 93 and
111, as before, with 27 of 30 and 18 of 20 by the locked bench.

tcm_sova_b's setup slack is +0.134 ns at sign-off, against +0.586 ns on the
layout of 749f4c0. By the flow's extraction its worst path runs from the ACS
array's predecessor register ``u_acs.pred[9][0]`` to a runner-up register of
unit 3 (+0.020 ns), whose clock arrives 0.28 ns earlier than the launching
flop's; the routed ECO had repaired such paths from -0.232 ns by upsizing.
It is met, and no further step was taken.

The reference match ran on tcm_sova, A1, the grade, tcm_sova_c and
tcm_sova_d: the sky130 reference netlist, synthesized from the present RTL,
and each level's routed netlist gave the same 2,112 words as the model. The
port comparison with release 1.1 found 3 words of tcm_sova's ``reset_min``
run and 6 of tcm_sova_b's different, all in a window after a register reset
(allowed), and A1 against A0 127,185 differences, all allowed.


After the whole runs a comment of the routed ECO stage was rewritten, which
changes that stage's input key. Rebuilt through it, tcm_sova, A1,
tcm_sova_b, the grade, tcm_sova_c and tcm_sova_d match their recorded
whole-layout and base-layer digests, so the signed-off layouts are the ones
that ``make`` builds.

CI
--

``.ci/run`` passed on a clean clone of commit 78647d0 with an empty HOME,
nothing else running, in 859 s, with the synchronizer check and its
self-test on tcm_sova and the check on tcm_sova_b in its flow lane. An
earlier run on a clean clone of commit 1b23e83 passed in 850 s beside
tcm_sova_b's whole sign-off run.

Not run
-------

- No clean checkout has built and signed off these layouts, and no
  ``--release`` run was made; the runs are the working checkout's.
- The cause of the global-route overflow on tcm_sova_c and tcm_sova_d was
  not looked into.
