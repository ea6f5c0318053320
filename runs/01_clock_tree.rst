Clock tree, first builds
========================

We built the clock trees on the stitched placement (``make cts``), with leaf
clusters of at most seven sinks, a skew bound of 150 ps, the memory clock pins
taken off ``clk`` before the tree and both corners loaded for the repairs that
follow it.

First build
-----------

The first build asked for a repeater every 160 um along the trunk. The tree of
``clk`` came out 36 levels deep, with 2,310 buffers and 4.61 to 4.70 ns of
latency, against 0.51 to 0.53 ns for ``axi_clk``. The stage report before
repair read:

.. code-block:: text

   stage cts_tree
   setup WNS slow   -4.108 ns  TNS   -578.563 ns
   hold  WNS fast   -1.946 ns  TNS   -380.558 ns
   hold  WNS slow   -4.097 ns  TNS   -701.282 ns

The worst clock path began with seven ``sg13g2_buf_1`` in a row (1.5 ns of
padding) and then a chain of single-fanout repeaters across the die. With
``axi_clk`` at 0.5 ns, every path between the two clocks lost 4 ns (hold from
``u_regs.overflow_clear`` to ``u_status.clear_seen`` missed by 4.1 ns at the
slow corner). The port budgets count from the tree's mean arrival, so the
inputs lost the same time, and the repair stopped at -3.9 ns of setup on
``test_mode`` into the LLR domain.

We removed the forced spacing and let the builder place its own trunk
repeaters. The same tree then had 11 levels and 1.8 ns of latency, and the
fan-out of every clock net stayed at 8 or less.

Memory clock pins
-----------------

Only about 30 leaf nets of ``clk`` reach registers that no clock gate stands
before, so the first attachment put the memory clock pins up to 940 um from
their leaf drivers. The pins now go to the nearest leaf net that reaches
registers or clock gates and has room under the fan-out limit (clusters of seven
leave that room). Every pin now lies 45 to 200 um from a pin of its net. The
memories are clocked about one gate delay ahead of the gated registers, which
eases their hold and their read path.

Test controls
-------------

After the shorter tree, the worst ends were ``test_mode`` into the LLR domain's
reset pins (-0.98 ns) and ``scan_en`` into the ``m_llr_data`` scan enables
(-0.22 ns). Both controls are constants in the func and shift modes of
sign-off, and the flow's layout mode keeps them free only for the shift paths.
The flow now sets their own paths false in that mode.

Results
-------

==========================  ============  =============  ==============
after repair, ``6_cts``     first build   own spacing    final settings
==========================  ============  =============  ==============
clk latency (ns)            4.61-4.70     1.78-1.87      1.83-1.94
clock buffers (clk)         2,310         about 1,400    1,437
setup WNS, slow (ns)        -3.914        -0.978         +0.322
setup TNS, slow (ns)        -401.5        -36.8          0
hold WNS, fast (ns)         +0.027        +0.022         +0.051
cell area (um2)             908,209       852,891        848,243
==========================  ============  =============  ==============

The figures are the flow's own, on placement estimates. The last column is the build
that went on to routing (next record), with port buffers and a
hold margin of 0.05 ns.
