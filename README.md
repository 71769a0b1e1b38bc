# Lufira-SME

The SME is the INT8 systolic matrix engine of one GPU execution unit. It takes
decoded multiply-add instructions from the dispatcher, gathers strided INT8 rows
out of the general register file, stages them in two SRAMs, runs them down a
weight-stationary array of 8 stages by 4 channels and adds the products into a
256-row INT32 accumulator held in four register-file macros. Finished rows go
back to the register file. Configuration, status and stall counters sit behind
an AHB-Lite slave on a 400 MHz fabric clock. The block is built flat in ASAP7 at
1.067 GHz (937.5 ps), with full scan and clock gating. Release 1.3 adds a 1.2 GHz
grade (833.3 ps) of the same block for the same slot, laid out in its own build
folder (`doc/sme_1200_layout.png`). Release 1.4 is the compact part, the 1.067 GHz
block with release 1.2's function in a die of 103.68 x 155.52 um, 2,982 um2
(15.6%) smaller than release 1.2's, laid out in its own build folder
(`doc/sme_compact_layout.png`). Release 1.5 is the low-power part, the
compact part with each SRAM clock pin behind its own clock gate, which
draws 41.65 mW at TT in the workload against the compact part's 63.67 mW,
in the same slot. Release 1.6 is its revision B, laid out again in the
same slot so that its clock at the boundary is the compact part's and
its hold repair leaves room for a metal ECO
(`doc/sme_low_power_layout.png`). Release 1.7 lays all four parts out
again with two mends: `disp_idle` rises at once when the engine is empty,
no longer an edge late, and the constraints bound the handshake tags' paths
to what their order rests on.

![Routed SME](doc/sme_layout.png)

## Current state

| Part | Release | Commit | Runs | State |
|---|---|---|---|---|
| 1.067 GHz part (`signoff/sme_eco.toml`) | 1.7, laid out again in release 1.2's slot | 0f0a9ae (flow of fd566fe, own checks of c6039e9) | 41, 42 | SIGNOFF PASS (run 41); every own check passes |
| 1.2 GHz grade (`signoff/sme_1200.toml`) | 1.7 | 0f0a9ae | 41, 42 | SIGNOFF PASS (run 41); every own check passes |
| Compact part (`signoff/sme_compact.toml`) | 1.7 | 0f0a9ae | 41, 42 | SIGNOFF PASS (run 41); every own check passes |
| Low-power part, revision B (`signoff/sme_low_power.toml`) | 1.7 | 0f0a9ae | 41, 42 | SIGNOFF PASS (run 41); two own checks open on their listed items in `signoff/pending`: the clock files (+5.0 ps against 5 ps) and the targets of revision B (six items) |
| Release 1.1 (`signoff/sme.toml`) | 1.1, not mended | 0f0a9ae | 41, 42 | SIGNOFF OPEN (runs 41 and 42): its frozen RTL keeps the lag of `disp_idle`, which the locked bench fails, and its hold-buffer report has no workload activity; its layout is the slot of the other parts |
| Releases 1.2 to 1.6 | as released | 7a80c21, 31a389e, 3389633, 98ddcdb, 0588fde | 23 to 40 | superseded by release 1.7: their RTL keeps the lag of `disp_idle`, and their constraints do not bound the tags; each stands at its own commit |

## Releases

