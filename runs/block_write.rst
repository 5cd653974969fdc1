A held loop blocked again in the cycle of its trainer write: mend, test and layout
==================================================================================

Release 2.0 carried one case of the fault that commit e74d9e2 mended: a loop
already held as a lookup block, blocked again in the cycle in which the
trainer writes its entry, displaced another held loop. It was seen at the
ports in simulation. It does not corrupt the delivered stream; it loses a
lookup block that the interface specification (Training) promises. This record
gives the cause, the mend, the directed run that shows it, and the layout,
sign-off and release runs of the mended RTL. Setup is at SS and hold at FF,
in ps.

Cause and mend
--------------

Interface, Training: after a redirecting squash of a replay bundle, lookups of
that loop's branch miss until the trainer next writes its entry; the block
holds eight such blocks, keyed by PC bits 25:2; a loop already held takes no
second entry; a ninth loop blocked while all eight are held takes the entry
that the victim pointer names. When the trainer's write of a held loop's entry
and a second block of that loop fall in one cycle, either order is allowed
(write first: the entry is freed and the block takes a free entry; block
first: the block takes nothing and the write frees the loop), and in neither
is another loop displaced.

In ``rtl/tekoa_predictor.sv``, ``block_same[e]`` was
``blocked[e] && !block_clear[e] && key == block_pc[25:2]``: an entry that the
trainer cleared in the same cycle did not count as held, so ``block_new``
rose, ``block_load`` took a free entry or, with all eight held, the victim's,
and ``block_victim`` stepped. With seven loops held and K blocked by a squash
of a younger replay bundle (taking the eighth entry) and then of an older one,
with the trainer's write of K's entry in the cycle of the second block, K was
loaded into the victim's entry (L1's), the pointer stepped, and K's own entry
was left free; L1 then hit at its next sighting and replayed, though the
trainer had never written its entry.

The mend (commit cf2d7f0): ``block_same[e]`` is every held entry with the
block's key. A block of a held key takes no other entry and moves no pointer;
when the trainer clears that entry in the same cycle, the block reloads it
(``block_load[e]``, which takes priority over the clear), so K stays held in
its own entry. This is the write-first order. The predictor's comment on the
lookup blocks says so; the interface's Training sentences are unchanged.

The model keeps blocks as a set with no bound, so no loop can be displaced
there; a write and a block in one cycle take the order of the caller's calls,
and both orders are allowed. It needed no change, and it still holds blocks
without the bound of eight.

Directed run
------------

