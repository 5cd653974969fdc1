Release 2.0
===========

Release 2.0 is the 1.2 GHz grade of Tekoa-LB: one layout, built against the
833 ps constraints and signed off with ``signoff/tekoa_lb_1200mhz.toml`` and
``signoff/tekoa_lb.toml``. It merges release 1.4's ``CTRL.NO_BLOCK`` into the
RTL, moves the output stage's data select off the registered squash
(``runs/respin_1g2.rst``), mends two RTL faults (a held loop blocked again took
a second lookup block, and the loop directory read a stale checkpoint entry as
live) with directed runs of each, closes fourteen gaps of the interface
specification, and adds two ECO steps for register clock slew and stuck SRAM
clocks (``runs/blocks_liveness.rst``). The outline, pins, pin order and M8 and
M9 supply wires are release 1.4's.

Release run
-----------

Run release-2.0: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout
of commit 3ae22a1 with an empty build folder, started at 07:21. The
recorded run signoff-24 (at 40b0206, the same build inputs) was still in its
project checks and bad inputs for the first 20 minutes of it, so the release
run was not alone on the machine for its synthesis and flow.
It synthesized the RTL, ran the flow to GDS, drew the pictures, built and read
back both grades' views, ran the sign-off command with each grade's
configuration and the release bars, both replay-window runs, the project's
checks, the clock check at 909 ps, the floorplan check, the equivalence of the
routed netlist with the RTL, the three proofs, the NO_BLOCK, MIN_TRIP and
directed runs at 0.909 and 0.833 ns, and every bad-input target.
It took 7,011 s (116.9 min), with 8 threads for the flow and 8 jobs for
sign-off, and ended with exit 0 and ``every check failed its bad input``. The
layout came out byte-identical to signoff-24's (DEF sha256
``ccd289cdf5e7a465...``), the two pictures were drawn again with the same
pixels as the committed ones, and the clock report equals the committed
``doc/clock_report.txt``.

Verdict **SIGNOFF PASS** with both configurations: 30 checks passed, four not
applicable (antenna, rebuilt, levels, faults) in each. ``signoff/pending`` is
empty, so nothing was open. The record check compared the 24 figures of each
grade with ``runs/signoff.csv``'s rows, which signoff-24 wrote, and all lay
within their bounds; every figure equalled signoff-24's.

::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  setup at SS +66.7 ps (909 ps), +19.9 ps (833 ps); hold at FF +12.8 ps at both
  replay windows: PASS power, PASS ir (2.12% and 1.82%; 145.6 and 141.7 mW)
  PASS clock tree: apb_pclk slow 168/14, clk slow 326/41, apb_pclk fast 103/11, clk fast 204/41
  PASS hold buffers: 8311 cells, 541.3 um2, 5.35%
  PASS SLVT share: 4821 SLVT cells of 62158, 7.76%
  PASS utilization: 62.30% at the start; 69.53% final
  PASS scan shift: 17 chains, 13591 flops
  PASS xprop: 1843 samples, none unknown
  PASS spare reach: the farthest logic cell 17.2 um from its group
  equivalence: EQUIVALENT (the routed netlist against the RTL)
  formal: issue_head, bank15_copy_b and output_select proved
  registers 1, blocks 3, reset_core 3, reset_apb 2 NO_BLOCK cases; 17 MIN_TRIP cases: BENCH PASS
  directed runs block_again and live_fresh at 16 and 8 lanes: BENCH PASS, at 0.909 and 0.833 ns
  every check failed its bad input

Recorded run
------------

signoff-24, ``make signoff SIGNOFF_ARGS=--record`` at 40b0206, is the run the
release compares with (``runs/blocks_liveness.rst``). 40b0206 and 3ae22a1 differ
in records alone (the README, run records, ``runs/signoff.csv``, the pictures
and the plan's text), so the layouts are the same.

Not done
--------

CI (``.ci/run``) was not run on the release commit before it was handed in:
the machine was taken by the recorded and release runs. Its last timed run
is that of ff4dcdb (1,337 s, on a busy machine). The integration notes and the
clock report at 3ae22a1 are release 1.4's where they say so; they were renewed
from signoff-24 after it (5b09c54, 7e7d62a), as were the README's rows of the
project's checks.
