Memory collision in the test models
===================================

Mutant 92 (the branch-metric register load enable ``load_ahead`` stuck at 1)
survived the mutant check of record 12 as equivalent at the ports. Its extra
subset-memory (S) write can fall on the word that the trace reads on port B
in the same cycle. The datasheet of the two-port macro says that its ports
have no conflict handling, so in silicon that read returns undefined data.
The kit's behavioural model returns the old word, and no bench could see the
difference. The RTL is unchanged. We changed only the models that the
testbenches use for the SRAM macros.

Models
------

The models in ``tests/models`` are written for the project and keep the kit's
module names and port lists.

=========================================  ============================================
file                                       contents
=========================================  ============================================
``ihp_sram_2p_model.sv``                   two-port core, parameters ``ADDR_WIDTH`` and
                                           ``DATA_WIDTH``
``RM_IHPSG13_2P_1024x32_c2_bm_bist.sv``    D0 to D3 and S, on the core
``RM_IHPSG13_2P_512x32_c2_bm_bist.sv``     for the derivative, on the core
``RM_IHPSG13_1P_256x48_c2_bm_bist.sv``     R0 and R1
=========================================  ============================================

Apart from the collision, they behave like the kit's functional models. They
have the BIST multiplexer, the bit mask ``BM`` on writes, and read data that
changes on the clock edge of a read and holds until the next read of that
port. A write with ``REN`` set is a write-through, and its output is the word
written. For the single-port macro the datasheet gives this in its timing
diagram (``A_DOUT`` shows the written data ``A_D3``), and the kit's model
agrees.

A collision happens when one port of a two-port macro reads a word and the
other port writes the same word on an edge at the same simulation time. The
read data is then a random word that differs from both the old and the new
contents of that word. The write itself completes. The two ports run in
separate processes, and each process notes its own access. The process
that runs second finds the other's note, so the collision is seen in either
order. Verilator ran the writing port second in our test and the four-state simulator ran the
reading port second. Both returned a random word, and both held it until the
next read. Because the benches run on a two-state simulator, a random word is
used instead of ``'x``. Two writes to one word at the same edge are not
modelled, because no wrapper ever writes on port B.

The models are used by every simulation of the RTL and by the reset
simulation of the netlist:

* the sign-off's ``[[macro]]`` entries in ``signoff/tcm_sova.toml``
  (``model = [...]``), for the bench, coverage, mutants and gate simulation;
* ``tb/ihp_models.f``, which is read by the bench's own builds and by
  ``make xreset-sim``;
* ``tests/unit/run_periphery.py`` and ``tests/unit/run_trace.sh``.

The Verilator waivers (``tests/unit/lint.vlt`` and the waiver written by
``run_trace.sh``) exempt ``tests/models`` in the same way as the kit's
files. The model's blocking assignments in clocked processes are intended,
because the other port must see them in the same time step.

Mutant 92
---------

