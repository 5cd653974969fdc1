Release 1.4 ECO: CTRL.NO_BLOCK on release 1.3's spares
======================================================

Release 1.4 adds ``CTRL.NO_BLOCK`` in metal only on release 1.3's routed database (Tekoa-LB
plan, Release 1.4). The base layout rebuilt from the head's ``rtl/`` is release 1.3's byte for
byte (DEF sha256 ``87be0aed...``), and every run below starts from it. Four runs decided the
stage; their rows are nb-1 to nb-3 and signoff-19 in the table of runs.

Comparison
----------

``make eco-compare`` on release 1.3's and the patched synthesized netlists (46,353 and 45,940
cells): round 1 found two points that differ, ``apb_prdata[3]`` and
``u_issue.block_pending$_DFF_P_:data``, and round 2, with both opened, proved every other point
equal, register by register, with the three new registers taken out as free inputs (6.9 s at
8 threads; 3.6 s and 3.2 s a round). It ran again at 4 threads with the same points
(``make eco-compare EQUIV_THREADS=4``, see below).

nb-1: first mapping, the router free to move neighbours
-------------------------------------------------------

The first spare stage mapped 32 copied cells onto 36 gates and three flops (the cone of
``block_pending`` was copied whole then, with its 32-cell tag compare, until the choice on the
new register replaced it), routed the 72 touched nets in the routed database, and the router
moved 234 neighbours' wires on M1 to M7 to clear its 390 first markers. A first placement put
the core's copy beside the register file and the NAND of ``block_pending`` beside it, 120 um from
the issue stage, which missed setup by 346.7 ps at SS through the old ``block_pending`` input's
AND3 driving that wire; weighing the layout's nets above the new register's output and a spare
buffer on long nets from weak drivers cleared it (setup back to +17.7 ps by the router, no limit
missed).

The whole sign-off run of that layout (``signoff run signoff/tekoa_lb_no_block.toml``, before
any of this was committed) failed equiv and rtl: ``apb_prdata[3]`` read a net of the layout that
carries the complement of the old netlist's net of the same cell (``_047956_``, an inverter that
repair now feeds from an inverter of its own). The comparison of the routed netlist with the
patched synthesized netlist found the one point, and the cone walk now shares a layout net only
where its cell carries the old net's values. The run also failed coverage and gatesim on a
testbench patch still being written, crossings on an entry that named the RTL register as well
as the spare flop, and record, which had no row for the new configuration. Its slack passed:
setup +32.1 ps at SS, hold +10.07 ps at FF, as release 1.3.

nb-2: the other nets held as fixed wiring
-----------------------------------------

To keep every other wire in place, a scratch copy of the edited layout was written with every
routed net but the touched ones as a special net, its wires as special wiring of the same widths,
extensions and vias, the touched nets were routed there alone (64 nets, 117 s), and their wires
were spliced back into the layout. The spliced layout, checked whole, had 6 markers (end-of-line
and corner spacing on M5 against held wires, and two of the new nets on M2) that the scratch
route had not seen against special wiring. Rounds that let the nets beside each marker move as
well grew the markers to 9 and then 36, so the method was dropped at its fourth round, and none
of its scripts were kept.

nb-3: every other net gives way last
------------------------------------

The router takes a list of nets that give way last. With every routed net but the touched ones
in that list, the 64 touched nets routed in 5 s with 244 first markers and none left, and 9
neighbours were rewired (``_001817_``, ``_014283_``, ``_014308_``, ``_014589_``, ``_014656_``,
``_033410_``, ``net14823``, ``net2955``, ``net5794``), none of them a clock net. This is the
stage as committed (f6b17a3).

A make of the pictures with ``FLOW`` set to the ECO's folder took the base flow's rules there
and rebuilt the base flow inside ``build/eco/flow`` over the ECO's layout, while a
layout-only sign-off run of that layout was in its last checks. That run was stopped and is not
counted, the views and project checks made from the overwritten folder were discarded, and the
ECO was rebuilt from the base (``make eco``, the same layout, ECO DEF sha256 ``30327a8a...``).
The pictures are now a target of their own that reads the ECO's files as they stand (e68efb1).

The spares and nets of release 1.4
----------------------------------

``make eco`` (``build/eco/flow/eco_spares.json``, ``eco_masks.json`` and ``make
eco-spare-report``), the same in signoff-19:

