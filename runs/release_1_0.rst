Release 1.0
===========

Run release-1.0: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout
of commit ffd0b86 with an empty build folder. It rebuilt
synthesis, the whole flow to GDS, the layout picture and the hand-off views,
read every view back, ran the sign-off command with the release bars and then
``make checks`` and ``make check-floorplan``. It took 35 min 49 s on this
machine (8 threads for the flow and 8 jobs for sign-off). The layout is
byte-identical to flow-8's and signoff-8's (same DEF and netlist).

Verdict **SIGNOFF PASS**: 29 checks passed, five not applicable (frozen,
antenna, rebuilt, levels, faults). ``signoff/pending`` is empty, so nothing
was open. With ``--release`` the record check compares the figures with
``runs/signoff.csv`` and all 23 lay within 2%. The sign-off command will not
record in a release run, so the file comes from recorded whole runs:
signoff-8 (77f0b80) and signoff-9 (7aeddd2) wrote it, and signoff-10,
``make signoff SIGNOFF_ARGS=--record`` on the release commit ffd0b86 itself
after the release run, passed (28 passed, six not applicable) and wrote the
same file byte for byte, with every own check passing again.

::

  PASS  slack        setup/func/SS 0.074371 ns, output_setup/func/SS 0.072673 ns, hold/func/FF 0.010051 ns
  PASS  clocks       slew/func/TT 30.1 ps (at most 60), port_skew/func/SS/clk 0.020931 ns (at most 0.04545)
  PASS  electrical   slew/func/SS 0 pins over; worst 0.2809 ns (at most 0.32)
  PASS  ir           drop/VDD 2.4259 %, drop/VSS 2.5334 % (at most 3)
  PASS  coverage     lines 99.601 %, branches 98.315 %
  PASS  mutants      all: 30 of 30 caught (1 proved equivalent, 1 set aside); control: 19 of 20
  PASS  goals        die_area_um2 20575, die_aspect_ratio 1.6, replay_bundles_per_cycle 1
  PASS  power        191.7 mW on test=workload,seed=11, func, TT
  PASS  record       23 of 23 items passed
  SIGNOFF PASS tekoa_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst paths (``scripts/worst_paths.py``; clock pin arrivals in ps)::

  mode   check  corner  slack  launch  capture  class, group
  func   setup  SS       72.7   335.0   n/a     flop to port, clk: u_output.dq_lane_slot[278] -> dq_lane_slot[278]
  func   hold   FF       10.1   175.5   220.4   flop to macro, clk: u_replay.u_store.g_bank[5].data[42] -> u_replay.u_store.g_bank[5].u_copy_a.u_ram
  shift  setup  SS      407.0     0.0   n/a     flop to flop, path delay apb_pclk to clk: u_apb_regs.cmd_code[3] -> u_core_regs.g_counter[4].value[13]
  shift  hold   FF       10.1   175.5   220.4   flop to macro, as in func

The worst flop-to-flop setup path at SS has +74.4 ps
(``u_tracker.restore_length_m1[0]`` to ``u_tracker.track_s[45]``).

The project's own checks, in the same run::

  PASS clock tree: 13455 flops, 36 macros and 214 clock gates; latest insertion/spread in ps:
       apb_pclk slow 187/4, clk slow 354/51, apb_pclk fast 112/3, clk fast 226/38; widest gate reach 59.2 um
  PASS hold buffers: 476.1 um2, 4.77% of 9981.7 um2 of standard cells
  PASS SLVT share: 3904 SLVT cells of 60686, 6.43%
  PASS utilization: 62.08% at the start, 68.81% final
  PASS scan chains traced: 17 chains of 81 to 836 flops, 13455 in all
  PASS scan shift: 17 chains, 13455 flops, each loaded and unloaded with its own pattern in 1680 cycles
  PASS xprop: none unknown, from 40 ns of reset on
  PASS floorplan check: utilization, placement, keep-outs, macros, pin sides, scan chains, routing layers

The views (``make views``) read back: netlist and SPEF with each mode's SDC,
the LEF with the netlist (2,006 signal pins, supply pins on M9, pin access on
every pin), and the Liberty model at SS and FF (2,006 pins, 3,950 arcs each).

The clock report of this run is ``doc/clock_report.txt``. Its macro table,
at SS and FF, gives each SRAM's clock against the mean of the flops it
exchanges data with: from 25.5 ps early to 17.0 ps late at SS, from 21.2 ps
early to 10.8 ps late at FF. The worst setup from an SRAM to a flop is
+89.1 ps at SS (predictor way 0), and the worst hold from a flop into an SRAM
+13.3 ps at FF by the report's timing (predictor way 2), +10.1 ps in sign-off
(bank 5, copy a).

The one mutant that survives, 100 in the control set (the issue stage's head
pop with its mode term stuck at 1), is shown to change no output by the proof
of ``make -C tests formal``; the sign-off command does not read that proof and
lists it as a survivor. Not checked by this run: flat timing of the block in
a top, the GDS view by a reader (it is copied), and the SRAMs' timing and
power beyond their typical-only views.
