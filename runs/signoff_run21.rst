signoff-21: release 1.4's layouts with the testbench timed from its own clock
==============================================================================

signoff-21 is the whole recorded sign-off of release 1.4.1, ``make signoff
SIGNOFF_ARGS=--record`` at commit b129f98. It rebuilt nothing of the base
(release 1.3's layout, DEF sha256 ``87be0aed...``) and found the ECO's layout
up to date (``30327a8a...``); it merged the GDS again from the same DEF, drew
the pictures again (the same pixels as the committed ones), built and read
back the views of the ECO's layout, and ran the sign-off command with
``signoff/tekoa_lb_no_block.toml``. The make exited 0 after 3,333 s, with
``every check failed its bad input`` as its last line; CI runs in another
checkout shared the machine for its first half hour.

The sign-off command ended SIGNOFF PASS (29 passed, five not applicable:
antenna, rebuilt, levels, faults, record) and wrote the 22 figures of
``tekoa_lb_no_block`` into ``runs/signoff.csv``. Against signoff-19's rows
only the replay window's start and end moved, from 3,845.1 and 6,503.9 ns to
3,844.6 and 6,503.4 ns: the bench now takes them from the simulation's time,
and cycle *c*'s rising edge is 0.454 ns, the clock's high time, before
*c* x 0.909 ns (``runs/testbench_period.rst``). Every other figure is
signoff-19's.

::

  PASS  frozen       7 of 7 items passed
  PASS  slack        setup/func/SS 0.032072 ns, hold/func/FF 0.010066 ns, hold/shift/FF 0.010066 ns
  PASS  clocks       slew/func/TT 33.303 ps, port_skew/func/SS/clk 0.022466 ns
  PASS  ir           drop 1.3511 % (VDD, the worst rail)
  PASS  power        113.1 mW on test=workload,seed=11, func, TT; library power 53.115 mW
  PASS  coverage     lines 99.605 %, branches 98.913 %
  PASS  mutants      all 96.7 % (29 of 30), control 95.0 % (19 of 20)
  PASS  goals        10 of 10 items passed (cells added, removed, moved, resized 0; nets_rerouted 73)
  SIGNOFF PASS tekoa_lb_no_block: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The replay window run (``make signoff-replay``) read 146.0 mW (145.9 mW in
signoff-19 and the release run of 1.4, 145.95 against 145.99 mW unrounded) and
2.11% VDD, 1.95% VSS of drop (2.1144% against 2.1139%), over a window that now
starts and ends 0.454 ns earlier.

The project's checks of the same run::

  PASS clock tree: apb_pclk slow 192/12, clk slow 356/39, apb_pclk fast 124/11, clk fast 221/30;
       widest gate reach 59.4 um
  PASS hold buffers: 6390 cells, 416.9 um2, 4.18% of 9975.8 um2
  PASS SLVT share: 3741 SLVT cells of 61120, 6.12%
  PASS utilization: 62.06% at the start; 68.78% final
  PASS scan chains traced and shifted: 17 chains, 13588 flops, 88 spare flops in chains of their clock
  PASS xprop: 1843 samples of the control outputs, none unknown
  check_floorplan on the ECO's layout: every check passed
  PASS spare groups, spare clocks, spare reach (17.3 um) on the base; spare report: 34 taken, 494 left
  equivalence: EQUIVALENT (the ECO's routed netlist against the patched RTL)
  formal: issue_head proved; formal: bank15_copy_b proved (patched RTL)
  registers 1, blocks 3, reset_core 3, reset_apb 2 NO_BLOCK cases: BENCH PASS
  make bad-inputs: every check failed its bad input, the window faults at 0.909 and 0.833 ns among them

The bad inputs now include ``make -C tests window-fails`` at both periods,
whose four faulty copies each failed their run (``apb_reset_late`` and
``floor_late`` shown above at both periods; the two NO_BLOCK copies as well).
