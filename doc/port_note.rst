tcm_sova port note
==================

The decoder ships on sky130 and is now built on IHP SG13G2 from the same RTL,
with the same cycle behaviour and the same symbol rate. This note lists what
changed for the port and how the two builds were shown to agree.

What changed
------------

Only the kit wrappers differ between the builds. The file lists
``rtl/ihp.f`` and ``rtl/sky130.f`` share every common file in the same order
and differ in three files:

=========================  ===================================  =====================================
wrapper                    IHP SG13G2                           sky130 reference
=========================  ===================================  =====================================
``tcm_mem_2p_1024x32``     RM_IHPSG13_2P_1024x32_c2_bm_bist     two sky130_sram_2kbyte_1rw1r_32x512_8
``tcm_mem_1p_256x48``      RM_IHPSG13_1P_256x48_c2_bm_bist      two sky130_sram_1kbyte_1rw1r_32x256_8
``tcm_clock_gate``         sg13g2_slgcp_1                       sky130_fd_sc_hd__sdlclkp_1
=========================  ===================================  =====================================

Both memory wrappers give read data that the core registers at the next
rising edge. The sky130 memories present their data after the falling edge,
so their wrapper registers the bank select and keeps the same latency in core
cycles. The IHP memories' BIST pins are tied off and their delay inputs tied
to 1.

The constraints, floorplan, power grid and clock tree were written anew for
IHP SG13G2. The sky130 build is a synthesized reference netlist only.

How the builds were compared
----------------------------

``make refmatch`` simulates the sky130 reference netlist and the routed IHP
netlist at gate level on the sustained workload of 2,112 steps and compares
the LLR streams word by word. Both gave the same 2,112 words, equal to the
reference model's (run record 07). Synthesis of the sky130 build drops the
upper memory of each single-port pair, because record bits 47 to 21 are
never read, so those two sky130 memories are not exercised.
