tcm_sova integration notes
==========================

The block is hardened flat on IHP SG13G2 and delivered as GDS with its LEF
abstract, a Liberty view for each corner, the routed netlist with and without
supply pins, SPEF for each corner and the constraints of each mode
(``make views``). These notes list what the chip must provide around it.
Figures come from the layout of run record ``14_release_1_0_1``, which is the
layout of release 1.0, unless another record is named.

Clocks
------

============  ========  =============================================================
clock         period    relation
============  ========  =============================================================
``clk``       10 ns     core clock
``axi_clk``   20 ns     ``clk`` divided by two in the chip, rising edges on every
                        other rising edge of ``clk``
``llr_clk``   8 ns      the outer stage's clock, no phase relation to the other two
all           40 ns     scan shift
============  ========  =============================================================

The rising edges of ``axi_clk`` must reach the block's pin within 300 ps of
the matching rising edge of ``clk`` at its pin, in either direction. The
block is timed with that skew added to the setup and hold uncertainty
between the two clocks, so a larger skew is not covered. ``axi_clk`` must
not be inverted or shifted by half a ``clk`` period.

Inside the block the clock trees add the following insertion delay from the
pin to the register and memory clock pins (``make clock-report``). The figures
are from the layouts of run record ``24_reset_wrapper``. Revision A1 is a
metal-only change of A0's layout and keeps A0's trees, which its frozen check
holds.

============  =========================  =========================
clock         slow corner                fast corner
============  =========================  =========================
``clk``       1.890 to 2.365 ns          0.771 to 0.982 ns
``axi_clk``   0.521 to 0.683 ns          0.205 to 0.281 ns
``llr_clk``   0.679 to 0.763 ns          0.271 to 0.312 ns
============  =========================  =========================

Resets
------

The three resets are active low and asynchronous at the pins. Each is
synchronized inside the block in its own domain and may be asserted and
released at any time, alone or together, in any order.

=============  ===============  ==========================================
reset          minimum low      what the chip must know
=============  ===============  ==========================================
``rst_n``      16 ``clk``       stops the decoder and clears ENABLE, and
                                the LLR side follows it
``axi_rst_n``  4 ``axi_clk``    ends a running stream as if software had
                                cleared ENABLE
``llr_rst_n``  8 ``llr_clk``    empties the FIFO, and words due meanwhile
                                are lost
=============  ===============  ==========================================

Every clock must run while its reset is low. ``test_mode`` bypasses the
synchronizers, so in test the resets act at once.

Scan
----

The block has full scan in eight chains, stitched by location, each within
one clock domain. ``scan_en`` selects shift, and ``test_mode`` enables every
clock gate and bypasses the reset synchronizers. Both must be 0 in
function. In shift every clock pin runs at 25 MHz, ``scan_in`` is taken at
the rising edge of the chain's clock and ``scan_out`` changes after it.
``scan_out`` is gated by ``scan_en``, so it is 0 in function.

=======  ===========  ===============
chain    clock        flops
=======  ===========  ===============
0 to 5   ``clk``      918 to 919 each
6        ``axi_clk``  56
7        ``llr_clk``  75
=======  ===========  ===============

Supply
------

The block's supply pins are its TopMetal1 straps, VDD and VSS, vertical at a
pitch of 60.48 um. TopMetal2 stays with the chip. The chip's TopMetal2 straps
are expected to run horizontally at a pitch of 100 um, with vias down to
every TopMetal1 strap they cross, and the block's static IR-drop analysis is
fed at those crossings. The straps' offset is the chip's choice. The
analysis takes VDD straps 25 um and VSS straps 75 um above each multiple of
100 um from the block's lower edge. The block's own share of the drop is 3%
of the supply on each rail, and it measured well below that: 0.037% (VSS;
VDD 0.036%) on the layout of run record ``24_reset_wrapper``.

Revisions A0 and A1
-------------------

From release 1.3 the block's base layers carry spare cells (revision A0):
groups of gates within 150 um of every cell and scan flops by the control
units, all placed, tied and stitched into the scan chains (block plan, Spare
cells). They change no port, pin, timing budget or register. Revision A1 of
tcm_sova is a metal-only change of those layers and differs from A0 in two
registers only (interface document, Revisions):

==========  ==========================================  =====================
register    A1                                          A0
==========  ==========================================  =====================
STATUS[3]   SYMBOL_LOSS, set by each symbol not         reads 0
            decoded, write 1 to clear
