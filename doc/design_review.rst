Design review
=============

The plan of the SME was reviewed against the requirements before any
design work. Concrete cases were worked through it and its budgets were
recomputed. Each finding below came with a failing case, and the plan was
corrected for every one. A second review of the plan, after the first
sign-off, gave R13 to R15. A reading of the signed-off block's documents,
constraints, flow scripts, run records and layout picture ahead of release
1.0 gave R16 to R21. A reading of release 1.0 for the hold-buffer recovery
gave B1 to B3, and a review of the recovery plan C1 to C5. A reading of the
plan of release 1.2, the functional ECO of the register handshake, against
the frozen RTL and the interface gave D1 to D5, and the random probe of the
handshake that followed its sign-off gave P1 to P3 (run 24). A reading of
the plan of release 1.3, the 1.2 GHz grade, against release 1.2's scripts,
constraints and records gave E1 to E5, and the grade's first sign-off gave
E6 (run 27). A reading of the plan of release 1.4, the compact part,
against release 1.2's floorplan, pin, supply and spare-cell scripts gave F1
to F3, and the compact part's first sign-off gave F4 (run 30). A reading of
the plan of release 1.5, the low-power part, against the compact part's
clock-tree script, records and scan rules gave G1 to G3. A reading of the
plan of release 1.6, the low-power part's revision B, against the records of
the compact part and revision A, the integration notes, the clock-tree and
global-route scripts, the hold-buffer classifier and the functional
constraints gave H1 to H5. Two faults of the delivered design, found after
release 1.6 in its RTL and in its functional constraints, gave I1 and I2.
The table keeps
the result with the test or run that covers each fix. Bench runs
are named by their plusargs (``test=workload`` is ``+test=workload``), and
the project's own checks by their make targets.

