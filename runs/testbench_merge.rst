Testbench merge: MIN_TRIP joins the registers run
=================================================

Release 1.2 checked the ``MIN_TRIP`` register with a thirteenth run, ``min_trip`` (seed 13),
which lived in release 1.2's patched copy of the testbench (release 1.2's testbench with
``eco/tb.patch`` applied, the patch as commit 85ccb2b holds it). The sign-off bench holds twelve runs at most and release 1.1 uses
all twelve, so the thirteenth run could only be an extra bench, and a release leaves extra
benches out. With ``MIN_TRIP`` now in ``rtl/``, the testbench in ``tb/`` takes the patch's
checks and carries the ``min_trip`` scenario inside the ``registers`` run. The bench stays at
twelve runs, and the sign-off command now runs the scenario at a release and in gate
simulation.

What moved where
----------------

The bench-level part of the patch went into ``tb/tekoa_lb_bench.svh`` unchanged. It holds
``REG_MIN_TRIP``, ``set_min_trip``, the floor that the bench allows at each replay start
(``floor_bound``, which follows writes and core resets), the check of a replay's trip count
against that floor when it starts and when it exits, and ``MIN_TRIP`` in the wait-state and
completion checks of configuration accesses. These checks act in every run, as they did in
the patched copy.

The scenario went into ``tb/tekoa_lb_runs.svh`` as ``check_min_trip``. The ``registers`` run
(seed 10) runs its own checks as before, then ``check_min_trip`` from both resets on its own
program, then the new cases below (``check_floor_changes``). Its pass condition is the AND of
all three parts.

+------------------------------+--------------------------------+-------------------------------+
| Release 1.2 (patched copy)   | Now                            | Change                        |
+==============================+================================+===============================+
| run ``min_trip``, seed 13    | second part of ``registers``,  | none in the steps or checks   |
|                              | seed 10                        |                               |
+------------------------------+--------------------------------+-------------------------------+
| ``run_min_trip``             | ``check_min_trip(met)``        | renamed, returns its result   |
+------------------------------+--------------------------------+-------------------------------+
| ``finish_run(floor_cases ==  | ``met``, the same condition    | squash and reset counts taken |
| 17 && cover_clear_replay ==  | with the squash and reset      | from the start of the part,   |
| 2 && cover_clear_pass == 1   | counts since the part began    | since the run before it may   |
| && reset_count == 4)``       |                                | add to them                   |
+------------------------------+--------------------------------+-------------------------------+
| ``registers`` pass condition | ``registers_met``, evaluated   | kept, ANDed into the run's    |
|                              | before the ``MIN_TRIP`` part   | ``finish_run``                |
+------------------------------+--------------------------------+-------------------------------+
| ``+test=min_trip`` selector  | removed                        | no thirteenth run             |
+------------------------------+--------------------------------+-------------------------------+

The run keeps its seed of 10 from ``design.json``. A sweep of the ``registers`` run over seeds
1 to 40, at 16 and at 8 lanes, passed every seed, each with 17 ``MIN_TRIP`` cases, two clear
squashes of replay bundles and one of a pass-through bundle in the part. The other eleven
runs print the same lines as under release 1.2's patched copy. In particular, ``workload``
keeps the same stimulus and figures (2,416 cycles of replay window, 3845.1 to 6503.9 ns, 1.0
bundles and 15.97 instructions per cycle), the same figures as ``runs/signoff.csv``.

Checks of release 1.2's patched copy
------------------------------------

The comparison is a diff of ``tb/`` against release 1.2's patched copy, with every line that
calls ``fail``, ``expect_register``, ``expect_error``, ``expect_pass``, ``expect_ran``,
``expect_counted_exit``, ``check_core_error``, ``check_counter``, ``check_park_counters`` or
``finish_run`` compared as text. The patched copy has 232 such lines, and the merged bench
has 243. All 232 are present word for word except the two ``finish_run`` lines of the table
above. From the bench file the diff removes one comment line. From the runs file it removes,
besides those two, only the renamed task's header, the end-of-part summary line (now printing
counts since the part began) and the run selector. The patch added 74 of the check lines, and
73 of them stand as they were.

