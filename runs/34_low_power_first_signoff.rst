Run 34: first sign-off of the low-power part
============================================

Run 34 was the first whole sign-off of ``signoff/sme_low_power.toml``,
on the layout of commit ba5137b (run 33's chosen flow). It failed on
``crossings`` alone. The reset crossing into the clock gates named the
macro gates' instances beside the compact part's gate pattern, and
sign-off found no crossing that ended on them, so the entry failed. The
macro gates take the core reset from the last flop of the reset
synchroniser like every other gate, and the compact part's entry already
covers them through ``*.u_gate.u_icg``. Commit e30407a restored the
compact part's entry.

Every other check that had finished passed, among them ``slack`` (45 of
45 items), ``power``, ``ir``, ``goals`` (3 of 3), ``frozen`` (4 of 4),
``equiv``, ``rtl``, ``lvs``, ``drc``, ``gatesim`` and ``bench`` (16 of
16). The mutant draw left survivors 8, 95 and 104, as in release 1.4.
``power`` gave 23.65 mW of cells and macro internal power, 41.65 mW with
the 18 mW stated for the macros.

The machine that ran it was replaced while ``faults`` was still running,
so that check has no result from this run, and its report and logs are
lost. The figures above are those written down at the time.
