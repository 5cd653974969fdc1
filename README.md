# Tekoa-LB

Tekoa-LB is the loop-stream buffer of one core's front end. It sits between
predecode and the decode queue and passes every predecode bundle through,
until it sees a short loop whose trip count the loop predictor knows. It then
captures one iteration of the body into 32 SRAM macros, stalls predecode, and
replays the remaining iterations, 16 instructions per bundle and one bundle
per cycle, so that a four-instruction loop delivers four iterations a cycle.
On the last counted iteration the back branch is sent as not taken and fetch
is redirected to the exit. The block is one flat level, `tekoa_lb`, in ASAP7
at 1.1 GHz, with 36 kit SRAM macros.

![Routed layout](doc/layout_routed.png)

Release 1.1 gates each SRAM's clock when the macro is idle, at the same targets
and on the same die as release 1.0. Its figures come from the whole sign-off
run signoff-12 (commit 56b95c5, **SIGNOFF PASS**, `runs/signoff_run12.rst`),
and release 1.1 is commit f1e8d81 (tag `v1.1`), whose release run from a
clean checkout, `make signoff SIGNOFF_ARGS=--release`, rebuilt the same layout
and ended **SIGNOFF PASS** with every project check passing
(`runs/release_1_1.rst`). Release 1.0 is commit ffd0b86 (tag `v1.0`), which
rebuilds it. Its release run ended **SIGNOFF PASS** (`runs/release_1_0.rst`).

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | ffd0b86 (tag `v1.0`) | release-1.0 | SIGNOFF PASS, 29 passed, five not applicable |
| 1.1 | f1e8d81 (tag `v1.1`) | release-1.1 | SIGNOFF PASS, 29 passed, five not applicable |

## Targets and results

The 1.1 column is signoff-12 (commit 56b95c5), in the sign-off command, its
replay-window run (`make signoff-replay`) or the project's checks of the same
run. The 1.0 column is release-1.0 (commit ffd0b86), with the replay window of
signoff-11, a whole run of ffd0b86 rebuilt on this machine with the same
figures.

| Target | Limit | 1.1 (signoff-12) | 1.0 (release-1.0) |
|---|---|---|---|
| Setup at SS, 909 ps | WNS >= 0 | +35.1 ps (flop to flop) | +72.7 ps (flop to port) |
| Hold at FF | WNS >= 0, +10 ps kept for the top | +10.2 ps (flop to SRAM) | +10.1 ps (flop to SRAM) |
| Clock insertion delay | <= 380 ps at SS | 353 ps at SS, 225 ps at FF | 354 ps at SS, 226 ps at FF |
| Clock spread, flops and SRAMs | <= 60 ps at SS | 44.6 ps at SS, 39.5 ps at FF | 51.2 ps at SS, 37.7 ps at FF |
| SRAM clock against its flops' mean | within 20 ps at SS (block plan) | -9.3 to -0.4 ps at SS, -6.6 to +5.0 ps at FF | -25.5 to +17.0 ps at SS (three missed) |
| Clock gate reach | <= 70 um (block plan) | 62.3 um | 59.2 um |
| Clock port skew, clk | <= 45.5 ps | 13.8 ps at SS | 20.9 ps at SS |
| Clock slew at TT | <= 60 ps | 42.9 ps flops, 42.4 ps SRAMs | 30.1 ps flops, SRAMs not measured |
| Data slew, capacitance | Liberty, 320 ps | 0 pins over, worst 278 ps at SS | 0 pins over, worst 281 ps at SS |
| Hold buffers | < 7% of cell area | 4.36% (6,463 cells) | 4.77% (7,351 cells) |
| SLVT cells | <= 32% | 6.46% | 6.43% |
| Starting utilization | 62% | 61.95% (68.45% final) | 62.08% (68.81% final) |
| Die, 1.6:1 at 62% of the frozen netlist | 20,500 to 20,720 um2, 1.592 to 1.608 | 181.44 x 113.40 um, 20,575 um2, 1.600 | the same |
| Router and DRC | 0 | 0 router violations, DRC pass | 0, DRC pass |
| Static IR drop, workload | <= 3% per rail | 1.35% (VDD), 1.25% (VSS) | 2.43% (VDD), 2.53% (VSS) |
| Static IR drop, replay window | <= 3% per rail | 2.12% (VDD), 1.95% (VSS) | 2.45% (VDD), 2.56% (VSS) |
| Library power, workload at TT | <= 60 mW (project goal) | 52.5 mW | 131.7 mW |
| Power with the specification's macro estimates (`power_mw`) | reported | 112.5 mW (145.6 mW over the replay window) | 191.7 mW (193.0 mW) |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 instructions per cycle) | 1.0 |
| Squash to corrected bundle | <= 7 cycles | squash_replay and squash_pass runs pass | the same |
| Coverage | 90% lines and branches | 99.6% lines, 98.0% branches | 99.6%, 98.3% |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Cells | about 46,000 planned, 92,000 in the sign-off limits | 46,477 synthesized, 60,493 placed | 46,131, 60,686 |

