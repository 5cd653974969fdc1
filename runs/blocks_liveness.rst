Lookup blocks and slot liveness: two RTL faults, their tests and the new layout
===============================================================================

Two faults in release 2.0's re-spin were seen at the ports in simulation, at 16
and 8 lanes and at both core periods. Neither corrupted the delivered stream.
Each lost behaviour that the interface specification promises: a lookup block,
and a capture. This record gives the cause and the mend of each, the directed
tests that show them, and the layout and sign-off runs of the mended RTL.
Setup is at SS and hold at FF, in ps.

A held loop blocked again
-------------------------

Interface, Training: after a redirecting squash of a replay bundle, lookups of
that loop's branch miss until the trainer next writes its entry, and the block
holds eight such blocks. In the predictor, ``block_set`` loaded the lowest free
entry, or the victim's when all eight were held, without comparing
``block_pc[25:2]`` with the keys already held, and stepped the victim pointer.
A loop blocked a second time within one replay (redirecting squashes of its
older outstanding bundles, youngest first, as when branches resolve out of
order) therefore took more entries and displaced another held loop, which then
hit and replayed although the trainer had never written its entry.

The mend (commit e74d9e2) compares the block's key with the eight held keys. A
match takes no entry and leaves the victim pointer alone, unless the trainer
clears that entry in the same cycle, in which case the block is taken as new.
(With all eight entries held, that case still displaced another loop; commit
cf2d7f0 mends it, ``block_write.rst``.)
The interface's Training section now says that a loop already held takes no
second entry.

A stale checkpoint read as live
-------------------------------

Interface, Capture: a slot is live while a replay bundle that reads it is
outstanding, and a capture takes only a slot that is not live. The directory's
liveness reads the replay flag and slot of every checkpoint entry in the
outstanding window. A pass-through bundle's tag joins the window as it is
issued, but its checkpoint is written in x1, a cycle later. In that cycle the
entry still held the tag's previous bundle (32 bundles earlier, or whatever a
core reset left), so a retired replay bundle made its slot live for one cycle,
and a capture decided in the next cycle found no free slot, or took a valid
slot while one was still invalid.

The mend (e74d9e2) leaves the tag in x1 out of liveness; from the next cycle
its entry is the bundle's own. The squash read is the only other reader of the
entries, and a squash names only a bundle that has been sent, whose entry is
written. The plan's unit table now describes the liveness as built.

Directed tests
--------------

The locked testbench cannot send redirecting squashes of chosen replay
bundles, so the runs have a testbench of their own (``tests/directed``,
commit 0b2fb15). It checks every delivered lane against its program, the tags,
iteration tags, exit redirects and the 32-bundle window, but not the locked
bench's latency, credit and counter checks.

=================  ==================================================================
Run                Stimulus and check
=================  ==================================================================
``block_again``    A (1 instruction, 300 trips) and B (25 trips) resident; B held by a
                   squash of its first replay bundle; A blocked eight times in one
                   replay, by squashes of its 10th back to its 3rd outstanding bundle,
                   3 to 5 cycles apart. B must not replay until the trainer writes it.
                   Then C1 to C8 held, C8 twice in one replay; none may replay before
                   its training.
``live_fresh``     A (16 instructions) replays 40 bundles, all retired; seven
                   one-instruction loops replay with retirement held; X is sighted
                   under a tag last used by A, and must take A's slot and replay from
                   iteration 2. Then, after a core reset that follows 32 of A's replay
                   bundles, eight loops in one fetch block must all be captured and
                   stay resident.
=================  ==================================================================

Each run was made at 16 and 8 lanes, at 0.909 and at 0.833 ns. The faulty
copies ``tests/cases/rtl/block_again.patch`` and ``live_stale.patch`` put the
logic back as it was before the mends, and ``make -C tests directed-fails``
requires each to fail with the rule's error from both forms of its run.

==================================  ==============================  =========================
Sources                             0.909 ns                        0.833 ns
==================================  ==============================  =========================
RTL before the mends (dc15f9b,      4 of 4 fail: block_again 3      4 of 4 fail, the same
``git archive`` outside the         errors, live_fresh 4 (8 lanes)  counts
checkout)                           or 5 (16 lanes)
Head (e74d9e2 on)                   4 of 4 BENCH PASS               4 of 4 BENCH PASS
Faulty copies on the head           each fails, both lane counts,   the same
                                    both forms' errors
==================================  ==============================  =========================

A line from each fault, at 0.909 ns and 16 lanes::

  BENCH ERROR cycle 1240 (1127000): blocked loop B at 51c07a40008c replayed before the trainer
    wrote its entry, with 2 loops held since their redirecting squashes and no ninth one
  BENCH ERROR cycle 1410 (1282000): live: X was not captured after its first usable sighting and
    ran in pass-through, though A's slot was not live: every replay bundle of A had retired

