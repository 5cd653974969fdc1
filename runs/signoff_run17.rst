signoff-17: the first base layout with spare cells
==================================================

Release 1.3 re-spins the block from the RTL with release 1.2's ``MIN_TRIP`` merged in
(commit 85ccb2b) and with spare cell groups made in the placement stage (commit 93216cf). The
synthesized netlist is byte for byte release 1.2's ECO netlist (46,353 cells, sha256
``a9a233e2``). The flow ran once to its final stage (spare-1), and signoff-17 is the whole
recorded sign-off of that layout, ``make signoff SIGNOFF_ARGS=--record`` at commit 71c3ab1,
which found every stage up to date and judged the same layout. It ended SIGNOFF PASS with
``signoff/tekoa_lb.toml`` (28 passed, six not applicable: frozen, antenna, rebuilt, levels,
faults, record) and wrote ``runs/signoff.csv``. The replay window, ``make checks`` (the spare
check included), the floorplan check and both proofs passed in the same run.

::

  SIGNOFF PASS tekoa_lb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS spare groups: 44 groups of 12 cells and a tie, each of its mix and masters, every gate
       input and flop D on the group's own tie, gate outputs open
  PASS spare clocks: 11 groups on apb_pclk, each with a cell within 30 um of a flop of
       u_apb_regs.*, the other 33 on clk with a cell beyond it (closest to the line by 3.0 um)
  PASS spare reach: 60394 logic cells; the farthest is _048106_, 17.3 um from the box of spare_8_0
  PASS scan shift: 17 chains, 13588 flops, each loaded and unloaded with its own pattern in 1690 cycles

Spare cells
-----------

The grid came out at 9 by 6 points, 19.92 by 18.54 um. Six points that fell on a macro, its
halo or a channel blockage moved beside it, and ten were dropped because another group stood
within 10 um (2_2, 3_2, 4_2, 2_3, 3_3 and 4_3 over the body array, and 7_4, 8_4, 7_5 and 8_5
over the predictor).

==================================  ============  ==========================================
Figure                              Plan          spare-1 (signoff-17)
==================================  ============  ==========================================
Groups                              about 36      44, 11 on ``apb_pclk``
Cells                               about 470     572: 88 each of NAND2, NOR2 and INV, 44 each
                                                  of XOR2, AO22, OAI21, BUFx4 and TIELO,
                                                  88 scan flops
Area                                about 65 um2  76.3 um2, 0.77% of 9,975.8 um2 of cells
Flop clock pins                     72            88: 66 on ``clk``, 22 on ``apb_pclk``
Farthest logic cell from a group    25 um         17.3 um
Library power of the spare cells    about 0.2 mW  0.091 mW, all of it in the 88 flops
==================================  ============  ==========================================

The power is the sum over the ``spare_*`` instances of sign-off's per-instance table on the
workload at TT (``build/signoff/power/instances.tsv``). It holds the flops' own clock-pin
energy. The charge of their clock pins and the wire to them is booked to the tree's buffers,
which are shared with other sinks, so that part is not separated here.

Four groups in the north centre (4_4, 3_5, 4_5, 5_5) take ``apb_pclk``. The APB side's
synchronizer of the core reset, ``u_apb_regs.u_sync_core_reset.sync_stage1``, is placed beside
``rst_n`` at (89.8, 111.2) um, and the 30 um rule counts every cell of ``u_apb_regs``. The other
seven ``apb_pclk`` groups stand along the west edge. The ``apb_pclk`` chain holds 136 flops, 22
of them spares, and the ``clk`` chains 840 or 841, with 0 to 16 spares each.

Every repair step of the flow warns ``RSZ-9918`` that the 44 tie outputs drive too many pins
to be split. Each tie drives 22 pins, and its net is ``dont_touch``, so repair leaves it.
Sign-off's ``electrical`` check found no pin over its limits.

Spares against no spares
------------------------

