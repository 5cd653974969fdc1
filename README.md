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

![Routed layout](doc/layout_min_trip.png)

Release 1.2 adds `MIN_TRIP` (0x030), a floor on the predicted trip count below
which a loop is neither captured nor replayed. It came late, so it is made as a
functional ECO on release 1.1's routed database: release 1.1's RTL, testbench
and flow stay as they are and rebuild that database, and the change is a set of
patches in `eco/` and an ECO flow (`eco.mk`, `flow/eco_*`) with a sign-off
configuration of its own, `signoff/tekoa_lb_min_trip.toml`, which holds the same
limits and goals and a `[frozen]` table against release 1.1's layout. Its figures
come from the whole sign-off run signoff-15 (commit 9d7bfdc, **SIGNOFF PASS**,
`runs/signoff_run15.rst`), and release 1.2 is commit 548aba8 (tag `v1.2`), whose release run from a clean
checkout, `make signoff SIGNOFF_ARGS=--release`, rebuilt the same layouts and
ended **SIGNOFF PASS** with every project check passing (`runs/release_1_2.rst`). The
picture is the ECO's routed layout.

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
| 1.2 | 548aba8 (tag `v1.2`) | release-1.2 | SIGNOFF PASS, 30 passed, four not applicable |

Release 1.1's database is still rebuilt by its own stages, and its own sign-off
runs with `make signoff-1.1`. Release 1.0 is rebuilt from its own commit.

## Targets and results

The 1.2 column is signoff-15 (commit 9d7bfdc), in the sign-off command with the ECO's
configuration, its replay-window run (`make signoff-replay`) or the project's checks of the
same run, on the ECO's layout. The 1.1 column is signoff-12 (commit 56b95c5), and the 1.0
column release-1.0 (commit ffd0b86), with the replay window of signoff-11, a whole run of
ffd0b86 rebuilt on this machine with the same figures.

| Target | Limit | 1.2 (signoff-15) | 1.1 (signoff-12) | 1.0 (release-1.0) |
|---|---|---|---|---|
| Setup at SS, 909 ps | WNS >= 0 | +26.3 ps (SRAM read to the new compare) | +35.1 ps (flop to flop) | +72.7 ps (flop to port) |
| Hold at FF | WNS >= 0, +10 ps kept for the top | +10.3 ps (flop to SRAM) | +10.2 ps (flop to SRAM) | +10.1 ps (flop to SRAM) |
| Clock insertion delay | <= 380 ps at SS | 353 ps at SS, 225 ps at FF (`apb_pclk` 197 and 113 ps) | 353 ps at SS, 225 ps at FF | 354 ps at SS, 226 ps at FF |
| Clock spread, flops and SRAMs | <= 60 ps at SS | 44.5 ps at SS, 39.7 ps at FF (`apb_pclk` 23.6 and 12.7 ps) | 44.6 ps at SS, 39.5 ps at FF | 51.2 ps at SS, 37.7 ps at FF |
| SRAM clock against its flops' mean | within 20 ps at SS (block plan) | -9.2 to -0.4 ps at SS, -6.6 to +5.1 ps at FF | -9.3 to -0.4 ps at SS, -6.6 to +5.0 ps at FF | -25.5 to +17.0 ps at SS (three missed) |
| Clock gate reach | <= 70 um (block plan) | 62.3 um | 62.3 um | 59.2 um |
| Clock port skew, clk | <= 45.5 ps | 14.1 ps at SS | 13.8 ps at SS | 20.9 ps at SS |
| Clock slew at TT | <= 60 ps | 42.8 ps flops, 42.4 ps SRAMs | 42.9 ps flops, 42.4 ps SRAMs | 30.1 ps flops, SRAMs not measured |
| Data slew, capacitance | Liberty, 320 ps | 0 pins over, worst 302 ps at SS (an ECO cell's input) | 0 pins over, worst 278 ps at SS | 0 pins over, worst 281 ps at SS |
| Hold buffers | < 7% of cell area | 4.43% (6,632 cells) | 4.36% (6,463 cells) | 4.77% (7,351 cells) |
| SLVT cells | <= 32% | 6.41% | 6.46% | 6.43% |
| Starting utilization | 62% | 61.95% (68.72% final) | 61.95% (68.45% final) | 62.08% (68.81% final) |
| Die, 1.6:1 at 62% of the frozen netlist | 20,500 to 20,720 um2, 1.592 to 1.608 | 181.44 x 113.40 um, 20,575 um2, 1.600 (release 1.1's) | 181.44 x 113.40 um, 20,575 um2, 1.600 | the same |
| Router and DRC | 0 | 0 router violations, DRC pass | 0 router violations, DRC pass | 0, DRC pass |
| Static IR drop, workload | <= 3% per rail | 1.35% (VDD), 1.25% (VSS) | 1.35% (VDD), 1.25% (VSS) | 2.43% (VDD), 2.53% (VSS) |
| Static IR drop, replay window | <= 3% per rail | 2.12% (VDD), 1.95% (VSS) | 2.12% (VDD), 1.95% (VSS) | 2.45% (VDD), 2.56% (VSS) |
| Library power, workload at TT | <= 60 mW (project goal) | 52.5 mW | 52.5 mW | 131.7 mW |
| Power with the specification's macro estimates (`power_mw`) | reported | 112.5 mW (145.7 mW over the replay window) | 112.5 mW (145.6 mW over the replay window) | 191.7 mW (193.0 mW) |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 instructions per cycle, release 1.1's workload) | 1.0 (15.97 instructions per cycle) | 1.0 |
| Squash to corrected bundle | <= 7 cycles | squash_replay and squash_pass runs pass | squash_replay and squash_pass runs pass | the same |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches (99.5% and 97.5% by the twelve runs alone, which bind at a release) | 99.6% lines, 98.0% branches | 99.6%, 98.3% |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Cells | about 46,000 planned, 92,000 in the sign-off limits | 46,353 synthesized, 60,957 placed | 46,477 synthesized, 60,493 placed | 46,131, 60,686 |
| ECO: start cells moved | 0 (plan) | 0 | -- | -- |
| ECO: cells added, removed | at most 980 and 172 (twice the trial) | 586 added, 86 removed | -- | -- |
| ECO: cells resized, nets rerouted | recorded | 2 resized, 2,973 nets rerouted | -- | -- |
| ECO: frozen pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass (86 removed cells and 47 clock-tree changes listed) | -- | -- |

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

It copies the sources and applies the patches of `eco/` (`make eco-src`), runs
the sign-off command's function checks (lock, design, bench, coverage and
mutants) with the ECO's configuration, the bench at LANES = 8, the proofs
behind the two surviving mutants on the patched RTL with their bad-input
counterparts, synthesis, release 1.1's flow at full size through its final
stage, the early sign-off on the placed design, the floorplan check and its
bad-input counterpart, then the ECO through its final netlist, and on the
ECO's layout a check of the routed design's timing and router results with its
bad-input counterpart, the equivalence of the ECO's netlist with the patched
RTL with its bad-input counterpart, and the hand-off views and their read-back
with its bad-input counterpart. A run of it in a clean checkout of the release
commit took 1,217 s up to the equivalence, which failed there: the clone fold
in `tools/` refused the ECO's x4 gate clones beside their x2 originals. Commit
47b7c59 fixed the fold, and the remaining steps then took 106 s (equivalence
proved in 18 s), about 22 min in all against the aim of 30. The sign-off
command's own equivalence, which reads the clones as they are, passed in the
release run.

    make signoff