+-----------------------------------------------+--------------------------------------+---------+
| Checks added by the patch                     | Where they stand                     | State   |
+===============================================+======================================+=========+
| replay started with a trip count below the    | ``execute_bundle``, every run        | as is   |
| floor at its start                            |                                      |         |
+-----------------------------------------------+--------------------------------------+---------+
| replay exits after fewer iterations than the  | ``execute_bundle``, every run        | as is   |
| floor at its start                            |                                      |         |
+-----------------------------------------------+--------------------------------------+---------+
| ``MIN_TRIP`` read without wait states, write  | ``apb_access``, every run            | as is   |
| within 16 ``apb_pclk`` cycles                 |                                      |         |
+-----------------------------------------------+--------------------------------------+---------+
| write of ``MIN_TRIP`` failed                  | ``set_min_trip``                     | as is   |
+-----------------------------------------------+--------------------------------------+---------+
| register checks (reset value, 12 bits, address| ``floor_registers``, ``registers``   | as is   |
| bits 1:0, 0x02C, 0x02F and 0x034 errors,      | run                                  |         |
| nothing else changed)                         |                                      |         |
+-----------------------------------------------+--------------------------------------+---------+
| 17 pass outcomes per loop (through, replay,   | ``expect_pass`` and ``expect_ran``,  | as is   |
| resident from iteration 1, captured from      | ``registers`` run                    |         |
| iteration 2), ``LOOPS`` and ``ABANDONED``     |                                      |         |
+-----------------------------------------------+--------------------------------------+---------+
| raise in a capture, raise in a stalled        | ``check_min_trip``, ``registers``    | as is   |
| replay, clear squashes after a raise, counted | run                                  |         |
| exits, helper time-outs                       |                                      |         |
+-----------------------------------------------+--------------------------------------+---------+
| write across a core reset fails, write at the | ``check_min_trip``, ``registers``    | as is   |
| end of one waits for the resend, APB reset    | run                                  |         |
| and both resets return ``MIN_TRIP`` to 0      |                                      |         |
+-----------------------------------------------+--------------------------------------+---------+
| 17 cases, 2 clear squashes of replay bundles, | ``met`` of ``check_min_trip``, ANDed | counted |
| 1 of a pass-through bundle, 4 core resets     | into the run's pass condition        | from    |
|                                               |                                      | the part|
+-----------------------------------------------+--------------------------------------+---------+

New cases
---------

The interface specification's ``MIN_TRIP`` rules left three cases untested by release 1.2.
They follow the scenario in ``check_floor_changes``, on the same program, and each compares the
outcome with what the specification requires. The bench's own checks (lanes against the
program, the floor at each replay start, counters) run throughout.

+------------------------------------------+-----------------------------------------------------+
| Case                                     | Checked                                             |
+==========================================+=====================================================+
| ``CONF_THRESHOLD`` raised from 0 to 7    | The replay goes on to its counted exit with no early|
| while the long loop's replay is stalled  | end. In the next pass every loop passes through     |
| (tag window full)                        | (each has been trained at most three times since the|
|                                          | last core reset, so its confidence is at most 2),   |
|                                          | and every loop replays resident again once the      |
|                                          | threshold is back at 0.                             |
+------------------------------------------+-----------------------------------------------------+
| ``MIN_TRIP`` lowered from 601 to 600     | The loop replays in the same execution, from an     |
| while the long loop (trip count 600,     | iteration after the write began and at most 16      |
| resident) runs through in pass-through,  | after it completed, and reaches its counted exit.   |
| from its 40th iteration                  | The other loops keep their outcomes in that pass.   |
+------------------------------------------+-----------------------------------------------------+
| Core reset with ``MIN_TRIP`` at 12, and  | The bench confirms that the first accepted bundle   |
| the branch of the loop with trip count   | holds the branch and came in the first cycle with   |
| 11 in the first bundle that the block    | ``pd_ready`` high. ``MIN_TRIP`` reads 12 in the     |
| accepts after it                         | first ``apb_pclk`` cycle after the reset. The loop  |
|                                          | passes through in that execution and in the next two|
|                                          | (no capture, ``ABANDONED`` stays 0), while the loops|
|                                          | at or above 12 are trained and replay.              |
+------------------------------------------+-----------------------------------------------------+

In the ``registers`` run at seed 10 the long loop's replay started from iteration 85, after a
write that began at iteration 40 and completed at iteration 229. Over seeds 1 to 40 the start
lay between iterations 75 and 88, at both lane counts.

Each new case was seen to fail once, on a copy of ``rtl/`` in the build folder with a fault
switched on by a plusarg. The twelve runs were run with each fault at their own seeds, and
only ``registers`` failed. The failures it printed:

+-------------------------------------------+------------------------------------------------------+
| Fault                                     | Failure                                              |
+===========================================+======================================================+
| a resident loop starts replay only at the | lowered-floor case: "did not go on to its exit" and  |
| first sighting of an execution            | "passed through to its exit after MIN_TRIP was       |
|                                           | lowered", the only errors of the run                 |
+-------------------------------------------+------------------------------------------------------+
| the predictor ignores the confidence      | threshold case: all seven loops "with CONF_THRESHOLD |
|                                           | at 7 replayed 1 times, it must pass through" (the    |
|                                           | run's release 1.1 part fails too)                    |
+-------------------------------------------+------------------------------------------------------+
| the resend after a core reset sends       | core reset case: the loops with trip counts 11, 9    |
| ``MIN_TRIP`` as 0                         | and 3 replay, as does release 1.2's reset step       |
+-------------------------------------------+------------------------------------------------------+

Figures
-------

