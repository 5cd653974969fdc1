Project checks on the first routed layout
=========================================

Run checks-1: ``make checks FINAL=build/lead/final1/6_final`` on a copy of the
routed layout that signoff-1 judged (commit 0709d0e), with the flow's
extracted parasitics. Every check passed::

  PASS clock insertion and skew: 13325 flops and 36 macros; latest insertion/spread in ps: apb_pclk slow 202/9, clk slow 329/38, apb_pclk fast 121/13, clk fast 206/37
  PASS hold buffers: 8634 cells (8634 named hold_*, 0 more of HB[0-9]*), 550.9 um2, 5.62% of 9806.3 um2 of standard cells, limit under 7%, in build/lead/final1/6_final.def
  PASS SLVT share: 2943 SLVT cells of 60927, 4.83% (limit 32%), 9.7% LVT, in build/lead/final1/6_final.def
  PASS utilization: 61.98% at the start (build/lead/final1/2_grid.def), target 62% within 0.5 point; 68.48% final (build/lead/final1/6_final.def)
  PASS scan chains traced: 17 chains of 83 to 828 flops, 13325 in all, traced in build/lead/final1/6_final.v
  PASS scan shift: 17 chains, 13325 flops, each loaded and unloaded with its own pattern in 1664 cycles
  PASS xprop: 1913 samples of pd_ready, pd_redirect_valid, dq_valid, apb_pready and apb_pslverr, none unknown, from 40 ns of reset on
  all checks passed

The clock report below is an excerpt of ``build/checks/clock/clock_report.txt``,
written by ``scripts/check_clock.py``. Arrivals are late rising arrivals with
the constraints' derates, in ps; the offset is from the mean of the flops on
the same clock. The fakeram views are typical only, so their pins' arrivals
are exact but their own timing is an estimate.

::

  corner  clock      kind       pins  earliest     mean   latest  spread
  slow    apb_pclk   all          83     193.0    198.2    201.7     8.7
  slow    apb_pclk   flop         83     193.0    198.2    201.7     8.7
  slow    clk        all       13278     290.6    304.5    328.9    38.3
  slow    clk        flop      13242     290.6    304.6    328.9    38.3
  slow    clk        macro        36     291.6    303.0    315.6    24.0
  fast    apb_pclk   all          83     108.4    113.6    121.1    12.7
  fast    apb_pclk   flop         83     108.4    113.6    121.1    12.7
  fast    clk        all       13278     168.4    180.1    205.6    37.2
  fast    clk        flop      13242     168.4    180.1    205.6    37.2
  fast    clk        macro        36     173.3    182.7    190.7    17.5
  
  Macro clock pins, and their offset from the mean of the flops on their clock
  
  instance                                      master               slow   offset     fast   offset
  u_predictor.g_way[0].u_ram.u_ram              fakeram7_256x34     291.6    -12.9    173.3     -6.8
  u_predictor.g_way[1].u_ram.u_ram              fakeram7_256x34     298.6     -6.0    177.1     -3.0
  u_predictor.g_way[2].u_ram.u_ram              fakeram7_256x34     295.1     -9.5    181.5      1.5
  u_predictor.g_way[3].u_ram.u_ram              fakeram7_256x34     296.2     -8.4    187.6      7.5
  u_replay.u_store.g_bank[0].u_copy_a.u_ram     fakeram_32x46       293.5    -11.0    174.1     -5.9
  u_replay.u_store.g_bank[0].u_copy_b.u_ram     fakeram_32x46       297.7     -6.8    177.2     -2.9
  u_replay.u_store.g_bank[10].u_copy_a.u_ram    fakeram_32x46       293.2    -11.3    174.4     -5.7
  u_replay.u_store.g_bank[10].u_copy_b.u_ram    fakeram_32x46       299.0     -5.6    177.8     -2.3
  u_replay.u_store.g_bank[11].u_copy_a.u_ram    fakeram_32x46       297.8     -6.8    183.0      3.0
  u_replay.u_store.g_bank[11].u_copy_b.u_ram    fakeram_32x46       294.1    -10.4    179.2     -0.9
  u_replay.u_store.g_bank[12].u_copy_a.u_ram    fakeram_32x46       304.0     -0.5    182.2      2.1
  u_replay.u_store.g_bank[12].u_copy_b.u_ram    fakeram_32x46       306.7      2.1    184.6      4.6
  u_replay.u_store.g_bank[13].u_copy_a.u_ram    fakeram_32x46       298.8     -5.8    178.1     -2.0
  u_replay.u_store.g_bank[13].u_copy_b.u_ram    fakeram_32x46       295.1     -9.4    175.5     -4.6
  u_replay.u_store.g_bank[14].u_copy_a.u_ram    fakeram_32x46       303.9     -0.6    185.5      5.4
  u_replay.u_store.g_bank[14].u_copy_b.u_ram    fakeram_32x46       297.5     -7.0    181.1      1.0
  u_replay.u_store.g_bank[15].u_copy_a.u_ram    fakeram_32x46       297.3     -7.3    180.7      0.6
  u_replay.u_store.g_bank[15].u_copy_b.u_ram    fakeram_32x46       305.1      0.6    184.4      4.3
  u_replay.u_store.g_bank[1].u_copy_a.u_ram     fakeram_32x46       301.0     -3.5    176.4     -3.7
  u_replay.u_store.g_bank[1].u_copy_b.u_ram     fakeram_32x46       300.5     -4.1    175.9     -4.2
  u_replay.u_store.g_bank[2].u_copy_a.u_ram     fakeram_32x46       303.0     -1.6    183.8      3.8
  u_replay.u_store.g_bank[2].u_copy_b.u_ram     fakeram_32x46       305.1      0.6    185.8      5.8
  u_replay.u_store.g_bank[3].u_copy_a.u_ram     fakeram_32x46       313.0      8.4    189.6      9.5
  u_replay.u_store.g_bank[3].u_copy_b.u_ram     fakeram_32x46       307.7      3.2    184.5      4.4
  u_replay.u_store.g_bank[4].u_copy_a.u_ram     fakeram_32x46       313.0      8.5    188.4      8.4
  u_replay.u_store.g_bank[4].u_copy_b.u_ram     fakeram_32x46       315.6     11.1    190.7     10.7
  u_replay.u_store.g_bank[5].u_copy_a.u_ram     fakeram_32x46       312.1      7.6    189.4      9.3
  u_replay.u_store.g_bank[5].u_copy_b.u_ram     fakeram_32x46       309.3      4.8    186.3      6.2
  u_replay.u_store.g_bank[6].u_copy_a.u_ram     fakeram_32x46       306.7      2.2    185.1      5.0
  u_replay.u_store.g_bank[6].u_copy_b.u_ram     fakeram_32x46       314.6     10.0    189.7      9.6
  u_replay.u_store.g_bank[7].u_copy_a.u_ram     fakeram_32x46       312.9      8.4    190.1     10.1
  u_replay.u_store.g_bank[7].u_copy_b.u_ram     fakeram_32x46       309.4      4.9    186.2      6.2
  u_replay.u_store.g_bank[8].u_copy_a.u_ram     fakeram_32x46       306.0      1.4    184.3      4.3
  u_replay.u_store.g_bank[8].u_copy_b.u_ram     fakeram_32x46       309.4      4.9    187.3      7.3
  u_replay.u_store.g_bank[9].u_copy_a.u_ram     fakeram_32x46       297.5     -7.0    183.1      3.0
  u_replay.u_store.g_bank[9].u_copy_b.u_ram     fakeram_32x46       304.2     -0.4    184.7      4.6
