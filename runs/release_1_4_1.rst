Release 1.4.1
=============

Release 1.4.1 keeps release 1.4's layouts: release 1.3's base, rebuilt from
``rtl/``, and the metal-only ECO of ``eco/`` on it. It changes the testbench,
which now takes its windows and the replay window's times from its own clock
period (``runs/testbench_period.rst``), adds the trial of the 1.2 GHz grade
(``runs/trial_1g2.rst``), shortens the README (the earlier releases' figures
and the ECO's notes moved to the releases page and the plan), names releases
by commit alone, and runs CI in lanes side by side.

Release run
-----------

Run release-1.4.1: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout
of commit d7ad104 with an empty build folder, alone on the machine.
It synthesized the head's RTL and ran the base flow to GDS, applied the ECO of
``eco/`` (the patched copy, its synthesis, the comparison, the cones mapped
onto 34 spares and the metal-only route), drew the pictures, built and read
back the views of the ECO's layout, ran the sign-off command with
``signoff/tekoa_lb_no_block.toml`` and the release bars, then ``make
signoff-replay``, the project's checks on the ECO's layout, the floorplan
check, the spare check of the base, the spare report, the equivalence of the
ECO's netlist with the patched RTL, both proofs and the NO_BLOCK runs on the
patched copy, and every bad-input target, the window faults at 0.909 and
0.833 ns among them. It took 3,751 s (62.5 min), with 8 threads for the flow
and 8 jobs for sign-off, and ended with exit 0 and ``every check failed its
bad input``. The base layout came out byte-identical to release 1.3's (DEF
sha256 ``87be0aed...``) and the ECO's layout to release 1.4's
(``30327a8a...``); the two pictures were drawn again with the same pixels as
the committed ones.

Verdict **SIGNOFF PASS**: 30 checks passed, four not applicable (antenna,
rebuilt, levels, faults). ``signoff/pending`` is empty, so nothing was open.
The record check compared the 24 figures with ``runs/signoff.csv``'s
``tekoa_lb_no_block`` rows, which signoff-21 wrote, and all lay within their
bounds.

