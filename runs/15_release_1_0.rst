Release 1.0
===========

Run 15 is the release run of commit c7c458e. We cloned
the repository afresh beside the shared folder, linked ``build/`` to an
empty folder, and ran ``make signoff`` once and then
``signoff run signoff/sme.toml --release``.

``make signoff`` rebuilt every stage from synthesis to the views and ran the
whole sign-off, the project's own checks, the check of the written
constraints and the hold-buffer report. It took 2,242 s (37 minutes) and
passed every step:

.. code-block:: text

   views: PASS (55 passed, 0 open, 0 failed)
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   floorplan: PASS (33 passed, 0 open, 0 failed)
   reset4state: PASS (7 passed, 0 open, 0 failed)
   reset4state_netlist: PASS (7 passed, 0 open, 0 failed)
   clock_tree: PASS (4 passed, 0 open, 0 failed)
   vt_mix: PASS (2 passed, 0 open, 0 failed)
   leakage_tt: PASS (3 passed, 0 open, 0 failed)
   scan_shift: PASS (8 passed, 0 open, 0 failed)
   whitebox: PASS (14 passed, 0 open, 0 failed)
   views_sdc: PASS (35 passed, 0 open, 0 failed)

Every figure of its sign-off report equals run 13's (the simulation time of
the RTL bench aside), and so do the own checks' figures and the hold-buffer
report. The flow repeats exactly with its pinned thread counts.

The release bars then passed:

.. code-block:: text

   signoff run signoff/sme.toml --release   (1,177 s)

   PASS  lock         2 of 2 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       10 of 10 items passed
   PASS  record       25 of 25 items passed
   SIGNOFF PASS sme: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Release 1.0 (run 15)
   * - Setup slack, func, SS / TT / FF
     - +48.8 / +192 / +257 ps
     - +28.9 / +187.3 / +248.4 ps
   * - Setup slack, shift, SS / FF
     - +1.84 ns / not recorded
     - +1.82 / +2.16 ns
   * - Hold slack, SS / FF (both modes)
     - not recorded / +12.2 ps
     - +36.2 / +12.4 ps
   * - Clock insertion, mean at SS
     - 198.6 ps
     - 201.1 ps
   * - Clock skew / port skew
     - 30.7 / 20.1 ps
     - 37.0 / 25.4 ps
   * - Vt mix (SLVT, LVT, RVT)
     - 1.88%, 4.97%, 93.14%
     - 0.69%, 4.92%, 94.39%
   * - TT leakage, cells / SRAMs (estimate)
     - 17.98 / 773.4 uW
     - 12.38 / 773.4 uW
   * - IR drop, VDD / VSS
     - 1.14% / 1.13%
     - 1.41% / 1.27%
   * - Power at TT (SRAMs an estimate)
     - 63.9 mW
     - 63.8 mW
   * - Placed cells (spares) / hold buffers
     - 39,339 (none) / 8,258
     - 39,098 (468) / 7,634
   * - Utilization, placed / routed
     - 55.2% / 59.3%
     - 55.5% / 59.3%
   * - Die
     - 112.86 x 169.29 um
     - 112.86 x 169.29 um, 19,106 um2 (goal at most 19,110)
   * - Global-route overflow / router violations
     - 18, then 17 / 0
     - 10, then 1 / 0

``make ci`` then passed on the same clone, 5 of 5 steps in 292 s, with
the flow's stages already built. The mutant draws of seeds 2 and 3 were not
repeated on the clone; they last ran on the bench of commit e2cc770, where
both passed their bars.