::

  eco_cones: 0 changed points and 2 on new registers from the comparison, 3 new registers,
    5 endpoints in all; 19 cells copied, 15 nets of the layout shared (8 of them proved equal by function)
  eco_spares: 19 copied cells in a cone of 25 inputs and 5 outputs
  eco_spares: 31 gates and 3 flops mapped onto spares (ao 4, buf 1, flop 3, inv 12, nand 5, nor 5, oai 4)
  eco_masks: 73 nets rewired, 64 with changed pins, 9 others; layers changed M1 M2 M3 M4 M5 M6 M7
    V1 V2 V3 V4 V5 V6; unchanged M8 M9; 0 cells changed
  spare report: 34 spares taken, 494 left

The three flops: ``spare_1_4_flop1`` holds ``CTRL.NO_BLOCK`` on the APB side,
``spare_1_5_flop1`` the bit of the configuration word (both ``apb_pclk``), and
``spare_1_3_flop1`` the core's copy (``clk``). Each gate's function below is the endpoint that
its output reaches through the other spares, traced on the routed netlist:

==========================================  ================================================
Function (the endpoint the gates drive)     Spares taken
==========================================  ================================================
APB side's bit: hold mux on ``commit``,     ``spare_0_4``: ``nor1``, ``oai0``;
clear on ``apb_rst``                        ``spare_1_3``: ``inv0``, ``inv1``;
                                            ``spare_1_4``: ``ao0``, ``nand1``
Configuration word's bit: hold mux on       ``spare_0_3``: ``inv0``; ``spare_0_4``: ``nor0``;
``resend_launch`` or ``launch_cfg``         ``spare_0_5``: ``nor0``, ``oai0``;
                                            ``spare_1_4``: ``inv1``, ``nand0``, ``oai0``;
                                            ``spare_1_5``: ``oai0``
Core's copy: hold mux on ``hold_defaults``  ``spare_0_3``: ``ao0``, ``inv1``, ``nor0``;
or ``take_cfg``                             ``spare_0_4``: ``inv0``
``apb_prdata[3]``: bit 3 of a local read    ``spare_0_4``: ``inv1``, ``nand0``, ``nand1``;
of ``CTRL``                                 ``spare_0_5``: ``ao0``, ``inv0``, ``inv1``,
                                            ``nor1``; ``spare_1_4``: ``inv0``;
                                            ``spare_1_5``: ``ao0``
The APB side's bit, inverted, for both of   ``spare_1_5``: ``inv1``
the above
The core's copy driven 140 um east, to its  ``spare_1_3``: ``buf0``
own hold mux and to ``block_pending``
``block_pending``: the old input when the   ``spare_7_2``: ``nand0``, ``inv0``
core's copy is clear, else 0
==========================================  ================================================

The nets rerouted are the 64 touched
nets (the new nets, the sources that gained a load, ``block_pending``'s old input, the port
buffer's old input, which now has its driver alone, and the tie nets of the seven groups) and
the 9 neighbours listed under nb-3. Masks changed: M1 to M7 and the cuts V1 to V6 (M1 and V1 in
the spares' pin access). The stock left is 494 cells: 76 INV, 83 NAND2, 83 NOR2, 44 XOR2,
40 AO22, 40 OAI21, 43 BUFx4, 65 flops on ``clk`` and 20 on ``apb_pclk``; every group but the
seven used is whole, and ``spare_0_4`` has only its AO22, BUFx4, XOR2 and two flops left.

For each cell that the change touches, the spare report gives the nearest free spare flop of
each clock. Cells of the APB register file have an ``apb_pclk`` flop 6 to 17 um away and a
``clk`` flop 33 to 54 um away; ``block_pending`` and its old input's AND3 have a ``clk`` flop
9.5 and 13.2 um away and an ``apb_pclk`` flop 71 and 96 um away. The four north-centre
``apb_pclk`` groups of release 1.3's rule took no part in this change.

Hold and timing
---------------

signoff-19 (``runs/signoff_run19.rst``) read setup +32.1 ps at SS and hold +10.07 ps at FF in
both modes, as release 1.3, and ``scripts/hold_ends.py`` found no end pushed under the 10 ps
kept for the top among the 1,897 ends under 15 ps (``runs/eco_hold_ends.txt``). The check was
seen to fail once, on a copy of signoff-19's FF table with one end set to 8.5 ps::

  FAIL hold ends pushed under the target: u_apb_regs.cfg_data[3]$_DFF_P_/SI (func): 13.58 -> 8.50 ps

The comparison ran at 8 and at 4 threads (``make eco-compare EQUIV_THREADS=4``) with the same
two changed points and the same three registers taken out.
