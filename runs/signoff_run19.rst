signoff-19: release 1.4's layout, CTRL.NO_BLOCK on release 1.3's spares
=========================================================================

signoff-19 is the whole recorded sign-off of release 1.4, ``make signoff SIGNOFF_ARGS=--record``
at commit fbf0d10. It rebuilt nothing of the base (release 1.3's layout, DEF sha256
``87be0aed...``), found the ECO up to date (ECO DEF sha256 ``30327a8a...``), drew the pictures,
built and read back the views of the ECO's layout, and ran the sign-off command with the ECO's
configuration. It ended SIGNOFF PASS with ``signoff/tekoa_lb_no_block.toml`` (29 passed, five not
applicable: antenna, rebuilt, levels, faults, record) and wrote the 22 figures of
``tekoa_lb_no_block`` into ``runs/signoff.csv``. Its steps after the sign-off command ran with
commits made while it ran, none of which touches the layout, the flow or the configuration:
the four-state runs of the tests folder (718b804) and the ECO's equivalence bad input
(100a640). The make exited 0 after about an hour, with ``every check failed its bad input`` as its
last line. The replay window (power and drop), every project check on the ECO's layout, the floorplan check, the spare check of the base, the spare report, the equivalence of the ECO's netlist with the patched RTL, both proofs on the patched RTL and the four NO_BLOCK runs passed in the same run, and every bad-input target failed its bad input (``make bad-inputs``).

::

  PASS  frozen       7 of 7 items passed
        base_layers, clock_tree, pins, pin_order, outline, layer/M8, layer/M9: 0 changes
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 73
  PASS  crossings    8 of 8 items passed (386 crossings)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  goals        10 of 10 items passed (cells_added, cells_removed, cells_moved, cells_resized 0 of at most 0)
  SIGNOFF PASS tekoa_lb_no_block: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against release 1.3
-------------------

The 1.3 column is signoff-17, the same base layout. The clock tree, the cells and their places
are release 1.3's, so the clock figures are the same to the picosecond.

==================================  ======================  ======================
Figure                              1.3 (signoff-17)        1.4 (signoff-19)
==================================  ======================  ======================
Setup at SS                         +32.1 ps                +32.1 ps (+32.07)
Hold at FF, both modes              +10.07 ps               +10.07 ps (+10.066)
Hold at SS                          +28.8 ps                +28.8 ps
Setup in shift mode at SS           +380.4 ps               +379.9 ps
Clock slew at TT (sign-off)         33.3 ps                 33.3 ps
Port skew, clk at SS                22.5 ps                 22.5 ps
Data slew, worst at SS              286 ps                  288 ps (``load_slew15883/A``)
Static drop, workload               1.35% VDD, 1.25% VSS    1.35% VDD, 1.25% VSS
Library power, workload at TT       53.1 mW                 53.1 mW (53.115)
``power_mw``                        113.1 mW                113.1 mW (113.115)
Wire length                         851,215 um              852,303 um
Cells placed, cell area             60,922, 9,975.8 um2     the same
Coverage, lines and branches        99.6%, 98.9%            99.6%, 98.9%
Mutants, all and control            29 of 30, 19 of 20      29 of 30, 19 of 20
Synthesized cells (``files.synth``) 46,353                  45,940 (the patched RTL's netlist)
==================================  ======================  ======================

The change added 1,088 um of wire (the new nets, and the seven tie nets rerouted to the pins
they kept). The worst data slew at SS is 288 ps on ``load_slew15883/A``, against 286 ps in
signoff-17, within the 320 ps limit.

Hold end by end (MR-03)
-----------------------

``scripts/hold_ends.py`` compared hold at FF, in both modes, end by end between release 1.3's
layout (``signoff run signoff/tekoa_lb.toml --only slack`` on the base) and signoff-19. It lists
the 1,897 ends under 15 ps before or after in ``runs/eco_hold_ends.txt``. No end went under the
10 ps kept for the top, and the worst end, the body macro's write data in both modes, stays at
+10.07 ps. 92 end-and-mode pairs moved by 0.05 ps or more: the most lost 0.51 ps
(``u_input.port_slot[522]`` D, 15.08 to 14.57 ps), and the most gained 0.94 ps
(``u_pass.x1_slot[27]`` SI, 14.09 to 15.03 ps). The ends that the change drives (the three spare flops'
data inputs, ``block_pending``'s data input and ``apb_prdata[3]``) are not in the list: each
holds 15 ps or more.
