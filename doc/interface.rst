tcm_sova interface
==================

The block has three functional clock domains and a test interface. Symbols
enter on the core clock, registers are reached over AXI4-Lite on a clock
divided from the core clock, and LLR words leave over a valid/ready stream on
the outer stage's own clock. The decoding rules are in the block plan
(``doc/plan.rst``).

Ports
-----

=====  ===================  ===  =====  ==========  ============================================
edge   port                 dir  width  clock       function
=====  ===================  ===  =====  ==========  ============================================
west   ``clk``              in   1                  core clock, 100 MHz
west   ``rst_n``            in   1                  core reset, active low
west   ``sym_i``            in   6      clk         soft I, two's complement
west   ``sym_q``            in   6      clk         soft Q, two's complement
west   ``sym_valid``        in   1      clk         a symbol is on ``sym_i`` and ``sym_q``
west   ``scan_en``          in   1                  scan shift enable, 0 in function
west   ``test_mode``        in   1                  test mode, 0 in function
west   ``scan_in``          in   8      shift       scan chain inputs
west   ``scan_out``         out  8      shift       scan chain outputs
south  ``axi_clk``          in   1                  register clock, 50 MHz, from ``clk`` by two
south  ``axi_rst_n``        in   1                  register reset, active low
south  ``s_axi_awaddr``     in   8      axi_clk     write address
south  ``s_axi_awvalid``    in   1      axi_clk
south  ``s_axi_awready``    out  1      axi_clk
south  ``s_axi_wdata``      in   32     axi_clk
south  ``s_axi_wstrb``      in   4      axi_clk
south  ``s_axi_wvalid``     in   1      axi_clk
south  ``s_axi_wready``     out  1      axi_clk
south  ``s_axi_bresp``      out  2      axi_clk     always OKAY (0)
south  ``s_axi_bvalid``     out  1      axi_clk
south  ``s_axi_bready``     in   1      axi_clk
south  ``s_axi_araddr``     in   8      axi_clk     read address
south  ``s_axi_arvalid``    in   1      axi_clk
south  ``s_axi_arready``    out  1      axi_clk
south  ``s_axi_rdata``      out  32     axi_clk
south  ``s_axi_rresp``      out  2      axi_clk     always OKAY (0)
south  ``s_axi_rvalid``     out  1      axi_clk
south  ``s_axi_rready``     in   1      axi_clk
east   ``llr_clk``          in   1                  outer stage clock, 125 MHz, asynchronous
east   ``llr_rst_n``        in   1                  LLR stream reset, active low
east   ``m_llr_data``       out  48     llr_clk     LLR of information bit i in [6i+5:6i]
east   ``m_llr_valid``      out  1      llr_clk
east   ``m_llr_ready``      in   1      llr_clk
=====  ===================  ===  =====  ==========  ============================================

``axi_clk`` is ``clk`` divided by two outside the block, and its rising edges
are aligned with every other rising edge of ``clk`` at the pins. Symbols have
no ready: the decoder never holds off the front end.

Symbol input
------------

A symbol is taken at a rising edge of ``clk`` where ``sym_valid`` is 1, the
decoder is enabled and the core is out of reset. Symbols at other times are
ignored. Every symbol taken belongs to a decoded step, except those of the
incomplete last step of a stream, which are counted in SYMBOL_DROPS. A new
stream may start in any cycle after the previous one has ended. The one
exception is a new stream due while four trace passes wait or the next
waiting pass has no free reorder slot, which only streams of a few steps,
stopped and restarted by software, can cause: it does not start, and its
symbols are ignored until both have cleared (block plan, Streams section).
The cycle at which a held-off stream may start is free, and its refused
symbols are counted in SYMBOL_DROPS.

LLR stream
----------

Words follow AXI4-Stream rules on ``llr_clk``. Once ``m_llr_valid`` is 1 it
stays 1 with ``m_llr_data`` unchanged until a rising edge of ``llr_clk``
where ``m_llr_ready`` is 1. Words leave in step order. The FIFO holds 16
words. When a word is due and the FIFO is full, the word is dropped,
WORD_DROPS counts it and STATUS.OVERFLOW is set. The decoder never stalls.
A dropped word leaves no gap marker: the outer stage sees the next word.

Registers
---------

