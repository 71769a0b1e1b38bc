First whole sign-off
====================

The ECO stage (no edits were needed), the hand-off views, and the first
whole ``signoff run`` on the ECO database. Scripts not yet committed; RTL
a7c21df. The run took 14 minutes.

Verdict: FAIL. Passed: slack (setup +47.5 ps, hold +7.2 ps), clocks,
electrical, drc, lvs, routing, ir, power, placement, grid. Failed:

.. code-block:: text

   gatesim      every test, wrong GRF data
   equiv, rtl   92 registers u_array.stage[0].carry[*] differ
   constrained  92 unconstrained D pins
   structure    1 undriven net, u_array.stage[0].carry[0]$_DFF_P_.D; 25 unread inputs

Synthesis had driven the eight ``scan_out`` ties and 92 flop inputs that are
constant (stage 0 of the array starts from a zero carry-save pair) from one
tie net. Global placement's buffer removal joined the ``scan_out`` ports to
that net, and the stitch script's clean-up then deleted the tie cell, which
left the 92 flops undriven.

Fixes:

- The stitch script keeps a tie cell that anything else still reads.
- The RTL gives the fixed bits of the carry-save pair no flop at all
  (commit d1cf4ff), so no flop hangs on a tie.

The 25 unread inputs are the AHB-Lite fields that the slave ignores and
the reserved instruction bits; they were listed under ``[[allow]]`` with
their reason (commit b528b48).

The ECO's repair path was also tried once in a scratch variant with a
forced hold margin of 15 ps: 192 hold endpoints below it took 1,195 hold
buffers, 3,425 nets were rerouted, and detailed routing went from 56 to 0
violations in 27 s.
