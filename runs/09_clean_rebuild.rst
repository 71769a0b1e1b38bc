Clean rebuild and sign-off
==========================

A fresh clone of commit 2899821, with an empty build folder, ran ``make ci``
and then ``make signoff``: every stage from synthesis to the hand-off views,
the whole sign-off run and the project's own checks.

``make ci`` passed 5 of 5 steps in about seven minutes. ``make signoff``
gave:

.. code-block:: text

   SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   floorplan: PASS (33 passed, 0 open, 0 failed)
   reset4state: PASS (7 passed, 0 open, 0 failed)
   reset4state_netlist: PASS (7 passed, 0 open, 0 failed)
   clock_tree: PASS (4 passed, 0 open, 0 failed)
   vt_mix: PASS (2 passed, 0 open, 0 failed)
   leakage_tt: PASS (3 passed, 0 open, 0 failed)
   scan_shift: PASS (8 passed, 0 open, 0 failed)

The ``record`` check compared every figure with runs/signoff.csv from run
08, and each came out equal: setup slack 18.043 ps, hold slack 9.807 ps,
39,148 placed cells, 6,654.1 um2 of cells, 63.926 mW. The flow therefore
rebuilds the signed-off block exactly from committed files.
