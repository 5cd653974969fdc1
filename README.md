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

Release 1.4 adds `CTRL` bit 3, `NO_BLOCK`, which turns the lookup block off: while it is
set, a redirecting squash of a replay bundle blocks no loop, for workloads whose trip counts
wander. It is made in metal only on release 1.3's routed database, from 34 of its spare cells:
no cell is added, removed, moved or resized, and the base layers, clock tree, pins and outline
are release 1.3's. The head's `rtl/`, `tb/` and `model/` stay release 1.3's, which rebuilds the
base, and the change is the patches in `eco/` (RTL, model, interface specification and
testbench), which the ECO stages apply to a copy, synthesize, compare with the base's netlist,
map onto the spares and route (`doc/plan.rst`, Release 1.4). The picture below frames the spares
taken into use.

![Spare groups: clk in red, apb_pclk in blue, APB register file flops in green, spares used framed in black](doc/layout_spares.png)

The 1.4 figures come from signoff-19, the whole recorded sign-off of the ECO's layout
(commit fbf0d10, **SIGNOFF PASS** with `signoff/tekoa_lb_no_block.toml`,
`runs/signoff_run19.rst`), and the ECO's record is `runs/eco_no_block.rst`. Release 1.4 is
commit 86dacbe (tag `v1.4`), whose release run from a clean checkout, `make signoff
SIGNOFF_ARGS=--release`, rebuilt the base and the ECO's layout byte for byte and ended
**SIGNOFF PASS** with every project check passing and every bad input refused
(`runs/release_1_4.rst`). signoff-20, a recorded whole run of 86dacbe itself, passed and
wrote `runs/signoff.csv` unchanged.

| Release | Commit | Release run | Verdict |
|---|---|---|---|
| 1.0 | ffd0b86 (tag `v1.0`) | release-1.0 | SIGNOFF PASS, 29 passed, five not applicable |
| 1.1 | f1e8d81 (tag `v1.1`) | release-1.1 | SIGNOFF PASS, 29 passed, five not applicable |
| 1.2 | 548aba8 (tag `v1.2`) | release-1.2 | SIGNOFF PASS, 30 passed, four not applicable |
| 1.3 | 7874b49 (tag `v1.3`) | release-1.3 | SIGNOFF PASS, 29 passed, five not applicable |
| 1.4 | 86dacbe (tag `v1.4`) | release-1.4 | SIGNOFF PASS, 30 passed, four not applicable |

Each earlier release rebuilds from its own commit: `make signoff SIGNOFF_ARGS=--release` in a
clean checkout of it. Release 1.3 is a re-spin from the RTL with release 1.2's `MIN_TRIP`
merged in and 44 spare groups in its base layout, each of two NAND2, two NOR2, two inverters,
an XOR2, an AO22, an OAI21, a x4 buffer, two scan flops and a tie-low cell, named
`spare_<column>_<row>_<kind><index>` (`runs/release_1_3.rst`). Release 1.2 was a functional
ECO on release 1.1's routed database, with its own configuration and `[frozen]` table at its
commit (`runs/release_1_2.rst`). Release 1.2's own commit stops at the ECO's netlist
comparison on some machines of the same kind: one sweep of the equivalence checker there left
30,395 points undecided, and the cone walk refused it, as it should. The ECO stages carry the
decisive comparison from commit ef3eeb3 on (`runs/eco_compare.rst`); 548aba8 itself was not
changed. Release 1.1 gates each SRAM's clock when the macro is idle (`runs/release_1_1.rst`),
and release 1.0 is the first signed-off layout (`runs/release_1_0.rst`).

## Targets and results

The 1.4 column is signoff-19 (commit fbf0d10): the sign-off command with the ECO's
configuration, its replay-window run (`make signoff-replay`) or the project's checks of the
same run on the ECO's layout. The 1.3 column is signoff-17 (commit 71c3ab1) with the block
configuration. The 1.2 column is signoff-15 (commit 9d7bfdc) on the ECO's layout, the 1.1 column
signoff-12 (commit 56b95c5), and the 1.0 column release-1.0 (commit ffd0b86).