We applied the mutant by hand (``assign load_ahead = 1'b1;``) to a copy of
the RTL and built the bench with Verilator (``--binary --timing``, 4 threads).
The RTL assertions were turned off with ``+verilator+noassert``, because the
mutant check also runs without them. With the kit's models all 12 runs passed.
With the new models six of them failed:

=================  ==========  ===========  ========================================
run                collisions  kit models   new models
=================  ==========  ===========  ========================================
``workload``       1           pass         FAIL, 1 word differs
``backpressure``   1           pass         FAIL, an unexpected word after step 2110
``ends``           2           pass         FAIL, 2 of 393 words differ
``cases``          2           pass         FAIL, one word of ``cycle`` and the
                                            CRC of noise stream 61 differ
``restart``        142         pass         FAIL, 139 of 51520 words differ
``restart_enable`` 141         pass         FAIL, 138 of 51520 words differ
other six runs     0           pass         pass
=================  ==========  ===========  ========================================

The collisions were counted by the S wrapper's address-conflict assertion
in a second build with ``--assert --no-stop-fail``. Every failing run had a
collision on S, and no run failed without one. Some of the bench's lines:

.. code-block:: text

   workload: first mismatch at workload step 2111 (stream 0 step 2111): expected 13c13cf217e1, got f041041217e1
   ends: first mismatch at ends step 192 (stream 4 step 64): expected 145145edf85f, got ec514515f85f
   noise stream 61: the words' CRC is 9f841624, the model's 85c49ac7
   restart: 139 of 51520 words differ

The trace uses only one 8-bit lane of the 32-bit word that it reads. A
random word keeps the correct lane with probability 1/256, and a wrong lane
may still give the same LLR word, so a single collision can go unseen. The
failures depend on the random seed (``+verilator+seed+1`` here, as in the
sign-off), but each of the six runs saw at least one of its collisions.

Mutant check
------------

In the working checkout the bench passed all 12 runs with the new models
(``--only lock,design,bench``, ``bench 17 of 17 items passed, 33 s``). On a
copy of the project with the committed RTL, the bench, coverage and mutant
checks gave:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  bench        17 of 17 items passed, 87 s
   PASS  mutants      2 of 2 items passed, 374 s

===================  ====================  ====================
figure               record 12             new models
===================  ====================  ====================
all modules          27 of 30 (90%)        27 of 30 (90%)
control logic        18 of 20 (90%)        19 of 20 (95%)
survivors            6, 7, 12, 92, 105     6, 7, 12, 105
===================  ====================  ====================

Mutant 92 is now caught by ``backpressure``, the first of its failing runs
in the check's order.

The same check in the working checkout (``--only
lock,design,bench,coverage,mutants``) passed as well, with 26 of 30 (86.7%)
and 18 of 20 (90%). That tree held uncommitted changes to the RTL for the
derivative (the decision memories in banks), so the draw differs. Mutant 92
is the same mutant there and was caught by ``workload``. Survivors 6, 7, 13
and 104 correspond to 6, 7, 12 and 105 above. The new survivors 12 and 106
let the banked D wrappers write while ``test_en`` is high. Reads are blocked
then, so they cannot make a collision, and the memory model has no part in
them.

The model does not change the outcome for the remaining survivors. We applied
each of them to a copy of the RTL and ran all 12 runs with the
address-conflict assertions counting. None of them made a collision on a
two-port macro, and all 12 runs passed.

* Mutant 6 sets the read enable of the single-port R1 macro, so every write
  is a write-through. The new model returns the written word, which is what
  the datasheet and the kit's model give.
* Mutant 7 (``drop_pending`` never reset) changes only the symbol-drop
  count, and it makes no memory access.
* Mutant 12 reloads R1's output register with the value that it already
  holds. No two-port macro is involved.
* Mutant 105 selects the same branch metrics, so the memory traffic is
  unchanged.

Netlist simulations
-------------------

With the new models the routed netlist passed the reset simulation. We also
ran the scan shift and the LLR match of the routed netlist with them by hand:

.. code-block:: text

   XRESET PASS: control outputs known after each reset, 4 LLR words known
   SCAN PASS: 8 chains
   refmatch: ihp = expected, 2112 words bit for bit

The scan shift and the LLR match still take the kit's models from
``MEMORY_MODELS`` in ``tools/verify.mk``.

Release run
-----------

The clean checkout of release 1.0.1 (run record ``14_release_1_0_1``) ran
the whole sign-off with these models on the committed RTL: the mutant check
caught 27 of 30 and 19 of 20 in control logic, with 6, 7, 12 and 105
surviving, and the gate simulations (``gatesim``, 24 items) passed.

What was not checked
--------------------

* The first mutant-check figures come from a copy of the project that holds the
  committed RTL and the bench as it stood in the working tree during this
  work. The bench and ``tests/cases`` there already held uncommitted changes
  for the derivative.
* ``RM_IHPSG13_2P_512x32_c2_bm_bist`` was tested only by the collision test
  of the core, in both simulators. No design uses it yet.
* The ``'x`` result for a four-state simulator was not written. The project's four-state simulator also
  gets the random word.
