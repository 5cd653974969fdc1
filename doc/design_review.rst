Tekoa-LB design review
======================

Before design work the block plan was read against the Tekoa-LB requirements
by working concrete cases through it: areas and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. Each row below is a fault shown by a failing case,
with the change made to the plan and the test or run that covers it. Bench runs
are named by their ``test=`` argument. The status names the run in which the
covering test or check last passed, as listed in the table of runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 21 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-01
     - A loop body fetched as one bundle from a mid-block PC and the next from
       an aligned one. With the rotation fixed per loop and ``pd_pc`` naming
       only slot 0, slots of one iteration landed in the wrong banks.
     - serious
     - ``pd_pc`` is always the 64-byte aligned block address and slots outside
       the fetched range are invalid, so every bundle rotates by bits 5:2 of
       the loop start.
     - ``test=capture``: loops starting at each of the 16 slot positions and
       spanning up to five bundles, partial bundles included, checked against
       the model.
     - passes (signoff-8)
   * - DR-02
     - At ``LANES`` = 8, a five-instruction basic block went out as two
       bundles, the second empty. Pass-through was halved, and a tag, a credit
       and a queue entry were wasted per bundle.
     - serious
     - Pass-through packs the valid slots into lanes in order, each with its
       own offset, and splits a bundle only when more than ``LANES`` slots are
       valid.
     - The ``LANES`` = 8 project test in tests/, which simulates the RTL at 8
       lanes and counts output bundles per predecode bundle.
       ``test=passthrough`` at 16 lanes.
     - passes (LANES = 8 test in CI; signoff-8 at 16)
   * - DR-03
     - A clear squash (a memory-ordering replay at 0x4048, with the bundles up
       to 0x4080 already sent) named a pass-through bundle. The block had
       nothing to re-send and no PC, and 0x4040 to 0x40BF were lost.
     - serious
     - Checkpoints hold the bundle's restart PC, and a clear squash of a
       pass-through bundle drives ``pd_redirect`` to it. Only a redirecting
       squash means that the back end has redirected fetch.
     - ``test=squash_pass`` and ``test=squash_replay``, clear and redirecting,
       checked against the model for lost or repeated instructions.
     - passes (signoff-8)
   * - DR-04
     - A confident entry of 8 trips for a loop that now runs 4,000 forced an
       exit every 8 iterations, about 500 mispredicts in one execution, since
       the trainer writes only at the real exit.
     - serious
     - A redirecting squash of a replay bundle blocks lookups of that branch
       until the trainer next writes its entry.
     - ``test=exit``: a loop whose trip count grows, counting forced exits
       (one expected).
     - passes (signoff-8)
   * - DR-05
     - With the decode queue full, the re-send after a squash waited for the
       first returned credit and reached the port in cycle 7, and the optional
       extra crossbar stage made it 8. The steady credit loop took 8 cycles for
       8 credits.
     - serious
     - Issue also looks at the registered ``dq_credit`` (a 7-cycle loop),
       ordinary issue keeps one credit in reserve for the re-send, and the
       extra crossbar stage is dropped.
     - ``test=squash_replay``: squash to first re-sent bundle with the queue
       full and empty, at most 7 cycles. ``test=workload``:
       ``replay_bundles_per_cycle`` of 1.0.
     - passes (signoff-8)
   * - DR-06
     - The output register loaded bundle *n* + 1 at the edge after a squash of
       *n* + 1, and a discarded bundle reached the decode queue. An exit
       redirect could also follow the back end's redirect and send fetch down
       the wrong path.
     - serious
     - The unregistered squash clears the D inputs of ``dq_valid`` (for
       discarded tags) and ``pd_redirect_valid``. The bundle on the ports in
       the squash cycle is left to the decode queue's flush.
     - Bench assertion in all runs that no discarded bundle appears after the
       squash cycle. ``test=squash_replay`` with a squash on the final replay
       bundle.
     - passes (signoff-8)
   * - DR-07
     - Nine short loops in a row with retirement held filled the eight loop
       slots. The ninth overwrote slot 0, and a clear squash of the first loop
       then re-sent the ninth loop's instructions.
     - serious
     - Each loop slot has a live bit, set while a replay bundle read from it is
       outstanding. Capture takes only a slot that is not live, an abandoned capture leaves
       its slot invalid, and with no free slot the loop stays in pass-through.
     - ``test=resident``: nine loops with retirement stalled, then a squash
       into the oldest.
     - passes (signoff-8)
   * - DR-08
     - An APB reset alone after an even number of configuration writes left the
       toggle handshake in step. The core kept replay enabled while the
       registers read 0.
     - serious
     - Each domain sees the other's reset through a synchronizer. While the
       APB domain is in reset the core holds the default enables and its half
       of each handshake at reset.
     - ``test=reset_apb`` in mid-replay, after odd and even numbers of writes.
     - passes (signoff-8)
   * - DR-09
     - A core reset of 8 ``clk`` cycles (7.3 ns) fell between two ``apb_pclk``
       edges. A write in flight completed without error and was lost, and a
       completed write could be applied again after the reset.
     - serious
     - Both resets last at least 4 ``apb_pclk`` periods. An APB access to a
       core register that overlaps a core reset ends with ``pslverr``, and the
       APB side sends the configuration again.
     - ``test=reset_core``, ``test=reset_apb`` and ``test=reset_both``: resets
       at the minimum length, alone and together, in each cycle of a transfer
       between the clocks, and an access in the first cycle after each reset.
     - passes (signoff-8)
   * - DR-10
     - With the macros clocked 40 ps early, most of the 60 ps skew limit was
       used, and at FF the offset shrank to about 22 ps. The 1,872 macro
       inputs still needed hold buffers for 50 ps of hold plus 8 ps.
     - serious
     - Macros are balanced with the flops, at most 20 ps early. Macro-input
       hold is closed with two or three delay cells per input, inside the 7%
       hold-buffer limit.
     - Clock report with per-macro arrivals at SS and FF, ``make check-clock``
       (insertion and spread) and ``make check-hold-buffers``.
     - passes (signoff-8: hold buffers 4.77%, clock spread 51.2 ps at SS;
       signoff-6 missed on spread, 61.8 ps)
   * - DR-11
     - The ``dq_`` inside budget was given as 319 ps, leaving out the 27 ps
       uncertainty.
     - minor
     - Inside budgets are given after uncertainty (292 ps for ``dq_``), and
       port registers are kept near the mean arrival. A further claim, that
       the whole insertion delay counts against the port, was rejected because
       budgets count from the mean clock arrival.
     - Sign-off port budget items in both modes.
     - passes (signoff-8)
   * - DR-12
     - With 5 um channels the body array (x 48 to 137) overlapped the predictor
       row (x 129 to 185) by 7.5 x 6.4 um, and the address registers sat in
       channels meant to stay free.
     - minor
     - Columns are mirrored in pairs sharing one channel, the array moves west,
       address registers go above and below each column, and read data may
       cross the macros on M5 and M7.
     - ``scripts/check_floorplan.py`` on the placed design (overlap,
       keep-outs, orientation).
     - passes (check-floorplan in CI)