REVISION    0x20, reads 1, writes ignored               unused, reads 0
==========  ==========================================  =====================

Software tells the revisions apart by REVISION. A1 has the same outline,
pins, supply grid, clock trees and scan chains as A0; its hand-off views
come from its own layout (``make DESIGN=tcm_sova_a1 views``). On the layouts
of run record ``24_reset_wrapper`` they differ from A0's only in the AXI arcs
and the ``axi_clk`` latency: the worst AXI setup arc is 4.203 ns against
3.299 ns and the worst AXI clock-to-output arc 2.400 ns against 1.805 ns at
the slow corner, inside the 11 ns budgets, and the ``axi_clk`` latency is up
to 14 ps later. A1's
base layers equal the released A0's instance for instance, which
``eco/tcm_sova_a0_base_layers.txt`` records.

Keep-out
--------

The north-east corner of the block, from (1735.68, 1160.46) um to the
block's corner (2479.68, 1549.80) um, 30% of its width by 25% of its height,
is left empty for the chip's process monitor. The block has no cells, no
wiring and no straps there, and the abstract has no obstruction there on
any layer, so the chip may place and route in it.

Pins
----

==========  ==================================  =====================  ===============
edge        ports                               span (um)              layers
==========  ==================================  =====================  ===============
west        ``clk``, ``rst_n``, symbols, scan   y 443.5 to 1106.3      Metal3
south       ``axi_clk``, ``axi_rst_n``, AXI     x 1417.0 to 1486.1     Metal2, Metal4
east        ``llr_clk``, ``llr_rst_n``, LLRs    y 501.5 to 699.7       Metal3
==========  ==================================  =====================  ===============

The block routes its signals on Metal1 to Metal5 only.

Port budgets
------------

The constraints give every port a budget against its clock's mean arrival at
the registers inside the block, not against the clock pin. That arrival lies
within the insertion delays given under Clocks. The chip must meet the other
side of each budget.

=========================  ===================  ==============================
ports                      clock                budget
=========================  ===================  ==============================
``sym_*``                  ``clk``              input delay up to 4.5 ns
``s_axi_*`` inputs         ``axi_clk``          input delay up to 11.0 ns
``s_axi_*`` outputs        ``axi_clk``          output delay up to 11.0 ns
``m_llr_ready``            ``llr_clk``          input delay up to 3.2 ns
``m_llr_data``, ``valid``  ``llr_clk``          output delay up to 3.2 ns
``scan_in``, ``scan_en``,  chain's clock,       input delay up to 10 ns in
``test_mode``              shift                shift
``scan_out``               chain's clock        output delay up to 10 ns in
                                                shift
resets                     none                 at most 8 ns to the first
                                                synchronizer stage
=========================  ===================  ==============================

Every input is driven by a small buffer of the kit in the constraints and
every port is loaded with 20 fF. The minimum input and output delays are 0
against the same mean arrival. Measured from the edge at the clock pin, the
inputs need the following minimum input delays, which are the worst hold arcs
of the timing views of run record ``24_reset_wrapper``. A negative delay
means that the input may change that long before the edge.

=================  ===========  ========  ========
inputs             clock        slow, ns  fast, ns
=================  ===========  ========  ========
``sym_*``          ``clk``      1.461     0.619
``s_axi_*``        ``axi_clk``  0.205     0.082
``m_llr_ready``    ``llr_clk``  -0.115    -0.032
=================  ===========  ========  ========

For the outputs, the earliest change after the pin edge is the min output
arc of the timing views.

Timing views
------------

The Liberty views (one per corner, each written in a session of its own)
hold the ports' setup, hold and clock-to-output arcs from the routed block
with its extracted parasitics, and the clock latency inside the block, so
the chip must time them with propagated clocks. They are written in
function mode, so they hold no shift-mode timing. The crossings between
``clk`` and ``llr_clk`` are closed inside the block and need nothing from
the chip.

Every arc of a view bounds the block's own timing with its derates at that
corner. The setup and hold arcs carry the derates as written. The view
writer leaves them out of the clock-to-output arcs and the clock-tree
latency, so ``flow/views_bound.py`` moves those tables, pin by pin, by the
difference from the block's derated figure: the late arcs and latency up,
the early ones down. Each corrected view says so near its top, and the
writer's own output stays beside it. ``make views`` compares every port group
in both directions at every corner with the block's derated timing, and
fails where a view is more than 5 ps optimistic. On the layout of run record
``24_reset_wrapper`` no arc is optimistic and every arc is within 1 ps of the
block's figure (AXI setup 1 ps pessimistic), so the chip needs no margin for
the views at the block's 20 fF port load:

