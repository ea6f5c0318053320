Whole sign-off on the frozen outline: SIGNOFF PASS
==================================================

We ran every check once with ``--record`` (``signoff run
signoff/tcm_sova.toml -j 8 --record``, 27 minutes) on the layout built from
commit 59a919a: 410 rows (2479.68 x 1549.80 um), UPDATE_DEPTH 24, scan outputs
gated by scan_en, and each tied output on a tie cell of its own.

Two layout faults came up on the way from record 06 and were fixed first:

* At 410 rows the global router overflowed by 3 tracks in the column of
  gcells along the keep-out's west edge, whose horizontal capacity the
  keep-out's routing blockage took entirely (``capacity:0 usage:1`` at
  x 1728 to 1735 um, on nets of the update window). A 7.2 um placement
  blockage along that edge keeps cells out of that column, and the router
  then had no overflow.
* A run with ``--only structure`` found ``drivers: ... s_axi_bresp[0]``,
  then ``scan_out[0]``: synthesis ties the four AXI response outputs to one
  tie net, which also kept the name of ``scan_out[0]`` after stitching. The
  stitch stage now gives each tied output its own tie cell and renames the
  old net.

An earlier whole run on this die was stopped, because the layout was rebuilt
under it, and its results are not used.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 28 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  crossings    7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  slack        39 of 39 items passed, 125 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  rtl          6 of 6 items passed, 189 s
   PASS  clocks       22 of 22 items passed, 245 s
   PASS  gatesim      20 of 20 items passed, 251 s
   PASS  mutants      2 of 2 items passed, 420 s
   PASS  ir           2 of 2 items passed, 425 s
   PASS  lvs          11 of 11 items passed, 476 s
   PASS  drc          3 of 3 items passed, 1588 s
           note: density was not checked
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tcm_sova: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks then ran on the same routed layout and passed:
the scan shift through all eight chains, the reset-from-X simulation, the
floorplan check on the routed DEF (46.4% of the free area) and the reference
match (2,112 words, sky130 = IHP = model).

=================================  =================  ==============
figure                             record 06          record 07
=================================  =================  ==============
die                                2455.68 x 1534.68  2479.68 x 1549.80
utilization of free area, routed   47.9%              46.4%
setup slack, slow, func            +0.660 ns          +0.502 ns
hold slack, fast, func             +0.055 ns          +0.007 ns
setup slack, slow, shift           +1.143 ns          +2.171 ns
hold slack, fast, shift            +0.065 ns          +0.007 ns
static IR drop                     0.043%             0.046%
clock skew / latency / slew        not read           0.45 ns / 2.07 ns / 73 ps
power, typical, workload           66.6 mW            66.4 mW
cells routed / cell area           52,118 / 806,357   52,758 / 812,907 um2
DRC markers, router markers        0, 0               0, 0
mutants caught                     26/30, 17/20       28/30, 18/20
line / branch coverage             100% / 98.9%       100% / 99.2%
=================================  =================  ==============

The hold slack at the fast corner is 7 ps, on a scan hop between gated
clock branches. It passes, but it is thin: the flow's own extraction reads
vias at 2 ohm where the technology LEF and sign-off use 2.2 to 20, and reads
long clock wires faster than sign-off does, so the flow's hold margin of
0.10 ns is what keeps it positive.

Not checked: DRC density and the extra rules (left out, as sign-off allows
above 10,000 cells), glitch power, and timing with SDF delays in simulation.