The register block is an AXI4-Lite slave with 8-bit byte addresses and
32-bit data. It accepts one write and one read at a time. A write needs its
address and its data, in either order or together, and answers with OKAY.
The low two address bits are ignored, and the byte strobes select the bytes.
Unused addresses, and bits that the table does not list, read as 0 and
ignore writes.

=======  ==============  ====  ===========  ==================================================
offset   name            type  reset        fields
=======  ==============  ====  ===========  ==================================================
0x00     ID              RO    see below    block identifier
0x04     CONTROL         RW    0            [0] ENABLE
0x08     STATUS          RW    0            [0] OVERFLOW (write 1 to clear), [1] RUNNING (RO),
                                            [2] DRAINING (RO)
0x0C     CONFIG          RW    0x2          [1:0] DELTA_SCALE
0x10     STEPS           RO    0            steps accepted, wraps at 2^32
0x14     WORD_DROPS      RO    0            LLR words dropped at a full FIFO, wraps
0x18     SYMBOL_DROPS    RO    0            symbols not decoded (see Symbol input), wraps
0x1C     CHAIN_CUTS      RO    0            partner paths cut by the read budget, wraps
=======  ==============  ====  ===========  ==================================================

* ENABLE: setting it arms the decoder, and the next valid symbol starts a
  stream. A write of 1 while ENABLE is 1 has no effect. Clearing it ends the
  stream in progress, whose words still leave. A core reset clears it.
* RUNNING is 1 while a stream is in progress or DRAINING is 1. DRAINING is 1
  from the end of a stream until its last word has been read from the
  reorder memories. Where another stream ends before then, it stays 1 until
  that stream's last word has been read.
* ID reads 0x534F5641 in tcm_sova and 0x534F5642 in the derivative
  tcm_sova_b, so that software tells the builds apart.
* CHAIN_CUTS counts each partner path that a trace pass stops following
  because its read budget is spent (block plan, Trace section). In tcm_sova
  it counts 0 at one symbol a cycle and Es/N0 12.5 dB in the workload case.
  In tcm_sova_b no path is ever cut, so it always reads 0, and the read
  budget has no effect there. Everything else on this page holds for both
  builds.
* CONFIG ignores writes while ENABLE or RUNNING is 1. A stream keeps the
  DELTA_SCALE it started with to its last step, also when a register reset
  ends it and CONFIG returns to 0x2.
* STEPS counts each complete step of a stream at the second ``clk`` edge
  after its fourth symbol is taken.

Write order
~~~~~~~~~~~

Between writes, the register block takes a write address or write data at
the first ``axi_clk`` edge where it is valid and holds it until the other
half has come. The order of the two halves and the number of idle cycles between them
make no difference to the outcome.

==========================  =================================  ==============================
order                       the write takes effect at          idle cycles between the halves
==========================  =================================  ==============================
address and data together   the edge of both handshakes        none
address first               the edge of the data handshake     any number
data first                  the edge of the address handshake  any number
==========================  =================================  ==============================

CONTROL and CONFIG hold the new value from that edge, so a read whose address
is taken at the next edge returns it. The decoder sees the new ENABLE at that
edge, so a write that sets it makes the symbol at its edge the first of a
stream, and one that clears it takes no symbol at its edge. In every order
``s_axi_bvalid`` rises in the cycle after that edge with OKAY and stays 1
until ``s_axi_bready``.
The ready of a half stays 0 from its handshake until the response has been
accepted, and both readies are 0 while ``s_axi_bvalid`` is 1, so the next
write is taken at the earliest at the edge after the one that accepts the
response.

A write to ID, STEPS, WORD_DROPS, SYMBOL_DROPS, CHAIN_CUTS or an unused
address is answered in the same way with OKAY and changes no register. The
same holds for a write with ``s_axi_wstrb[0]`` at 0, because every writable
field lies in byte 0.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A read and a write of one register in the same ``axi_clk`` cycle: the read
  returns the value from before the write.
* OVERFLOW set by a drop in the same cycle as software clears it: it stays
  set.
* A read whose address is taken at an ``axi_clk`` edge returns every counter
  as it stood before that edge. All 32 bits are taken at that one edge.
* ENABLE cleared and set again by two writes: the first write ends the
  stream, and the next valid symbol starts a new stream at once.