=====================  ==========  ==========  ==========  ============
arc (worst bit)        slow, ns    typ, ns     fast, ns    view - block
=====================  ==========  ==========  ==========  ============
symbol setup           -0.519      -0.362      -0.292      0.000
symbol hold            1.461       0.914       0.619       0.000
AXI setup              3.299       1.943       1.196       0.001
AXI hold               0.205       0.127       0.082       0.000
AXI output, max        1.805       1.091       0.688       0.000
AXI output, min        1.025       0.640       0.413       0.000
LLR output, max        1.929       1.168       0.738       0.000
LLR output, min        1.114       0.699       0.465       0.000
``m_llr_ready`` setup  2.704       1.601       1.012       0.000
``m_llr_ready`` hold   -0.115      -0.062      -0.032      0.000
``clk`` late           2.241       1.405       0.942       0.000
``clk`` early          1.777       1.109       0.735       0.000
``axi_clk`` late       0.590       0.371       0.251       0.000
``axi_clk`` early      0.437       0.274       0.177       0.000
``llr_clk`` late       0.594       0.380       0.260       0.000
``llr_clk`` early      0.522       0.331       0.219       0.000
=====================  ==========  ==========  ==========  ============

Each table is moved as a whole, so the part of an output arc that grows
with the load keeps no derate. At loads well above 20 fF a max arc can lie
below the block's derated timing by about 5% of that part, an estimate of
about 60 ps for ``m_llr_valid`` at 0.3 pF that was not measured. The view
writer also leaves out path exceptions given with ``-through`` or ``-to``,
so a view can be tighter than the block there.

Fill and density
----------------

The block carries filler cells but no active or metal fill, so it does not
meet the kit's density rules on its own and is not held to them. We ran the
kit's density deck on the hand-off GDS alone (``make views-density``), with
the die as the chip area, to show what the chip's fill must make up. Windows
are 800 x 800 um, stepped by 400 um. Every shortfall is below a minimum, and
no maximum is reached.

==========  ========  =============  ===============  ==================
layer       die       worst window   minimum          rules broken
==========  ========  =============  ===============  ==================
Activ       31.0%     15.9%          35%, window 25%  AFil.g, AFil.g2
GatPoly     19.0%     no rule        15%              none
Metal1      25.8%     14.6%          35%, window 25%  M1.j, M1Fil.h
Metal2      19.8%     10.5%          35%, window 25%  M2.j, M2Fil.h
Metal3      23.4%     11.9%          35%, window 25%  M3.j, M3Fil.h
Metal4      22.6%     11.3%          35%, window 25%  M4.j, M4Fil.h
Metal5      13.8%     6.7%           35%, window 25%  M5.j, M5Fil.h
TopMetal1   8.8%      no rule        25%              TM1.c
TopMetal2   0.0%      no rule        25%              TM2.c
==========  ========  =============  ===============  ==================

The lowest windows lie in the northeast quarter, which holds the empty
keep-out, and on Metal4 in the window from (1200, 400) to (2000, 1200) um. Brought to the minimum over its own outline, the block would
need about 0.16 mm2 of Activ, 0.35 to 0.58 mm2 on each of Metal1 to Metal4,
0.82 mm2 on Metal5, 0.62 mm2 on TopMetal1 and 0.96 mm2 on TopMetal2 (run
record ``11_views_and_density``).

The chip's fill must therefore:

* cover the block's outline and the keep-out as well as the rest of the die,
  on Activ and GatPoly and on Metal1 to TopMetal2, so that every 800 um
  window holds at least 25% of Activ and of each of Metal1 to Metal5;
* reach the die minimum of each layer over the whole chip, with most of the
  extra fill in the northeast quarter of the block;
* stay below the maxima, which are 55% of Activ over the die and 65% in a
  window, 60% of each of Metal1 to Metal5 over the die and 75% in a window,
  and 70% of TopMetal1 and TopMetal2;
* be drawn in the chip's GDS with the kit's spacing to the block's own shapes.
  The abstract obstructs the block's area in coarse rectangles, so a fill
  that reads only the abstract finds no room inside the outline.

