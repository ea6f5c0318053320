tcm_sova integration notes
==========================

The block is hardened flat on IHP SG13G2 and delivered as GDS with its LEF
abstract, a Liberty view for each corner, the routed netlist, SPEF and the
constraints. These notes list what the chip must provide around it.

Clocks
------

* ``clk`` is the core clock, 100 MHz.
* ``axi_clk`` is ``clk`` divided by two in the chip. Its rising edges must be
  aligned with every other rising edge of ``clk`` at the block's pins, within
  300 ps in either direction. The block is timed with that skew added to the
  uncertainty between the two clocks, so a larger skew is not covered.
* ``llr_clk`` is the outer stage's clock, 125 MHz, with no phase relation to
  the other two.
* In scan shift every clock port runs at 25 MHz.

Resets
------

The three resets are active low and may be asserted at any time. Each must
stay low for the minimum length that the interface notes give. They are
synchronized inside the block, and ``test_mode`` bypasses the synchronizers.

Supply
------

The block's supply pins are its TopMetal1 straps, VDD and VSS. TopMetal2
stays with the chip. The chip's TopMetal2 straps are expected to run
horizontally at a pitch of 100 um, with vias down to every TopMetal1 strap
they cross, and the block's static IR-drop analysis is fed at those
crossings. The straps' offset is the chip's choice. The analysis takes VDD
straps 25 um and VSS straps 75 um above each multiple of 100 um from the
block's lower edge, and measured 0.046% of drop on each rail (run record
07). The block's own share of the drop is 3% of the supply on each rail.

Keep-out
--------

The northeast corner of the block, 30% of its width by 25% of its height, is
left empty for the chip's process monitor. The block has no cells, no
wiring and no straps there, so the chip may route and place in it.

Pins
----

Symbols, ``clk``, ``rst_n`` and the test ports are on the west edge, the
AXI4-Lite port with ``axi_clk`` and ``axi_rst_n`` on the south edge, and the
LLR stream with ``llr_clk`` and ``llr_rst_n`` on the east edge below the
keep-out. Signal pins are on Metal2 to Metal4, and the block routes its
signals on Metal1 to Metal5 only.

Timing views
------------

The Liberty views (one per corner) count the clock latency inside the block,
about 2.07 ns on ``clk`` at the slow corner (run record 07), so the chip must
time them with propagated clocks. The views leave out the bounds on the
crossings between ``clk`` and ``llr_clk``, which the block closes itself.
