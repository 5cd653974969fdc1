Release 1.1
===========

Run release-1.1: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit
f1e8d81 with an empty build folder. It rebuilt synthesis, the whole flow to GDS, the layout
picture and the hand-off views, read every view back, ran the sign-off command with the
release bars, then ``make signoff-replay``, ``make checks`` and ``make check-floorplan``. It
took 49 min on this machine (8 threads for the flow and 8 jobs for sign-off) and ended with
exit 0. The layout is byte-identical to signoff-12's (same DEF and netlist, sha256
ebb28c26... and e52dbada...).

Verdict **SIGNOFF PASS**: 29 checks passed, five not applicable (frozen, antenna, rebuilt,
levels, faults). ``signoff/pending`` is empty, so nothing was open. With ``--release`` the
record check compared the figures with ``runs/signoff.csv``, which signoff-12 wrote with
``--record``, and all 24 lay within 2%. After the release run, signoff-13, ``make signoff
SIGNOFF_ARGS=--record`` on the release commit f1e8d81 itself in the same checkout, passed
(28 passed, six not applicable), wrote the same ``runs/signoff.csv`` byte for byte, and
every project check and the replay-window run passed again, so the file comes from a
recorded whole run of the release commit.

::

  PASS  slack        setup/func/SS 0.03511 ns, output_setup/func/SS 0.078855 ns, hold/func/FF 0.010155 ns
  PASS  clocks       slew/func/TT 42.901 ps (at most 60), port_skew/func/SS/clk 0.013803 ns (at most 0.04545)
  PASS  ir           drop/VDD 1.3519 %, drop/VSS 1.2511 % (at most 3)
  PASS  power        112.5 mW on test=workload,seed=11, func, TT
  PASS  mutants      all: 29 of 30 caught (1 proved equivalent); control: 19 of 20 (1 set aside)
  PASS  goals        library_power_mw 52.499 (at most 60), die_area_um2 20575, die_aspect_ratio 1.6,
                     replay_bundles_per_cycle 1
  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  make signoff-replay: power 145.6 mW; drop/VDD 2.1153 %, drop/VSS 1.9513 % (at most 3)

The project's own checks, in the same run::

  PASS clock tree: 13455 flops, 36 macros and 249 clock gates; latest insertion/spread in ps:
       apb_pclk slow 182/11, clk slow 353/45, apb_pclk fast 111/13, clk fast 225/39; widest gate reach 62.3 um
       (every macro within 20 ps of its flops at SS: -9.3 to -0.4 ps)
  PASS hold buffers: 6463 cells, 431.7 um2, 4.36% of 9910.8 um2 of standard cells
  PASS SLVT share: 3907 SLVT cells of 60457, 6.46%
  PASS utilization: 61.95% at the start, 68.45% final
  PASS scan chains traced: 17 chains of 81 to 836 flops, 13455 in all
  PASS scan shift: 17 chains, 13455 flops, each loaded and unloaded with its own pattern in 1680 cycles
  PASS xprop: 1843 samples of the control outputs, none unknown, from 40 ns of reset on
  PASS floorplan check: utilization, placement, keep-outs, macros, pin sides, scan chains, routing layers

The figures, the clock report and the before-and-after table against release 1.0 are in
``runs/signoff_run12.rst``, since the layout is the same. What stays open is listed there
and in the README: mutant 20 (copy b of bank 15, never read) and mutant 100 survive, setup
fell to +35.1 ps on a path that the gating does not touch, and the SRAM views are typical
only, so power, drop and SRAM timing are estimates. Not checked by this run: flat timing of
the block in a top, and a read-back of the GDS view (it is copied).
