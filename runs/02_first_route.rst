First routed layout
===================

We took the clock tree stage of the previous record through global routing,
antenna repair, detailed routing, fill, an empty ECO stage and the final
checks (``make layout``), merged the GDS and judged timing with sign-off's
slack and electrical checks alone (``--only slack,electrical``).

Routing
-------

Global routing ran on Metal2 to Metal5 with capacity cuts of 0.65, 0.50, 0.15
and 0.15 by layer. The first routes overflowed on 4,586 gcell edges and the
rerouting rounds cleared them. The 8 to 28 edges left over the cut capacity
all had free tracks, so the router ended with no edge short of tracks. One
antenna diode was added on the global routes. The detailed router left no
marker, and neither the antenna check nor the wiring check found a fault.

First judgement
---------------

Timing met at every corner, in both modes, but the port check failed:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 100 s
           fail port_buffers: 123 ports meet logic with no buffer or pad between: axi_rst_n,
           m_llr_data[0], m_llr_data[10], m_llr_data[11], m_llr_data[12] and 118 more
   PASS  slack        39 of 39 items passed, 100 s
   figures: period_ns=10 setup_slack_ns=0.52184 hold_slack_ns=0.003216

Placement had removed the synthesis buffers and nothing put buffers back on
the ports. They cannot go in before the scan stitching, which rewires the scan
ports, so the clock tree stage now buffers every port (clock ports aside) ahead
of the tree. The worst hold end was a scan input at 3 ps, so the general hold
margin of the repairs went from 0.02 to 0.05 ns. The memory inputs keep their
0.10 ns.

Second judgement
----------------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 95 s
   PASS  slack        39 of 39 items passed, 95 s
   figures: period_ns=10 setup_slack_ns=0.65494 hold_slack_ns=0.031886

Results
-------

===============================  ==============  ==============
final database                   first route     port buffers
===============================  ==============  ==============
setup WNS, slow, flow (ns)       +0.385          +0.468
hold WNS, fast, flow (ns)        +0.043          +0.059
setup slack, sign-off (ns)       +0.522          +0.655
hold slack, sign-off (ns)        +0.003          +0.032
ports without a buffer           123             0
router markers                   0               0
antenna violations               0               0
cell area (um2)                  847,978         848,252
utilization, cells and macros    62.3 %          62.3 %
===============================  ==============  ==============

The flow's figures come from its own extraction with the platform's rules,
sign-off's from a fresh extraction at each corner. The supply sources and the
drop analysis were not judged in these runs.