rebuilds release 1.1's database from its own stages, applies the ECO (synthesis
of the patched copy, the comparison of the two netlists, the cones, the edit,
release 1.1's ECO rounds and final stage, GDS), draws the layout picture, builds
the hand-off views of the ECO's layout, then runs the whole sign-off command
with the ECO's configuration (`signoff run signoff/tekoa_lb_min_trip.toml`) and
the project's own checks on the ECO's layout: insertion delay, spread and gate
reach of the clock tree with the clock report, hold-cell area, SLVT share,
starting and final utilization, pin sides and layers, the scan chains traced
and shifted on the routed netlist, a four-state simulation in which no control
output is unknown after reset, the floorplan check on the routed layout, the
two proofs on the patched RTL, and the testbench's `min_trip` run
(`make -C tests min-trip`), which the sign-off command takes as an extra bench
for coverage and mutants but does not run at a release. Each own check is seen
to fail on a bad input (`make checks-fail`, `make -C tests formal-fails`,
`make -C tests min-trip-fails`). `make signoff SIGNOFF_ARGS=--record` renews
`runs/signoff.csv`, and `make signoff SIGNOFF_ARGS=--release`, the release run,
compares its figures with that file. After the whole run, `make signoff` also
runs `make signoff-replay`, the power and drop checks over the workload's
replay window (`signoff/tekoa_lb_min_trip_replay.toml`). Release 1.1's own
sign-off is `make signoff-1.1` (with `make signoff-replay-1.1`).

