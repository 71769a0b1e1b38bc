Handshake probe and the early request
=====================================

Run 24 is the sign-off with ``--record`` of ``signoff/sme_eco.toml`` on
commit 2224d8c, after release 1.1's planted early request was found
observable in release 1.2 and planted again. The layout is run 23's: the
flow, the ECO script and the patches did not change, and ``make views``
rebuilt the same database.

Equivalence of the early request
--------------------------------

Run 23 left release 1.1's planted early request
(``tests/cases/eco_mutant_reg_req_early.patch``: the slave raises the
request without waiting for the last acknowledge to fall) out of the ECO's
configuration, read as unobservable once the slave loads an access only
with the acknowledge low. ``make eco-mutant-equiv`` tests that reading: it
synthesizes the patched copy with the mutant and holds the netlist to the
patched RTL, both started from both resets.

.. code-block:: text

   make eco-mutant-equiv                                  difference at ahb_hreadyout, frame 175 of the trace (5 min)
   make eco-mutant-equiv ECO_MUTANT_PATCH=<empty file>    proved equal (25 s)

The empty patch shows that the method proves a fresh synthesis of the
patched copy equal, so the difference belongs to the mutant. The checker's
trace itself was not taken as evidence: its 176 frames of inputs, replayed
on both RTL designs and on the mutant's netlist (four-state, and eight
random two-state starts), gave the same outputs on all three. The
difference was then found by a probe.

Random probe
------------

``eco/handshake_random.sv`` is a bench of its own. One AHB-Lite master,
alone on the bus, runs 600 register transfers back to back (ID, ``CTRL``,
``FSTAT``, ``SCRATCH``; reads and writes) while core resets of one to three
core edges and fabric resets of one fabric cycle land at random moments.
The core clock runs at one of the six periods of the handshake cases, with
a random phase. A draw fails on a transfer with no response in 20,000
fabric cycles, an ID or ``FSTAT`` read that ends OKAY with other data, or a
request raised while the slave's synchronized acknowledge is high (the
four-phase rule, judged on the slave's signals before each fabric edge).
``make eco-four-phase`` runs eight seeds at each period, 48 draws in 26 s:

.. code-block:: text

   patched copy                       48 of 48 pass
   patched copy with the mutant       40 of 48 pass; all 8 draws at 2.5 ns fail:
     FAIL  eco_four_phase.2.5.seed3   request raised under acknowledge at 448.750 ns; 18 transfers, ...

The trace of seed 3 at 2.5 ns shows the mechanism (``state`` 3 is LOAD, 4
is WAIT; ``core_ready`` is the core's, ``seen`` the slave's copy of it):

.. code-block:: text

   433.750  state 4 req 1 tag 0 ack 0 seen 0 | core reset released, core_ready 0, request sync 10
   436.250  state 1 req 0 tag 0 ack 0 seen 0 | core_ready 1, request sync 01, perform 1
   441.250  state 0 req 0 tag 0 ack 0 seen 1 | served 0, reg_ack 1 (tag 0)
   443.750  state 3 load 1                   | the next transfer loads; the acknowledge is still in the synchronizer
   446.250  state 4 req 0 tag 1 ack 1        | the stale acknowledge (tag 0) arrives in the wait
   448.750  state 4 req 1 tag 1 ack 0        | the mutant has raised the request under it; the fix waits a cycle

The slave took a transfer while the core was in its last reset cycle, as
it had not yet seen the reset, and raised the request. The core left reset,
saw the request low at its first edge, became ready, and then performed the
transfer, which the slave had already ended with ERROR on seeing the reset.
The acknowledge of that perform reaches the slave only after the next
transfer has loaded. The fix raises the next request once it has fallen;
the mutant raises it at once. At 2.5 ns the core sees the request low in
between, so the mutant still ends each transfer correctly, and no draw of
the mutant hung or returned wrong data; it breaks the four-phase rule that
the specification states, which the fixed cases never reach. The fault is planted again in ``signoff/sme_eco.toml`` as
``request_raised_under_acknowledge``, with ``make eco-four-phase`` as its
command; ``make signoff`` and CI run the probe.

The same trace corrects the interface document: a write that ends with
ERROR because of a core reset may have been done at edge 1 or 2 of the
reset, as it said, or at the first edges after the release, when the
request reached the core in its last reset cycle. The interface document
now says so.

White-box monitor on the probe (a listed miss)
----------------------------------------------

``make eco-random-monitor`` runs the same 48 draws with the handshake
monitor of the cases bound. It fails 38 of 48: 205 loads (and their 205 tag
changes) came while the core's request synchronizer still held the old
request after a core reset, which the monitor's rule forbids. A copy of the
monitor that prints every fault and the core's ready showed all 205 with
``core_ready`` low: the core performs nothing until it has seen the request
low after its reset, so no such load was performed under the old request.
The monitor found no double perform, no perform of other fields or another
tag, and no perform without a load, in 48 draws. The design is unchanged;
the specification (Registers and handshake) now states this exception, and
the failing target stays as a listed miss.

Sign-off
--------

``signoff run signoff/sme_eco.toml --record --out build/signoff-eco``, on
commit 2224d8c with the document edits of the next commit not yet
committed, after ``make views`` and ``make patched-synth`` had rebuilt the
database and the patched synthesis (1,111 s):

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       15 of 15 items passed
     request_raised_under_acknowledge: the command exited with 2 and printed 'request raised under acknowledge'
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sme_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure equals run 23's, so ``runs/signoff.csv`` did not change: setup
slack +64.7 ps (SS), hold slack +12.4 ps (FF), 63.371 mW, 231.03 mm of
wire, 2,514 bench cycles. The first start of this run stopped on a missing
``build/patched_synth/sme.v``: ``make views`` does not make the patched
synthesis, which ``files.synth`` names. ``make signoff`` has it as a
prerequisite of ``signoff-1.2``.

What was not run
----------------

- The probe binds white-box names and runs on RTL only, not on the ECO's
  netlist.
- The checker's trace of the mutant was not reproduced by simulation, so
  the difference that it reports is taken only as the reason that led to
  the probe; the probe's trace is the evidence.
- Draws are eight seeds a period; no coverage of the race windows is
  measured.