Derivative tcm_sova_b
---------------------

The derivative tcm_sova_b is a block of its own with the same ports, pin
edges, clocks, resets, port budgets, supply scheme, keep-out rule and scan,
so everything above holds for it except the figures of its own layout. Its
insertion delays and views come from its layout of run record
``24_reset_wrapper``. Its IR drop comes from its whole sign-off run on that
layout.

============================  ==========================================
item                          tcm_sova_b
============================  ==========================================
outline                       2582.40 x 1614.06 um, keep-out north-east
                              of 30% by 25%
ID register                   0x534F5642
``clk`` insertion, slow       2.129 to 2.613 ns, skew 0.260 ns
``clk`` insertion, fast       0.909 to 1.150 ns, skew 0.144 ns
``axi_clk`` insertion         0.416 to 0.532 ns slow, 0.169 to 0.219 ns fast
``llr_clk`` insertion         0.622 to 0.722 ns slow, 0.249 to 0.302 ns fast
static IR drop                0.254% (worst rail, VDD; VSS 0.045%)
============================  ==========================================

Its views come from ``make DESIGN=tcm_sova_b views``, named ``tcm_sova_b``,
with the same checks and self-test as tcm_sova's, and its supply sources for
the drop analysis from ``signoff/tcm_sova_b.sources.toml``. Its own fill
figures were not measured.

The comparison with the block's derated timing passed, and every arc equals
the block's figure to the picosecond. From the hold arcs of its views, its
inputs need these minimum input delays at the pins: symbols 1.200 ns at the
slow corner and 0.582 ns at the fast one, AXI inputs 0.074 and 0.037 ns, and
``m_llr_ready`` -0.124 and -0.037 ns.

Speed grade tcm_sova_110
------------------------

The 110 MHz grade is tcm_sova's RTL laid out again on the same outline, pin
edges, keep-out, supply scheme and scan, so everything above holds for it
except its clocks and the figures of its own layout. Its insertion delays and
views come from its layout of run record ``24_reset_wrapper``, which was
synthesized at the highest mapping effort, and so do its IR drop and power,
from its whole sign-off run and its power table.

============  ========  =============================================================
clock         period    relation
============  ========  =============================================================
``clk``       9.09 ns   core clock, 110 MHz
``axi_clk``   18.18 ns  ``clk`` divided by two in the chip, as for tcm_sova
``llr_clk``   8 ns      the outer stage's clock, no phase relation to the other two
all           40 ns     scan shift
============  ========  =============================================================

The port budgets are tcm_sova's in nanoseconds (symbols 4.5 ns, AXI 11 ns,
LLR 3.2 ns), and the 300 ps bound on the skew between the ``clk`` and
``axi_clk`` pins holds as before. The minimum input delays at the pins are the
grade's own, from the hold arcs of its views below: symbols 1.338 ns at the
slow corner and 0.597 ns at the fast one, AXI inputs 0.206 and 0.085 ns, and
``m_llr_ready`` -0.214 and -0.083 ns.

============================  ==========================================
item                          tcm_sova_110
============================  ==========================================
``clk`` insertion, slow       1.925 to 2.410 ns, skew 0.282 ns
``clk`` insertion, fast       0.838 to 1.073 ns, skew 0.147 ns
``axi_clk`` insertion         0.491 to 0.674 ns slow, 0.189 to 0.271 ns fast
``llr_clk`` insertion         0.596 to 0.689 ns slow, 0.239 to 0.286 ns fast
static IR drop                0.046% (worst rail, VDD; VSS 0.043%)
power, typical, workload      71.7 mW at sign-off; 82.0 mW with the memories'
                              accesses counted (``make power-table``), an
                              estimate
============================  ==========================================

Its views come from ``make DESIGN=tcm_sova_110 views``, named ``tcm_sova``
like tcm_sova's, so the chip must take them from the grade's build. They are
timed at the grade's clocks, and the read-back and the comparison with the
block's derated timing passed with no arc optimistic (at most 4 ps
pessimistic on AXI setup):