| Version | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | c7c458e | run 15, `runs/15_release_1_0.rst` | SIGNOFF PASS, and `--release` PASS, from a fresh clone |
| 1.1 | e5bb857 | run 22, `runs/22_release_1_1.rst` | SIGNOFF PASS, and `--release` PASS, from a fresh clone |
| 1.2 | 7a80c21; faults of 9a307cf | run 25, `runs/25_release_1_2.rst`; run 26 | SIGNOFF PASS on both configurations, and `--release` PASS on both, from a fresh clone (run 25); `--release` PASS on 9a307cf, which plants one more fault (run 26) |
| 1.3 (1.2 GHz grade) | 31a389e | run 29, `runs/29_release_1_3.rst` | SIGNOFF PASS on all three configurations, and `--release` PASS on all three, from a fresh clone (run 29); the grade's `--record` run is run 28 |
| 1.4 (compact part) | 3389633; documents in 4b372f6 and afc5f36 | run 32, `runs/32_release_1_4.rst` | SIGNOFF PASS on all four configurations, and `--release` PASS on `signoff/sme_compact.toml`, from a fresh clone (run 32); the compact part's `--record` run is run 31 |
| 1.5 (low-power part) | 98ddcdb; documents in f83e379 and the commits after it | runs 35 to 37, `runs/35_low_power_signoff.rst`, `runs/36_release_1_5.rst`, `runs/37_release_1_5_clean.rst` | SIGNOFF PASS with `--record` (run 35); `--release` PASS on `signoff/sme_low_power.toml` (run 36); SIGNOFF PASS on all five configurations and `--release` PASS on `signoff/sme_low_power.toml`, from a fresh clone (run 37) |
| 1.6 (low-power part, revision B) | 0588fde (flow of c973ff6); documents in efb1d38 and the commits after it | run 40, `runs/40_release_1_6.rst`; runs 38 and 39 | SIGNOFF PASS with `--record` (run 39); SIGNOFF PASS on all five configurations from a fresh clone, and `--release` PASS on `signoff/sme_low_power.toml` (run 40); three own targets open in `signoff/pending` |
| 1.7 (all four parts with the engine-idle mend and the tag bounds) | 0f0a9ae (flow of fd566fe, own checks of c6039e9); documents in the commits after it | run 42, `runs/42_release_1_7.rst`; run 41, `runs/41_idle_mend.rst` | SIGNOFF PASS with `--record` on the four parts (run 41); from a fresh clone, SIGNOFF PASS on the four parts, each `record` 25 of 25, and release 1.1 OPEN on its listed items, and `--release` PASS on `signoff/sme_eco.toml` (run 42); the low-power part's clock files and revision B targets open in `signoff/pending` |

Figures that rest on the SRAM macros are estimates: the kit's macros have one
typical Liberty view, taken at every corner with a 10% derate.

## Targets and results

Figures of release 1.7 from run 41 (sign-off with `--record` on the layouts of commit fd566fe, own checks of
c6039e9); the targets of releases 1.0 to 1.6 are in the release notes (`doc/release_notes.rst`).