Revisions
~~~~~~~~~

From release 1.3 the base layers of tcm_sova and tcm_sova_b carry spare cells
(revision A0), so that a register change can be made on metal alone. Revision
A1 of tcm_sova is such a change. In A1 everything else on this page holds
cycle by cycle: the LLR stream, every other register bit and every handshake.
tcm_sova_b stays at A0.

========  ========  ==============================================================
offset    revision  field
========  ========  ==============================================================
0x08 [3]  A1        SYMBOL_LOSS: set by every symbol that is not decoded (each
                    SYMBOL_DROPS increment); write 1 to bit 3 with
                    ``s_axi_wstrb[0]`` at 1 to clear. Reads 0 in A0.
0x20      A1        REVISION (RO): reads 1 in A1. In A0 the address is unused and
                    reads 0. A write is answered with OKAY and changes nothing.
========  ========  ==============================================================

SYMBOL_LOSS keeps OVERFLOW's rules in ``axi_clk`` cycles, with symbol drops
in place of word drops:

* the clear follows from the edge where the write takes effect (Write
  order) and acts once, in the first core cycle after that edge;
* a symbol drop counted at the core edge one ``clk`` cycle before that edge
  or later leaves the flag set, as a word drop does for OVERFLOW; one
  counted two or more ``clk`` cycles before it is cleared;
* the three write orders behave alike: for a data-first write, bit 3 of the
  write data is held with the data until the address comes;
* ``rst_n`` clears it, as it clears OVERFLOW; ``axi_rst_n`` and ``llr_rst_n``
  do not;
* bit 0 and bit 3 of a STATUS write clear OVERFLOW and SYMBOL_LOSS each on
  its own: a write of 0x1 leaves SYMBOL_LOSS as it is, 0x8 leaves OVERFLOW,
  and 0x9 clears both.

Resets
------

Each reset is active low, is asserted and released by its own domain's
synchronizer, and may be applied alone. All clocks run during reset.

=============  ==========  ================================================================
reset          minimum     what it does
=============  ==========  ================================================================
``rst_n``      16 clk      clears the decoder, its counters, OVERFLOW and ENABLE; the LLR
                           side empties, and no word produced before the reset leaves
``axi_rst_n``  4 axi_clk   resets CONTROL, CONFIG and the AXI handshakes. ENABLE falls, so a
                           stream in progress ends as if software had stopped it. The
                           counters, OVERFLOW and SYMBOL_LOSS (A1) keep their values, since
                           only ``rst_n`` clears them
``llr_rst_n``  8 llr_clk   empties the FIFO; ``m_llr_valid`` falls at once; words due while
                           it is held are discarded and not counted
=============  ==========  ================================================================

No port takes a transfer while the logic behind it is in reset: symbols are
ignored while the core is in reset, ``s_axi_*ready`` and ``s_axi_*valid``
are 0 while the register block is, and ``m_llr_valid`` is 0 while the LLR
side is. The core reset reaches the LLR side through a synchronizer in
``llr_clk``, so ``m_llr_valid`` falls on an ``llr_clk`` edge when ``rst_n``
alone is asserted. A transfer may start in the first cycle after a reset ends.

The core reset is asserted and released on ``clk`` edges:

* The core enters reset at the second ``clk`` edge after ``rst_n`` falls. A
  read whose address is taken at either of the first two edges still returns
  the counters as they stood, and a later one returns 0. The register block
  clears ENABLE at the first ``axi_clk`` edge after the core has entered
  reset, so a CONTROL read taken at that edge still returns 1, as for a
  write at that edge, and one taken later returns 0.
* The core leaves reset at the second ``clk`` edge after ``rst_n`` rises.
  Symbols at the first two edges are ignored and not counted, and the symbol
  at the third edge is the first that a stream can take.
* A write to CONTROL while ``rst_n`` is low, or one that takes effect at the
  first or second edge after it rises, is answered with OKAY and leaves
  ENABLE at 0, as the core reset still clears it. A write that sets ENABLE at
  the third edge or later arms the decoder as usual.

Test
----

``test_mode`` bypasses every reset synchronizer and enables every clock
gate; ``scan_en`` enables every clock gate and shifts the eight scan chains.
Both are 0 in function. In shift mode every clock port runs at 25 MHz.
