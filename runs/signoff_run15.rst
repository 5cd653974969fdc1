Fifteenth whole sign-off run: release 1.2's ECO layout
======================================================

Run signoff-15: ``make signoff SIGNOFF_ARGS=--record`` in this checkout at commit 9d7bfdc,
the first whole run of release 1.2. It rebuilt nothing of release 1.1's database (signoff-12's
layout, byte for byte), applied the ECO (``runs/eco_runs.rst``, the layout of eco-5 with the
new registers of the APB config and cfg_data gates on clones of their own), drew the picture,
built and read back the views, ran the sign-off command with
``signoff/tekoa_lb_min_trip.toml``, the replay window, the project's checks on the ECO's
layout, the floorplan check, the two proofs on the patched RTL and the ``min_trip`` run, in
36 min. Every step passed. The commits after 9d7bfdc up to the release change documents and
records only.

signoff-14, the whole run of commit 0f25a37 before it, ended SIGNOFF FAIL on one check::

  FAIL  clocks       14 of 16 items passed, 1570 s
          fail slew/func/TT: 71.674 ps (at most 60), u_apb_regs.cfg_data[12]$_DFF_P_/CLK; 36 of 13500 pins over

The APB config and cfg_data gates drive their flops with no buffer between, and took 12 new
flops each beside their 6. The new flops of such a leaf now hang on a clone of their gate, an
x4 cell (an x2 clone still gave 62.1 ps by ``make report-clock-slew``). Every other check of
signoff-14 passed, with the same figures as below but for the clock tree's.

Verdict **SIGNOFF PASS**: 29 checks passed, five not applicable (antenna, rebuilt, levels,
faults, record). ``--record`` wrote the 22 figures of ``tekoa_lb_min_trip`` to
``runs/signoff.csv``, beside release 1.1's.

::

  PASS  frozen       6 of 6 items passed (86 removed cells and 47 clock-tree changes listed under except)
  PASS  slack        setup/func/SS 0.026332 ns (u_predictor.g_way[3].u_ram.u_ram/rd_out[7] to
                     u_predictor.lookup_usable), hold/func/FF 0.0103 ns (g_bank[12].data[42] to
                     g_bank[12].u_copy_a wd_in[42])
  PASS  clocks       slew/func/TT 42.796 ps (at most 60), port_skew/func/SS/clk 0.014102 ns
  PASS  electrical   slew/func/SS 0 pins over; worst eco__075280_/A 0.3018 ns (at most 0.32)
  PASS  ir           drop/VDD 1.3519 %, drop/VSS 1.2511 % (at most 3)
  PASS  power        112.5 mW on test=workload,seed=11, func, TT (library power 52.516 mW)
  PASS  coverage     lines 99.6 %, branches 98.87 % (99.5 % and 97.5 % by the twelve runs alone)
  PASS  mutants      all 29 of 30 (96.7 %), control 19 of 20 (95.0 %); survivor 20 (bank 15's copy b)
  PASS  goals        library_power_mw 52.516 (at most 60), cells_added 586 (at most 980),
                     cells_removed 86 (at most 172), cells_moved 0 (at most 0); cells_resized 2,
                     nets_rerouted 2973
  SIGNOFF PASS tekoa_lb_min_trip: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  make signoff-replay: power 145.7 mW; drop/VDD 2.1154 %, drop/VSS 1.9514 % (at most 3)

The project's own checks, in the same run::

  PASS clock tree: 13500 flops, 36 macros and 251 clock gates; apb_pclk slow 197/24, clk slow 353/45,
       apb_pclk fast 113/13, clk fast 225/40; widest gate reach 62.3 um; macro offsets at SS -9.2 to -0.4 ps
  PASS hold buffers: 6632 cells, 441.6 um2, 4.43% of 9964.8 um2 of standard cells
  PASS SLVT share: 3909 SLVT cells of 60957, 6.41%
  PASS utilization: 61.95% at the start (release 1.1's floorplan), 68.72% final
  PASS scan chains traced: 17 chains of 114 to 847 flops, 13500 in all
  PASS scan shift: 17 chains, 13500 flops, 1702 cycles
  PASS xprop: 1843 samples, none unknown, from 40 ns of reset on
  PASS floorplan check on the routed layout (scan chains traced through buffers and inverters)
  formal: issue_head proved; bank15_copy_b proved (patched RTL)
  min-trip: BENCH PASS

Before and after
----------------

=================================  ========================  ========================
Figure                             release 1.1, signoff-12   release 1.2, signoff-15
=================================  ========================  ========================
Setup at SS                        +35.1 ps                  +26.3 ps
Hold at FF                         +10.2 ps                  +10.3 ps
Shift setup, hold                  +384.5, +10.2 ps          +382.7, +10.3 ps
``clk`` insertion, spread, SS      352.8, 44.6 ps            353.3, 44.5 ps
``clk`` insertion, spread, FF      225.0, 39.5 ps            225.3, 39.7 ps
``apb_pclk`` insertion, spread SS  181.6, 11.4 ps            196.6, 23.6 ps
``apb_pclk`` insertion, spread FF  110.6, 12.8 ps            113.2, 12.7 ps
Clock slew at TT, flops            42.9 ps                   42.8 ps
Clock port skew, ``clk`` SS        13.8 ps                   14.1 ps
Library power                      52.5 mW                   52.5 mW
``power_mw``, replay window        112.5, 145.6 mW           112.5, 145.7 mW
IR drop, workload and replay VDD   1.35%, 2.12%              1.35%, 2.12%
Hold cells                         6,463, 4.36%              6,632, 4.43%
SLVT                               6.46%                     6.41%
Placed cells                       60,493                    60,957
Scan flops                         13,455                    13,500
=================================  ========================  ========================

The setup fell on the new compare: ``trip >= MIN_TRIP`` as synthesis built it is a chain
nine cells deep that the SRAM's read data enters at its head. Not checked by this run: flat
timing of the block in a top, and a read-back of the GDS view (it is copied). The
``min_trip`` run counted for coverage and mutants here as an extra bench; a release run
leaves it out, and ``make signoff`` runs it on its own.
