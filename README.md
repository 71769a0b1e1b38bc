# Lufira-SME

The SME is the INT8 systolic matrix engine of one GPU execution unit. It takes
decoded multiply-add instructions from the dispatcher, gathers strided INT8 rows
out of the general register file, stages them in two SRAMs, runs them down a
weight-stationary array of 8 stages by 4 channels and adds the products into a
256-row INT32 accumulator held in four register-file macros. Finished rows go
back to the register file. Configuration, status and stall counters sit behind
an AHB-Lite slave on a 400 MHz fabric clock. The block is built flat in ASAP7 at
1.067 GHz (937.5 ps), with full scan and clock gating.

![Routed SME](doc/sme_layout.png)

## Targets and results

Release 1.0 is signed off. It is commit c7c458e, tagged `v1.0`. The release
run (run 15, `runs/15_release_1_0.rst`) rebuilt it from a fresh clone with
`make signoff`, which gave SIGNOFF PASS and passed every own check, and then
`signoff run signoff/sme.toml --release` gave SIGNOFF PASS with nothing
open. Its figures equal those of run 13, the whole sign-off with `--record`
on commit 7d05ef3 (`runs/13_spares_and_views.rst`), from which the table
below is taken. Figures that rest on the SRAM macros are estimates: the
kit's macros have one typical Liberty view, taken at every corner with a
10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS (func) | 937.5 ps, slack >= 0 | +28.9 ps | sign-off `slack` |
| Core clock, setup at TT and FF (func) | slack >= 0 | +187.3 ps, +248.4 ps | sign-off `slack` |
| Hold at FF (func and shift) | slack >= 0 | +12.4 ps (SS +36.2 ps) | sign-off `slack` |
| Shift mode, setup at SS and FF | 10 ns, slack >= 0 | +1.82 ns, +2.16 ns | sign-off `slack` |
| Fabric clock, setup and hold | 2.5 ns | met | sign-off `slack` |
| Clock insertion delay, SS | <= 350 ps | 201.1 ps mean (sign-off); 225.9 ps latest (own script) | `make clock-tree` |
| Clock skew, SS | <= 80 ps | 37.0 ps (sign-off); 40.5 ps spread of late arrivals (own script) | `make clock-tree` |
| Vt mix at sign-off | SLVT <= 28%, RVT >= 35% of cells | SLVT 0.69%, LVT 4.92%, RVT 94.39% | `make vt-mix` |
| Vt mix at first closure (run 07) | as above | SLVT 1.29%, RVT 93.19% | `make vt-mix` |
| TT leakage at sign-off | report | 12.38 uW cells, 773.4 uW SRAMs (estimate) | `make leakage-tt` |
| TT leakage at first closure (run 07) | report | 15.15 uW cells, 773.4 uW SRAMs (estimate) | `make leakage-tt` |
| Static IR drop per rail | <= 3% | 1.41% VDD, 1.27% VSS | sign-off `ir` |
| Issue interval, independent R = 8 | <= 8.0 cycles | 8.0 | bench `test=workload` |
| MACs per cycle | 32 at 4 channels | 32.0 | bench `test=workload` |
| Dependent chains, R = 4 and R = 5 | one every R cycles | 4.0 and 5.0 | bench `test=chains` |
| DRC, LVS | no error beyond a stock block's | 0, pass | sign-off `drc`, `lvs` |
| Coverage | 90% of lines and branches | 100%, 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Placed cells | about 48,000 planned | 38,630 without spares, 39,098 with 468 spares; 7,634 hold buffers | sign-off `placement` |
| Utilization | 54% at the start | 53.7% at floorplan, 55.5% placed, 59.3% routed | `make check-floorplan`, sign-off `placement` |
| Die | at most 19,110 um2, 1.5 : 1 | 112.86 x 169.29 um, 19,106 um2 | sign-off `goals` |
| Power at TT, workload | report | 63.8 mW, of which 47.6 mW SRAMs (estimate) | sign-off `power` |
| Global routing | no overflow short of tracks | 10 tracks, then 1 after repair, all on free tracks; 0 router violations | flow logs, sign-off `routing` |

## State