Later reading
-------------

A second reading of the corrected plan found five more faults.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 21 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R2-1
     - A pass-through bundle entered mid-block, at 0x4048 in the block at
       0x4040, was cleared by a clear squash. The redirect went to 0x4040, and
       the two instructions skipped on entry were run again.
     - serious
     - The checkpoint holds the PC of the bundle's first valid instruction,
       and the redirect goes there.
     - ``test=squash_pass`` with bundles entered at several slot positions.
     - passes (signoff-8)
   * - R2-2
     - A branch mispredicted in the middle of a bundle had no safe squash tag.
       Naming its bundle discarded the correct lanes before the branch, and
       naming the next bundle kept the wrong lanes after it.
     - serious
     - A redirecting squash names the branch's own bundle *T*, keeps it and
       discards only younger bundles, and the next tag is *T* + 1. A clear
       squash stays inclusive.
     - ``test=squash_pass`` and ``test=squash_replay`` with redirecting
       squashes at several lane positions, checking the tag sequence.
     - passes (signoff-8)
   * - R2-3
     - An exit redirect on ``pd_redirect_valid`` in the cycle of a redirecting
       squash could win over the back end's redirect at the front end.
     - serious
     - The front end ignores ``pd_redirect_valid`` in the cycle of a
       redirecting squash (Tekoa-LB interface, Predecode rules).
     - ``test=squash_replay`` with a redirecting squash in the cycle of the
       exit redirect, the bench's front end following that rule.
     - passes (signoff-8)
   * - R2-4
     - A counter read could complete without error, with cleared or changing
       data, when the core was reset around the time its reply was captured.
     - serious
     - After capturing the reply the APB side waits three ``apb_pclk`` cycles,
       and ends the access with ``pslverr`` if the synchronized core reset
       appears. Overlap means a core reset that begins before the capture.
     - ``test=reset_core`` and ``test=reset_both`` with counter reads in each
       cycle of the transfer. ``test=registers`` for reads without a reset.
     - passes (signoff-8)
   * - R2-5
     - A clear squash of a bundle in the captured iteration restarted the trip
       count, and the replay that followed missed the exact exit.
     - serious
     - Pass-through checkpoints also hold the loop's iteration count, which a
       clear squash restores.
     - ``test=squash_pass`` with clear squashes during capture, checking the
       exit iteration. ``test=capture``.
     - passes (signoff-8)