| Target | Limit | 1.4 (signoff-19) | 1.3 (signoff-17) | 1.2 (signoff-15) | 1.1 (signoff-12) | 1.0 (release-1.0) |
|---|---|---|---|---|---|---|
| Setup at SS, 909 ps | WNS >= 0 | +32.1 ps (the same path: flop to predictor SRAM address) | +32.1 ps (flop to predictor SRAM address) | +26.3 ps (SRAM read to the new compare) | +35.1 ps (flop to flop) | +72.7 ps (flop to port) |
| Hold at FF | WNS >= 0, +10 ps kept for the top | +10.1 ps in both modes (the same end; no end pushed under 10 ps, `runs/eco_hold_ends.txt`) | +10.1 ps (flop to SRAM) | +10.3 ps (flop to SRAM) | +10.2 ps (flop to SRAM) | +10.1 ps (flop to SRAM) |
| Clock insertion delay | <= 380 ps at SS | 356 ps at SS, 221 ps at FF (`apb_pclk` 192 and 124 ps), tree unchanged | 356 ps at SS, 221 ps at FF (`apb_pclk` 192 and 124 ps) | 353 ps at SS, 225 ps at FF (`apb_pclk` 197 and 113 ps) | 353 ps at SS, 225 ps at FF | 354 ps at SS, 226 ps at FF |
| Clock spread, flops and SRAMs | <= 60 ps at SS | 39.2 ps at SS, 30.2 ps at FF (`apb_pclk` 12.4 and 11.3 ps) | 39.2 ps at SS, 30.2 ps at FF (`apb_pclk` 12.5 and 11.3 ps) | 44.5 ps at SS, 39.7 ps at FF (`apb_pclk` 23.6 and 12.7 ps) | 44.6 ps at SS, 39.5 ps at FF | 51.2 ps at SS, 37.7 ps at FF |
| SRAM clock against its flops' mean | within 20 ps at SS (block plan) | -9.0 to +6.8 ps at SS | -9.0 to +6.8 ps at SS, -9.3 to +11.2 ps at FF | -9.2 to -0.4 ps at SS, -6.6 to +5.1 ps at FF | -9.3 to -0.4 ps at SS, -6.6 to +5.0 ps at FF | -25.5 to +17.0 ps at SS (three missed) |
| Clock gate reach | <= 70 um (block plan) | 59.4 um | 59.4 um | 62.3 um | 62.3 um | 59.2 um |
| Clock port skew, clk | <= 45.5 ps | 22.5 ps at SS | 22.5 ps at SS | 14.1 ps at SS | 13.8 ps at SS | 20.9 ps at SS |
| Clock slew at TT | <= 60 ps | 33.3 ps flops (sign-off) | 33.9 ps flops, 43.6 ps SRAMs | 42.8 ps flops, 42.4 ps SRAMs | 42.9 ps flops, 42.4 ps SRAMs | 30.1 ps flops, SRAMs not measured |
| Data slew, capacitance | Liberty, 320 ps | 0 pins over, worst 288 ps at SS | 0 pins over, worst 286 ps at SS | 0 pins over, worst 302 ps at SS | 0 pins over, worst 278 ps at SS | 0 pins over, worst 281 ps at SS |
| Hold buffers | < 7% of cell area | 4.18% (6,390 cells, none added) | 4.18% (6,390 cells) | 4.43% (6,632 cells) | 4.36% (6,463 cells) | 4.77% (7,351 cells) |
| SLVT cells | <= 32% | 6.12% | 6.12% | 6.41% | 6.46% | 6.43% |
| Starting utilization | 62% | 62.06% (68.78% final) | 62.06% (68.78% final) | 61.95% (68.72% final) | 61.95% (68.45% final) | 62.08% (68.81% final) |
| Die, 1.6:1 at 62% of the frozen netlist | 20,500 to 20,720 um2, 1.592 to 1.608 | the same | 181.44 x 113.40 um, 20,575 um2, 1.600 | the same | the same | the same |
| Router and DRC | 0 | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0, DRC and LVS pass | 0, DRC and LVS pass | 0, DRC pass |
| Static IR drop, workload | <= 3% per rail | 1.35% (VDD), 1.25% (VSS) | 1.35% (VDD), 1.25% (VSS) | 1.35%, 1.25% | 1.35%, 1.25% | 2.43%, 2.53% |
| Static IR drop, replay window | <= 3% per rail | 2.11% (VDD), 1.95% (VSS) | 2.11% (VDD), 1.95% (VSS) | 2.12%, 1.95% | 2.12%, 1.95% | 2.45%, 2.56% |
| Library power, workload at TT | <= 60 mW (project goal) | 53.1 mW | 53.1 mW (spare cells 0.09 mW) | 52.5 mW | 52.5 mW | 131.7 mW |
| Power with the specification's macro estimates (`power_mw`) | reported | 113.1 mW (145.9 mW over the replay window) | 113.1 mW (145.9 mW over the replay window) | 112.5 mW (145.7 mW) | 112.5 mW (145.6 mW) | 191.7 mW (193.0 mW) |
| Replay throughput | 1.0 bundle per cycle | 1.0 (15.97 instructions per cycle) | 1.0 (15.97 instructions per cycle) | 1.0 | 1.0 | 1.0 |
| Squash to corrected bundle | <= 7 cycles | squash_replay and squash_pass runs pass | squash_replay and squash_pass runs pass | the same | the same | the same |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches (twelve runs, NO_BLOCK in four) | 99.6% lines, 98.9% branches (twelve runs, `MIN_TRIP` in `registers`) | 99.5%, 97.5% (twelve runs; 99.6% and 98.9% with the extra `min_trip` bench) | 99.6%, 98.0% | 99.6%, 98.3% |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 30 of 30, 19 of 20 |
| Cells | about 46,000 planned, 92,000 in the sign-off limits | 45,940 synthesized from the patched RTL (not placed); 60,922 placed, none added | 46,353 synthesized, 60,922 placed | 46,353, 60,957 | 46,477, 60,493 | 46,131, 60,686 |
| Scan | every chain shifts | 17 chains of 136 to 841 flops, 13,588 with 88 spares (3 now used) | 17 chains of 136 to 841 flops, 13,588 with 88 spares | 17 chains, 114 to 847, 13,500 | 17 chains, 81 to 836, 13,455 | 17 chains, 13,455 |
| Spare groups complete by kind and clock | every group (base layout only) | base layout: as 1.3; 34 spares used, 494 left | 44 groups, 572 cells, 76.3 um2; flops 66 on `clk`, 22 on `apb_pclk` | -- | -- | -- |
| Spare reach | every logic cell within 25 um of a group (base layout only) | base layout: as 1.3 | 17.3 um at worst | -- | -- | -- |

