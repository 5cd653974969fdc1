ECO runs of release 1.2: MIN_TRIP on release 1.1's routed database
===================================================================

Runs eco-1 to eco-5 were ``make eco-final`` (the edit, release 1.1's ECO rounds and its final
stage) on release 1.1's routed database, rebuilt here byte for byte (signoff-12's DEF). Each
run changed one thing in ``flow/eco_edit.tcl`` or ``flow/eco_cones.py`` from the run before,
and the scripts as they stand are those of commit 35650ba. Slack by the router is its own
extraction after release 1.1's ECO rounds; slack by sign-off is ``signoff run --only slack``
with the ECO's configuration, and the cell figures are sign-off's ``frozen`` check. Release
1.1 (signoff-12) had +35.1 ps of setup at SS and +10.2 ps of hold at FF by sign-off, and
+23.4 and +13.0 ps by the router.

+-------+-------------------------------+-------------+---------------+---------------------------+--------------------------+
| Run   | Change                        | Router      | Sign-off      | Cells added, removed,     | Found                    |
|       |                               | setup, hold | setup, hold   | resized, moved; nets      |                          |
|       |                               | (ps)        | (ps)          | rerouted                  |                          |
+=======+===============================+=============+===============+===========================+==========================+
| eco-1 | first edit                    | -196.1,     | not run       | 411 and 120 by the edit;  | core copy on the west    |
|       |                               | +13.1       |               | not run                   | leaf, 130 um from its    |
|       |                               |             |               |                           | loads                    |
+-------+-------------------------------+-------------+---------------+---------------------------+--------------------------+
| eco-2 | leaf chosen without the new   | +16.9,      | not run       | 411 and 120 by the edit;  | four start cells moved   |
|       | flops, which had no place yet | +13.1       |               | 4 moved                   | by repair                |
+-------+-------------------------------+-------------+---------------+---------------------------+--------------------------+
| eco-3 | start cells locked from the   | +1.7, +13.1 | +27.5, +9.9   | 514, 120, 0, 0; 2,881     | hold under 10 ps at a    |
|       | first legalization on         |             |               |                           | predictor input          |
+-------+-------------------------------+-------------+---------------+---------------------------+--------------------------+
| eco-4 | nets shared by function; hold | +1.6, +13.1 | not recorded, | 490, 86, 1, 0; 3,012      | 48 ends mended, the      |
|       | pass after the route, floor   |             | +9.8          |                           | predictor input not      |
|       | 14 ps                         |             |               |                           | among them               |
+-------+-------------------------------+-------------+---------------+---------------------------+--------------------------+
| eco-5 | hold floor 15.5 ps            | +1.6, +13.1 | +24.4, +10.3  | 569, 86, 2, 0; 3,151      | all targets met          |
+-------+-------------------------------+-------------+---------------+---------------------------+--------------------------+

eco-1: the core copy on the wrong leaf
--------------------------------------

The edit put each new register on the leaf of its gate, or of a clone, whose flops lie nearest
its loads. The mean of a leaf's flops counted the new registers that were already joined to it,
at the origin, since they had no place yet. The core copy of ``MIN_TRIP`` went to the original
gate of ``u_core_regs.u_config_gate`` on the west side, and its path to the predictor read
-196.1 ps at SS::

  u_core_regs.min_trip[3]$_DFF_P_/CLK   361.8   (u_core_regs.u_config_gate.u_icg)
  load_slew17370/Y, load_slew17371/Y    702.6   two buffers across 130 um
  eco__079350_ ... eco__079390_         1337.4  the compare chain, nine cells
  required                              1141.4

The leaf's mean now leaves out the new registers, so the core copy takes clone 1 of its gate,
beside the predictor.

eco-2 and eco-3: start cells moved by repair
--------------------------------------------

Four cells of release 1.1 near the APB half moved (``_075406_``, ``_075411_``, ``_076059_``,
``_076102_``), between the first legalization and the second, while repair ran with them kept
as dont-touch but unlocked. The start cells now stay locked from the first legalization to the
end of the edit, and eco-3 and later moved none. eco-3 met every timing target but hold: sign-off
read +9.9 ps at FF on ``u_predictor.u_trainer.write_data[87]`` to predictor way 2's
``wd_in[19]``, against +10 ps handed to the top. Release 1.1 had +10.2 ps there.

eco-4: nets shared by function, and a hold pass
-----------------------------------------------

The usable cone copied 133 cells, 52 of them the tag compare in another shape than release 1.1's.
``flow/eco_cones.py`` now also shares a net whose values over random leaf words equal an old
net's, where both read the same leaves (at most 16) and agree on every assignment of them: 21
nets, and the usable cone fell to 92 copied cells (283 in all, from 333). A pass after the
route puts a delay cell before every end that the new wires took under the floor and more than
0.1 ps below its start. At a floor of 14 ps it mended 48 ends, but sign-off still read +9.8 ps
at the predictor input: the router had 14.92 ps there (15.14 ps in release 1.1), so the end was
above the floor. The floor was raised to 15.5 ps.

eco-5: the layout of release 1.2
--------------------------------

127 ends mended. Sign-off's slack: setup +24.4 ps at SS, worst on the new compare into
``u_predictor.lookup_usable``, and hold +10.3 ps at FF, the worst now a body-store flop pair::

  figures: period_ns=0.909 setup_slack_ns=0.024395 hold_slack_ns=0.010305
  0.0103 u_replay.u_store.g_bank[8].data[26]$_DFF_P_ to u_replay.u_store.g_bank[11].data[6]$_DFF_P_

=================================  ====================  ====================
Figure                             release 1.1           eco-5
=================================  ====================  ====================
Setup at SS, sign-off              +35.1 ps              +24.4 ps
Hold at FF, sign-off               +10.2 ps              +10.3 ps
``clk`` insertion, spread at SS    352.8, 44.6 ps        353.4, 45.2 ps
``clk`` insertion, spread at FF    225.0, 39.5 ps        225.5, 40.1 ps
``apb_pclk`` insertion, spread SS  181.6, 11.4 ps        213.1, 40.8 ps
``apb_pclk`` insertion, spread FF  110.6, 12.8 ps        120.8, 21.8 ps
Hold cells                         6,463, 4.36%          6,616, 4.42%
SLVT                               6.46%                 6.42%
Scan chains                        17, 81 to 836 flops   17, 114 to 847 flops
=================================  ====================  ====================

The ``apb_pclk`` spread grew because the ``config`` and ``cfg_data`` gates of the APB half now
drive 18 flops each with no buffer, and arrive at 209 to 213 ps at SS against 173 to 185 ps for
the rest. It stays under the 60 ps limit. The 3,151 rerouted nets are nets whose wires the
router changed around the new cells and delay cells: the incremental route takes back the
nets of changed pins (711 in the edit, then the hold pass and 1.1's round), and detailed
routing moves neighbours to make room for them.

Not checked by these runs: the whole sign-off (power, drop, DRC, LVS and the function checks),
which the ECO's whole run records.