The state says what has been seen. "Passes" means the named run or check
passed on the current RTL or layout. "Open" means it has not run yet, or
that part of the fix is still without a test.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 22 8

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Independent R = 8 instructions with writeback issue every 10 to
       11.5 cycles, because 16 credits taken R at a time run out within
       the 13 to 16 cycle credit loop.
     - High
     - One credit per row, taken at the feeder, and a writeback FIFO as
       deep as the measured credit loop (``WB_DEPTH`` = 17).
     - Bench ``test=workload``: issue interval at most 8.0 and
       ``CNT_STALL_CREDIT`` at 0; sign-off goal
       ``bench_issue_interval_cycles``.
     - Passes: 8.0 cycles, no credit stall
   * - R2
     - A chain of R = 4 instructions with new weights starts every 4.5 to
       5 cycles with a two-entry weight queue.
     - Medium
     - A weight queue of 4 entries and a holding register for a staging
       word whose bank is busy.
     - Bench ``test=chains``: 64 back-to-back dependent R = 4 and R = 5
       instructions, aligned and unaligned, at most R cycles apart.
     - Passes: 4.0 and 5.0 cycles
   * - R3
     - With ``clear`` on a later instruction at distance 1 to 3, the
       bypass adds the earlier sum into the cleared row.
     - Medium
     - ``clear`` forces the old value to zero after every bypass select.
     - Bench ``test=chains``: two R = 8 instructions meeting at each
       distance from 1 to 8, with and without ``clear``, against the
       model; assertion ``cleared_from_zero`` in ``sme_accum`` (seen to
       fail with ``clear`` dropped from the distance-1 select).
     - Passes
   * - R4
     - A grant that is only captured leaves the request flops presenting
       the granted read again, so every read takes two GRF slots.
     - Medium
     - ``rf_rd_gnt`` drives the next state of the request flops directly.
     - Bench GRF model in every run: a grant for a register other than
       the next expected read fails, so each read is granted once and in
       order.
     - Passes
   * - R5
     - The queues take the first six or seven instructions at once, so an
       interval timed from the first instruction reads 2.7% fast.
     - Low
     - The interval is timed from the 16th instruction taken to the last.
     - Bench ``test=workload``: issue and writeback intervals over the
       same window agree within 0.01 cycles.
     - Passes: 8.0 and 8.0
   * - R6
     - A write in the first ``hclk`` cycle after the fabric reset is lost
       behind a two-flop reset synchronizer and a read returns 0.
     - High
     - ``ahb_hresetn`` resets the ``hclk`` flops synchronously, timed as
       an AHB input; only the core's copy is synchronized.
     - Bench ``test=fabric_reset``: a write and a read-back in the first
       cycles after each release.
     - Passes
   * - R7
     - A clock gate that powers up closed keeps its flops from seeing the
       synchronous reset, so a credit counter keeps a random value.
     - Medium
     - Every gate's enable is forced on while its domain is in reset,
       except the two gates whose flops take no reset (R15).
     - Assertion ``open_in_reset`` in ``sme_clock_gate`` (seen to fail
       with the forced-on term removed); bench ``test=powerup`` and
       ``test=shift`` check every port-visible state right after reset;
       sign-off gatesim from three random starts and all ones;
       ``make reset4state``; ``make whitebox`` holds each of the 75 gates
       open in reset and closed while its unit rests, and fails on each
       forced-on term kept after reset (R20).
     - Passes (gatesim 24 of 24 in run 10)
   * - R8
     - A fabric reset tears a write in flight, and after a short core
       reset a stale acknowledge answers the next read.
     - Medium
     - Held address, data and direction take no reset, and a one-bit tag
       travels with each request and its acknowledge.
     - Bench ``test=handshake``: a fabric reset in each cycle of a write
       and a read, and core reset pulses of 1 to 8 cycles over phase
       steps; sign-off check ``crossings``.
     - Passes, the handshake crossings included
   * - R9
     - ``rst_n`` falling just before an edge lets ``disp_ready``,
       ``rf_rd_req`` or ``rf_wr_valid`` complete a handshake that is then
       lost.
     - Low
     - The handshake outputs are gated low from the cycle in which the
       core reset asserts. The gate first asserted asynchronously; since
       R14 it is a flop loaded at the same edge as the core reset.
     - Bench ``test=core_reset``: the port monitor fails any of the
       outputs high at an edge where the core is in reset;
       ``make reset4state`` checks them low two edges after the fall of
       ``rst_n``; sign-off check ``crossings`` on the reset synchronizer.
     - Passes
   * - R10
     - Both staging and all four accumulator macros in one east column
       need 228 um of a 167 um die, and a 2 x 2 block closes pins into a
       pocket.
     - High
     - Staging stacked at the north-east, accumulator as two facing
       pairs along the south edge, AHB pins west of the staging macros.
     - ``make check-floorplan`` (orientations, flush edges, channels, row
       gaps, pin sides) and ``make check-placed`` (macro legality).
     - Passes
   * - R11
     - An RVT clock tree that is 300 ps in LVT reaches about 380 ps, and
       60 to 80 coarsely balanced gates put the 80 ps skew at risk.
     - Medium
     - LVT clock buffers and gates named in the tree script, clock wires
       estimated on M5, one gate level per flop, aims of 300 ps and 60 ps.
     - ``make clock-tree`` after the tree stage and after routing
       (insertion delay and skew at SS).
     - Passes: 199.2 ps and 31.5 ps after routing (run 10); sign-off
       gives 198.6 ps mean insertion and 30.7 ps skew
   * - R12
     - The flop table added to 7,512 instead of 5,500 and left out some
       950 more, so the outline started at 59.5% and not 54%.
     - Medium
     - Corrected table of about 9,400 flops; the outline is sized from
       the first synthesized area.
     - Synthesis summary (flops, cell area) and ``make check-floorplan``
       (utilization of the placed floorplan).
     - Passes: 10,327 flops and 55.2% placed (run 10)
   * - R13
     - In the cycle after an instruction is taken it sits only in the skid
       flops, so a ``disp_idle`` flop loaded from the units' idle bits still
       reads high. A dispatcher that trusts it issues an instruction that
       reads a register the first one has yet to write, and that
       instruction silently uses old data.
     - High
     - The take itself clears the ``disp_idle`` flop. The specification
       had this before the review, so the RTL did not change.
     - The bench port monitor in every run fails ``disp_idle`` high in the
       cycle after a take. Bench ``test=chains``, second part: 96 pairs
       offered on ``disp_idle`` alone, each second instruction reading
       the last register the first writes back, with no write outstanding allowed
       at its take and its results checked against the model.
       Sign-off check ``faults``: a copy without the take term fails that
       run.
     - Passes: at least 30 cycles from a take to the dependent take
   * - R14
     - The asynchronously asserted gate drops ``rf_wr_valid``,
       ``rf_rd_req`` or ``disp_ready`` whenever ``rst_n`` falls. With the
       core reset alone in mid-traffic and the fall just before an edge,
       the running GRF or dispatcher samples the change inside its setup
       window and can go metastable. The path from ``rst_n`` to the
       outputs leaves 64 ps and had to be excepted from timing.
     - High
     - Three more flops in ``sme_reset_sync``: one resolves the
       asynchronous clear, and two last stages loaded at the same edge
       give the core reset and the output gate. The core enters reset on
       a clock edge, two edges later, and with ``test_mode`` at 0 no
       output depends on ``rst_n`` between edges.
     - Bench monitor in every run: each of ``disp_ready``, ``disp_idle``,
       ``rf_rd_req`` and ``rf_wr_valid`` changes only at a rising edge of
       ``clk`` outside ``test_mode``. Bench ``test=core_reset`` drops
       ``rst_n`` 30 ps before an edge that would complete a handshake.
       Sign-off check ``faults``: the asynchronous gate put back fails
       that run. ``make reset4state``; sign-off checks ``crossings`` and
       ``slack``.
     - Passes: runs 10 and 12, with ``crossings`` 11 of 11 and
       ``faults`` 3 of 3
   * - R15
     - Only the held address, write data and direction are exempt from
       reset. A core reset whose first edge comes while the slave is
       capturing the held read data clears it, and the read ends OKAY with
       a value that the register never held.
     - Medium
     - The read data and echoed tag take no reset and are loaded only when
       a request is performed. The RTL had this before the review; the
       specification now states it.
     - Bench ``test=handshake``: at each of three core clock periods, 240
       reads of ``ID`` and ``CTRL`` with ``rst_n`` falling in 100 ps steps
       across the read; each ends OKAY with the register's value or with
       ERROR, and both outcomes must occur. Sign-off check ``faults``: a
       copy whose reset clears the read data fails that run.
     - Passes: 112 to 127 ERROR and 113 to 128 right values of 240
       (run 12)
   * - R16
     - 8,258 of the 39,339 placed cells of run 10 are hold buffers, 5,340
       of them on scan links alone. They take utilization from 55.2%
       placed to 59.3% routed, and a buffer on a scan link switches with
       its flop's output in functional mode, in each of the 32 instances.
     - High
     - None for release 1.0: the design stays as it is. The cause is
       recorded, class by class, so that the next release can plan the
       recovery.
     - ``make hold-buffers`` classes every hold buffer by the end it
       serves, with the hold requirement, the skew, the delay of one buffer
       and the power of each class; run record "Hold buffers by the end
       they serve".
     - Open: recorded, not recovered
   * - R17
     - The block has no spare cells, so a metal-only fix after tape-out
       has nothing to connect.
     - Medium
     - 36 clusters of 13 cells (inverters, a buffer, NAND2, NOR2, AOI21,
       OAI21, AOI22, an AO22 as mux, a scan flop and a tie cell) on a
       20 um grid, added after global placement, inputs tied, outputs
       free, gates kept from repair.
     - ``make check-placed``: item ``placed.spares`` holds the count, the
       mix, the ties, the free outputs, dont_touch and the spread (fails on
       ``tests/cases/spares_scattered.sed``); sign-off checks
       ``placement``, ``structure``, ``equiv`` and ``lvs``.
     - Passes: 468 spares in 36 clusters, every point within 18.3 um of
       one (run 13)
   * - R18
     - Both mode files source the sign-off command's helper from its
       install path, and the functional file branches on an environment
       variable, so chip integration can read neither as delivered.
     - Medium
     - The views stage writes each mode's constraints with the timer on
       the final database, as sign-off reads them: port delays from a
       register on the built tree, ``scan_en`` and ``test_mode`` at 0 in
       ``func``, no ``source`` and no branch.
     - The views stage stops on a ``source``, a branch, an environment
       reference or a free scan control; ``make check-views-sdc`` reads
       each file into a fresh OpenSTA session and holds its slack to
       sign-off's within 2% of the period (fails on
       ``tests/cases/views_sdc_branch.sed``).
     - Passes: 35 of 35 within 2%, the largest gap 12.4 ps (run 13)
   * - R19
     - Nothing shows that the LEF, the two timing models and the netlist
       describe the same block, and a model written with both corners
       loaded takes the slow clock-to-output.
     - Medium
     - An own check after the views: same ports, directions and widths;
       every FF delay below its SS twin; each port's setup, hold and
       clock-to-output within its budget once the insertion delay is
       counted.
     - ``make check-views``, run by ``make views`` (fails on the bad block
       ``tests/cases/views_bad*``).
     - Passes: 55 of 55 (run 13)
   * - R20
     - Six mutant survivors are invisible at the ports (two clock gates'
       forced-on terms, staging tile and slot bits, an accumulator row
       bit), and ``reg_req`` raised early shows only with a slow core
       clock.
     - Low
     - The specification states when each clock gate must be closed and
       where every tile and accumulator row lies in its macro. The design
       and the mutant draw are unchanged.
     - ``make whitebox`` binds a monitor into every gate and compares the
       macro models with the map; bench ``test=handshake`` runs the
       register sweeps at a 7.5 ns core clock. Sign-off check ``faults``
       plants each survivor of the draws of the default seed and seeds 2
       and 3 and sees its test fail.
     - Passes: faults 10 of 10 (run 13). Sign-off's ``mutants`` check
       still counts the six as survivors, because it runs the main
       testbench only, which cannot reach inside the block.
   * - R21
     - Below a third of the fabric clock's rate the register handshake
       does not answer slowly: it hangs the AHB slave after a one-cycle
       fabric reset, and only the interface said so.
     - Low
     - The integration notes state the ratio as a requirement on the
       chip's clock control, with that consequence.
     - Integration notes, Clock ratio; bench ``test=handshake`` at 7.5 ns.
     - Passes
   * - B1
     - The hold-buffer record said that shift mode times only 48 buffers,
       yet sign-off's shift reports time the registers behind every clock
       gate. Our shift session read the kit's libraries, whose open-gate arc
       condition passes no rising edge.
     - Medium
     - The shift session reads the sequential libraries without that
       condition, as sign-off does, and fails when a scan input other than
       a spare's has no hold path. The record is corrected.
     - ``make hold-buffers`` (every one of 10,322 scan inputs timed in both
       modes); ``make hold-buffers-bad`` (fails with every clock gate
       disabled, on ``tests/cases/hold_shift_gates_disabled.sed``).
     - Passes (run 20)
   * - B2
     - The README named release 1.0 by a tag that the repository does not
       hold.
     - Low
     - The README has a release table by commit, run record and verdict,
       and names no tag.
     - README, Releases.
     - Passes
   * - B3
     - Sign-off's DRC runs on 41 of the die's 204 windows, and the mutant
       draws of seeds 2 and 3 were not rerun on the release 1.0 clone.
     - Low
     - At release 1.1, ``signoff run signoff/sme.toml --only drc,mutants
       --seed N`` for seeds 2 to 5, each with its own output folder.
     - The release record (Release 1.1).
     - Passes: DRC and the mutant bars in every draw (run 22). Of four new
       survivors in seeds 4 and 5, three fail ``make whitebox`` (counter
       carry, counter high bit, word gate), planted by ``[[fault]]``
       entries; the fourth cannot differ in functional mode and stays a
       survivor.
   * - C1
     - After a restitch at the tree stage, the chain rules and the
       hand-off order still come from the placement stage, so both judge
       chains that no longer exist, and the shift run passes a dropped flop.
     - High
     - The tree stage writes ``scan_chains.tsv`` and ``scan_chains.f``,
       kept with the stage and in the views. The chain rules run on the
       final netlist and compare it with the handed-off order, and the
       shift run takes its lengths and inversions from the handed-off file.
     - ``make scan-chains`` and ``make scan-shift`` in ``make checks``, the
       chain rules in CI; ``make scan-chains-bad`` and ``make
       scan-shift-bad`` fail on a swapped, a shortened and an inverted
       table (``tests/cases/scan_order_*.sed``).
     - Passes: 9 of 9 and 10 of 10 (run 20)
   * - C2
     - With a smaller repair margin, an end that routing leaves at +2 ps is
       not repaired by the ECO, which repaired only below 0 ps, and a
       flow-to-sign-off gap of -5.8 ps fails it.
     - High
     - The ECO counts every end below ``SME_ECO_HOLD_MARGIN`` = 8 ps and
       repairs it to 8 ps, from the worst post-route gap of 5.3 ps plus an
       allowance of 2 ps (specification, Hold repair).
     - Sign-off hold at FF in both modes.
     - Passes: +12.4 ps in func and shift (run 20)
   * - C3
     - Comparing the flow's func with sign-off's func drops every scan
       input, which the flow times in func with ``scan_en`` free and
       sign-off in shift.
     - Medium
     - ``make hold-gap`` pairs each scan input's flow estimate with
       sign-off's shift slack, after B1.
     - The margin table of the specification (Hold repair), from runs 13
       and 19; ``make hold-gap-bad`` stops on a cut sign-off table and a
       missing mode.
     - Passes
   * - C4
     - A skew target for the macro sinks would invite the tree builder to
       put the macros on one leaf again, as in run 03.
     - Medium
     - The tree script feeds each macro's own clock buffer from a level
       higher, and the specification states the lead at FF.
     - ``make sram-timing``: setup at SS of the register files' address,
       write data and read data before and after (runs 13 and 19).
     - Passes: +464.5, +387.0 and +573.0 ps (run 19)
   * - C5
     - The plan named run 10's worst path. Run 13's worst path,
       ``a3_value[81]`` to ``a3_value[94]``, carried two hold buffers that
       served other loads of the same inverter.
     - Medium
     - Hold repair after the tree runs after setup repair with a setup
       guard of 60 ps, so hold cells go on the branch of the load that needs
       them.
     - The worst setup path at SS in the run record (Hold-buffer recovery).
     - Passes: setup at SS +64.7 ps, above run 10's +48.8 ps (run 20)
   * - D1
     - A torn or misattributed access cannot be seen in end values. At a
       10 ns ``clk`` release 1.1 performs the next access's fields with the
       previous access's tag, and every register stays legal.
     - High
     - The handshake cases are judged on the crossing as well: a white-box
       monitor fails a load of the held fields or the tag unless the
       request, both stages of the core's request synchronizer, ``served``
       and the acknowledge are low, and a perform that does not take the
       fields of exactly one load, once.
     - ``make eco-cases`` with ``eco/handshake_monitor.sv``; the sign-off
       fault ``hold_request_load_ungated`` (request held, load ungated)
       fails ``make eco-case-fields``.
     - Passes (runs 23 and 24)
   * - D2
     - The acknowledge synchronizer was blamed for the hang, but it relearns
       a high acknowledge before the earliest new request.
     - Low
     - The cause is stated as the two mechanisms that the trace shows. The
       trace of the fixed design then showed that a cleared acknowledge
       synchronizer lets a transfer taken right after a fabric reset load
       under a live request, so the fix also takes the fabric reset off
       both acknowledge synchronizers, and the crossing list drops
       ``gated_by`` on the acknowledge.
     - The trace in the ECO's run record; ``make eco-cases``; sign-off
       ``crossings`` on the ECO's configuration.
     - Passes (runs 23 and 24)
   * - D3
     - Version 1 in ``ID`` fails every ID check of the locked bench.
     - Medium
     - The bench patch turns the version into one named value
       (``ID_VERSION``), set to 1, and changes nothing else of the twelve
       runs.
     - Sign-off ``bench`` and ``gatesim`` on the ECO's configuration.
     - Passes (runs 23 and 24)
   * - D4
     - "ERROR, then OKAY" fails a correct design that completes a handshake
       at edge 1 or 2 of a core reset.
     - Medium
     - Case 3 accepts OKAY with the access's own data or ERROR, never a
       hang, and the next access after ``FSTAT`` shows the core out of
       reset must end OKAY with its own data.
     - Bench ``test=ratio_core_reset`` at six ``clk`` periods.
     - Passes (runs 23 and 24)
   * - D5
     - From 0.9375 to 7.5 ns, and in cases 3 to 5, release 1.1 does not
       hang, so those runs cannot show the fix.
     - Medium
     - Cases 1 and 2 must fail on release 1.1's RTL at 10, 25 and 100 ns;
       cases 3 to 5 run there as regressions and must pass.
     - ``make eco-cases-frozen``.
     - Passes (runs 23 and 24)
   * - P1
     - Release 1.1's planted early request was left out of release 1.2's
       faults as unobservable, but a core reset of a cycle or two during
       an access lets the core perform a transfer that the slave ended
       with ERROR, and its acknowledge then reaches the next transfer's
       wait, where the mutant raises the request under it.
     - Medium
     - The random probe judges the four-phase rule (a request rises only
       with the synchronized acknowledge low), and the mutant is planted
       again with the probe as its command.
     - ``make eco-four-phase``; sign-off ``faults``
       (``request_raised_under_acknowledge``) on the ECO's configuration.
     - Passes (run 24)
   * - P2
     - After a core reset the slave may load the next transfer while the
       core's request synchronizer still holds the old request, which the
       white-box monitor's load rule forbids.
     - Low
     - No design change: the core's ready is low at each such load, so the
       core performs nothing until it has seen the request low. The
       specification states the exception.
     - ``make eco-random-monitor`` (fails 38 of 48 draws, each fault with
       the core's ready low). From release 1.3 a check asserts, at every
       such load, that the core's ready is low and that the core performs
       nothing at the next two edges (``make eco-stale-load``, and
       ``make grade-1200-eco-handshake`` on the grade's netlist at seven
       periods): 205 such loads on 56 draws, all pass. It decides the
       draws that ran, not every sequence.
     - Open (listed miss; the check passes, run 28)
   * - P3
     - The interface said a write ended with ERROR by a core reset could be
       done only at edge 1 or 2 of the reset; the probe's trace shows one
       done at the first edges after the release.
     - Low
     - The interface document states both cases.
     - The trace of seed 3 at 2.5 ns in the run record of run 24.
     - Passes (run 24)
   * - E1
     - The floorplan script sizes the die from the synthesized area with 1%
       of headroom. A netlist 1% larger at 833.3 ps takes one more step
       (113.40 x 170.10 um), fails the die goal and the frozen outline, and
       the pins, set as fractions of the die and ordered from the new
       placement, move.
     - High
     - The grade's floorplan and pin hooks read the die, the core rows,
       the macro places and every pin's layer, shape and place from
       release 1.2's final DEF. The utilization rises instead: 54.4%,
       55.6% and 57.4% at floorplan, placement and routing.
     - Sign-off ``frozen`` (outline, pins, pin order) and the die goal on
       ``signoff/sme_1200.toml``; ``make grade-1200-check-floorplan``;
       ``make grade-1200-check-views-lef``.
     - Passes (run 28)
   * - E2
     - A scan link within one leaf has some 6 ps of hold room. Setup
       repair makes its launch flop SLVT, a hold buffer goes in, and it
       stays when the flop goes back to RVT after routing. 529 such links
       break the target of 2,500 hold buffers.
     - High
     - Vt recovery runs before each hold repair, after the tree, on the
       global routes and in the ECO stage, and the flow counts the hold
       buffers by class after each stage.
     - ``make grade-1200-hold-buffers``: 2,450, of them 66 on scan links;
       the counts by stage in the run record of run 27.
     - Passes (run 28)
   * - E3
     - Sign-off runs the bench and the power workload at the design
       description's 0.9375 ns. Against an 833.3 ps SDC the power check
       fails and IR has no valid power, and the handshake cases never run
       at 833.3 ps.
     - High
     - The grade has its own design description with ``clk`` at 0.8333
       ns, and 0.8333 ns joins the handshake periods on the grade's
       netlist.
     - Sign-off ``power`` and ``ir`` on the grade's configuration;
       ``make grade-1200-eco-handshake`` (35 of 35 cases at seven
       periods).
     - Passes (run 28)
   * - E4
     - With ``scan_en`` held at 0 in the functional session, and no clock
       through a held clock gate in the kit's Liberty in the shift session,
       the path from a chain's last flop through the ``scan_en`` gate to
       ``scan_out`` (0 ps minimum) is timed by no flow session, only by
       sign-off.
     - Medium
     - The grade's flow reads sequential libraries whose clock gates pass
       an edge while held open, as sign-off reads them, in both modes, so
       the shift scenes clock the registers behind the gates and repair
       those paths.
     - Shift-mode hold at FF on ``scan_out*`` in the grade's sign-off:
       73.3 ps at worst.
     - Passes (run 28)
   * - E5
     - The ``rst_n`` bound of 937.5 ps is written as one period. Left as
       it is, it is 104.2 ps longer than the grade's period, and at
       833.3 ps the ``rst_n`` to ``disp_idle`` path of run 10 has 1.6 ps.
     - Medium
     - The grade's bound is 833.3 ps, and to ``disp_ready`` and
       ``disp_idle`` it counts their output budget of 335 ps.
     - The ``rst_n`` bound's paths in the grade's sign-off timing: 47.7 ps
       to ``disp_ready`` and 49.8 ps to ``disp_idle`` at SS.
     - Passes (run 28)
   * - E6
     - At 0.8333 ns the core-reset test of the bench reads ``FSTAT`` 5.2 ns
       after ``rst_n`` falls and finds 0. It counts six ``hclk`` cycles
       from the start of its fork, but a pulse of style 0 first waits for
       a handshake, so the read comes before the core reset and the
       ``core_ready`` synchronizer can show the reset. The locked bench
       fails there on RTL and on both netlists, on every seed.
     - Medium
     - No design change: ``FSTAT`` shows the reset as seen through the
       synchronizer, as the interface states. The grade's copy of the bench
       (``tb/grade_1200.patch``) waits for the fall and then counts the
       bench's own ``core_entered()`` edges, six at both periods. Release
       1.2's bench is unchanged.
     - Sign-off ``bench`` and ``gatesim`` on the grade's configuration;
       the locked bench's ``test=core_reset`` at 0.8333 ns stays a listed
       miss.
     - Passes with the grade's bench (run 28); listed miss with the locked
       bench (run 27)
   * - F1
     - The 1.067 GHz floorplan sizes the die from the synthesized area and
       chooses 193 steps for the compact part (104.22 x 156.33 um,
       16,293 um2), which fails the die goal of 16,130 um2. With the die
       fixed instead, a netlist that the rows left by the macro halos
       cannot hold at the placement density of 0.62 is found only when
       placement or routing fails on it.
     - High
     - The die is a setting of the compact part, 192 steps of 0.54 x
       0.81 um (103.68 x 155.52 um). The floorplan stops with an error
       when the cells exceed what the rows clear of the halos hold at the
       global placement density, rather than growing the die. In run 30
       the rows held 6,524.8 um2 for 5,711.9 um2 of cells.
     - The floorplan's report; ``make compact-check-floorplan`` (33 of
       33); the die goal in sign-off on ``signoff/sme_compact.toml``.
     - Passes (run 31): die goal 16,124 of at most 16,130 um2
   * - F2
     - Moved with the core's east edge (9.18 um, 191.25 M5 pitches), every
       macro pin lands a quarter M5 pitch off its track, and a move of that
       kind once gave 476 router violations at the mirrored register-file
       pins. Left at its height, staging bank 0 stands 13.75 um beyond the
       compact core's top edge.
     - High
     - Every macro moves west by 22 steps of 0.432 um (9.504 um), a whole
       number of sites and of M3 and M5 pitches. The staging stack moves
       south by 7 steps of eight rows (15.12 um), a whole number of M4
       pitches. The upright supply straps move with the macros, modulo
       their pitch.
     - Detailed routing with 0 violations; sign-off ``drc`` and
       ``routing`` on ``signoff/sme_compact.toml``.
     - Passes (runs 30 and 31)
   * - F3
     - On the compact core the north row of spare-cluster centres lies
       3.36 um under the core's top edge, within the 5 um margin. Release
       1.2's rule drops such a centre, so no cluster lies within 23 um of
       the north edge, where the register handshake lives.
     - Medium
     - A centre closer than 5 um to the core's edge moves inward to the
       margin instead (the north row from 150 to 148.36 um). The grid
       keeps 35 clusters, 455 cells.
     - The placed-design check in CI on the compact part
       (``make compact-check-placed``): 35 clusters, every point of the
       cell area within 8.7 um of a cluster against the rule of 20 um.
     - Passes (runs 30 and 31)
   * - F4
     - Both modes hold ``scan_en`` by case analysis, so the flow's timer
       propagates no transition on its tree, and neither design repair nor
       the flow's own slew count looks at it. Sign-off found 13 pins over
       the 320 ps limit at SS in both modes, all on one net where an
       ``INVx1`` drives 12 loads across 25 x 87 um, the worst at
       436.6 ps. The 1.2 GHz grade's flow has the same blind spot. Its
       sign-off found no slew miss (run 28), so its layout stands as
       released.
     - High
     - For one design repair the case analysis of ``scan_en`` and
       ``test_mode`` is lifted in both modes and then set again as the
       constraints give it, on the global routes and in the ECO stage.
     - Sign-off ``electrical`` (``slew/func/SS``, ``slew/shift/SS``) on
       ``signoff/sme_compact.toml``; the flow's slew count with the test
       controls free, 13 before the repair on the global routes and 0
       after.
     - Passes (run 31): worst slew 253.3 ps at SS
   * - G1
     - Each SRAM is clocked by a ``BUFx12f`` two levels above the nearest
       leaf, 24.5 ps into a register file's two pins and 18.9 ps into a
       staging pin at FF. The tree script sizes a gate by its sinks, so a
       one-pin gate becomes ``ICGx2``, about 40 ps into 25 fF, and the
       macro clocks arrive 5 to 21 ps later. Each ps later has cost 25 to
       32 SRAM-input hold buffers, and 41 remain under the cap of 2,500.
     - High
     - Every macro clock pin arrives at FF no later than in the compact
       part. The macro gates are ``ICGx8DC`` (LVT, DC class), kept out of
       the sizing by sinks, and no weak gate is fed a level higher. The
       gate alone at the old feed point was still 10 to 20 ps late (run
       33), so each SRAM keeps its ``BUFx12f`` beside its pins, driving
       its gates, fed three buffers above the leaf.
     - ``make low-power-sram-timing`` on the tree stage and on the
       signed-off database against the compact part's; the flow's hold
       buffers after the tree and ``make low-power-hold-buffers`` at
       sign-off.
     - Passes (run 35; the compact part's arrivals read in run 37 on a
       byte-equal rebuild): register files 109.5 to 115.1 ps at FF against
       118.8 to 123.6 ps, staging banks 102.7 and 104.2 against 103.3 and
       108.3; 1,696 hold buffers after the tree and
       2,499 at sign-off, 192 of them on SRAM inputs against 867
   * - G2
     - Every workload instruction clears its rows, and a cleared row is
       never read, so the four read gates open only in reset. The plan
       credited the register files' half duty. By pin the saving is
       11.4 mW (read), 6.4 mW (write, 44%) and 4.4 mW (staging, 23%),
       22.2 mW in all, so about 41.5 mW and not 48 mW.
     - Low
     - The saving restated by pin with the workload's enabled cycles, and
       the goal of at most 46.0 mW, which needs every kind of gate to
       work.
     - ``make low-power-macro-clocks`` (edges per pin per cycle on RTL and
       on the routed netlist); the power record by group of both parts
       (``make compact-power-groups``, ``make low-power-power-groups``);
       sign-off goal ``power_mw``.
     - Passes (run 35): read pins 25 edges in 2,515 cycles, all in
       reset; write pins 1,113; staging pins 569; 41.65 mW against at most
       46.0 mW
   * - G3
     - The gate wrapper's test enable is ``scan_en``, and a high test
       enable opens the ICG, so every macro clock would follow ``clk``
       through the shift. With the test enable tied low the enables still
       come from shifting scan flops and are high about half the time.
     - Low
     - The macro gates are the one exception to the test-enable rule:
       test enable tied low, and the enable is the macro's enable with
       ``scan_en`` low.
     - The scan shift simulation on the routed netlist counts macro clock
       edges while ``scan_en`` is high (``make low-power-scan-shift``);
       the white-box rule of the macro gates; the fault
       ``macro_gates_open_in_shift``; ``make
       low-power-scan-shift-macro-clocks-bad`` on the compact part's
       netlist.
     - Passes (run 35): no macro clock edge in 1,527 shift cycles with
       1,306 enables high; the compact part's netlist fails the same count
       with 15,270 edges (run 37)
   * - H1
     - Revision A's macros led the registers mostly because its
       registers were late (mean 131.2 ps at FF against 117.9). With the
       registers back, revision A's pins lead by only 3 to 8 ps (register
       files) and 14 to 15 ps (staging), about 525 to 620 SRAM-input
       buffers.
     - High
     - Every macro clock pin no later than revision A's; revision A's
       leads kept only by feeding higher, without a feed buffer slowing
       the branch below it; at most 867 SRAM-input buffers; leads taken
       against the registers that launch into each macro.
     - ``make low-power-sram-timing`` (with ``launch_lead_FF.tsv``) after
       the tree and at sign-off; ``make low-power-hold-buffers``; layouts
       38a and 38b; ``make low-power-revision-b`` (``sram_pin`` items).
     - Passes on the pins (run 41, release 1.7's layout): register
       files 107.3 to 112.1 ps at FF against 109.5 to 115.1, staging 101.0
       and 79.4 against 102.7 and 104.2; leads over the launching
       registers 5.6 to 50.2 ps on average; 256 SRAM-input buffers (run
       39: 102.1 to 108.3 ps, 69 buffers). Revision A's leads over the
       mean are not kept: fed a level higher (38b) the pins reached them
       but the reference register moved 3.1 ps later at FF (run 38)
   * - H2
     - The integration notes' 191.0 against 227.5 ps at SS look like a
       midway against a late arrival, so the move would be about 20 ps,
       and a tree held to 191.0 as late would come out early, costing
       input setup.
     - High
     - Early against early and late against late at SS and FF, from both
       parts' clock files; the table corrected.
     - Clock files side by side in the record of run 38 and the
       integration notes; ``make low-power-check-clock-files``, seen to
       fail on revision A's files (``make
       low-power-check-clock-files-bad``).
     - Open (run 41, ``signoff/pending``): both parts laid out again in
       release 1.7, revision B lies +5.0 ps early at SS from the compact
       part, against the limit of 5 ps, and +2.0, -1.2 and -2.8 ps late
       at SS and at FF. In runs 38 and 39 both old figures were late
       arrivals, so the old table compared late with late and the move
       was 36.5 ps at SS (34.8 early) and 19.2 at FF (18.3 early);
       revision B lay +3.4, +3.7, +2.9 and +3.3 ps from the compact part;
       revision A's files fail by 18.3 to 36.5 ps
   * - H3
     - The gap rule asks 17 to 23 ps after the tree and 11 to 16 ps on
       the global routes, and run 33 went over 2,500 at 11 ps and more on
       the global routes, so "no departure" cannot meet 2,350.
     - High
     - The compact part's margins (13, 13, 8 ps), each stage's gap
       measured, no end short after the ECO stage.
     - ``make low-power-hold-gap`` on the placement, global-route and
       extracted estimates; the ECO stage's log; sign-off ``slack``.
     - Passes (run 41, release 1.7's layout): worst gaps near the margin
       -14.8, -12.2 and -4.3 ps on the placement, global-route and
       extracted estimates; no end short in the ECO stage; hold +11.5 ps
       at FF; 1,732 hold buffers against the budget of 2,350 (run 39:
       -12.1, -9.1 and -5.0 ps, 1,772 buffers)
   * - H4
     - Every input is registered at its edge and delays count from the
       register nearest the mean, so the 607 more port buffers are set by
       the port registers' offset behind the reference at FF, which no
       insertion or skew target binds.
     - Medium
     - A target on that offset per port group, no larger than the
       compact part's, won by the tree's shape.
     - ``make low-power-tree-levels`` and ``make compact-tree-levels``
       (offsets per port group at FF); ``make low-power-hold-buffers``;
       the port setup paths at SS (``scripts/path_classes.py``); ``make
       low-power-revision-b`` (``port_offset`` items).
     - Open on five items (run 41, release 1.7's layouts of both parts,
       ``signoff/pending``): ``rf_rd_data`` mean -1.2 ps against -1.7,
       ``rf_wr_ready`` mean +3.8 and latest +7.8 against -0.4 and +0.4,
       ``disp_*`` mean +2.1 and latest +3.2 against -4.7 and +0.1; 813
       port hold buffers against the compact part's 1,252. In run 39 two
       items were open: ``rf_rd_data`` latest +5.8 ps against +5.6 and
       ``rf_rd_gnt`` mean +2.0 against +1.7.
       The 607 were all on ``rf_rd_data`` (run 38); revision B has 1,107
       port buffers against 1,008, its median timed skew still 23.2 ps
       against 17.8. Port setup: ``rf_wr_ready`` +15.2 ps, ``rf_rd_gnt``
       +28.4 ps at SS
   * - H5
     - The plan expected a few tenths of a mW; the records give 3.018
       and 3.006 mW of clock network for seven and eight levels, and 150
       fewer buffers save about 0.05 mW.
     - Low
     - No saving expected; the locked 46.0 mW stands.
     - Sign-off ``power``; ``make low-power-power-groups``.
     - Passes (run 41): 41.51 mW against at most 46.0 on release 1.7's
       layout. Run 39: 41.72 mW (revision A 41.65); by group the clock network draws 3.32 mW against 3.01
       (625 ``clk`` buffers against 493) and the hold buffers 0.57 against
       0.89 mW in the workload

   * - I1
     - ``disp_idle`` was the register of the AND of the units' idle bits,
       which are already read from flops, and reset to 0: it rose one edge
       after the engine emptied and one edge after ``disp_ready`` at edge 5
       of a reset release, so ``STATUS.idle`` was late, ``CNT_BUSY`` counted
       a cycle too many per busy period, and a dispatcher that issues on
       it issued a cycle late.
     - High
     - The flag as the AND of the idle bits and the port gate of the
       reset (``eco/idle.patch``) in every delivered part; the take is in
       the queue's skid count from its edge, so no take term; release
       1.1's frozen RTL keeps the lag as a listed miss.
     - Sign-off ``bench`` and ``gatesim`` with the locked bench, which
       holds the flag high with the engine empty; the fault
       ``fault_idle_skid`` (sign-off ``faults``, caught by
       ``test=chains``); ``make eco-cases``, ``make eco-cases-frozen`` and
       each part's ``eco-handshake``.
     - Passes (run 41): 12 of 12 bench runs and 24 of 24 netlist runs on
       each of the four parts, the fault caught in each; release 1.1's
       RTL fails all 12 (``signoff/pending``). A metal ECO of the mend on
       release 1.2's database missed ``disp_idle``'s output budget by
       197.7 ps at SS, so every part was laid out again
   * - I2
     - One ``hclk`` period bounded every ``clk``/``hclk`` path, but the
       request's tag passes its own synchronizer and is sampled once, at
       the edge that performs the access: a tag route near 2.45 ns beside
       a short request route let the core perform under the old tag, and
       the slave then waited for ever.
     - High
     - The request tag's path bounded to one ``clk`` period from its
       flop, the acknowledge tag's to 400 ps, in every functional mode
       file, each with its reason.
     - Sign-off ``slack``, ``exceptions`` and ``constrained``; ``make
       check-tag-paths`` on each part's views, seen to fail without the
       bounds (``make check-tag-paths-bad``).
     - Passes (run 41): request tag 131.7 to 136.1 ps and acknowledge tag
       92.5 to 95.3 ps at SS over the four parts, against 937.5 (grade
       833.3) and 400 ps; without the bounds both fall back to about
       2.46 ns

Release 1.3's records give the flow's hold-buffer counts by class (run 27)
beside those of ``make hold-buffers`` without saying that the two classify
differently. The flow follows each buffer chain to the pins it ends on,
and ``make hold-buffers`` classes a buffer by the start and end of the hold
path that it serves, so a buffer on an input port's path is ``data`` or
``sram`` in the first and a port buffer in the second. The specification
(Compact part, Vt and hold) and the compact part's run records name both
definitions wherever the two stand side by side.
