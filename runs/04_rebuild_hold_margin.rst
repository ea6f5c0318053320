Rebuild on the new RTL, hold margin
===================================

After the whole sign-off, the RTL and the scan stitching changed, and
``make layout`` rebuilt every stage from synthesis. The flow's own figures
stayed clean (no router marker, antenna or wiring fault), but sign-off's
slack check found one hold miss at the fast corner, in both modes:

.. code-block:: text

   FAIL  slack        37 of 39 items passed, 97 s
           fail hold/func/fast_1p32V_m40C: -0.007886 ns (at least 0),
           u_acs.g_row_block[0].g_column_block[2].g_row[1].g_column[0].metric[9]$_DFF_P_/Q to
           u_acs.g_row_block[0].g_column_block[3].g_row[0].g_column[1].metric[9]$_DFF_P_/SCD;
           1 of 13017 endpoints miss, by 0.007886 ns in all

The path is a scan hop with no logic, between registers behind two different
clock gates, so its hold rests on the skew between the gated branches. The flow
read that skew as 0.141 ns (launch 0.752, capture 0.893 ns) and sign-off as
0.233 ns (0.848 and 1.081 ns). The difference lies in the nets with long clock
wires: the trunk net behind ``clkbuf_1_1_0_clk`` took 0.125 ns in the flow and
0.203 ns at sign-off, and the branch behind ``clkbuf_2_0__f__00540_`` 0.166 and
0.262 ns. The flow's extraction reads long clock wires faster than sign-off
does, and the 0.05 ns hold margin did not cover it.

We raised the hold margin of the repairs to 0.10 ns for every end, which is
what the memory inputs already had. That cost about 320 more hold buffers and
1,100 um2 of cells.

Results
-------

Sign-off figures from ``--only slack,electrical``:

=============================  ==============  ==============
rebuilt layout                 margin 0.05 ns  margin 0.10 ns
=============================  ==============  ==============
setup slack, slow (ns)         +0.341          +0.225
hold slack, fast (ns)          -0.008          +0.021
hold slack, slow (ns)          not read        +0.189
electrical                     pass            pass
hold WNS, fast, flow (ns)      +0.067          +0.070
router markers                 0               0
cell area, flow (um2)          853,920         855,061
utilization, cells and macros  62.5 %          62.5 %
=============================  ==============  ==============

Global routing of this layout ended with 34 gcell edges over the cut capacity
and none short of tracks. Only slack and electrical were judged on it. The other
checks ran on the layout of the previous record, and the whole sign-off has
not been repeated.
