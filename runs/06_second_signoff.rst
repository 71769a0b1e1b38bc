Second whole sign-off: static drop over the limit
=================================================

The same flow on RTL d1cf4ff (the port reset gate on a synchronizer of its
own, no flops on fixed carry-save bits): 28,455 cells and 10,326 flops at
synthesis. Scripts not yet committed. The run took 13 minutes 24 seconds.

Verdict: FAIL. equiv, rtl, gatesim (22 of 22), constrained, clocks, slack
(setup +45.1 ps, hold +12.5 ps), drc, lvs and routing passed.

.. code-block:: text

   ir         drop/VDD: 3.0929 % (at most 3), 21.6 mV at u_accum.bank[1].half[1].u_regfile.u_macro (107.6, 18.048)
   structure  25 unread inputs not listed under [[allow]]
   crossings  nothing fails under the pending row sme:crossings:reset/rst_n: remove the row
   record     runs/signoff.csv has no row for sme

The cells beside the east register file sat at 0.687 V and the macro's
node at 0.678 V. The die had shrunk to 112.86 um, so the last VDD pin on M9
was at x = 94.68 um and the last VDD strap on M7 at 101.46 um, both west of
the macro (103.4 to 111.8 um), which was fed sideways through M6.

Fix: the M7 pitch went from 10.8 to 5.4 um and the M8 and M9 pitches from
21.6 to 10.8 um, which doubled the VDD pins on M9 from 5 to 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Flow's own drop at SS, VDD / VSS
     - 2.91% / 2.38%
     - 1.83% / 1.84%
   * - Router violations
     - 0
     - 27, then 0

The denser grid shifted the router's choices at bank 0's mirrored pins and
left 27 violations on M4 at x = 49.66 um, the place of run 04. Bank 0 is now
placed as bank 1 moved west by a whole number of 0.432 um steps, so both
pairs meet the M3, M4 and M5 tracks alike, and the violations went to 0.
