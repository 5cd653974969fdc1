Release 1.2
===========

Run release-1.2: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit
548aba8 with an empty build folder. It rebuilt synthesis and release 1.1's
flow to GDS from release 1.1's own stages, then the ECO: the patched copy of the sources, its
synthesis, the comparison of the two netlists, the cones, the edit on release 1.1's routed
database, release 1.1's ECO rounds and final stage, and the GDS. It drew the layout picture,
built and read back the hand-off views of the ECO's layout, ran the sign-off command with
``signoff/tekoa_lb_min_trip.toml`` and the release bars, then ``make signoff-replay``, the
project's checks on the ECO's layout, the floorplan check on the routed layout, both proofs on
the patched RTL and the ``min_trip`` run. It took 51 min on this machine (8 threads for
the flow and 8 jobs for sign-off) and ended with exit 0. Release 1.1's layout came out
byte-identical to release 1.1's own (DEF sha256 ebb28c26...), and the ECO's layout to
signoff-15's (DEF f3118181..., netlist 5d221069...).

Verdict **SIGNOFF PASS**: 30 checks passed, four not applicable (antenna, rebuilt, levels,
faults). ``signoff/pending`` is empty, so nothing was open. The record check compared the
figures with ``runs/signoff.csv``, which signoff-15 wrote with ``--record`` at commit 9d7bfdc,
and all 24 lay within 2%; the commits from 9d7bfdc to 548aba8 change documents and records
only. After the release run, signoff-16, ``make signoff SIGNOFF_ARGS=--record`` on the release
commit 548aba8 itself in the same checkout, passed (29 passed, five not applicable), wrote the
same ``runs/signoff.csv`` byte for byte, and every project check, both proofs and the
``min_trip`` run passed again (30 min), so the file comes from a recorded whole run of the
release commit.

::

  PASS  frozen       6 of 6 items passed (86 removed cells and 47 clock-tree changes listed under except)
  PASS  slack        setup/func/SS 0.026332 ns, hold/func/FF 0.0103 ns
  PASS  clocks       slew/func/TT 42.796 ps (at most 60), port_skew/func/SS/clk 0.014102 ns
  PASS  ir           drop/VDD 1.3519 %, drop/VSS 1.2511 % (at most 3)
  PASS  power        112.5 mW on test=workload,seed=11, func, TT
  PASS  coverage     lines 99.5 %, branches 97.5 % (the twelve runs of the locked testbench)
  PASS  mutants      all: 29 of 30 caught; control: 19 of 20 (survivors 20 and 99, both proved
                     by make -C tests formal)
  PASS  goals        library_power_mw 52.516 (at most 60), cells_added 586 (at most 980),
                     cells_removed 86 (at most 172), cells_moved 0 (at most 0), die area, aspect,
                     throughput; cells_resized 2, nets_rerouted 2973
  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb_min_trip: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff-replay`` and the project's own checks, in the same run::

  make signoff-replay (test=workload, 3845.1 to 6503.9 ns):
  PASS  power        145.7 mW
  PASS  ir           drop/VDD 2.1154 %, drop/VSS 1.9514 % (at most 3)

  PASS clock tree: 13500 flops, 36 macros and 251 clock gates; latest insertion/spread in ps:
       apb_pclk slow 197/24, clk slow 353/45, apb_pclk fast 113/13, clk fast 225/40; widest gate reach 62.3 um
  PASS hold buffers: 6632 cells, 441.6 um2, 4.43% of 9964.8 um2 of standard cells
  PASS SLVT share: 3909 SLVT cells of 60957, 6.41%
  PASS utilization: 61.95% at the start, 68.72% final
  PASS scan chains traced: 17 chains of 114 to 847 flops, 13500 in all
  PASS scan shift: 17 chains, 13500 flops, each loaded and unloaded with its own pattern in 1702 cycles
  PASS xprop: 1843 samples of the control outputs, none unknown, from 40 ns of reset on
  PASS floorplan check of the routed layout: utilization, placement, keep-outs, macros, pin sides,
       scan chains, routing layers
  formal: issue_head proved; bank15_copy_b proved (patched RTL)
  min-trip: BENCH PASS

A release run leaves extra benches out, so coverage and mutants here rest on the twelve runs of
release 1.1's locked testbench alone, which the sign-off command also runs on the patched RTL
and, in its gate-level check, on both netlists of the ECO. The ``min_trip`` run ran on the
patched RTL as a project check. The figures, the clock report and the before-and-after table
against release 1.1 are in ``runs/signoff_run15.rst``, since the layout is the same. Not
checked by this run: flat timing of the block in a top, and a read-back of the GDS view (it
is copied).