::

  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb_no_block: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS  power        146.0 mW over the replay window; PASS  ir  2.11 % VDD, 1.95 % VSS
  PASS clock tree: apb_pclk slow 192/12, clk slow 356/39, apb_pclk fast 124/11, clk fast 221/30
  PASS hold buffers: 6390 cells, 416.9 um2, 4.18%
  PASS SLVT share: 3741 SLVT cells of 61120, 6.12%
  PASS utilization: 62.06% at the start; 68.78% final
  PASS scan chains traced and shifted: 17 chains, 13588 flops
  PASS xprop: 1843 samples, none unknown
  check_floorplan on the ECO's layout: every check passed
  PASS spare groups, spare clocks, spare reach 17.3 um; spare report: 34 taken, 494 left
  equivalence: EQUIVALENT (the ECO's routed netlist against the patched RTL)
  formal: issue_head proved; formal: bank15_copy_b proved
  registers 1, blocks 3, reset_core 3, reset_apb 2 NO_BLOCK cases: BENCH PASS
  every check failed its bad input

Recorded run
------------

signoff-21, ``make signoff SIGNOFF_ARGS=--record`` at b129f98, is the run the
figures come from (``runs/signoff_run21.rst``). The commits from b129f98 to
d7ad104 fix the verdicts of the quick function checks at 0.833 ns (a CI
target), and change records and documents; none changes the layout, the flow,
the testbench or the configuration.

CI
--

``.ci/run`` (``make ci`` with an empty ``HOME``) in a clean checkout of d7ad104,
alone on the machine before the release run, passed in 1,073 s (17.9 min), of
which 1,068.7 s are ``make ci`` itself. At release 1.4's commit 86dacbe it took 1,949 s alone. The
gain is from running the steps side by side: in the first phase the function
checks, benches and proofs run beside synthesis, the base flow and the ECO
(760.7 s, which the flow sets), and in the second the early sign-off, the
frozen check with the views, and the floorplan and equivalence checks run in
three lanes (307.0 s). The router keeps its eight threads; the sign-off runs
beside it take six and five jobs, so each of them runs a little longer than it
did alone. Every step of 86dacbe's CI is kept, and the benches and window
faults at 0.833 ns and the function checks at 0.833 ns (design, bench and
coverage on both sources) were added.

=========================  ===============  ===============
Step                       86dacbe, alone   d7ad104, alone
=========================  ===============  ===============
patched sources            1.1 s            1.0 s
function                   303.0 s          327.9 s
benches and their faults   10.6 s           14.6 s
benches at 0.833 ns        --               13.2 s
function at 0.833 ns       --               242.9 s
proofs                     44.8 s           46.2 s
synthesis                  22.3 s           18.2 s
flow to final              667.3 s          654.3 s
eco                        84.3 s           87.6 s
early sign-off             221.8 s          266.6 s
frozen                     152.6 s          163.5 s
check-floorplan            26.8 s           24.4 s
check-floorplan-fails      10.0 s           8.7 s
route check                2.2 s            1.5 s
route check fails          11.1 s           10.6 s
spare check                9.3 s            7.9 s
spare check fails          25.5 s           19.7 s
equivalence                29.2 s           24.9 s
equivalence fails          168.2 s          136.4 s
views                      151.2 s          97.7 s
views fails                7.2 s            5.2 s
Sum of the steps           1,948.5 s        2,173.0 s
Wall time                  1,948.5 s        1,068.7 s
=========================  ===============  ===============

The frozen step of 86dacbe's CI was written as ``--only frozen,goals`` with its
own output folder, but a comma inside the step's make call cut the command
after ``frozen``, so it ran the frozen check alone into the default folder.
Written as meant, the goals check fails there, since it needs the figures of
the whole run (library power, die, throughput). CI now runs the frozen check
alone on purpose, into its own folder; the goals, the cell counts among them,
are judged in every whole run, and the ECO's own cell comparison refuses any
cell added, removed, moved or resized.

After the release
-----------------

Two commits after the release move the ECO bad input's reading of the
equivalence checker's verdict into ``tools/`` (d78c659, fbb8a7a), so that no
file outside it reads the checker's output; ``make eco-fails`` refused both
bad inputs as before (INCONCLUSIVE, and the moved cell, 144 s). The records
no longer quote the checker by name. ``.ci/run`` in a clean checkout of
fbb8a7a, alone on the machine, passed in 896 s (``make ci`` 892.6 s: 611.4 s
in the first phase and 280.2 s in the second). The same flow took 515.7 s
there against 654.3 s at d7ad104, on the same machine an hour apart, so CI's
time moves by about a tenth from run to run.

Other changes
-------------

* Synthesis now stops when the constraints define no ``clk`` or ``apb_pclk``
  (ac1208a). A file that the constraints source but cannot be read was only a
  warning, and a first trial synthesized without clocks. The base netlist came
  out byte for byte the same, and a constraints file that sources a missing
  file was seen to stop synthesis.
* ``make signoff``'s bad inputs include the window faults at 0.909 and
  0.833 ns.
* The quick function checks' verdicts read an empty log name at first and
  failed on it in a trial of CI; fixed in b8c9ba0.
* No tag is named in the repository; a release is its commit.

Open
----

The README lists what stays open. New in this release: the testbench cannot
see a late ``MIN_TRIP`` floor before about 5,600 cycles after a core reset,
nor a ``NO_BLOCK`` bit cleared between 78 and about 110 cycles after an APB
reset; at 0.833 ns the workload's replay window has 2,049 cycles against its
floor of 2,000; and the 1.2 GHz trial's placement meets 890.9 ps, so the
re-spin needs the placement and sizing that its record lists.