| Target | Limit | 1.067 GHz part (`signoff/sme_eco.toml`) | 1.2 GHz grade (`signoff/sme_1200.toml`) | Compact part (`signoff/sme_compact.toml`) | Low-power part, revision B (`signoff/sme_low_power.toml`) | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS (func) | 937.5 ps (grade 833.3 ps), slack >= 0 | +22.9 ps | +15.2 ps | +24.1 ps | +20.4 ps | sign-off `slack` |
| Core clock, setup at TT and FF (func) | slack >= 0 | +191.4 ps, +267.1 ps | +148.8 ps, +217.5 ps | +182.4 ps, +259.4 ps | +170.7 ps, +251.4 ps | sign-off `slack` |
| Hold at FF (func and shift) | slack >= 0 | +11.6 ps (SS +33.1 ps) | +11.8 ps (SS +33.6 ps) | +9.7 ps (SS +31.6 ps) | +11.5 ps (SS +31.5 ps) | sign-off `slack` |
| Shift mode, setup at SS and FF | 10 ns, slack >= 0 | +1.80 ns, +2.16 ns | +1.81 ns, +2.17 ns | +1.77 ns, +2.14 ns | +1.71 ns, +2.12 ns | sign-off `slack` |
| Fabric clock, setup and hold | 2.5 ns | met | met | met | met | sign-off `slack` |
| Handshake tags (release 1.7) | request tag within one clk period of its flop, acknowledge tag within 400 ps | 135.9 ps and 92.5 ps at SS | 136.1 ps (bound 833.3 ps) and 95.3 ps | 135.4 ps and 95.0 ps | 131.7 ps and 93.6 ps | sign-off `slack`, `make check-tag-paths` |
| `disp_idle` (release 1.7) | high at once when the engine is empty, at edge 5 of a reset release | the locked bench's 12 runs pass on RTL and on both netlists | as the 1.067 GHz part | as the 1.067 GHz part | as the 1.067 GHz part | sign-off `bench`, `gatesim` |
| Port budgets, core clock | in 420 and 470 ps, out 330 and 375 ps (grade 375 and 420, 295 and 335) | met; views' models 55 of 55 | met; views' models 55 of 55 | met; views' models 55 of 55 | met; views' models 55 of 55; `clk` at the reference register within 5.0 ps of the compact part's (open: +5.0 ps early at SS) | sign-off `slack`, `make check-views`, `make low-power-check-clock-files` |
| Clock ratio (release 1.2) | any ratio of `clk` to `hclk` while `clk` runs | cases 30 of 30 on the netlist, probe 49 of 49 | cases 35 of 35, probe 57 of 57 | cases 30 of 30, probe 49 of 49 | cases 30 of 30, probe 49 of 49 | `make eco-cases`, `make PART-eco-handshake` |
| Core register read | 6 wait states two or more idle cycles after a transfer, at most 7 after one, at most 8 back to back (interface) | 6 after idle cycles at 937.5 ps on the routed netlist (sign-off `gatesim`, 48 of 48 runs); 7 and 8 not measured on these netlists | 6 at 833.3 ps | 6 | 6 | bench start-up |
| Clock insertion delay, SS | <= 350 ps | 203.9 ps mean; 206.9 ps (own script) | 205.6 ps mean; 213.6 ps | 207.7 ps mean; 223.5 ps | 204.1 ps mean; 204.9 ps; 8 levels | sign-off, `make clock-tree` |
| Clock skew, SS | <= 80 ps | 36.6 ps; 38.4 ps (own script) | 39.7 ps; 43.0 ps | 49.1 ps; 52.4 ps | 28.7 ps; 31.3 ps | sign-off, `make clock-tree` |
| Hold buffers | at most 2,500; low-power part at most 2,350, 867 on SRAM inputs | 2,135: 1,059 port, 658 SRAM input, 354 other clk, 64 scan link | 2,431: 1,060 port, 492 SRAM input, 807 other, 72 scan link | 2,209: 1,252 port, 272 SRAM input, 623 other, 62 scan link | 1,732: 813 port, 256 SRAM input, 615 other, 48 scan link | `make hold-buffers` |
| Vt mix at sign-off | SLVT <= 28%, RVT >= 35% of cells | SLVT 0.32%, LVT 4.14%, RVT 95.54% | SLVT 1.08%, LVT 3.96%, RVT 94.96% | SLVT 0.35%, LVT 3.78%, RVT 95.87% | SLVT 0.24%, LVT 4.50%, RVT 95.26% | `make vt-mix` |
| TT leakage | report | 11.21 uW cells, 773.4 uW SRAMs (estimate) | 17.91 uW, 773.4 uW | 10.41 uW, 773.4 uW | 10.06 uW, 773.4 uW | `make leakage-tt` |
| Static IR drop per rail | <= 3% | 1.03% VDD, 0.92% VSS | 1.03% VDD, 1.09% VSS | 1.17% VDD, 1.09% VSS | 0.77% VDD, 0.70% VSS | sign-off `ir` |
| Issue interval, independent R = 8 | <= 8.0 cycles | 8.0 | 8.0 | 8.0 | 8.0 | bench `test=workload` |
| MACs per cycle | 32 at 4 channels | 32.0 | 32.0 (38.4 GMAC/s) | 32.0 | 32.0 | bench `test=workload` |
| Dependent chains, R = 4 and R = 5 | one every R cycles | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | 4.0 and 5.0 | bench `test=chains` |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Placed cells | about 48,000 planned | 33,797 | 34,155 | 33,903 | 33,501 | sign-off `placement` |
| Utilization | 54% at the start | 54.2% at floorplan, 55.8% placed, 57.2% routed | 54.2%, 55.5%, 57.2% | 64.3%, 65.8%, 67.8% on the compact core | 64.3%, 65.8%, 67.7% | `make check-floorplan`, sign-off `placement` |
| Die | at most 19,110 um2 (compact part 16,130 um2), 1.5 : 1 | 112.86 x 169.29 um, release 1.2's slot: ports, pins, pin order and outline frozen | release 1.2's slot, frozen | 103.68 x 155.52 um, 16,124 um2; ports and pin order frozen | the compact part's slot, frozen | sign-off `goals`, `frozen` |
| Power at TT, workload | report (low-power part at most 46.0 mW) | 63.54 mW, of which 47.57 mW SRAMs (estimate) | 71.35 mW, of which 53.44 mW | 63.73 mW, of which 47.57 mW | 41.51 mW, of which 25.37 mW | sign-off `power` |
| Power at TT, idle window of the bench | report (release 1.5) | not reported | not reported | 49.93 mW; 31.93 mW without the stated SRAM power | 20.98 mW; 2.98 mW without it | `make low-power-power-groups` (both parts) |
| Macro clock edges per cycle, workload | on enabled cycles only; none idle or in shift (release 1.5) | n/a | n/a | n/a | `rclk` 0.010 (reset only), `wclk` 0.443, staging 0.227; 0 in the idle window; 0 in 1,527 shift cycles | `make low-power-power-groups`, `make low-power-checks` |
| Global routing | no overflow short of tracks | 19 tracks on 19 edges, none short; 0 router violations | 32 tracks on 32 edges, none short; 0 | 10 tracks on 10 edges, none short; 0 | 13 tracks on 13 edges, none short; 0 | flow logs, sign-off `routing` |