Release 1.1: SRAM clocks gated for power
----------------------------------------

The power plan of release 1.1 (Tekoa-LB plan, Power) was read with the
requirements and the released design, by working its cases through it. Four
serious faults and one minor one were shown, and the plan was fixed before the
RTL and the flow changed.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 21 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - PR-01
     - The predictor's ``ram_ce`` is combinational (the lookup of an issued
       pass-through bundle, and the trainer's request). A gate enabled by a
       registered copy opens one edge late, so a lookup reads a stale set (a
       false hit with another loop's trip count) and a granted trainer write
       is lost.
     - serious
     - The predictor's gates take ``ram_ce`` itself, and ``ce_in`` stays
       ``ram_ce``. The enable path's slack at SS was planned before the
       layout (Tekoa-LB plan, Power), with a superset of registered terms as
       the fallback.
     - The locked testbench on the RTL and on both netlists, and sign-off's
       equivalence, on the gated predictor. The gate enable's setup slack at
       SS in the release record.
     - passes (signoff-12: bench, gatesim, equiv; enable +80.3 ps)
   * - PR-02
     - An x2 gate beside a macro drives the 25 fF clock pin with about 95 ps
       of slew at TT, against the 60 ps limit, and 30 ps more delay than
       1.0's leaf buffer, so the latest macros pass 380 ps and the spread
       passes 60 ps. The tree stage also stopped where a macro pin was not
       driven by a buffer.
     - serious
     - Each macro clock is a gate and a sized leaf buffer beside the pin,
       the gate taking its clock about one tree level above 1.0's tap, with
       an insertion budget per macro (Tekoa-LB plan, Clock tree).
     - Sign-off's clock pin slew at TT on all 36 macro pins, and insertion
       and spread at SS in ``make check-clock``.
     - passes (signoff-12: 42.4 ps at TT, 352.8 ps and 44.6 ps at SS)
   * - PR-03
     - The tree stage and the ECO trim aimed every macro at the mean of all
       ``clk`` flops minus 10 ps (313 ps), while the 20 ps rule compares a
       macro with the flops it exchanges data with (335 to 336 ps for the
       body store). Every body macro was aimed 22 ps early, and the three
       misses of 1.0 sat in the untrimmed band of 306 to 315 ps.
     - serious
     - Each macro's target is the mean of its own exchanged flops minus at
       most 10 ps at SS, in the tree stage and in the trim, and every macro
       outside that window is trimmed. The hold cells that this costs are
       budgeted.
     - The per-macro offset in the clock report, now a limit of
       ``make check-clock`` (20 ps), the hold margin at FF in sign-off, and
       the hold-cell area check.
     - passes (signoff-12: -9.3 to -0.4 ps at SS, hold +10.2 ps, 4.36%)
   * - PR-04
     - With gated clocks the workload's average power falls well below the
       sustained load. A long replay of a body of 16 or more enables both
       copies of every bank every cycle (3.1 mW each by the libraries, plus
       the 1.5 mW estimate), beside the macros that had 1.0's worst drop.
     - serious
     - The grid of 1.0 is kept, and the static drop is stated at the replay
       window's power as well as at the workload's, each against 3%, and
       both go to the top.
     - ``make signoff-replay``, the sign-off power and drop checks over the
       replay window.
     - passes (signoff-12: 2.12% at the replay window, 1.35% at the workload)
   * - PR-05
     - The estimate scaled each macro's whole power by its enabled share, but
       0.13 mW a macro is leakage that gating does not remove. The cells'
       leakage at TT is about 0.1 mW, so a swap of threshold voltage saves
       nothing there.
     - minor
     - The estimate is about 54 mW by the libraries, and the project's goal
       60 mW, with the specification's macro estimates left out of the goal
       and kept in the drop. No swap of threshold voltage, and the setup
       margin is kept.
     - Power by part in the release record, and sign-off's goal
       ``library_power_mw``.
     - passes (signoff-12: 52.5 mW)

Release 1.2: the MIN_TRIP ECO
-----------------------------

The ECO plan of release 1.2 (Tekoa-LB plan, Release 1.2) was read with the requirements, the
interface specification and release 1.1's layout, by working its cases through it. Two
serious faults and three minor ones were shown, and the plan was fixed before the ECO's layout
was judged.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 21 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - EC-01
     - Cones were to be replaced only at registers. A read of ``MIN_TRIP``
       with no wait state changes ``apb_pready`` and ``apb_prdata``, and
       clock gate enables in the APB half change too, so those stayed on
       their old logic.
     - serious
     - Every endpoint that the comparison of the two netlists lists, or
       that reads a new register, is replaced: register inputs, clock gate
       enables and output ports (64 and 13 points, four gate enables among
       them).
     - Sign-off ``equiv`` and ``rtl`` on the ECO's netlist, and the register
       runs of the testbench on it (``gatesim``).
     - passes (signoff-15: equiv, rtl, gatesim)
   * - EC-02
     - New flops placed beside their loads sat 96 um or more from their clock
       gate (the transfer register's gate is on the west side, the core
       copy's loads beside the predictor), past the 70 um gate reach and
       late in the tree.
     - serious
     - Each new flop hangs on a leaf of its own gate or a clone of it, among
       that leaf's flops. The core copy takes the clone of its gate beside
       the predictor.
     - ``make check-clock`` (gate reach, insertion and spread with the new
       flops), sign-off ``crossings`` and ``clocks``.
     - passes (signoff-15: reach 62.3 um, 353.3 and 44.5 ps; crossings, clocks)
   * - EC-03
     - The register was first planned at 0x02C, where release 1.1's
       testbench checks that an access ends with ``apb_pslverr``.
     - minor
     - ``MIN_TRIP`` is at 0x030, and 0x02C stays unused.
     - Release 1.1's runs, unchanged, on the ECO's netlist.
     - passes (signoff-15: bench and gatesim, the locked testbench)
   * - EC-04
     - The usable cone copied the predictor's tag compare, which the old
       logic already computes, and the cell estimate (about 300 to 350)
       left no room for repair and hold cells.
     - minor
     - Nets that compute an old net's function are shared, by structure or
       proved by every assignment of their leaves. The cell goals are twice
       a trial's counts.
     - Sign-off ``frozen`` figures and the goals ``cells_added`` and
       ``cells_removed``.
     - passes (signoff-15: 586 added, 86 removed, none moved)
   * - EC-05
     - The floor raised during a capture was not said: the capture could
       either be abandoned or replay at once.
     - minor
     - The capture completes into the directory. Replay needs a usable
       prediction at the bundle that ends it, so the loop stays in
       pass-through while below the floor and replays as resident later.
     - The testbench run that raises the floor during a capture, against
       the reference model.
     - passes (signoff-15 coverage and mutants with the min_trip run; make -C tests min-trip)

Release 1.3: spare cells in the base, with MIN_TRIP in the RTL
--------------------------------------------------------------

The plan of release 1.3 (Tekoa-LB plan, Spare cells and Functional ECO stages) was read with
the requirements and release 1.2's ECO, working cases through the spare cells, their use by a
later fix, the re-spin and the budgets. Three serious faults and two minor ones were fixed in
the plan before the layout was built. SR-04 as first worked does not occur, since the channels
it named are blocked to placement, and the part of it that holds is kept as a minor fault.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 21 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - SR-01
     - The kept ECO stages build each changed cone from new cells, hang new
       flops on gate leaves or clones, and sweep every cell that drives no
       load. A later fix run through them adds cells in every instance, and
       the sweep removes every spare gate and tie cell, which drive nothing.
     - serious
     - The plan no longer claims that the kept stages use spares. Their
       dead-cell sweep leaves ``spare_*`` alone from this release on. A stage
       that maps a change onto spares within reach, with ``[frozen]`` keeping
       the base layers, is the next release's job.
     - The next release's ECO run: its ``[frozen]`` base-layer check, and the
       spare check on its layout with the used spares listed.
     - closed by release 1.4: its spare stage maps the change onto 34 spares,
       and its sign-off run keeps ``base_layers`` and ``clock_tree`` with no
       cell added, removed, moved or resized; the spare report lists the spares
       used and the stock left (``runs/eco_no_block.rst``)
   * - SR-02
     - Every spare flop was on ``clk``. A configuration fix needs an
       APB-side flop. One taken from a ``clk`` spare samples the registered
       write data with no synchronizer, and moving its clock pin to an
       ``apb_pclk`` leaf leaves it in a ``clk`` chain, so the fix cannot be
       made in metal only.
     - serious
     - The groups within 30 um of the APB register file take ``apb_pclk``
       flops and join the ``apb_pclk`` chain. The spare check counts the flops
       by clock.
     - ``make check-spares`` (groups complete by kind and clock), sign-off
       ``crossings``, and the scan shift of every chain on the routed netlist.
     - passes (signoff-17: 11 groups on ``apb_pclk``, 22 flops in the ``apb_pclk`` chain; crossings; scan shift of 17 chains)
   * - SR-03
     - The count of spares by kind in each group was a block target. The
       first fix that uses both NAND2 cells of a group, or renames a used flop
       to its RTL register's name, fails it, and no target may be relaxed.
     - serious
     - The count and the reach are targets of the base layout only. An ECO
       lists each spare that it used, with its new function, in its
       ``[frozen]`` exceptions and its record.
     - The spare check on the 1.3 layout, and the next ECO's ``[frozen]``
       table.
     - passes on the base layout (signoff-17: 44 groups complete); the ECO part is open until the next ECO
   * - SR-04
     - Dropping every grid point that lands on a macro, its halo or a channel
       blockage leaves the rows along the body array and the strip beside the
       predictor with fewer groups than elsewhere. (As first worked, cells in
       the array's channels were about 30 um from any group, but those
       channels are blocked to placement.)
     - minor
     - A grid point on a macro, halo or channel blockage moves to the nearest
       free place outside it, unless another group stands within 10 um.
     - The spare check: every placed logic cell within 25 um of a group, on
       the routed layout.
     - passes (signoff-17: 6 points moved, 10 dropped, farthest cell 17.3 um)
   * - SR-05
     - "Every target of releases 1.1 and 1.2 holds" took in release 1.2's
       ``[frozen]`` table against release 1.1's layout and its cell goals,
       which a re-spin that places every cell afresh cannot meet. The
       motivation also implied that spares would have covered release 1.2's
       change (45 flops, 586 cells), which is larger than the whole spare set,
       and the spare flops' clock pins were miscounted as 64.
     - minor
     - Only the block targets carry over, and release 1.2's ``[frozen]``
       table and cell goals stay in its own configuration at its own commit.
       The plan sizes the spares for a fix of about 20 gates and two flops,
       counts their clock pins, and has the power run measure their cost.
     - The sign-off run of the 1.3 layout with the block configuration, and
       the library power goal.
     - passes (signoff-17: block configuration, no ``[frozen]``; library power 53.1 mW, 0.09 mW of it in the spares' 88 flops)

Release 1.4: a chicken bit for the lookup block, in metal only
--------------------------------------------------------------

The plan of release 1.4 (Tekoa-LB plan, Release 1.4: CTRL.NO_BLOCK in metal only) was read
with the requirements and the release 1.3 design, working cases through the new bit, its
resets and mode changes, the kept ECO stages and the budgets. Three faults were serious and one
minor; each was fixed in the plan before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 21 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - MR-01
     - The core's copy cleared only on the core reset. On an APB reset alone the
       core holds ``CTRL`` at 0 through ``hold_defaults``, but the new flop kept 1,
       so a redirecting squash of a replay bundle during the reset blocked no
       loop, and the block outlived the reset.
     - serious
     - Each new flop clears and loads through a hold mux on exactly its
       neighbours' gate enable; the core's copy on ``hold_defaults`` or a
       configuration taken.
     - The ``reset_apb`` run's NO_BLOCK case (a squash held into an APB reset
       with the bit set must block), on the patched RTL and in gate simulation
       of the ECO's netlist; the faulty copy ``no_block_apb_reset`` fails it.
     - passes (signoff-19, ``runs/eco_no_block.rst``)
   * - MR-02
     - The kept ECO stages run the round stage after the edit. Release 1.3's
       layout already has an SRAM clock outside its window, so the round trims
       clock leaves, re-places fill, repairs and pads hold, which breaks the
       ``[frozen]`` clock tree, base layers and the zero cell goals.
     - serious
     - The spare stage writes the database that the final stage reads; the
       round stage does not run on a metal-only change. New-path hold is judged
       by sign-off's figure.
     - The ECO's sign-off run with ``[frozen]`` keeping ``base_layers`` and
       ``clock_tree``, and its four cell goals at 0.
     - passes (signoff-19, ``runs/eco_no_block.rst``)
   * - MR-03
     - Release 1.3's worst hold end at FF (a body macro's write data) holds
       +10.07 ps, 0.07 ps over the margin kept for the top. An incremental route
       that rips up neighbours can take it under 10 ps with no cell left to fix
       it.
     - serious
     - The route takes free tracks, and every other routed net is named among
       the nets that give way last, so the router moved 9 neighbours' wires
       (234 without). Every end is timed after the route, and an existing end
       pushed under its target fails ``scripts/hold_ends.py``.
     - Hold at FF in both modes, end by end against release 1.3, for every end
       under 15 ps before or after (``runs/eco_hold_ends.txt``).
     - passes (signoff-19, ``runs/eco_no_block.rst``)
   * - MR-04
     - Only the configuration word's bit had a hold mux. With the write mux
       alone, the APB side's bit reloads every cycle while the address decodes
       to ``CTRL``, so a read of ``CTRL`` with ``apb_pwdata[3]`` high, or a write
       that ends in an error during a core reset, set it.
     - minor
     - Both APB-side flops load through hold muxes on their RTL gates' enables.
     - The ``reset_core`` run's cases: a read of ``CTRL`` with write data bit 3
       high, and a write of ``CTRL`` that overlaps a core reset, each followed by
       a read and a squash check; the faulty copies ``no_block_decode`` and
       ``no_block_finish`` fail them.
     - passes (signoff-19, ``runs/eco_no_block.rst``)

Release 2.0: the 1.2 GHz grade
------------------------------

The plan of release 2.0 (Tekoa-LB plan, Release 2.0: the 1.2 GHz grade) was read
with the requirements, the 1.2 GHz limits before they were locked, the trial
record and the design as built, working cases through the merge, the locked
testbench, one layout signed off at two grades, the hold and placement plan
and the budgets. Four findings were serious; one case, as worked, does not
occur and is clarified.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 26 21 7

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V-01
     - As worked, a locked ``tb/pending`` beside ``signoff/pending`` stops
       every run, and a locked list admits only its own rows. The locked list
       is the one row ``*`` and is taken with ``--exclude pending``, so the
       case does not occur.
     - minor
     - The project keeps one list, ``signoff/pending``, which the locked row
       admits.
     - The ``lock`` check at both grades with a row in ``signoff/pending``.
     - passes (``--only lock`` at both grades with a listed row, ``runs/respin_1g2.rst``)
   * - V-02
     - The fix for an end that needs setup and hold was the macro's clock
       within its 20 ps window, but the flow aims each SRAM clock at most
       10 ps early, and moving it trades setup for hold on the same path.
     - serious
     - Hold repair keeps 20 ps of setup on every path through a delay cell; an
       end that needs both gets its delay on the short input's own branch
       ahead of the gather; the SRAM clocks keep the tree's aim.
     - Setup and hold at both grades on the release layout; the hold cells by
       class in ``runs/respin_1g2.rst``.
     - setup passes (signoff-22: +47.6 ps at 833 ps, +78.9 ps at 909 ps); no delay cell on a path under 20 ps of setup and none on the slot registers' paths; hold +9.3 ps, under the 10 ps kept, and the ECO's margin raised after it (open)
   * - V-03
     - "Global-route setup no worse than -8.8 ps" misstated the base flow,
       whose route limit is 60 ps because global route reads pessimistic on
       the sequencer-to-lane wires; the trial's -15.3 ps would have been
       refused.
     - serious
     - Detailed routing starts within the 60 ps limit, and -8.8 ps is the
       figure to compare with.
     - CI's flow through detailed routing; the global-route and routed
       figures side by side in ``runs/respin_1g2.rst``.
     - passes (flow-C: -51.2 ps at global route, +37.4 ps routed; CI at ff4dcdb)
   * - V-04
     - A setup miss at 833 ps alone: a ``tekoa_lb_1200mhz:`` row is unseen by
       CI's route check, which judged the flow as ``tekoa_lb``, and a
       ``tekoa_lb:`` row fails the 1.1 GHz run, which finds nothing under it.
     - serious
     - Misses at 1.2 GHz alone are listed under ``tekoa_lb_1200mhz:`` keys,
       and CI's route check looks rows up under that name.
     - CI with a listed 1.2 GHz row; both grades' runs with one pending list.
     - passes (route check with listed rows, ``runs/respin_1g2.rst``; CI at ff4dcdb)
   * - V-05
     - The merged crossing from ``u_apb_regs.cfg_no_block`` matched no
       crossings entry.
     - minor
     - The crossing joins the configuration word's qualified entry.
     - Sign-off ``crossings`` at both grades.
     - passes (signoff-22, both grades)
   * - V-06
     - The plan said the squash bound leaves no spare stage, but the re-sent
       bundle reaches the ports in the sixth cycle of seven.
     - minor
     - The crossbar keeps its one cycle because a stage would move every
       replay bundle a cycle later at the ports.
     - The locked testbench's squash runs at both grades.
     - passes (signoff-22, both grades)
   * - V-07
     - A hard 5% gate at placement would have stopped release 1.3's own
       placement, which missed by 6.0% and closed after the tree.
     - minor
     - 5% at placement is a guide; a further RTL fix only for a class that
       the tree's repair does not mend.
     - The placed and post-tree figures by class in the run records.
     - passes (flow-1 and flow-C in ``runs/respin_1g2.rst``)
   * - V-08
     - ``cells = 92000`` lets the size check pass up to 138,000 synthesized
       cells.
     - minor
     - No change: the figure follows the project's rule, twice the level's
       estimate.
     - The ``size`` check's figure in every run record.
     - recorded (signoff-22: 45,834 logic cells of the 92,000)
   * - V-09
     - A start DEF with only the die and pins fails the ``outline`` item, and
       ``pins`` leaves out the supply pins.
     - minor
     - The start DEF holds the die, rows, pins and the M8 and M9 supply wires,
       and ``[frozen]`` keeps the layers M8 and M9.
     - The ``frozen`` check at both grades from a clean checkout.
     - passes (signoff-22, both grades; CI at ff4dcdb from a clean checkout)
   * - V-10
     - Release 1.x commits fail their own ``lock`` check once the testbench and
       the 1.2 GHz limits are locked.
     - minor
     - The releases page says so.
     - None: documentation.
     - done (releases page)
   * - V-11
     - The trial's own global-route session read 1.4 ps worse than the stage's
       report.
     - minor
     - A gate uses the stage's own figure.
     - The run records.
     - done (``runs/respin_1g2.rst`` gives the stages' own figures)
