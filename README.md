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

The block is **not signed off**. The first whole sign-off run (signoff-1, on
the layout of commit 0709d0e) ended SIGNOFF FAIL with 17 checks passed,
among them LVS, DRC, routing, equivalence, crossings and clocks; the misses
are listed in `runs/signoff_run1.rst` and `signoff/pending`. The block is one
flat level, so there is no hierarchy to time flat.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 909 ps | WNS >= 0 | +57.6 ps | signoff-1 (0709d0e) |
| Hold at FF | WNS >= 0 | -3.7 ps, 4 endpoints (miss) | signoff-1 |
| Insertion delay | <= 380 ps | 329 ps at SS, 206 ps at FF | checks-1 |
| Clock skew | <= 60 ps at SS | 38 ps at SS, 37 ps at FF | checks-1 |
| Hold buffers | < 7% of cell area | 5.62% | checks-1 |
| SLVT cells | <= 32% | 4.83% | checks-1 |
| Starting utilization | 62% | 61.98% (68.5% final) | checks-1 |
| Aspect ratio | 1.6:1 | 177.82 x 111.24 um core | place-1 |
| Router and DRC | 0 | 0 router violations, DRC pass | signoff-1 |
| Slew, capacitance | Liberty | 357 scan-enable pins over slew at SS (miss) | signoff-1 |
| Static IR drop | <= 3% per rail | not judged: needs the workload to pass | signoff-1 |
| Replay throughput | 1.0 bundle per cycle | not judged: workload run fails | signoff-1 |
| Squash to corrected bundle | <= 7 cycles | squash_replay and squash_pass runs pass | signoff-1 |
| Cells | about 80,000 planned | 45,780 at LANES = 16 | synth-1 (e7a6492) |

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | Plan (`plan.rst`), interface specification (`interface.rst`), design review table |
| `rtl/` | SystemVerilog, one module per file, top `tekoa_lb` |
| `model/` | Reference model of the block at its ports |
| `tb/` | Self-checking testbench, written from the interface specification |
| `tests/` | Model unit tests, the LANES = 8 test, and bad inputs for the project's checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, power grid, placement, clock tree and routing stages |
| `scripts/` | The project's own checks for targets that the sign-off command does not measure |
| `signoff/` | Sign-off configuration, the specification's locked limits, and the pending list |
| `tools/` | Everything specific to the synthesis, place-and-route, simulation and equivalence tools |
| `runs/` | Table of flow runs and a record of each run that decided something |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of the sign-off command (lock, design, bench),
synthesis, the flow at full size as far as it goes, the early sign-off on the
placed design, the floorplan check and its bad-input counterpart, and the
equivalence of the last netlist with the RTL. Other targets: `make synth`,
`make place`, `make checks`, `make checks-fail`, `make equiv`,
`python3 -m unittest tests.test_model`.

Required tools: the sign-off command `signoff` (1.6d), OpenROAD-flow-scripts'
ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, Python 3, GNU
make, and the synthesis, place-and-route, simulation and equivalence tools
named in `tools/README.rst`, which also says which tool runs each step.

## Status

Closed: specification, review table, reference model, RTL of all six units at
full size, constraints for both modes, synthesis, and the flow through
floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS.

Open, each listed in `signoff/pending` or in `runs/signoff_run1.rst`:

- Eight bench runs fail on the RTL, and gate simulation fails every run with
  an early `apb_pslverr`; so coverage, mutants, power, IR drop and the
  throughput goal are not judged yet.
- Hold misses by 3.7 ps on 4 endpoints at FF; 357 scan-enable pins are over
  the slew limit; four ports have no input buffer.
- `make signoff` and the RTL freeze are not done.