To see what the spares cost, the same netlist was also run through the flow with the spare
script left out, in a scratch copy of the flow folder (spare-0, not committed). The two runs
differ in their placement from the start, and the flow's results move by tens of ps from one
placement to the next, so the comparison shows no cost that stands out from that spread.

=====================================  ============  ============
Router's figure, after the ECO rounds  spare-0       spare-1
=====================================  ============  ============
Setup at SS                            +1.3 ps       +18.2 ps
Hold at FF                             +13.0 ps      +13.0 ps
Cells, hold cells                      61,235, 5.00% 60,922, 4.14%
Detailed route                         848 s         74 s
=====================================  ============  ============

Sign-off
--------

The worst setup path at SS is ``u_input.entry_valid[0]`` into the address of predictor way 1
(+32.1 ps), the worst hold at FF a body macro's write data (``g_bank[10].data[4]`` into
``u_copy_b``, +10.1 ps), and the shift mode's worst hold is the same macro input. Sign-off's ``equiv``, ``rtl``,
``structure``, ``crossings`` and ``constrained`` reported nothing about the spares, so the
configuration needs no entry for them.

Release 1.2 (signoff-15, on the ECO's layout) against release 1.3 (signoff-17):

=============================================  =====================  =====================
Figure                                         1.2 (signoff-15)       1.3 (signoff-17)
=============================================  =====================  =====================
Setup at SS                                    +26.3 ps               +32.1 ps
Hold at FF                                     +10.3 ps               +10.1 ps
``clk`` insertion and spread at SS             353.3 / 44.5 ps        356.2 / 39.2 ps
``clk`` insertion and spread at FF             225.3 / 39.7 ps        221.2 / 30.2 ps
``apb_pclk`` insertion and spread at SS        196.6 / 23.6 ps        192.4 / 12.5 ps
``apb_pclk`` insertion and spread at FF        113.2 / 12.7 ps        124.1 / 11.3 ps
SRAM clocks against their flops' mean, SS      -9.2 to -0.4 ps        -9.0 to +6.8 ps
Clock gate reach                               62.3 um                59.4 um
Clock slew at TT, flops and SRAMs              42.8 and 42.4 ps       33.9 and 43.6 ps
Hold cells                                     4.43% (6,632 cells)    4.18% (6,390 cells)
SLVT cells                                     6.41%                  6.12%
Utilization, start and final                   61.95% / 68.72%        62.06% / 68.78%
Cells, synthesized and placed                  46,353 / 60,957        46,353 / 60,922
Scan flops, chains                             13,500, 114 to 847     13,588, 136 to 841
IR drop, workload (VDD / VSS)                  1.35% / 1.25%          1.35% / 1.25%
IR drop, replay window (VDD / VSS)             2.12% / 1.95%          2.11% / 1.95%
Library power, workload at TT                  52.5 mW                53.1 mW
``power_mw`` with the macro estimates          112.5 mW (145.7 mW     113.1 mW (145.9 mW
                                               replay window)         replay window)
Coverage, lines and branches                   99.5% / 97.5% (twelve  99.6% / 98.9%
                                               runs)
Mutants                                        29 of 30, 19 of 20     29 of 30, 19 of 20
=============================================  =====================  =====================

The clock figures are ``make check-clock``'s (the clock report), the slews ``make
report-clock-slew``'s, and the rest sign-off's or the project checks' of the same run. Release
1.2's utilization is measured against release 1.1's floorplan, on which its ECO was made. The
coverage of release 1.2 at its release counted the twelve runs alone; its ``min_trip`` run was
an extra bench. Here the twelve runs hold it (``runs/testbench_merge.rst``). The surviving
mutants are 20 and 99 again, each with its proof (``make -C tests formal``, passed in this run).

Not run or not judged
---------------------

The ECO stages were not run on this layout, since no change is applied. ``runs/signoff.csv``
still holds release 1.2's ``tekoa_lb_min_trip`` rows from signoff-16, which no configuration at
this commit reads. The SRAM views are typical only, as before.