The library power is what the cell and SRAM libraries charge. `power_mw` adds
the specification's 60 mW of macro estimates (1.5 mW for each body macro and
3 mW for each predictor macro), which sign-off adds for the static drop.
Release 1.4's configuration adds a `[frozen]` table against release 1.3's
routed database (base layers, clock tree, pins, pin order, outline, and M8 and
M9 unchanged) and goals of 0 cells added, removed, moved and resized, all met
in signoff-19, with 73 nets rerouted. Release 1.2's ECO goals stay in its own
configuration at its own commit.

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Plan (`plan.rst`), interface specification (`interface.rst`; release 1.4 patches it in `eco/spec.patch`), design review table, integration notes, clock report, layout pictures |
| `rtl/` | SystemVerilog, one module per file, top `tekoa_lb` |
| `model/` | Reference model of the block at its ports |
| `tb/` | Self-checking testbench, written from the interface specification |
| `tests/` | Model unit tests, the LANES = 8 test, and bad inputs for the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, placement with spare cells, scan, clock tree, routing, ECO and GDS stages, and the frozen outline |
| `scripts/` | The project's own checks for targets that the sign-off command does not measure |
| `eco/` | Release 1.4's change as patches to the RTL, model, interface specification and testbench, which `make eco-src` applies to a copy |
| `signoff/` | Sign-off configurations of the base and of the ECO's layout, the specification's locked limits, and the pending list |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | Table of flow runs, a record of each run that decided something, and `signoff.csv` |