## State

Release 1.7 carries two mends into every part that is delivered, and lays
each part out again. `disp_idle` rose one `clk` edge after the engine
emptied, and one edge after `disp_ready` at the end of a core reset,
because it was the register of the AND of the units' idle bits, which are
themselves read from flops. It is now that AND with the port gate of the
reset (`eco/idle.patch`, applied to release 1.2's patched copy after
`eco/rtl.patch`, and so in the low-power copy too); an instruction taken
at an edge is in the queue's skid count right after it, so the flag is low
in the next cycle without a term of its own for the take. The locked bench,
whose two changed checks hold `disp_idle` to the engine's state at once,
passes all twelve runs on the mended RTL of every part and on every part's
synthesized and final netlists. The functional constraints of every part
bound the request's tag from its flop to its synchronizer's first flop to
one `clk` period and the acknowledge's tag to 400 ps, so each tag reaches
its synchronizer before the request or acknowledge that announces it can
(CLOCK DOMAIN CROSSINGS in `constraints/sme_func.sdc`,
`sme_compact_func.sdc` and `sme_1200_func.sdc`); `make check-tag-paths`
holds both paths to those bounds on each part's hand-off views.

A metal-only ECO of the mend on release 1.2's routed database was tried
first (run 41): through the old AND tree and a spare inverter `disp_idle`
missed its 375 ps output budget by 197.7 ps at SS. The 1.067 GHz part is
therefore laid out again from the mended design, in its own build folder
(`make part-1067-TARGET`, `flow/grade_1067.mk`, `flow/config_1067.mk`),
with the 1.2 GHz grade's flow at its own constraints, in release 1.2's
slot: outline, macro places, pins and supply mesh come from release 1.1's
final DEF, which release 1.2's metal ECO kept, and sign-off holds the ports,
pins, pin order and outline to it. The grade, the compact part and the
low-power part are laid out again from the mended design by their own
flows. Release 1.2's spare-cell ECO (`eco/eco.mk`, `eco/spare_eco.tcl`,
`eco/picture.tcl`, `eco/changed_paths.tcl`) stays in the tree, outside the
build, CI and `make signoff`; it runs as the Makefile of commit 50f1fda
includes it.

