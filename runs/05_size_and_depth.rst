Size by unit, update depth and outline
======================================

We synthesized the block with the units' borders kept (``make units``) at
the slow corner, first at ``UPDATE_DEPTH`` 32 and then at 24, and placed the
flat netlist on the die derived from its area.

=====================  ===============  ===============
unit                   instances at 32  instances at 24
=====================  ===============  ===============
tcm_acs_array          30,367           30,367
tcm_update             9,426            7,026
tcm_bmu                4,131            4,131
tcm_llr_fifo           1,749            1,784
tcm_trace              833              833
tcm_reorder            347              347
tcm_status, tcm_regs   585              604
tcm_ctrl               209              209
top and resets         55               55
total (borders kept)   47,710           45,364
flat netlist           46,709           44,124
=====================  ===============  ===============

The ACS array is about 1,360 instances a unit, 30,400 in all, against the
block plan's 20,000. Eight 12-bit prefix adders, seven prefix comparators
and the delta selection make up each unit, and the shared metric bank, the
branch-metric permutation and the best-state search add about 6,400. With
the array alone near the specification's estimate of 32,000, the depth that
comes nearest the estimate is the smallest accepted one, 24. The planned
size is corrected in the block plan.

The smaller netlist left the earlier die (412 rows, 2491.68 x 1557.36 um) at
43.6% of the free area, outside the floorplan check's 46 +- 1.5%:

.. code-block:: text

   cell area 778517 um2 over a free area of 1787569 um2: utilization 43.6% (target 46.0% +- 1.5)
   FAIL utilization 43.6% is off the target

The die was derived again from that cell area (``flow/settings.tcl``): 406
rows, 2455.68 x 1534.68 um, 46.2%.

=========================  =====================  =====================
figure                     412 rows, depth 24     406 rows, depth 24
=========================  =====================  =====================
utilization of free area   43.6%                  46.2%
setup WNS, slow (flow)     +0.602 ns              +0.568 ns
hold WNS, fast (flow)      +0.065 ns              +0.056 ns
cells after routing        52,306 (406 rows)      52,118
=========================  =====================  =====================

The reset-from-X simulation then found seven ``scan_out`` ports unknown after
reset, since seven chains end on a flop without a reset. The stitching now
gates each ``scan_out`` with ``scan_en``, which keeps it low in function mode
as the RTL ties it. Equivalence, the scan shift through all eight chains and
the reset-from-X simulation pass on the stitched and the routed netlists.