## Building and testing

The test command, which CI runs, is

    make ci

It judges the release: the patched copy of the sources (`make eco-src`), the
sign-off command's function checks on it with the ECO's configuration (lock,
design, bench, coverage and mutants), the 8-lane bench, the `MIN_TRIP` run on
a faulty copy that must fail, the four NO_BLOCK runs and their thirteen runs
on faulty copies, the proofs behind the two surviving mutants with their
bad-input counterparts, synthesis of both sources, the base flow through its
final stage and the ECO through its routed netlist, the early sign-off and the
`[frozen]` check on the ECO's layout, the floorplan check, the route check of
the ECO's layout, the spare check of the base and the spare report of the ECO,
the equivalence of the ECO's netlist with the patched RTL, and the hand-off
views with their read-back, each own check with its bad-input counterpart. In
clean checkouts of the release commit 86dacbe it passed in 1,949 s alone on the
machine and in 2,085 s with the release run and a recorded sign-off beside it,
over the aim of 30 minutes either way (`runs/release_1_4.rst`). The tests folder's runs take the four-state
simulator from commit 718b804, which cut the benches step from 568 s to 10 s.

    make signoff

synthesizes the head's RTL and runs the base flow to GDS (release 1.3's
layout, byte for byte; its stages are redone only when their inputs' content
changes), applies the ECO of `eco/` on its routed database (`make eco`: the
patched copy, its synthesis, the comparison, the cones mapped onto spares,
the metal-only route), draws the pictures, builds the hand-off views of the
ECO's layout, then runs the whole sign-off command with the ECO's
configuration (`signoff run signoff/tekoa_lb_no_block.toml`) and the
project's own checks on the ECO's layout: insertion delay, spread and gate
reach of the clock tree with the clock report, hold-cell area, SLVT share,
starting and final utilization, the scan chains traced and shifted on the
routed netlist with their spare flops, a four-state simulation in which no
control output is unknown after reset, the floorplan check, the spare check
of the base (groups complete, every logic cell within 25 um of a group), the
equivalence of the ECO's netlist with the patched RTL, the two proofs on the
patched RTL and the NO_BLOCK runs. Last it runs every bad-input target of
those checks (`make bad-inputs`), each of which must fail its bad input.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `make
signoff SIGNOFF_ARGS=--release`, the release run, compares its figures with
that file. After the whole run, `make signoff` also runs `make
signoff-replay`, the power and drop checks over the workload's replay window
(`signoff/tekoa_lb_no_block_replay.toml`). `make signoff-base` signs off the
base layout alone with `signoff/tekoa_lb.toml`, as release 1.3 did.