Weaknesses of these runs: they are deterministic, with credits returned at
once, no predecode bubbles and no clear squashes; training records are sent
directly while fetch is paused. On the faulty copy the second form of
``block_again`` sees C2 replay rather than C1, because the first form has
already moved the victim pointer on by one; with the first form cut out of a
scratch copy the faulty copy failed on C1. The three model tests added to
``tests/test_model.py`` pass on the model, which already keeps blocks as a set
and reads liveness from the outstanding bundles, so they exercise neither
fault. The model still holds blocks without the bound of eight.

The sign-off command's function checks on the mended sources (``make
function-grades`` at e74d9e2's sources, before the layout) passed at both
grades: lock, design 14 of 14, bench 16 of 16, coverage 99.6% of lines and
98.9% of branches, mutants 29 of 30 and 19 of 20 (survivors 20 and 99, as
before). Bundles per cycle 1.0 (15.97 and 15.96 instructions), replay window
2,416 and 2,049 cycles, the same as before the mends.

Layout
------

``make gds`` from an empty build folder. Synthesis gave 46,475 cells, 540 more
than release 2.0's earlier netlist (45,935): the eight key comparators and the
x1 tag mask.

flow-E, in the working copy with e74d9e2's sources and 064a3e2's flow but for
the gate at 60 ps, stopped at the global route stage's gate. Placement read -68.6 ps (the tracker's ``start`` to body
bank 3's address register, then ``rp_valid`` to the output registers, neither
near the mended logic), and the tree closed every class at +27.1 ps, hold
+9.3 ps. Global route read -244.6 ps before repair and -62.6 ps after it, on
lane 15's ``e3_slot[25]`` from ``e2_select[11]``, through two slew buffers of
172 and 139 ps on long wires. The next end was at -30.7 ps, TNS -205.9 ps, and
no gcell edge was short of free tracks (the router put the crowding at 143%
near (36.5, 49.0) um, west of the body array, as in flow-C). flow-C had read
that class at -51.2 ps on global routes and +37.4 ps after detailed routing, so
the gate went from 60 to 75 ps (064a3e2). The same commit corrects the clock
tree settings' comment, which gave the gate reach check 80 um for 70 um.

flow-F (064a3e2) repeated flow-E's stages exactly up to global route, since
the flow is pinned at eight threads, and went on:

=====================  ===========  ===========  ===========  ============================
Stage                  Setup        Hold         Time (s)     Cells, hold cells, SLVT
=====================  ===========  ===========  ===========  ============================
Placement              -68.6        -10.3        25           --
Clock tree             +27.1        +9.3         461          57,421, 2.76%, 5.9%
Global route           -62.6        +4.3         92           57,764, 2.94%, 8.3%
Detailed route         -1.5         -6.7         485          the same; no violation
ECO, two rounds        +6.7         +14.7        182          61,952, 5.35%, 7.8%
Final                  +6.0         +15.1        10           the same
=====================  ===========  ===========  ===========  ============================

The whole ``make gds`` took 22 minutes 21 s, with the sign-off command's
function checks running beside it. These are the flow's own figures at 833 ps.
Sign-off's slack check (``--only slack,electrical``) on this layout at 1.2 GHz
read setup +20.0 ps (``u_tracker.m1_distance[0]`` to ``u_tracker.track_s[45]``)
and hold +13.0 ps (``u_pass.x2_pc[3]`` to a checkpoint entry); the next
setup ends, +25.8 ps and up, are the predictor's key-register clock gates,
whose enable now passes the comparison of the block's key.

signoff-23 and the clock leaves
-------------------------------

signoff-23 (``make signoff SIGNOFF_ARGS=--record`` at 064a3e2) ended its
1.1 GHz run in SIGNOFF FAIL after 28 passed checks, on ``clocks``::

  FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 73.097 ps (at most 60), u_replay.u_crossbar.g_lane[5].e3_slot[45]$_DFF_P_/CLK; 2 of 13591 pins over

