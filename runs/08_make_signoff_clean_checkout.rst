make signoff from a clean checkout
==================================

We cloned the repository at commit 491b57b into a fresh folder, with no build
folder, and ran ``make signoff PNR_THREADS=8`` (28 minutes). It rebuilt
synthesis and every layout stage to the GDS, ran the whole sign-off, and then
the project's own checks on the routed layout.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1580 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcm_sova: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SCAN PASS: 8 chains
   XRESET PASS: control outputs known after each reset, 4 LLR words known
   PASSED                      (floorplan check on the routed DEF)
   refmatch: PASS

The record check compared the run's main figures with ``runs/signoff.csv``
from record 07 and found all 18 within 2%, so the build repeats from the
committed files. Nothing failed. DRC density and extra rules were not run,
as in record 07.