The ECO's steps are `make eco-src`, `eco-synth`, `eco-compare`, `eco-cones`,
`eco-route` (through release 1.1's ECO rounds), `eco-final` and `eco`; the ECO's
layout is in `build/eco/flow` under the flow's own stage names, so `make views
FLOW=build/eco/flow` and `make eco-checks` judge it as any layout. Reports that
judge nothing: `make report-clock-slew` and `make report-hold-classes` (with
`FLOW=build/eco/flow` for the ECO); `python3 scripts/power_report.py
build/signoff_min_trip` gives the power by part and unit. Other targets: `make
synth`, `make place`, `make route`, `make gds`, `make views`, `make equiv`,
`make eco-equiv`, `make -C tests lanes8-all`, `make -C tests formal`,
`python3 -m unittest tests.test_model`.

Only SIGNOFF PASS from the sign-off command counts as signed off; the
project's own checks cover what it does not measure. The block is one flat
level, so there is no hierarchy to time flat inside it. How the top places,
connects, clocks and times the block is in `doc/integration.rst`, and the
clock report handed to integration is `doc/clock_report.txt`.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts'
ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, SymbiYosys with
Yices, Python 3, GNU make, patch, and the synthesis, place-and-route, simulation
and equivalence tools named in `tools/README.rst`, which also says which tool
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
stage (e30d7b7). Release 1.2's RTL change is `eco/rtl.patch` (commit dd159f7),
applied to a copy; `rtl/` stays release 1.1's. The outline
was derived from the netlist of 464b456 at 62% starting utilization with a
1.6:1 die (`flow/outline_frozen.json`, from `flow/outline.py`): die 181.44 x
113.40 um, core 179.28 x 111.24 um. Any later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Status

Release 1.2: signoff-15, the recorded whole run of the ECO's layout, ended SIGNOFF PASS
(29 passed, five not applicable, nothing open), with the `[frozen]` table and the ECO's goals met, and every project check
passing. Release 1.2 is commit 548aba8 (tag `v1.2`): its release run from a clean
checkout ended SIGNOFF PASS (30 passed, four not applicable, nothing open; the
record check 24 of 24 within 2% of signoff-15), and the project's own checks,
the proofs and the `min_trip` run passed (`runs/release_1_2.rst`). signoff-16,
a recorded whole run of 548aba8 itself after the release run, passed and wrote
`runs/signoff.csv` byte for byte the same. The ECO's runs are in `runs/eco_runs.rst`.
Release 1.1 (commit f1e8d81) and release 1.0 (commit ffd0b86) each ended SIGNOFF PASS in
their release runs, with nothing open.

Closed: specification, review table, reference model, RTL of all six units at
full size, testbench, constraints for both modes, synthesis, the flow through
floorplan, power grid, placement, scan, clock gate clones, clock tree with
gated SRAM clocks, routing, ECO and GDS, the hand-off views and integration
notes, the project's own checks and `make signoff`; in release 1.2 the
`MIN_TRIP` register as a functional ECO with its own configuration, and a proof
behind mutant 20.

Open, or known weak:

- Mutant 20 holds the clock gate of bank 15's copy b shut. Copy b of bank 15 is
  never read at 16 lanes, which `make -C tests formal` now proves by
  k-induction from reset (no lane selects it in a cycle that loads its e3
  register; scan held at 0, and a squash names a bundle whose checkpoint was
  written, as the specification allows). The sign-off command does not read
  that proof, so it still lists the mutant as a survivor. That macro is still
  written and clocked on reads across a body end, about 0.6 mW for data that no
  output uses; it stays, as the specification's structure.
- The other survivor, the issue stage's head pop with its mode term stuck at 1
  (mutant 100 of release 1.1's draw, 99 in the ECO's), is shown to change no
  output by the other proof of `make -C tests formal`. Both proofs also pass
  on the patched RTL.
- The sign-off bench holds twelve runs at most and release 1.1's testbench
  uses all twelve, so release 1.2's `min_trip` run is an extra bench: it counts
  for coverage and mutants in a recorded run, but a release run leaves it out
  and the bench and gate-level checks run only the twelve. `make signoff` runs
  it on the patched RTL on its own (`make -C tests min-trip`); it is not run on
  the ECO's netlist, which sign-off's equivalence proves equal to that RTL. No
  drawn mutant falls in the new logic; the run was seen to fail on seven faulty
  copies of it.
- Not covered by the `min_trip` run: a floor change in the middle of a
  pass-through execution, a `CONF_THRESHOLD` write during a replay, and the
  window after a core reset in which the core runs with `MIN_TRIP` = 0 before
  the configuration is sent again (the predictor's reset sweep outlasts it, so
  no port shows it). The bench at LANES = 8 does not run `min_trip`.
- Setup at SS is +26.3 ps, against +35.1 ps in release 1.1: the worst path is
  now the new compare of the predictor's read trip count with `MIN_TRIP`, which
  synthesis built as a chain nine cells deep into `u_predictor.lookup_usable`.
- The `apb_pclk` spread at SS grew from 11.4 to 23.6 ps: the new registers
  on the APB side hang on two new clones of their gates, beside the west edge,
  and arrive later than the rest. It stays under the 60 ps limit.
- In release 1.1, setup at SS fell from +72.7 ps in 1.0 to +35.1 ps on the
  predictor's compare of the refetched PC against its lookup blocks
  (``u_issue.block_start`` to ``u_predictor.read_allowed``).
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
- CI fails its equivalence step at the release commit 548aba8, whose clone
  fold refused a clock gate clone of another drive; the release's sign-off is
  not affected, and commit 47b7c59 fixes the fold.
- The SRAM views are typical only, so SRAM timing and power are estimates at
  every corner, in the block and in its timing model.
- The planned size is about 46,000 cells at LANES = 16, the top of the
  allowed range, as the first synthesis measured (synth-1: 45,780 cells), in
  place of the 80,000 first estimated. The sign-off limits carry twice the
  planned size, 92,000.