=====================  ==========  ==========  ==========
arc (worst bit)        slow, ns    typ, ns     fast, ns
=====================  ==========  ==========  ==========
symbol setup           -0.475      -0.345      -0.293
symbol hold            1.338       0.852       0.597
AXI setup              2.272       1.375       0.864
AXI hold               0.206       0.127       0.085
AXI output, max        1.715       1.072       0.684
AXI output, min        0.991       0.616       0.397
LLR output, max        1.706       1.040       0.660
LLR output, min        1.051       0.660       0.436
``m_llr_ready`` setup  2.471       1.463       0.911
``m_llr_ready`` hold   -0.214      -0.129      -0.083
``clk`` late           2.262       1.466       1.026
``clk`` early          1.791       1.153       0.795
``axi_clk`` late       0.531       0.336       0.229
``axi_clk`` early      0.361       0.226       0.146
``llr_clk`` late       0.551       0.357       0.241
``llr_clk`` early      0.457       0.290       0.192
=====================  ==========  ==========  ==========

Its supply sources for the drop analysis are in
``signoff/tcm_sova_110.sources.toml``, at the same straps as tcm_sova's.

Derivative tcm_sova_c
---------------------

The derivative tcm_sova_c is tcm_sova's RTL, clocks, resets, port budgets,
supply scheme and scan on the second chip's portrait slot. Everything above
holds for it except its outline, keep-out, pin edges and the figures of its
own layout. Its insertion delays and views come from its layout of run record
``24_reset_wrapper``, and so does its IR drop, from its whole sign-off run.

============================  ==============================================
item                          tcm_sova_c
============================  ==============================================
outline                       1549.92 x 2479.68 um (3229 sites by 656 rows)
keep-out                      south-west, from the block's corner (0, 0) to
                              (744.00, 389.34) um: no cells, wiring, straps
                              or obstructions of the abstract
ID register                   tcm_sova's
``clk`` insertion, slow       1.743 to 2.265 ns, skew 0.339 ns
``clk`` insertion, fast       0.700 to 0.989 ns, skew 0.215 ns
``axi_clk`` insertion         0.438 to 0.596 ns slow, 0.175 to 0.243 ns fast
``llr_clk`` insertion         0.599 to 0.684 ns slow, 0.242 to 0.281 ns fast
static IR drop                0.049% (worst rail, VSS; VDD 0.045%)
============================  ==============================================

==========  ==================================  =====================  ===============
edge        ports                               span (um)              layers
==========  ==================================  =====================  ===============
north       ``clk``, ``rst_n``, symbols, scan,  x 440.6 to 1108.8      Metal2, Metal4
            ``test_mode``
west        ``axi_clk``, ``axi_rst_n``, AXI     y 400.7 to 1054.2      Metal3
east        ``llr_clk``, ``llr_rst_n``, LLRs    y 294.0 to 354.5       Metal3
==========  ==================================  =====================  ===============

The north pins enter band 1 between the two columns of memories, the west
pins the register block's strip north of the keep-out, and the east pins the
FIFO's pocket under the subset memory. The chains' ports are on the north
edge; the chains hold the same flops by clock as tcm_sova's.

Its views come from ``make DESIGN=tcm_sova_c views`` and are named
``tcm_sova``, like tcm_sova's, so the second chip must take them from this
level's build (``build/tcm_sova_c/views``). The abstract has the portrait
outline, its 185 signal pins on the edges above and its supply pins on
TopMetal1, and no obstruction in the keep-out. The read-back and the
comparison with the block's derated timing passed with no arc optimistic
(at most 5 ps pessimistic on AXI setup):

=====================  ==========  ==========  ==========
arc (worst bit)        slow, ns    typ, ns     fast, ns
=====================  ==========  ==========  ==========
symbol setup           -0.072      -0.040      0.016
symbol hold            0.930       0.551       0.353
AXI setup              2.652       1.624       1.026
AXI hold               0.143       0.091       0.064
AXI output, max        1.568       0.973       0.624
AXI output, min        0.913       0.576       0.386
LLR output, max        1.568       0.953       0.610
LLR output, min        1.068       0.664       0.440
``m_llr_ready`` setup  2.715       1.646       1.040
``m_llr_ready`` hold   -0.197      -0.111      -0.064
``clk`` late           2.136       1.375       0.946
``clk`` early          1.626       1.010       0.661
``axi_clk`` late       0.504       0.319       0.211
``axi_clk`` early      0.355       0.223       0.146
``llr_clk`` late       0.564       0.357       0.242
``llr_clk`` early      0.480       0.306       0.203
=====================  ==========  ==========  ==========

From the hold arcs, its inputs need these minimum input delays at the pins:
symbols 0.930 ns at the slow corner and 0.353 ns at the fast one, AXI inputs
0.143 and 0.064 ns, and ``m_llr_ready`` -0.197 and -0.064 ns.

