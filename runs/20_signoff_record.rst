Sign-off of release 1.1
=======================

Run 20 signs off the flow of commit a3dd043, which is run 19's flow with a
comment of the tree script reworded and the chain order copied into the
views. The tree stage and the views were rebuilt; the later stages found
their inputs unchanged, so the routed block is run 19's. We then ran the
whole sign-off with ``--record``, which rewrote ``runs/signoff.csv``, and
every own check on the same database:

.. code-block:: text

   signoff run signoff/sme.toml --record --out build/signoff-full   (1,178 s)

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   views: PASS (55 passed, 0 open, 0 failed)
   floorplan: PASS (28 passed, 0 open, 0 failed)
   reset4state: PASS (7 passed, 0 open, 0 failed)
   reset4state_netlist: PASS (7 passed, 0 open, 0 failed)
   clock_tree: PASS (4 passed, 0 open, 0 failed)
   vt_mix: PASS (2 passed, 0 open, 0 failed)
   leakage_tt: PASS (3 passed, 0 open, 0 failed)
   scan_chains: PASS (9 passed, 0 open, 0 failed)
   scan_shift: PASS (10 passed, 0 open, 0 failed)
   whitebox: PASS (14 passed, 0 open, 0 failed)
   views_sdc: PASS (35 passed, 0 open, 0 failed)
   hold-buffers: 1972 buffers, 160.23 um2, every one classed

The floorplan check has 28 items where release 1.0 had 33, because the
chain rules moved to ``make scan-chains`` on the final netlist.

The worst setup path at SS runs from ``u_accum.a3_value[1]`` to
``a3_value[19]`` at +64.7 ps, with no hold buffer on it; the flop's output
drives five loads (7.6 fF, 139 ps at SS). The worst hold end at FF is
``u_array.byte_line[7].hop[6].value[0]$_DFF_P_/SI`` at +12.4 ps in both
modes, a scan input. Its link from ``value[2]`` stays on one leaf and has
no hold buffer, and its launch flop is an SLVT ``SDFHx1``, so its
clock-to-output is short. The flow's extraction put it at +12.9 ps, just
under the 13 ps margin and above the ECO's 8 ps. The README's targets table
and the integration notes carry this run's figures.

Sign-off's DRC ran on 41 of the die's 204 windows, as in every run; the
release record adds the draws of seeds 2 to 5.
