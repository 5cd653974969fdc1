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

Release 1.0 is commit ffd0b86 (tag `v1.0`). Its release run, `make signoff
SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder,
rebuilt everything to GDS and the hand-off views and ended **SIGNOFF PASS**
with 29 checks passed, five not applicable and nothing open, and every one of
the project's own checks passed in the same run (`runs/release_1_0.rst`).

## Targets and results

Figures come from the release run of commit ffd0b86 (release-1.0, record in
`runs/release_1_0.rst`), in the sign-off command or in the project's checks
of the same run. The whole runs signoff-8 (commit 77f0b80) and signoff-9
(commit 7aeddd2) built the same layout and gave the same figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 909 ps | WNS >= 0 | +72.7 ps (flop to port; +74.4 ps flop to flop) | release-1.0 |
| Hold at FF | WNS >= 0 | +10.1 ps (flop to SRAM) | release-1.0 |
| Clock insertion delay | <= 380 ps at SS | 354 ps at SS, 226 ps at FF | checks, release-1.0 |
| Clock spread, flops and SRAMs | <= 60 ps at SS | 51.2 ps at SS, 37.7 ps at FF | checks, release-1.0 |
| Clock gate reach | <= 70 um (block plan) | 59.2 um | checks, release-1.0 |
| Clock port skew, clk | <= 45.5 ps | 20.9 ps at SS | release-1.0 |
| Clock slew | <= 60 ps at TT | 30.1 ps | release-1.0 |
| Data slew, capacitance | Liberty, 320 ps | 0 pins over, worst 281 ps at SS | release-1.0 |
| Hold buffers | < 7% of cell area | 4.77% | checks, release-1.0 |
| SLVT cells | <= 32% | 6.43% | checks, release-1.0 |
| Starting utilization | 62% | 62.08% (68.81% final) | checks, release-1.0 |
| Die, 1.6:1 at 62% of the frozen netlist | 20,500 to 20,720 um2, 1.592 to 1.608 | 181.44 x 113.40 um, 20,575 um2, 1.600 | release-1.0 |
| Router and DRC | 0 | 0 router violations, DRC pass | release-1.0 |
| Static IR drop | <= 3% per rail | 2.53% (VSS), 2.43% (VDD) | release-1.0 |
| Power, workload at TT | reported | 191.7 mW | release-1.0 |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 instructions per cycle) | release-1.0 |
| Squash to corrected bundle | <= 7 cycles | squash_replay and squash_pass runs pass | release-1.0 |
| Coverage | 90% lines and branches | 99.6% lines, 98.3% branches | release-1.0 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (the one left proved equivalent) | release-1.0 |
| Cells | about 46,000 planned at LANES = 16, 92,000 in the sign-off limits | 46,131 synthesized, 60,686 placed | release-1.0 |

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
with that file (the sign-off command refuses to record in a release). Other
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
report of signoff-6, whose latest branch was 376 ps against 380. The outline
was derived from the netlist of 464b456 at 62% starting utilization with a
1.6:1 die (`flow/outline_frozen.json`, from `flow/outline.py`): die 181.44 x
113.40 um, core 179.28 x 111.24 um. Any later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Status

Release 1.0, commit ffd0b86: the release run ended SIGNOFF PASS (29 passed,
five not applicable, nothing open) and the project's own checks passed.

Closed: specification, review table, reference model, RTL of all six units at
full size, testbench, constraints for both modes, synthesis, the flow through
floorplan, power grid, placement, scan, clock gate clones, clock tree,
routing, ECO and GDS, the hand-off views and integration notes, the
project's own checks and `make signoff`.

Open, or known weak:

- The mutation check passes (release-1.0: 30 of 30, 19 of 20 in control). The
  one survivor, the issue stage's head pop with its mode term stuck at 1, is
  shown to change no output by the k-induction proof of `make -C tests
  formal` (no head bundle is ever held outside pass-through mode). The
  sign-off command does not read that proof, so it still lists the mutant.
- Three SRAMs' clocks sit more than 20 ps from the mean of the flops they
  exchange data with at SS (25.5 ps early at most), beyond the 20 ps the plan
  allows for an early macro clock. Spread, setup and hold all pass with it.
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
