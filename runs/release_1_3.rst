Release 1.3
===========

Run release-1.3: ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout of commit
7874b49 with an empty build folder. It synthesized the RTL, ran the flow to
GDS with the spare cells, drew the layout pictures, built and read back the hand-off views,
ran the sign-off command with ``signoff/tekoa_lb.toml`` and the release bars, then ``make
signoff-replay``, the project's checks with the spare check, the floorplan check and both
proofs. It took 2,509 s (42 min) on this machine, with 8 threads for the flow and 8 jobs for
sign-off, and ended with exit 0. The layout came out byte-identical to signoff-17's (DEF
sha256 87be0aed...), as it also did in CI's clean checkout of the same commit. The two
pictures were drawn again from that DEF and differ from the committed files only in their
bytes.

Verdict **SIGNOFF PASS**: 29 checks passed, five not applicable (frozen, antenna, rebuilt,
levels, faults). ``signoff/pending`` is empty, so nothing was open. The record check compared
the figures with ``runs/signoff.csv``, which signoff-17 wrote with ``--record`` at commit
71c3ab1, and all 24 lay within 2%. Every figure equals signoff-17's (the wire length, 851,214.5 um,
is rounded in the file to 851,215). The commits from 71c3ab1 to 7874b49 change documents, pictures and records only.
After the release run, signoff-18, ``make signoff SIGNOFF_ARGS=--record`` on the release
commit 7874b49 itself in the same checkout, passed (28 passed, six not applicable, the record
among them since it writes the file), wrote the same ``runs/signoff.csv`` byte for byte, and
every project check and both proofs passed again (1,977 s). So the file comes from a recorded
whole run of the release commit.

::

  PASS  slack        setup/func/SS 0.032079 ns, hold/func/FF 0.010068 ns
  PASS  clocks       slew/func/TT 33.304 ps (at most 60), port_skew/func/SS/clk 0.022467 ns
  PASS  ir           drop/VDD 1.3511 %, drop/VSS 1.2513 % (at most 3)
  PASS  power        113.1 mW on test=workload,seed=11, func, TT
  PASS  coverage     lines 99.602 % (750 of 753), branches 98.87 % (350 of 354), the twelve runs
  PASS  mutants      all: 29 of 30 caught; control: 19 of 20 (survivors 20 and 99, both proved
                     by make -C tests formal)
  PASS  goals        library_power_mw 53.113 (at most 60), die area, aspect, throughput
  PASS  record       24 of 24 items passed
  SIGNOFF PASS tekoa_lb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff-replay`` and the project's own checks, in the same run::

  make signoff-replay (test=workload, 3845.1 to 6503.9 ns):
  PASS  power        145.9 mW
  PASS  ir           drop/VDD 2.1139 %, drop/VSS 1.9514 % (at most 3)

  PASS clock tree: 13588 flops, 36 macros and 248 clock gates; latest insertion/spread in ps:
       apb_pclk slow 192/12, clk slow 356/39, apb_pclk fast 124/11, clk fast 221/30; widest gate reach 59.4 um
  PASS hold buffers: 6390 cells, 416.9 um2, 4.18% of 9975.8 um2 of standard cells
  PASS SLVT share: 3741 SLVT cells of 61120, 6.12%
  PASS utilization: 62.06% at the start, 68.78% final
  PASS scan chains traced: 17 chains of 136 to 841 flops, 13588 in all, 88 spare flops each in a
       chain of its own clock
  PASS scan shift: 17 chains, 13588 flops, each loaded and unloaded with its own pattern in 1690 cycles
  PASS xprop: 1843 samples of the control outputs, none unknown, from 40 ns of reset on
  PASS spare groups: 44 groups of 12 cells and a tie, each of its mix and masters
  PASS spare clocks: 11 groups on apb_pclk, the other 33 on clk
  PASS spare reach: 60394 logic cells; the farthest is _048106_, 17.3 um from the box of spare_8_0
  PASS floorplan check of the placed layout: utilization, placement, keep-outs, macros, pin sides,
       scan chains, spare flops, routing layers
  formal: issue_head proved; bank15_copy_b proved

Spare cells
-----------

========================  ========================================================
Kind                      Count on the release layout
========================  ========================================================
Groups                    44 (11 with ``apb_pclk`` flops, 33 with ``clk`` flops)
NAND2, NOR2, INV          88 each
XOR2, AO22, OAI21, BUFx4  44 each
Scan flops                88 (22 on ``apb_pclk``, 66 on ``clk``)
Tie-low cells             44
Area                      76.3 um2
Farthest logic cell       17.3 um from a group (limit 25 um)
========================  ========================================================

CI
--

``make ci`` in a clean checkout of 7874b49, run before the tag, passed in 1,821 s, just over
the aim of 30 minutes::

  function                    219.8 s
  lanes8 test                 429.8 s
  min_trip fails              453.1 s
  proofs                       26.7 s
  synthesis                     7.2 s
  flow to final               418.8 s
  early sign-off              137.8 s
  check-floorplan               4.3 s
  check-floorplan-fails         6.1 s
  route check                   1.2 s
  route check fails             6.8 s
  spare check                   3.8 s
  spare check fails            15.7 s
  equivalence                  14.9 s
  equivalence fails             0.5 s
  views                        70.1 s
  views fails                   4.0 s
  total                      1820.6 s

Commit 53fc499 builds the 8-lane bench and the ``MIN_TRIP`` run's faulty copy side by side,
in one step. ``make ci`` in a clean checkout of 53fc499 then passed in 1,515 s (25 min)::

  function                    236.9 s
  lanes8 and min_trip fails   499.7 s
  proofs                       28.5 s
  synthesis                     8.5 s
  flow to final               444.4 s
  early sign-off              149.0 s
  check-floorplan               5.3 s
  check-floorplan-fails         7.4 s
  route check                   1.5 s
  route check fails             7.6 s
  spare check                   4.1 s
  spare check fails            17.8 s
  equivalence                  17.3 s
  equivalence fails             0.5 s
  views                        81.7 s
  views fails                   4.4 s
  total                      1514.6 s

Not run or not judged
---------------------

The ECO stages were not run at the release, since no change is applied at this commit; their
comparison was run on release 1.1's and 1.2's netlists (``runs/eco_compare.rst``). ``make
checks-fail`` was not part of the release run. Run afterwards on the same layout, it failed
twice on its own bad inputs, not on the checks. The hold fault added cells named
``hold9...``, which the check's ``hold_*`` pattern has not matched since commit 001dcd6, so
the check passed that input (3.02%). The clock-reach fault added a clone of the smallest
clock gate under the name ``<gate>_clone1``, which on this layout the tree stage had already
given to a clone, so the DEF did not load. The faults now add ``hold_bad_*`` cells and pass
over gates that already have a clone, and ``make checks-fail`` then saw every check fail its
bad input. The layout and the checks are unchanged by this.
