Run 33: first layouts of the low-power part
===========================================

Run 33 is the low-power part's first pass through the compact part's flow
with the macro clock gates, and the trials of the clock feed and the hold
margins that chose the flow of commit ba5137b. Every trial ran from
synthesis to the ECO stage with 8 threads in a build folder of its own,
and each was judged by the hold buffers after the tree and on the global
routes and by the SRAM timing script at FF. The logs of these trials were
on a machine that has since been replaced. The figures below are those
written down at the time, and none of these trials can be looked at again.

The RTL is release 1.2's patched RTL with ``rtl/low_power.patch``. Each of
the ten macro clock pins has its own ``sme_clock_gate``, with the test
enable tied low and the enable the macro's enable with ``scan_en`` low.
Synthesis keeps the gates as instantiated.

Trials of the clock feed
------------------------

The compact part gives each macro a ``BUFx12f`` beside its clock pins, fed
two levels above the nearest leaf of ungated registers. In the first trial
each gate took that buffer's place at the same feed point, as the plan
asks. The register files' clocks then arrived 10 to 20 ps later at FF
than in the compact part, and the hold buffers rose past the cap.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers, final
     - Result
   * - Gate at the compact part's feed point, two levels above the leaf
     - 2,597
     - register files 10 to 20 ps late at FF
   * - The same with ``-max_skew`` or may-skew settings of the tree
     - no change
     - rejected
   * - SLVT clock tree
     - 2,702
     - rejected
   * - HB delay cells freed for hold repair
     - 2,599
     - rejected
   * - Gate fed three levels above the leaf
     - 2,704
     - rejected
   * - ``BUFx12f`` beside the pins driving the gate, fed two levels up
     - 2,858
     - rejected
   * - ``BUFx12f`` beside the pins driving the gate, fed three levels up
     - 2,646
     - arrivals earlier than the compact part's; margins 13 ps
   * - The same, margins 8 ps after the tree and on the global routes
     - 2,542
     - rejected, under-repairs after the tree
   * - The same, 13 ps after the tree and 8 ps on the global routes
     - 2,499
     - chosen (commit ba5137b)

The gate alone at the old feed point drives its own clock pin through the
ICG's latch path. At FF that adds more than the ``BUFx12f`` did, and the
tree builder, which never sees the macros, does not take it back. In the
chosen flow a ``BUFx12f`` sits beside each SRAM's clock pins and drives
its gate or gates, and it is fed three levels above the nearest ungated
leaf. Every macro clock pin then arrives earlier at FF than in the
compact part, as G1 asks, and the SRAM-input hold buffers stay under the
compact part's 867.

Hold margins
------------

``make hold-gap`` on the chosen layout, against sign-off's timing of it,
found worst gaps, among ends within 40 ps of the margin, of -14.8 ps
on the placement estimate, -8.7 ps on the global routes and -4.5 ps on
the extracted wires (compact part -20.6, -13.7 and -4.7 ps). Run 35 gives
-14.8, -9.0 and -4.8 ps on the same layout against its own sign-off. The rule of the worst gap plus 2 ps asks for 11 ps on
the global routes. The margin there is 8 ps, a departure from the rule,
because 11 ps and more padded ends that the extracted wires do not need
and passed the cap. Any end that the global routes leave short is timed
again on the extracted wires and repaired to 8 ps in the ECO stage. In
the chosen layout the ECO stage found no end short and added no buffer.

The tree on the chosen layout has eight levels, one more than the compact
part's, from the changed placement.

Left unchecked
--------------

No whole sign-off ran in this run. The hold-buffer classification of
``make hold-buffers`` needs a sign-off's activity and was not run on any
trial.