Run 41 signed off every part with `--record` on the layouts of commit
fd566fe: SIGNOFF PASS, 30 passed, on `signoff/sme_eco.toml` (the 1.067 GHz
part), `signoff/sme_1200.toml`, `signoff/sme_compact.toml` and
`signoff/sme_low_power.toml`, with the figures of the table above, and
every own check of `make signoff-1067`, `signoff-1200` and
`signoff-compact` passed on its database. Of `make signoff-low-power`,
two checks are open, each item in `signoff/pending`: the low-power
part's `clk` at the reference register arrives early at SS 5.0 ps after
the compact part's, against a limit of 5 ps (`make
low-power-check-clock-files`, which fails), and the targets of revision B
against the compact part (`make low-power-revision-b`, OPEN on six items:
the tree has eight levels against seven, and five port-offset items).
Release 1.1 (`signoff/sme.toml`) is not mended: its frozen RTL keeps the
lag, so the locked bench fails all twelve runs there, and the checks that
rest on the bench cannot judge; each is a row of `signoff/pending`, and its
sign-off is OPEN. Its layout, the slot of the other parts, was laid out
again under the changed constraints: in run 41 its synthesis, floorplan and
placement came out byte-equal to a build of the same flow without the two
tag bounds, and its tree stage and the stages after it changed.

Release 1.7 is commit 0f0a9ae (flow of fd566fe, own checks of c6039e9,
records of run 41), with its documents in the commits after it, released
in run 42: `make signoff` from a fresh clone with an empty `build/`
(7,938 s) rebuilt all five databases from synthesis, each final DEF
byte-equal to run 41's, and gave SIGNOFF PASS on the four parts, each
`record` 25 of 25, and SIGNOFF OPEN on release 1.1 on its listed items.
Every own check passed but three, each listed: the low-power part's clock
files and revision B targets, and release 1.1's hold-buffer report, which
has no workload activity (`signoff/pending`). `signoff run signoff/sme_eco.toml --release` then passed in the same clone (723 s, faults 16 of 16, `record` 25 of 25). `.ci/run`
with an empty HOME passed 24 of 24 steps in 431 s from a fresh clone of
0f0a9ae, beside `make signoff`.

The narratives of releases 1.1 to 1.6 are in the release notes
(`doc/release_notes.rst`).

Open, and known:

- The low-power part's clock at the boundary misses its own target by a
  hair: `clk` at the reference register arrives early at SS 5.0 ps after
  the compact part's, against a limit of 5 ps (late +2.0 ps, at FF -1.2
  and -2.8 ps; `make low-power-check-clock-files` fails). Its tree has
  eight levels against the compact part's seven, with 120 registers at
  level 8, and five of revision B's port-offset targets miss (`make
  low-power-revision-b`, OPEN on six items). Both parts were laid out
  again from the mended design; no tree trial was run in release 1.7,
  whose scope is the two mends. Each item is in `signoff/pending`.
- The registered take that the idle flag could carry is redundant once the
  flag is the AND of the units' idle bits: the queue's skid count rises at
  the edge that takes an instruction, so the flag is low in the next cycle
  without it, and a fault that removed such a term could not be caught by
  any test. The mended parts therefore carry no take term, and their
  sign-off fault removes the skid count from the queue's idle bit
  (`tests/cases/fault_idle_skid.patch`), which the bench's chains run
  catches. Release 1.1's configuration keeps `fault_idle_take.patch`,
  which its failing bench can no longer judge (`signoff/pending`).
- The handshake case `ratio_core_reset` raised `rst_n` after a short pulse
  in the same time step as a rising edge of `clk` at one draw; the
  simulator leaves that order open, and the 1.067 GHz part's netlist took
  the release one edge later than the RTL, which the new bench check of
  `disp_idle` failed (6 of 30 netlist items, run 41). The rise now moves
  30 ps off such an edge, as the locked bench does for the fall
  (`eco/tb.patch`). Release 1.1's slave runs under the new bench with the
  idle mend alone (`make eco-cases-frozen`).
- Release 1.1 (`signoff/sme.toml`) is not mended. Its sign-off is OPEN on
  the bench and on every check that rests on it, each a row of
  `signoff/pending`, and its layout serves as the slot of the other parts.
- The proof of the low-power RTL against release 1.2's
  (`make equiv-gated`) rests on a script that folds each macro gate into
  the enable of the macro pins it clocks, and covers functional mode with
  `scan_en` at 0. The white-box bench cannot raise a macro enable while
  shifting on the RTL, so the shift rule is shown on the routed netlist
  alone (1,306 enables high in 1,527 shift cycles, no edge). The macro
  clock count allows any edge in a reset cycle.
- The power report (`make low-power-power-groups`) takes the activity of
  unconnected cell outputs from their inputs, not from the bench (420 of
  them in revision A; not counted again on revision B). In the idle
  window revision B's hold buffers draw 0.52 mW against the compact
  part's 0.48 mW (revision A 0.75 mW): the port buffers on `rf_rd_data`,
  whose inputs the bench keeps toggling there, are 884 against 769
  (1,380 in revision A; run 39).
- The planned size of 48,000 placed cells was not reached. With `CHANNELS`
  at its largest value of 4 the 1.067 GHz part places 33,797 cells, the
  1.2 GHz grade 34,155, the compact part 33,903 and the low-power part
  33,501, spare cells included (run 41); the planned size is not padded.
- The locked bench's `test=core_reset` fails at 0.8333 ns on every seed
  (finding E6, `runs/27_grade_first_closure.rst`): it reads `FSTAT` 5.2 ns
  after `rst_n` falls, before the reset can show through the synchronizer.
  The grade signs off with its own bench copy, which counts from the fall;
  the locked bench's run is a listed miss.
- Sign-off's `mutants` check still counts the port-invisible survivors of
  release 1.0 where its draw holds them, because it runs only the main
  testbench, which cannot see inside the block. Each of them fails
  `make whitebox`, and sign-off's `faults` check shows that. The
  stall-tile event register kept out of reset (seed 5) cannot differ from
  the reset value in functional mode and has no test
  (`runs/22_release_1_1.rst`). In release 1.2 the check also counts
  survivor 95 (the request without its hold term), which the main bench
  cannot see at 0.9375 ns; the fault `request_without_hold` shows that the
  10 ns handshake case catches it (`runs/25_release_1_2.rst`).
- The white-box monitor of the handshake cases fails the random probe
  (`make eco-random-monitor`, 38 of 48 draws, a listed miss, finding P2):
  after a core reset the slave may load the next transfer while the core's
  request synchronizer still holds the old request. Each of the 205 such
  loads came with the core's ready low, so nothing was performed from
  them, and the design is unchanged (`runs/24_handshake_probe.rst`). A
  check now asserts, at each such load, that the core's ready is low and
  that the core performs nothing at the next two edges (`make
  eco-stale-load`, and on the grade's netlist `make
  grade-1200-eco-handshake`): it passes 56 of 56 draws with 205 such loads.
  It decides the draws that ran, not every sequence, so P2 stays listed.
- The equivalence checker's trace of the early-request mutant
  (`make eco-mutant-equiv`) does not reproduce in simulation; the probe's
  trace shows the difference instead; the grade's work did not bear on
  it. The probe runs on RTL and on the grade's netlist.
- Release 1.1 itself still needs the core clock at no less than a third of
  the fabric clock's rate; release 1.2 does not.

The RTL freeze and release 1.2's RTL change are in the release notes; release
1.7's is above. Open items of the layouts of releases 1.1 to 1.6 that no
longer hold for release 1.7's layouts are in the release notes too.

## Building

The tools the project needs are on the `chip` machine: the `signoff` command
(the project's sign-off), the team's synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenSTA, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks on the mended design (`signoff/sme_eco.toml`); release 1.1's flow through global placement with its placed-design check, equivalence of its placed netlist with the RTL, sign-off's early run on its placed DEF and the floorplan check; its flow to the final database, which is the other parts' slot, and the chain rules on its netlist; the handshake cases on the patched RTL and the random probe's four-phase rule; the 1.067 GHz part, the 1.2 GHz grade, the compact part and the low-power part through global placement, each with its placed-design check, sign-off's early run on its placed DEF and equivalence of its placed netlist with the patched RTL. Its last line counts the steps passed and failed. |
| `make` | Every stage of release 1.1 from synthesis to its views (`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `views`) under `build/`, ending with `make check-views`: its final DEF and abstract are the slot that the other parts keep. A stage is redone when its inputs' content changes. |
| `make signoff` | Every configuration: `signoff-1.1` runs the whole sign-off of `signoff/sme.toml` (OPEN on its listed items), the own checks and `make hold-buffers` on release 1.1's database; `signoff-1067`, `signoff-1200`, `signoff-compact` and `signoff-low-power` build each part's views and run `signoff/sme_eco.toml`, `sme_1200.toml`, `sme_compact.toml` and `sme_low_power.toml`, and on each part's database its own checks (`checks`, `check-placed`, `check-views-lef`, `sram-timing`, `check-tag-paths`), the views' constraints against the run's slack, hold buffers, hold gap and the handshake cases, probe and stale-load check on its netlist; `signoff-1067` also runs the handshake cases on the patched RTL and on release 1.1's slave and the random probe's four-phase rule; `signoff-low-power` adds the gated-clock checks, the clock files against the compact part's, both parts' trees by level, the targets of revision B and the power by group of both parts on their routed and placed databases. |
| `make part-1067-TARGET` | Any target above for the 1.067 GHz part, in `build/g1067`, from the patched copy with the engine-idle mend and release 1.1's final DEF as its slot: `part-1067-eco` builds its database from synthesis, `part-1067-views` its hand-off views, `part-1067-checks` its own checks, `part-1067-eco-handshake` the handshake cases, probe and stale-load check on its netlist, `part-1067-picture` `doc/sme_layout.png`. |
| `make low-power-TARGET` | Any target above for the low-power part, in `build/low_power`, from its own patched RTL in `build/low_power_rtl`: `low-power-eco` builds its database from synthesis, `low-power-views` its views, `low-power-checks` its own checks, `low-power-gated-clock-checks` the macro clock edges on RTL and on the routed netlist, the rows read and written at one edge and the netlist's equivalence with its RTL, `low-power-power-groups` its power by group and unit in the workload and the idle window, `low-power-check-clock-files` its `clk` arrival at the reference register against the compact part's clock files (within 5 ps), `low-power-tree-levels` its tree level by level with the SRAM feeds and the port groups' capture registers, `low-power-revision-b` the targets of revision B. `low-power-rtl-TARGET` runs a check of the RTL alone without the layouts. |
| `make equiv-gated` | Proves the low-power part's RTL equal to release 1.2's patched RTL, with each macro gate folded into its macro's enable; `make equiv-gated-bad` must refute a copy with a read gate on the write enable. |
| `make compact-TARGET` | Any target above for the compact part, in `build/compact`: `compact-eco` builds its database from synthesis, `compact-views` its views, `compact-checks` its own checks, `compact-eco-handshake` the handshake cases, probe and stale-load check on its netlist at six periods, `compact-congestion-picture` the congestion picture at global routing. |
| `make grade-1200-TARGET` | Any target above for the 1.2 GHz grade, in `build/g1200`: `grade-1200-eco` builds its database from synthesis, `grade-1200-views` its views, `grade-1200-checks` its own checks, `grade-1200-eco-handshake` the handshake cases, probe and stale-load check on its netlist at seven periods. |
| `make eco-cases`, `make eco-cases-frozen`, `make PART-eco-handshake` | The handshake cases at six core clock periods: on the patched RTL with the white-box monitor, on release 1.1's slave with the engine-idle mend alone (cases 1 and 2 must fail), and on a part's final netlist. |
| `make eco-four-phase`, `make eco-random-monitor` | Release 1.2's random probe (`eco/handshake_random.sv`): 600 transfers under random core and fabric resets, eight seeds at each of the six core periods. `eco-four-phase` judges hangs, ID and FSTAT read data and the four-phase rule; `eco-random-monitor` binds the white-box monitor to the same draws, and fails (a listed miss). |
| `make eco-mutant-equiv` | Synthesizes the patched copy with a planted change (`ECO_MUTANT_PATCH`) and holds it to the patched RTL from both resets; only a proof passes. |
| `make PART-picture`, `make check-tag-paths` | Draw a part's layout picture from its hand-off layout; time both handshake tags into their synchronizers on a part's views against their bounds (`make check-tag-paths-bad` must fail on the written constraints without them). |
| `make hold-buffers`, `make hold-gap`, `make sram-timing` | Reports on the routed block: hold buffers by the end they serve, the gap between the flow's hold estimates and sign-off's, and the SRAM paths with each macro clock's lead. |

The hand-off views of the 1.067 GHz part land in `build/g1067/views`,
those of the 1.2 GHz grade in `build/g1200/views`, those of the compact part
in `build/compact/views` and those of the low-power part in
`build/low_power/views`: GDS, LEF, Liberty at SS and FF
with each corner's clock arrival at the reference register, netlist, SPEF at
SS and FF, the constraints of each mode as sign-off reads them, and the scan
chain order. `build/views` holds release 1.1's, whose outline and pins are
the slot's. `doc/integration.rst` describes them. Release 1.2's spare-cell ECO
(`eco/eco.mk`, `make spare-eco`, `make eco-picture`, `make eco-equiv`) runs at
commit 50f1fda.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking
  and the derived sizes.
- `doc/interface.rst`: ports, protocols, instruction format and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `doc/release_notes.rst`: the narratives of releases 1.1 to 1.6, and the targets of releases 1.0 to 1.6.
- `runs/runs.rst`: the table of runs, with a record of each.
- `tools/README.rst`: the team tools, their versions and the step each runs.
