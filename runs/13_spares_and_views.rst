Spare cells and checked views
=============================

Run 13 is the whole flow and sign-off of commit 7d05ef3, the first with
spare cells, views written by the timer and the white-box tests of the
mutant survivors. It was the release candidate.

Spare cells
-----------

We add 36 clusters of 13 cells after global placement, on a 20 um grid
(see the specification, Spare cells). On the first try the grid simply
skipped every centre near a macro, and the placed-design check failed,
because the channel between the two bank-0 accumulator macros had no
cluster within one pitch:

.. code-block:: text

   FAIL  placed.spares  403  6 points of the cell area have no cluster within 20.0 um

A centre within 5 um of a macro now moves just clear of it when that is at
most half a pitch away. That gave 36 clusters and 468 cells, every point of
the cell area within 18.3 um of a cluster. The check fails, as it must, on
``tests/cases/spares_scattered.sed`` (a moved flop and a disconnected tie)
and on a placed DEF without spares.

The spare flops have their clock tied low, so the placed-design check's
``check_setup`` saw 31 unclocked registers before it learned to excuse the
flops that its spares item holds. Sign-off's ``constrained``, ``structure``,
``equiv`` and ``rtl`` checks took the spares without any entry. The placed
netlist with spares was proved equal to the RTL in CI's equivalence step.

Views
-----

The views stage now writes each mode's constraints with the timer, and
``make check-views`` holds the four views to each other and to the port
budgets: 55 of 55 items passed. ``make check-views-sdc`` read each written
file into a fresh OpenSTA session: 35 of 35 comparisons lay within 2% of
the period of sign-off's slack. The largest gap was 12.4 ps in ``func``,
on output setup at SS, and it comes from the parasitics: on sign-off's own
extraction the written file gives sign-off's slack exactly.

Sign-off
--------

The flow took about six minutes from synthesis to the views. The whole
sign-off with ``--record`` passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   drop/VDD  1.4061 % (at most 3), 9.84 mV at hold3405 (65.475, 32.67)

Every own check (``make checks``) passed on the same database, the
white-box check included, and so did ``make check-views-sdc``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 13
   * - Setup slack, func, SS
     - +48.8 ps
     - +28.9 ps
   * - Hold slack, FF
     - +12.2 ps
     - +12.4 ps
   * - Placed cells (spares)
     - 39,339 (none)
     - 39,098 (468)
   * - Hold buffers
     - 8,258
     - 7,634
   * - Clock insertion, mean at SS
     - 198.6 ps
     - 201.1 ps
   * - Clock skew
     - 30.7 ps
     - 37.0 ps
   * - IR drop, VDD and VSS
     - 1.14%, 1.13%
     - 1.41%, 1.27%
   * - Power at TT
     - 63.9 mW
     - 63.8 mW
   * - Global-route overflow
     - 18, then 17
     - 10, then 1 (free tracks)

The setup loss moved the figure past the record's 2% of the period, so the
run rewrote ``runs/signoff.csv``. The worst path is the same adder as in run
10, from ``u_accum.a3_value[81]`` to ``u_accum.a3_value[94]``, and it now
starts through two hold buffers (91 ps) that sit on the flop's output ahead
of the functional load. The spares moved the detailed placement, and with
it the repair's choice of where to put those buffers. The worst drop moved
to the channel between the bank-0 accumulator macros, where the SRAM clock
buffer and hold buffers crowd. Both figures stay within their limits, and
neither was worked on for this run.