Its supply sources for the drop analysis are in
``signoff/tcm_sova_c.sources.toml``, at the chip's TopMetal2 straps over the
block's TopMetal1 straps, as for tcm_sova. Its own fill figures were not
measured.

Derivative tcm_sova_d
---------------------

The derivative tcm_sova_d is tcm_sova's RTL, clocks, resets, port budgets,
supply scheme, scan and floorplan on the cost-down chip's smaller slot, in
the same place and with the same neighbours. Everything above holds for it
except its outline, the keep-out's place and the figures of its own layout.
Its insertion delays and views come from its layout of run record
``24_reset_wrapper``, and so do its IR drop and power, from its whole sign-off
run and its power table.

============================  ==============================================
item                          tcm_sova_d
============================  ==============================================
outline                       2346.72 x 1466.64 um (4889 sites by 388 rows)
keep-out                      north-east, from (1602.72, 1077.30) um to the
                              block's corner: no cells, wiring, straps or
                              obstructions of the abstract
ID register                   tcm_sova's
``clk`` insertion, slow       1.618 to 2.028 ns, skew 0.239 ns
``clk`` insertion, fast       0.675 to 0.881 ns, skew 0.135 ns
``axi_clk`` insertion         0.467 to 0.575 ns slow, 0.189 to 0.234 ns fast
``llr_clk`` insertion         0.583 to 0.664 ns slow, 0.236 to 0.282 ns fast
static IR drop                0.052% (worst rail, VSS; VDD 0.039%)
power, typical, workload      72.9 mW with the memories' accesses counted,
                              63.7 mW at sign-off (estimates)
============================  ==============================================

==========  ==================================  =====================  ===============
edge        ports                               span (um)              layers
==========  ==================================  =====================  ===============
west        ``clk``, ``rst_n``, symbols, scan,  y 443.5 to 1022.3      Metal3
            ``test_mode``
south       ``axi_clk``, ``axi_rst_n``, AXI     x 1417.0 to 1486.1     Metal2, Metal4
east        ``llr_clk``, ``llr_rst_n``, LLRs    y 400.7 to 567.8       Metal3
==========  ==================================  =====================  ===============

The pins are on tcm_sova's edges: the west pins between the two rows of
memories, the south pins in the AXI gap between D1 and S, and the east pins
below the reorder memories, clear of the keep-out.

Its views come from ``make DESIGN=tcm_sova_d views`` and are named
``tcm_sova``, like tcm_sova's, so the chip must take them from this level's
build (``build/tcm_sova_d/views``). The abstract has the smaller outline, its
185 signal pins on the edges above, its supply pins on TopMetal1 (38 VDD, 38
VSS) and no obstruction in the keep-out. The read-back and the comparison
with the block's derated timing passed with no arc optimistic (at most 2 ps
pessimistic on AXI setup):

=====================  ==========  ==========  ==========
arc (worst bit)        slow, ns    typ, ns     fast, ns
=====================  ==========  ==========  ==========
symbol setup           -0.002      -0.064      -0.110
symbol hold            0.816       0.559       0.410
AXI setup              3.069       1.842       1.156
AXI hold               0.105       0.062       0.044
AXI output, max        1.759       1.067       0.670
AXI output, min        0.909       0.567       0.374
LLR output, max        1.532       0.945       0.609
LLR output, min        0.986       0.624       0.421
``m_llr_ready`` setup  2.993       1.732       1.076
``m_llr_ready`` hold   -0.052      -0.026      -0.012
``clk`` late           1.897       1.223       0.838
``clk`` early          1.499       0.947       0.636
``axi_clk`` late       0.438       0.277       0.184
``axi_clk`` early      0.335       0.215       0.144
``llr_clk`` late       0.559       0.358       0.247
``llr_clk`` early      0.477       0.303       0.201
=====================  ==========  ==========  ==========

From the hold arcs, its inputs need these minimum input delays at the pins:
symbols 0.816 ns at the slow corner and 0.410 ns at the fast one, AXI inputs
0.105 and 0.044 ns, and ``m_llr_ready`` -0.052 and -0.012 ns.

Its supply sources for the drop analysis are in
``signoff/tcm_sova_d.sources.toml``, at the chip's TopMetal2 straps over the
block's TopMetal1 straps, as for tcm_sova. Its own fill figures were not
measured.