It was stopped during the 1.2 GHz run, and its rows of ``runs/signoff.csv``
were not kept. The two pins, lane 5's ``e3_slot[45]`` and ``[30]``, are the
far end of the leaf net of the e3 gate's clone 1, 56 um from its BUFx24 at
(28.2, 71.6) um, whose other 14 flops lie within 15 um of it. The flow's own
extraction read them at 78.8 ps at SS, and no other flop over 60 ps. The flow
had no check of register clock slew. flow-F's ECO also left two SRAM clocks,
bank 4 and bank 6 copy B, at +31.3 and +28.4 ps from the mean of their flops
at SS, where the clock check allows 20 ps: their tap ran 280 ps at its
driver, and the trim had no faster gate or leaf. The clock check (``make
check-clock``) was run on each of the next layouts, which changed only from
the ECO stage on (``make gds`` on flow-F's routed database):

=======  =====================================  =======  ======  ===========  ================
Run      ECO change                             Setup    Hold    clk spread   SRAM clocks
                                                (ECO)    (ECO)   at SS        at SS
=======  =====================================  =======  ======  ===========  ================
flow-F   none                                   +6.7     +14.7   --           -9.1 to +31.3
flow-G   BUFx4 on the leaf net at the far pins  +6.2     +12.6   81.1 (FAIL)  -9.2 to +30.2
                                                                              (FAIL)
flow-H   BUFx4 fed from the gate's output at    +6.1     +15.0   88.0 (FAIL)  -9.1 to +12.8
         the far pins; SRAM retap
flow-I   BUFx12 beside the leaf's buffer on     +6.1     +15.0   41 (PASS)    -9.1 to +14.1
         its input net; SRAM retap
=======  =====================================  =======  ======  ===========  ================

In flow-G the far flops came 42 ps later than the rest of their gate (365.6
against 323.6 ps), and in flow-H the gate's output drove the long wire, so
its whole clone came about 45 ps later (363 to 373 ps). In flow-I the new
buffer sits beside the leaf's buffer and drives the long wire alone. The
SRAM retap moved banks 4 and 6 copy B to ``clknet_leaf_27_clk`` (arrival at
its driver 225 ps against 280 ps), and the next round's trim brought them
within the window. A first form of the retap also ran in the last round,
with no trim after it, and took the predictor's way 1 from +7 to +25 ps, so
it now runs only in the earlier rounds and only for an SRAM more than 15 ps
from its mean. flow-I's clock check: clk insertion 326 ps at SS and 204 ps at
FF, spread 41 ps at both, gate reach 61.7 um; ``apb_pclk`` 168 ps, spread 14
ps. The ECO took three rounds (4,181, 41 and 8 new or resized cells) and
left 8,310 hold cells (5.35% of cell area) and 7.8% SLVT. Setup and hold in
the table are the ECO stage's last figures; the final stage's report of
flow-I read setup +5.4 ps and hold +15.0 ps.

Sign-off
--------

signoff-24 (``make signoff SIGNOFF_ARGS=--record`` at 40b0206, flow-I's layout
unchanged, started 05:42) ended **SIGNOFF PASS** with each grade's
configuration, 29 checks passed and five not applicable (antenna, rebuilt,
levels, faults, record) in each, and wrote both grades' rows of
``runs/signoff.csv``::

  SIGNOFF PASS tekoa_lb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tekoa_lb_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==============================  ==============================
Figure                          ``tekoa_lb`` (909 ps)           ``tekoa_lb_1200mhz`` (833 ps)
==============================  ==============================  ==============================
Setup at SS                     +66.7 (``dq_lane_slot[618]``    +19.9 (``u_tracker``
                                output register to its port)    ``m1_distance[0]`` to
                                                                ``track_s[45]``)
Hold at FF                      +12.8 (``u_pass.x2_pc[3]`` to   +12.8, the same end
                                checkpoint entry 15)
Clock slew at TT                37.8                            37.8
Clock port skew, ``clk``        20.2 (limit 45.5)               20.2 (limit 41.7)
Static drop, workload           1.35%                           1.33%
Library power, workload         52.5 mW                         52.7 mW
``power_mw``                    112.5 mW                        118.3 mW
Static drop, replay window      2.12% (145.6 mW)                1.82% (141.7 mW)
Coverage, mutants               99.6%, 98.9%; 29 of 30, 19 of   the same
                                20
Replay window                   2,416 cycles, 15.97 per cycle   2,049 cycles, 15.96 per cycle
Cells                           46,475 synthesized, 62,158      the same
                                placed; 69.53% final
                                utilization
==============================  ==============================  ==============================

Against signoff-22 (the re-spin's layout before the mends), setup at 1.2 GHz
went from +47.6 to +19.9 ps and hold from +9.3 to +12.8 ps, now over the
10 ps kept for the top. The rest of the same run passed (the whole make
took 119 minutes, its last 20 beside the release run's synthesis and flow):

- replay windows: drop 2.12% and 1.82%, ``power_mw`` 145.6 and 141.7 mW;
- ``make checks``: clock tree PASS (clk insertion 326 ps at SS and 204 ps at
  FF, spread 41 ps at both, SRAM clocks -9.1 to +14.1 ps, gate reach 61.7 um),
  hold buffers 5.35% (8,311 cells), SLVT 7.76%, utilization 62.30% at the
  start and 69.53% final, 17 scan chains traced and shifted (13,591 flops),
  the four-state run, 44 spare groups (6 on ``apb_pclk``, the farthest logic
  cell 17.2 um from its group) and the floorplan check;
- equivalence of the routed netlist with the RTL (74 clock gate clones
  folded), the three proofs, the NO_BLOCK runs (1, 3, 3 and 2 cases), the
  MIN_TRIP run (17 cases) and the directed runs at 0.909 and 0.833 ns;
- every bad-input target failed its bad input, the directed runs' faulty
  copies at both periods among them.

The clock report (``doc/clock_report.txt``) is this run's.
