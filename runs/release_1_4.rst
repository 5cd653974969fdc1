Release 1.4
===========

Run release-1.4: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit 86dacbe with an empty build folder. It synthesized the head's RTL and ran the base flow
to GDS, applied the ECO of ``eco/`` (the patched copy, its synthesis, the comparison, the cones
mapped onto 34 spares and the metal-only route), drew the pictures, built and read back the
views of the ECO's layout, ran the sign-off command with ``signoff/tekoa_lb_no_block.toml`` and
the release bars, then ``make signoff-replay``, the project's checks on the ECO's layout, the
floorplan check, the spare check of the base, the spare report, the equivalence of the ECO's
netlist with the patched RTL, both proofs and the NO_BLOCK runs on the patched copy, and every
bad-input target. It took 4,167 s (69 min) on this machine, with 8 threads for the flow and 8
jobs for sign-off, and ended with exit 0; for its last 25 minutes CI and the recorded run
signoff-20 ran beside it. The base layout came out byte-identical to release 1.3's (DEF sha256
``87be0aed...``) and the ECO's layout to signoff-19's (``30327a8a...``); the two pictures were
drawn again and equal the committed ones pixel for pixel.

Verdict **SIGNOFF PASS**: 30 checks passed, four not applicable (antenna, rebuilt, levels,
faults). ``signoff/pending`` is empty, so nothing was open. The record check compared the 24
figures with ``runs/signoff.csv``'s ``tekoa_lb_no_block`` rows, which signoff-19 wrote with
``--record`` at commit fbf0d10, and all lay within their bounds. The commits from fbf0d10 to
86dacbe change the tests folder's simulator, the ECO's bad input, the spare picture, documents
and records; none changes the layout or the configuration. After the release run, signoff-20,
``make signoff SIGNOFF_ARGS=--record`` on the release commit 86dacbe itself in the main
checkout, passed (29 passed, five not applicable, the record among them since it writes the
file), wrote the same ``runs/signoff.csv`` byte for byte, and every project check, both proofs,
the NO_BLOCK runs passed and every bad input was refused again (3,760 s, part of it beside the release run
and CI). So the file comes from a recorded whole run of the release commit.

::

  PASS  frozen       base_layers, clock_tree, pins, pin_order, outline, M8, M9: 0 changes;
                     cells added, removed, resized, moved 0; nets_rerouted 73
  PASS  slack        setup/func/SS 0.032072 ns, hold/func/FF 0.010066 ns
  PASS  clocks       slew/func/TT 33.303 ps (at most 60), port_skew/func/SS/clk 0.022466 ns
  PASS  ir           drop/VDD 1.3511 %, drop/VSS 1.2513 % (at most 3)
  PASS  power        113.1 mW on test=workload,seed=11, func, TT
  PASS  coverage     lines 99.605 % (757 of 760), branches 98.913 % (364 of 368), the twelve runs
  PASS  mutants      all: 29 of 30 caught; control: 19 of 20 (survivors 20 and 99, both proved
                     by make -C tests formal on the patched RTL)
  PASS  goals        library_power_mw 53.115 (at most 60), cells added, removed, moved and
                     resized 0 (at most 0), die area, aspect, throughput
  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb_no_block: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff-replay`` and the project's own checks, in the same run::

  PASS  power        145.9 mW over the replay window; PASS  ir  2.11 % VDD, 1.95 % VSS
  PASS clock tree: 13588 flops, 36 macros and 248 clock gates; latest insertion/spread in ps:
       apb_pclk slow 192/12, clk slow 356/39, apb_pclk fast 124/11, clk fast 221/30; widest gate
       reach 59.4 um; macro offsets at SS -9.0 to +6.8 ps
  PASS hold buffers: 6390 cells, 416.9 um2, 4.18% of 9975.8 um2 of standard cells, limit under 7%
  PASS SLVT share: 3741 SLVT cells of 61120, 6.12% (limit 32%)
  PASS utilization: 62.06% at the start (build/flow/2_grid.def); 68.78% final (build/eco/flow/6_final.def)
  PASS scan shift: 17 chains, 13588 flops, each loaded and unloaded with its own pattern in 1690 cycles
  PASS xprop: 1843 samples of pd_ready, pd_redirect_valid, dq_valid, apb_pready and apb_pslverr, none unknown
  check_floorplan on the ECO's layout: 0 failed
  PASS spare reach: 60394 logic cells; the farthest is _048106_, 17.3 um from the box of spare_8_0
  spare report: 34 spares taken, 494 left
  equivalence: EQUIVALENT (the ECO's routed netlist against the patched RTL)
  formal: issue_head proved; formal: bank15_copy_b proved (patched RTL)
  registers 1, blocks 3, reset_core 3, reset_apb 2 NO_BLOCK cases: BENCH PASS
  make bad-inputs: every check failed its bad input (checks-fail, check-floorplan-fails,
       equiv-clones-fails, eco-fails, views-fails, formal-fails, no-block-fails)

CI
--

``make ci`` (``.ci/run`` with an empty ``HOME``) in a clean checkout of 86dacbe, before the tag,
passed in 2,085 s (34.8 min), over the 30-minute aim. It ran while the release run's last steps
and the recorded run signoff-20 shared the machine with it. A second run in another clean
checkout of 86dacbe, after both had ended and alone on the machine, passed in 1,949 s
(32.5 min), still over the aim: the flow to its final stage (667 s), the function checks with
the mutants (303 s), the early sign-off (222 s), the ``[frozen]`` run (153 s), the equivalence
bad input (168 s) and the views (151 s) make most of it. The steps of the first run::

  patched sources               0.9 s
  function                    300.5 s
  benches and their faults     10.0 s
  proofs                       39.7 s
  synthesis                    20.6 s
  flow to final               725.6 s
  eco                          97.3 s
  early sign-off              262.7 s
  frozen                      170.0 s
  check-floorplan              25.8 s
  check-floorplan-fails        11.9 s
  route check                   2.1 s
  route check fails            12.7 s
  spare check                   9.9 s
  spare check fails            28.1 s
  equivalence                  34.9 s
  equivalence fails           179.8 s
  views                       145.4 s
  views fails                   7.3 s
  total                      2085.2 s

The benches step (the twelve runs at 8 lanes, the MIN_TRIP faulty copy, the four NO_BLOCK runs
and their thirteen faulty-copy runs) took 10 s in the four-state simulator, against 568 s for
Verilator builds of the first three at commit bc11c89. The early sign-off found no spare flop
among the unconstrained endpoints, and the ``frozen`` step ran ``signoff run --only
frozen,goals`` on the ECO's layout, since the early sign-off gives no ``[frozen]`` figures.