``block_write`` (commit 48e77dd) runs on the directed testbench
(``tests/directed``), at 16 and 8 lanes and at 0.909 and 0.833 ns, beside
``block_again`` and ``live_fresh``. L1 to L7 (one instruction, 24 trips) are
blocked one after another by redirecting squashes of their first replay
bundles, and everything retires. K (12 instructions, 48 trips) replays with
retirement stopped from its first replay bundle; a redirecting squash of its
seventh replay bundle (the first from the seventh on that holds K's branch)
blocks it, and one of its third blocks it again a cycle later, while the
records of one whole execution of K, trip count unchanged, reach the trainer,
the exit record *lead* cycles before the second squash. The lead starts at 0
and steps by one per attempt (K is trained again between attempts) until the
predictor's own signals show a block of a held key in a cycle in which the
trainer clears that key's entry; the run fails if no attempt up to a lead of
10 reaches it. Then all eight loops run two more passes, L1 to L7 must not
replay, and after the trainer writes their entries each must replay. K may
end held or free.

The case was reached at the third attempt, lead 2 (exit record in the cycle
before the first squash, as in the fault's description), at both lane counts
and both periods.

=======================================  ===============================  =====================
Sources                                  0.909 ns                         0.833 ns
=======================================  ===============================  =====================
Faulty copy                              fails at 16 and 8 lanes:         the same
``tests/cases/rtl/block_write.patch``    'blocked loop L1 ... replayed
(the predictor's logic before the mend,  before the trainer wrote its
as in release 2.0)                       entry', twice each
Head (48e77dd)                           6 of 6 directed runs             6 of 6 BENCH PASS
                                         BENCH PASS
=======================================  ===============================  =====================

``make -C tests directed-fails`` requires the faulty copy to fail the
``block_write`` run at both lane counts with that error; CI's bench lanes and
``make signoff`` run it at both periods. A line at 0.909 ns and 16 lanes::

  BENCH ERROR cycle 1931 (1755000): blocked loop L1 at 51c07a400014 replayed before the trainer
    wrote its entry, with 7 loops held since their redirecting squashes and no ninth one

Weaknesses: the run is deterministic, on the directed testbench with its
limits (no latency, credit or counter checks; credits returned at once; no
predecode bubbles); it finds the case by reading the predictor's signals, so
it names them; the victim pointer is judged only through L1's replay, not
read; LANES = 12 is not run. The block of a new loop in a cycle in which the
trainer frees another loop's entry, with all eight held, still displaces the
victim (the block-first order, which the rule allows); no run aims at it.

Layout
------

The mend changes the RTL, so ``make gds`` ran every stage again from
synthesis (flow-J, at cf2d7f0's sources; 48e77dd changed tests only).
Synthesis gave 46,477 cells, two more than release 2.0's 46,475. The flow is
pinned at eight threads, but any change of the netlist moves the placement, so
flow-J is a new layout, in release 1.4's outline, pins and supply wires as
before. Figures are the flow's own at 833 ps (setup at SS, hold at FF):

=====================  ===========  ===========  ===========  ============================
Stage                  Setup        Hold         Time (s)     Cells, hold cells, SLVT
=====================  ===========  ===========  ===========  ============================
Placement              -86.5        -10.0        25           --
Clock tree             +37.4        +10.0        245          57,610, 2.86%, 5.4%
Global route           -21.9        +4.3         109          59,362, 3.07%, 9.3%
Detailed route         -16.1        -3.1         790          the same; no violation
ECO, two rounds        +0.1         +14.8        1,287        63,323, 5.27%, 8.8%
Final                  +0.1         +15.0        12           the same
=====================  ===========  ===========  ===========  ============================

Placement's worst path was lane 15's crossbar ``e2_select[10]`` to
``e3_slot[23]`` (flow-F's -68.6 ps was the tracker's start to a body bank's
address register); global route read -235.5 ps before its repair and
-21.9 ps after it (lane 14's ``e2_select[9]`` to ``e3_slot[30]``), inside the
75 ps gate, with no gcell edge short of free tracks (crowding up to 144%
near (36.5, 44.5) um, west of the body array, as before). Detailed routing
left 14 slew and capacitance misses, all on delay cells of the clock tree
stage's hold repair (``hold_cts_230`` at 503 ps against 320 ps) and one
scan enable buffer; the ECO's first round mended them with setup and hold
(3,977 new or resized cells, 15 SRAM clocks outside their window, after it
one), and its second ended with none. Its last worst path, at +0.1 ps in the
flow's own extraction, is body bank 15 copy B's SRAM read into lane 14's
``e3_slot[31]``; those paths take the SRAMs' typical timing views. The whole
``make gds`` took 42 minutes 35 s, 20 of them in the ECO stage, whose
incremental routing took several passes after its first round.

Sign-off's slack and electrical checks on this layout (``signoff run ...
--only slack,electrical``, before the recorded run) passed at 1.2 GHz (36 of
36 and 13 of 13 items) and the slack check at 1.1 GHz (36 of 36), and the
clock check (``make check-clock``) passed: clk insertion 330 ps at SS and
206 ps at FF, spread 38 and 24 ps, gate reach 61.4 um, SRAM clocks -7.4 to
-0.2 ps from their flops' mean at SS.

Sign-off
--------

signoff-25 (``make signoff SIGNOFF_ARGS=--record`` at 48e77dd, flow-J's
layout unchanged, started 11:42) ended **SIGNOFF PASS** with each grade's
configuration, 29 checks passed and five not applicable (antenna, rebuilt,
levels, faults, record) in each, and wrote both grades' rows of
``runs/signoff.csv``::

  SIGNOFF PASS tekoa_lb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tekoa_lb_1200mhz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==============================  ==============================  ==============================
Figure                          ``tekoa_lb`` (909 ps)           ``tekoa_lb_1200mhz`` (833 ps)
==============================  ==============================  ==============================
Setup at SS                     +81.3 (``dq_lane_slot[617]``    +13.2 (body bank 15 copy B's
                                output register to its port)    SRAM read into lane 14's
                                                                ``e3_slot[31]``, an estimate)
Hold at FF                      +12.0 (``u_pass.x1_slot[369]``  +12.0, the same end
                                to ``x2_lane_slot[369]``)
Clock slew at TT                34.9                            34.9
Clock port skew, ``clk``        14.4 (limit 45.5)               14.4 (limit 41.7)
Static drop, workload           1.35%                           1.33%
Library power, workload         52.5 mW                         52.7 mW
``power_mw``                    112.5 mW                        118.3 mW
Static drop, replay window      2.11% (145.5 mW)                1.82% (141.6 mW)
Coverage, mutants               99.6%, 98.9%; 29 of 30, 19 of   the same
                                20
Replay window                   2,416 cycles, 15.97 per cycle   2,049 cycles, 15.96 per cycle
Cells                           46,477 synthesized, 63,521      the same
                                placed; 69.72% final
                                utilization
==============================  ==============================  ==============================

Against signoff-24 (release 2.0's layout), setup at 1.2 GHz went from +19.9
to +13.2 ps and at 1.1 GHz from +66.7 to +81.3 ps, and hold from +12.8 to
+12.0 ps, still over the 10 ps kept for the top. The 1.2 GHz worst path
crosses a body SRAM, whose timing views are typical only, so sign-off marks
it an estimate. The worst register-to-register end is the crossbar's (lane
12's ``e2_select[10]`` to ``e3_slot[31]``, +21.6 ps), then two more SRAM reads
into the crossbar (+22.8 and +27.6 ps) and the input stage's ``read_ptr`` to
the predictor's ``read_allowed`` (+42.5 ps), among the paths of its report.

The rest of the same make passed (107.9 minutes in all): both replay windows
(drop 2.11% and 1.82%, ``power_mw`` 145.5 and 141.6 mW); ``make checks``
(clock tree, hold buffers 5.26% with 8,415 cells, SLVT 8.72%, utilization
62.29% at the start and 69.72% final, 17 scan chains traced and shifted with
13,591 flops, the four-state run, 44 spare groups with 8 on ``apb_pclk`` and
the farthest logic cell 17.1 um from its group); the floorplan check; the
equivalence of the routed netlist with the RTL; the three proofs; the
NO_BLOCK, MIN_TRIP and directed runs at 0.909 and 0.833 ns (the directed runs'
faulty copies, ``block_write`` among them, failed at both periods).

One bad input was not refused, so the make ended with an error::

  PASS clock tree: ... macro offsets at SS -1...
  FAIL check-clock passed a bad input
  bad inputs that a check passed or could not judge: checks-fail

The clock check's third bad input puts a buffer before the clock pin of body
bank 0 copy A's SRAM. On flow-J's layout that SRAM's clock comes 5.1 ps before
its flops' mean, and the BUFx6f brought it only to +17.9 ps (placement
estimates), inside the 20 ps window. On release 2.0's layout the same buffer
had been enough. The fault now takes a BUFx4f: on flow-J's layout the check
fails it at +30.7 ps, with insertion (354 ps) and spread (50 ps) inside their
limits, so the macro window alone catches it. BUFx3 and BUFx4 went over the
spread limit as well (62.6 and 60 ps), and the hold buffers HB1 and HB2 added
about 270 ps. ``make check-clock-fails`` on flow-J's layout then failed all
three bad inputs, each for its own fault.