Release 1.0 is commit c7c458e, tagged `v1.0`, and its figures come from runs
13 and 15, which agree in every figure. On a fresh clone of the tag,
`make signoff` passed (SIGNOFF PASS, 30 passed; own checks, written
constraints and hold-buffer report all passed) in 37 minutes,
`signoff run signoff/sme.toml --release` passed in 20 minutes, and `make ci`
passed 5 of 5 steps. The commits after the tag add only the release run's record.
`signoff/pending` is empty.

Release 1.0 contains the block as signed off in run 10, with these changes
since run 10:

- 468 spare cells in 36 clusters on a 20 um grid, for metal-only fixes
  (specification, Spare cells). They are not counted in the planned size.
- The hand-off views now hold each mode's constraints as the timer wrote
  them on the final database, with no `source` or branch, and two own checks
  hold the views to each other, to the port budgets and to sign-off's slack
  (`make check-views`, `make check-views-sdc`).
- Every hold buffer is classed by the end it serves, with the figures that a
  recovery needs (`make hold-buffers`, `runs/14_hold_buffers.rst`).
- Every mutant survivor of the default draw and of seeds 2 and 3 now fails a
  test: the handshake run covers the slowest allowed core clock, and a
  white-box check (`make whitebox`) holds the clock gates and the macros'
  memory map to the specification. Sign-off's `faults` check plants each.
- The integration notes state the clock ratio as a requirement on the chip's
  clock control.

The RTL did not change. The setup slack at SS fell from +48.8 ps to
+28.9 ps with the spares, because the repair put two hold buffers on the
output of the worst path's start flop. Review findings R16 to R21 in
`doc/design_review.rst` give the test or run of each change.

Open, and known:

- The planned size of 48,000 placed cells was not reached. With `CHANNELS`
  at its largest value of 4 the block places 38,630 cells without spares, so
  the planned size is corrected to about 39,000 rather than padded.
- 7,634 of the placed cells are hold buffers, 5,318 of them on scan links.
  They take 3.2% of the core, which is most of the rise from 55.5% placed
  to 59.3% routed, and draw 1.08 mW of each instance's power in the
  workload. The design stays as it is for 1.0, and the recovery is planned
  for the next release from `runs/14_hold_buffers.rst`.
- Sign-off's `mutants` check still counts six survivors, because it runs only
  the main testbench, which cannot see inside the block. Each of them fails
  `make whitebox`, and sign-off's `faults` check shows that.
- The register handshake needs the core clock at no less than a third of the
  fabric clock's rate; below it, a one-cycle fabric reset can hang the slave.
  The integration notes make this a requirement on the chip's clock control.
- The SRAM macros are clocked at about the registers' mean, not early, and
  896 hold buffers sit on their inputs against the 50 ps hold of their only,
  typical view.

The RTL was frozen at commit 442a787. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. One has been made since: commit f7f9e7a asserts the core reset on
the clock (review finding R14).

## Building

The tools the project needs are on the `chip` machine: the `signoff` command
(the project's sign-off), the team's synthesis, place-and-route, simulation and
equivalence tools (named in `tools/README.rst`), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenSTA, Verilator, Yosys and KLayout.

| Command | What it does |
|---|---|
| `make ci` | The test command, run by CI: sign-off's lock, design, bench, coverage and mutant checks; the flow through global placement with its placed-design check; equivalence of the placed netlist with the RTL; sign-off's early run on the placed DEF; the floorplan and scan check. Its last line counts the steps passed and failed. |
| `make` | Every stage from synthesis to the hand-off views (`synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `views`) under `build/`, ending with `make check-views`. A stage is redone when its inputs' content changes. |
| `make signoff` | The views, then the whole sign-off run, the project's own checks (`make checks`, the white-box check among them), `make check-views-sdc` and `make hold-buffers`. |
| `make picture` | Draws `doc/sme_layout.png` from the signed-off layout. |

The hand-off views land in `build/views`: GDS, LEF, Liberty at SS and FF
with each corner's clock arrival at the reference register, netlist, SPEF at
SS and FF, and the constraints of each mode as sign-off reads them.
`doc/integration.rst` describes them.

## Documents

- `doc/plan.rst`: the specification, with the pipeline, floorplan, clocking
  and the derived sizes.
- `doc/interface.rst`: ports, protocols, instruction format and registers.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run of each.
- `runs/runs.rst`: the table of runs, with a record of each.
- `tools/README.rst`: the team tools, their versions and the step each runs.