The library power is what the cell and SRAM libraries charge. `power_mw` adds
the specification's 60 mW of macro estimates (1.5 mW for each body macro and
3 mW for each predictor macro), which sign-off adds for the static drop.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Plan (`plan.rst`), interface specification (`interface.rst`), design review table, layout picture |
| `rtl/` | SystemVerilog, one module per file, top `tekoa_lb` |
| `model/` | Reference model of the block at its ports |
| `tb/` | Self-checking testbench, written from the interface specification |
| `tests/` | Model unit tests, the LANES = 8 test, and bad inputs for the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS stages, and the frozen outline |
| `scripts/` | The project's own checks for targets that the sign-off command does not measure |
| `signoff/` | Sign-off configuration, the specification's locked limits, and the pending list |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | Table of flow runs, a record of each run that decided something, and `signoff.csv` |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage
and mutants), the bench at LANES = 8, the proof behind the one surviving
mutant and its bad-input counterpart, synthesis, the flow at full size
through the final stage, a check of the routed design's timing and router
results with its bad-input counterpart, the hand-off views and their
read-back with its bad-input counterpart, the early sign-off on the placed
design, the floorplan check and its bad-input counterpart, and the
equivalence of the routed netlist with the RTL with its bad-input
counterpart.

    make signoff

rebuilds every result from the sources to GDS, the layout picture and the
hand-off views, then runs the whole sign-off command (`signoff run
signoff/tekoa_lb.toml`) and the project's own checks (`make checks`):
insertion delay, spread and gate reach of the clock tree with the clock
report, hold-cell area, SLVT share, starting and final utilization, pin sides
and layers, the scan chains traced and shifted on the routed netlist, and a
four-state simulation in which no control output is unknown after reset. Each
own check is seen to fail on a bad input by `make checks-fail`.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`make signoff SIGNOFF_ARGS=--release`, the release run, compares its figures
with that file (the sign-off command refuses to record in a release). After
the whole run, `make signoff` also runs `make signoff-replay`, the sign-off
power and drop checks over the workload's replay window
(`signoff/tekoa_lb_replay.toml`), the sustained load for the grid. Reports that
judge nothing: `make report-clock-slew` (clock pin slew at TT of the SRAMs,
flops and gates) and `make report-hold-classes` (hold cells by path class);
`python3 scripts/power_report.py build/signoff` gives the power by part and
unit, each SRAM's enabled share of cycles and the idle registers. Other
targets: `make synth`, `make place`, `make route`, `make gds`, `make views`,
`make equiv`, `make -C tests lanes8-all`, `make -C tests formal`,
`python3 -m unittest tests.test_model`.

Only SIGNOFF PASS from the sign-off command counts as signed off; the
project's own checks cover what it does not measure. The block is one flat
level, so there is no hierarchy to time flat inside it. How the top places,
connects, clocks and times the block is in `doc/integration.rst`, and the
clock report handed to integration is `doc/clock_report.txt`.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts'
ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, SymbiYosys with
Yices, Python 3, GNU make, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool
runs each step.

## RTL freeze