The ECO stages (`eco.mk`) work on any patches in `eco/`: `make eco-src`,
`eco-synth`, `eco-compare`, `eco-cones`, `eco-final` and `eco` build the
edited layout in `build/eco/flow` under the flow's own stage names, so `make
views FLOW=build/eco/flow` and `make eco-checks` judge it as any layout (a
make of the flow's own targets with that `FLOW` would run the base flow
there). With `ECO_METAL_ONLY=1`, the default, the changed cones are built from
the spare cells and routed in metal only, with no cell added, removed, moved
or resized; with 0 they are copied as new cells, as in release 1.2. `make
eco-spare-report` lists the spares used and the stock left, and `python3
scripts/hold_ends.py BEFORE AFTER` compares hold at FF end by end between two
sign-off runs.

Reports that judge nothing: `make report-clock-slew`, `make
report-hold-classes` and `python3 scripts/power_report.py build/signoff`
(power by part and unit). Other targets: `make synth`, `make place`, `make
route`, `make gds`, `make views`, `make equiv`, `make picture-spares`, `make
eco-equiv`, `make -C tests lanes8-all`, `make -C tests min-trip`, `make -C
tests no-block`, `make -C tests formal`, `python3 -m unittest tests.test_model`
(the head's model; the patched copy's in `build/eco/src`).

Only SIGNOFF PASS from the sign-off command counts as signed off; the
project's own checks cover what it does not measure. The block is one flat
level, so there is no hierarchy to time flat inside it. How the top places,
connects, clocks and times the block is in `doc/integration.rst`, and the
clock report handed to integration is `doc/clock_report.txt`.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts'
ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, SymbiYosys with
Yices, Python 3, GNU make, patch, ImageMagick's `convert` (pictures), and the synthesis, place-and-route, simulation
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
stage (e30d7b7). Release 1.2's RTL change was `eco/rtl.patch` (commit dd159f7),
applied to a copy as an ECO; release 1.3 merged it into `rtl/` as it was (commit
85ccb2b), with release 1.2's record as the reason. The outline
was derived from the netlist of 464b456 at 62% starting utilization with a
1.6:1 die (`flow/outline_frozen.json`, from `flow/outline.py`): die 181.44 x
113.40 um, core 179.28 x 111.24 um. Any later RTL change needs a reason from
a report, a review or a failing test, written in its commit.

## Status

Release 1.4: signoff-19, the recorded whole run of the ECO's layout, ended SIGNOFF PASS with
`signoff/tekoa_lb_no_block.toml` (29 passed, five not applicable, nothing open): its
`[frozen]` table kept release 1.3's base layers, clock tree, pins, pin order, outline and M8
and M9, with no cell added, removed, moved or resized (73 nets rerouted), and the replay
window, every project check on the ECO's layout, the spare check of the base, the
equivalence of the ECO's netlist with the patched RTL, both proofs and the NO_BLOCK runs
passed in the same run, and every bad-input target failed its bad input
(`runs/signoff_run19.rst`). Release 1.4 is commit 86dacbe (tag `v1.4`): its release run from
a clean checkout ended SIGNOFF PASS (30 passed, four not applicable, nothing open; the
record check 24 of 24 against signoff-19), and the project's own checks, the proofs, the
NO_BLOCK runs passed and every bad input was refused (`runs/release_1_4.rst`). Releases 1.3 (7874b49),
1.2 (548aba8), 1.1 (f1e8d81) and 1.0 (ffd0b86) each ended SIGNOFF PASS in their release
runs, with nothing open.

Closed: specification, review table, reference model, RTL of all six units at full size,
testbench, constraints for both modes, synthesis, the flow through floorplan, power grid,
placement, spare cells, scan, clock gate clones, clock tree with gated SRAM clocks, routing,
ECO rounds and GDS, the hand-off views and integration notes, the project's own checks and
`make signoff`; `MIN_TRIP` in the RTL, a decisive netlist comparison in the ECO stages, and
release 1.4's `CTRL.NO_BLOCK` as a metal-only ECO on the spares, with its checks in four runs
of the testbench, each seen to fail on a faulty copy (review MR-01 to MR-04, and SR-01 closed).

Open, or known weak:

- CI at the release commit took 1,949 s alone on the machine (2,085 s with other runs
  beside it), over the 30-minute aim; the base flow, the mutants, the early and `[frozen]`
  sign-off runs, the equivalence bad input and the views make most of it.
- Release 1.4's route keeps other nets' wires where it can, not everywhere: the router
  moved 9 neighbours' wires to make way (none a clock net), and the change touched masks M1
  to M7 and V1 to V6; only M8 and M9 are held by `[frozen]`. A route of the touched nets
  alone with every other net held as fixed wiring left markers against the held wires that
  it had not seen, and was dropped (`runs/eco_no_block.rst`, nb-2).
- The NO_BLOCK checks cannot see the window between a core reset and the re-send, since no
  replay bundle can exist then to squash; they check the state after the re-send. Squashes
  in the windows where the bench does not know the core's copy (a write plus two cycles, and
  the resets' synchronizer delays) are not checked. Two guards of the bench's own timing
  (a squash outside the APB reset window, and the bench's model of the core's copy) were not
  seen to fail on an RTL fault.
- The ECO's equivalence check (`make eco-equiv`) renames the three spare flops to their
  registers in its copy of the netlist, from the spare stage's record. Its bad input (the
  change undone at `block_pending`) ends INCONCLUSIVE, not with a trace; the netlist
  comparison of `make eco-compare` gives the decisive difference where one is needed.
- The spare stage's choice of the layout's nets to share rests on 3,072 random words where
  a net has more than 16 leaves (block_pending's old input has 41); the equivalence of the
  routed netlist with the patched RTL decides.
- The four north-centre `apb_pclk` spare groups of release 1.3's clock rule were not needed
  by this change; the spare report gives, for each touched cell, the nearest free spare flop
  of each clock. The rule is for a later re-spin.
- Mutant 20 holds the clock gate of bank 15's copy b shut. Copy b of bank 15 is never read
  at 16 lanes, which `make -C tests formal` proves by k-induction from reset (scan held at
  0, and a squash names a bundle whose checkpoint was written, as the specification
  allows). The other survivor, mutant 99 (the issue stage's head pop with its mode term
  stuck at 1), is shown by the other proof to change no output. The sign-off command does
  not read the proofs, so both stay listed as survivors.
- The testbench's core-reset case with a non-zero `MIN_TRIP` cannot see what the core uses
  before the configuration is sent again: lookups are off and the predictor is being
  cleared in that window, so a core that kept its old configuration through the reset
  would pass too. The case shows that the floor holds from the re-send on. The case of a
  floor lowered during pass-through allows the replay to start up to 16 iterations after
  the write completes, since the ports do not show when the core takes the value. The
  `CONF_THRESHOLD` case relies on its place in the run (each loop trained at most three
  times since the last reset). Some of the new checks (the bounds on a replay's start
  iteration, the first-bundle check and the guards that report a case that did not set
  up) were not seen to fail on a faulty copy.
- The spares' clock is decided from the distance to `u_apb_regs` at global placement. That
  module includes its core-reset synchronizer beside `rst_n`, so four groups in the north
  centre take `apb_pclk`. The spare check judges the rule on the routed layout, where the
  closest group lies 3.0 um from the 30 um line, and finds spare flops by name.
- The floorplan check's bad-input test cuts chain 0 as well as moving a spare flop to the
  other clock; with spares in chain 0 both faults would fail the same verdict.
- The spare cells' own library power is 0.091 mW; the share of the clock tree that drives
  their 88 clock pins is not separated from the rest of the tree.
- Each spare tie drives 22 pins, and every repair step warns that it leaves them so; the
  electrical check finds no pin over its limits.
- Release 1.2's own commit stops at the ECO's netlist comparison on some machines of the
  same kind; the decisive comparison is in the ECO stages from ef3eeb3, and was not run on
  such a machine. `runs/signoff.csv` still holds release 1.2's `tekoa_lb_min_trip` rows,
  which no configuration of this commit reads.
- The power and drop are for one workload at TT. The replay window gives the sustained drop
  (2.11%); a workload that reads across body ends more often than this one is not covered.
- `apb_penable` is not read: the register file takes the cycle after the setup phase as
  the access phase, as APB fixes it (interface specification, Registers).
- Global route is allowed to start detailed routing within 60 ps of setup: on this design
  it reads pessimistic on the long lane-select wires. The flow's results also move by tens
  of ps from one placement to the next (spare-0 and spare-1 in `runs/signoff_run17.rst`).
- The equivalence checker finds no register relation across a clock gate split into
  clones, so the project's equivalence folds each clone back into its original after
  showing that its inputs reach the same nets (`tools/`). The sign-off command's own
  equivalence check reads the netlist with the clones.
- The reference model keeps blocked loops in an unbounded set, not in the predictor's
  eight places replaced in turn, so it does not model the ninth block; the bench checks
  that case against the specification itself.
- The SRAM views are typical only, so SRAM timing and power are estimates at every corner,
  in the block and in its timing model.
- The planned size is about 46,000 cells at LANES = 16, the top of the allowed range, as
  the first synthesis measured (synth-1: 45,780 cells), in place of the 80,000 first
  estimated. The sign-off limits carry twice the planned size, 92,000.