+-----------------------------------------+-----------------------------+------------------------------+
| Figure                                  | Release 1.2                 | Merged bench                 |
+=========================================+=============================+==============================+
| bench                                   | 12 runs pass                | 12 runs pass (3.2 s in all)  |
+-----------------------------------------+-----------------------------+------------------------------+
| coverage, lines                         | 99.5 % (99.6 % with the     | 99.602 %, 750 of 753         |
|                                         | extra bench)                |                              |
+-----------------------------------------+-----------------------------+------------------------------+
| coverage, branches                      | 97.5 % (98.9 % with the     | 98.87 %, 350 of 354          |
|                                         | extra bench)                |                              |
+-----------------------------------------+-----------------------------+------------------------------+
| mutants, all                            | 29 of 30, survivor 20       | 29 of 30, survivor 20        |
+-----------------------------------------+-----------------------------+------------------------------+
| mutants, control                        | 19 of 20, survivor 99       | 19 of 20, survivor 99        |
+-----------------------------------------+-----------------------------+------------------------------+

Bench and coverage came from
``signoff run -j 4 signoff/tekoa_lb.toml --only bench,coverage --out build/tb_merge/signoff``
and mutants from ``signoff run -j 4 signoff/tekoa_lb.toml --only mutants --out
build/tb_merge/mutants``, both at commit e4c38f9 with the merged ``tb/``::

  PASS  bench        16 of 16 items passed, 137 s
  PASS  coverage     3 of 3 items passed, 138 s
  PASS  mutants      2 of 2 items passed, 213 s
        note: survivor 20 (all): rtl/tekoa_clock_gate.sv:9: u_replay.u_store.g_bank[15].enable_b
              stuck at 0 at pin ENA of u_replay.u_store.g_bank[15].u_copy_b.u_clock_gate.u_icg
        note: survivor 99 (control): rtl/tekoa_issue.sv:146: 'mode == MODE_PASS' stuck at 1 in
              'mode == MODE_PASS && !squash_valid', in the logic of u_input.head_pop

The lines not reached are ``rtl/tekoa_apb_regs.sv:242`` and ``rtl/tekoa_trainer.sv:179`` and
``180``, and the branches ``rtl/tekoa_apb_regs.sv:212`` (else), ``242`` (case),
``rtl/tekoa_loop_tracker.sv:265`` (else) and ``rtl/tekoa_trainer.sv:177`` (else). The two
survivors are release 1.2's, and both proofs still hold on ``rtl/`` (``make -C tests formal
formal-fails``: ``issue_head`` and ``bank15_copy_b`` proved, and each faulty copy refuted).
Mutants 10, 90, 95 and 103 were caught by the ``registers`` run.

The project's checks on the merged bench, each with its own build folder under
``build/tb_merge/tests``::

  make -C tests min-trip        bench: 17 MIN_TRIP cases ... BENCH PASS
  make -C tests min-trip-fails  BENCH ERROR ... trip count 4094, started with MIN_TRIP at 4095
                                min-trip-fails: the run fails on the copy without the floor, as it must
  make -C tests lanes8-all      12 runs, each BENCH PASS (registers at seed 1: 17 MIN_TRIP cases, 5 new)

``min-trip`` now builds the bench from ``tb/`` on ``rtl/`` and runs the ``registers`` run with
its plusargs from ``design.json``. It passes only when the run passes and reports its 17
``MIN_TRIP`` cases. ``min-trip-fails`` copies ``rtl/`` into the build folder, applies
``tests/cases/eco/no_floor.patch`` there and must see the run fail with an error that names
``MIN_TRIP``. Neither uses the ECO's patched sources any more.

Weak points and what was not run
--------------------------------

* The core's defaults between a core reset and the resend cannot be seen at the ports.
  ``LOOKUP_EN`` is 0 then and the predictor is being cleared, so a loop cannot be captured or
  replayed whatever floor the core holds. The core reset case checks the outcome that the
  specification requires and that the floor of 12 holds from the first usable lookup after
  the resend. A core that kept its old configuration through the reset would pass it too.
  The bench's floor model also allows a floor of 0 for 40 ``apb_pclk`` cycles and 64 ``clk``
  cycles after the reset rises, as release 1.2's did.
* The lowered-floor case bounds the start of the replay by the write's completion at the
  APB port plus 16 iterations. The specification ties the change to the moment the core takes
  the value, which the ports do not show, so a core that took the value late within the
  transfer would pass.
* Some checks of the new cases were not seen to fail: the bounds on the iteration at which the
  replay starts after the lowered floor, the check that the first bundle after the core reset
  came in the first cycle with ``pd_ready`` high, and the guards that report a case which did
  not set up (the replay ended before the write completed, the long loop did not reach its
  40th iteration, bundles outstanding before the reset).
* The threshold case relies on the trainer's count since the last core reset. Its expectation
  holds only while the case follows release 1.2's both-resets step.
* Gate simulation, the whole sign-off and CI were not run for this change. The bench ran only
  in the simulator that the sign-off command uses.