The RTL was frozen at commit 21894e9. Two changes came after it, each with
its reason in its commit: the predictor's eight lookup blocks (commits
122b987, ac16458 and 464b456), for a failing bench run, and the clock gate
wrapper's cell, ICGx2 LVT in place of ICGx1 RVT (a57d441), from the clock
report of signoff-6, whose latest branch was 376 ps against 380. Release 1.1
added clock gates, each change with its reason from the power record of 1.0
(`runs/power_1_0.rst`): a gate on each SRAM's clock in its wrapper (8afa3b6),
and gates on five idle register groups of the loop tracker and the issue
stage (e30d7b7). The outline
was derived from the netlist of 464b456 at 62% starting utilization with a
1.6:1 die (`flow/outline_frozen.json`, from `flow/outline.py`): die 181.44 x
113.40 um, core 179.28 x 111.24 um. Any later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Status

Release 1.1: signoff-12 ended SIGNOFF PASS (28 passed, six not applicable,
nothing open) with the project's goal of 60 mW by the libraries met
(52.5 mW), every SRAM clock within 20 ps of its flops, and every project check
passing. Release 1.1 is commit f1e8d81: its release run ended SIGNOFF PASS
(29 passed, five not applicable, nothing open) and the project's own checks
passed (`runs/release_1_1.rst`). Release 1.0,
commit ffd0b86: the release run ended SIGNOFF PASS (29 passed, five not
applicable, nothing open) and the project's own checks passed.

Closed: specification, review table, reference model, RTL of all six units at
full size, testbench, constraints for both modes, synthesis, the flow through
floorplan, power grid, placement, scan, clock gate clones, clock tree with
gated SRAM clocks, routing, ECO and GDS, the hand-off views and integration
notes, the project's own checks and `make signoff`.

Open, or known weak:

- The mutation check passes (signoff-12: 29 of 30, 19 of 20 in control). A
  new survivor, mutant 20, holds the clock gate of bank 15's copy b shut. Copy
  b of bank 15 is never read (a lane reads copy b at body index offset + j -
  L, at most 14), so the mutant changes no output. The testbench is locked for
  release 1.1 and no proof of it was written, so it stays a survivor. That
  macro is still written and clocked on reads across a body end, about 0.6 mW
  for data that no output uses; the design was left as it is.
- The other survivor, the issue stage's head pop with its mode term stuck at 1, is
  shown to change no output by the k-induction proof of `make -C tests
  formal` (no head bundle is ever held outside pass-through mode). The
  sign-off command does not read that proof, so it still lists the mutant.
- Setup at SS fell from +72.7 ps in 1.0 to +35.1 ps. The worst path is the
  predictor's compare of the refetched PC against its lookup blocks
  (``u_issue.block_start`` to ``u_predictor.read_allowed``), into a register
  whose clock arrives early; it passes through no new gate. No repair beyond
  the flow's own was tried.
- The power and drop are for one workload at TT. The replay window gives the
  sustained drop (2.12%); a workload that reads across body ends more often
  than this one is not covered.
- `apb_penable` is not read: the register file takes the cycle after the
  setup phase as the access phase, as APB fixes it (interface specification,
  Registers).
- Global route is allowed to start detailed routing within 60 ps of setup:
  on this design it reads pessimistic on the long lane-select wires (one end
  read -35.3 ps there and +18.7 ps in sign-off).
- The equivalence checker finds no register relation across a clock gate
  split into clones, so the check folds each clone back into its original
  after showing that its inputs reach the same nets (`tools/`). The
  sign-off command's own equivalence check reads the netlist with the clones.
- The reference model keeps blocked loops in an unbounded set, not in the
  predictor's eight places replaced in turn, so it does not model the ninth
  block; the bench checks that case against the specification itself.
- The SRAM views are typical only, so SRAM timing and power are estimates at
  every corner, in the block and in its timing model.
- The planned size is about 46,000 cells at LANES = 16, the top of the
  allowed range, as the first synthesis measured (synth-1: 45,780 cells), in
  place of the 80,000 first estimated. The sign-off limits carry twice the
  planned size, 92,000.
