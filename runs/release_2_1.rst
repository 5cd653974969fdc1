Release 2.1
===========

Release 2.1 is release 2.0 with one more case of a lookup-block fault mended:
a loop already held, blocked again in the cycle in which the trainer writes
its entry, took another held loop's entry (interface specification,
Training). The predictor now reloads the loop's own entry in that cycle
(commit cf2d7f0), a directed run shows the case (``block_write``, 48e77dd),
and the layout was built again from the mended RTL (flow-J) in release 1.4's
outline, pins, pin order and M8 and M9 supply wires
(``runs/block_write.rst``). One layout serves both grades, as in release 2.0.

Release run
-----------

Run release-2.1: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout
of commit 8e7567e with an empty build folder, started at 13:54, alone on the
machine (signoff-25 had ended at 13:30). It synthesized the RTL, ran the flow
to GDS, drew the pictures, built and read back both grades' views, ran the sign-off command with each grade's
configuration and the release bars, both replay-window runs, the project's
checks, the clock check at 909 ps, the floorplan check, the equivalence of the
routed netlist with the RTL, the three proofs, the NO_BLOCK, MIN_TRIP and
directed runs at 0.909 and 0.833 ns, and every bad-input target.
It took 7,343 s (122.4 min), with 8 threads for the flow and 8 jobs for
sign-off, and ended with exit 0 and ``every check failed its bad input``. The
layout came out byte-identical to signoff-25's (DEF sha256
``af8f5a55bdf7247e...``), the two pictures were drawn again with the same
pixels as the committed ones (``compare -metric AE`` 0), and the clock
check's report equals the committed ``doc/clock_report.txt`` but for its
header and the setup columns of its macro table: ``make signoff`` reads the
clocks with the 909 ps constraints, and the committed report was written with
the 833 ps ones.

Verdict **SIGNOFF PASS** with both configurations: 30 checks passed, four not
applicable (antenna, rebuilt, levels, faults) in each. ``signoff/pending`` is
empty, so nothing was open. The record check compared the 24 figures of each
grade with ``runs/signoff.csv``'s rows, which signoff-25 wrote, and all lay
within their bounds.

::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb_1200mhz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  replay windows: PASS power, PASS ir at both grades
  PASS clock tree: apb_pclk slow 153/5, clk slow 330/38, apb_pclk fast 92/5, clk fast 206/24
  PASS hold buffers: 8415 cells, 535.0 um2, 5.26%
  PASS SLVT share: 5541 SLVT cells of 63521, 8.72%
  PASS utilization: 62.29% at the start; 69.72% final
  PASS scan shift: 17 chains, 13591 flops
  PASS xprop: 1843 samples, none unknown
  PASS spare reach: the farthest logic cell 17.1 um from its group
  equivalence: EQUIVALENT (the routed netlist against the RTL)
  formal: issue_head, bank15_copy_b and output_select proved
  NO_BLOCK, MIN_TRIP and directed runs (block_again, block_write, live_fresh at
    16 and 8 lanes) at 0.909 and 0.833 ns: BENCH PASS
  FAIL clock tree: u_replay.u_store.g_bank[0].u_copy_a.u_ram clock 30.7 ps after the mean
    of its flops at SS, over 20 (the macro bad input, as it must)
  every check failed its bad input

Recorded run
------------

signoff-25, ``make signoff SIGNOFF_ARGS=--record`` at 48e77dd, is the run the
release compares with (``runs/block_write.rst``). 48e77dd and 8e7567e differ
in records and documents (the README, the integration notes, the clock
report, the pictures, ``runs/signoff.csv`` and run records) and in the clock
check's macro bad input (ea5dec9), which the layout does not read, so the
layouts are the same.

Not done
--------

CI (``.ci/run``) was not run on the release commit before it was handed in,
since the machine was taken by the recorded and release runs; its last timed
run is that of ff4dcdb (1,337 s, on a busy machine).
