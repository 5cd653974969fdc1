Fifth whole sign-off run
========================

Run signoff-5: ``signoff run signoff/tekoa_lb.toml --record`` in a clean
checkout of commit e95d262, the first with the predictor's eight lookup
blocks and the outline derived again from their netlist. Verdict SIGNOFF
FAIL: 27 checks passed, one failed (rtl)::

  FAIL  rtl   run error read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The keys of the lookup blocks were an unpacked array written from a generate
loop, which the RTL reader took for a memory. Synthesis had mapped them to
flops, so the layout and every other check were unaffected. Commit 464b456
keeps each key in a register of its own generate block, with the same logic,
and signoff-6 judges the result. The mutation check of this run also named
five survivors, two of them in the new block logic (a stuck clear of entry
1, and the scan enable of one key gate); they are listed in the README.

On this layout the project's own clock check failed: spread 61.8 ps at SS
(limit 60), insertion 376 ps (limit 380). One register is the cause:
``u_core_regs.replay_en``, behind the configuration clock gate in the west,
sits 110 um away near its loads in the east, and its leaf buffer hangs on a
106 um wire from the gate's root buffer (37 ps of wire). Without it the spread
is 46.9 ps. A larger leaf buffer was tried in a scratch session and does not
help, since the wire before it dominates.
