Runs
====

One row per flow run. WNS, TNS and hold are the worst setup slack, the total
negative slack and the worst hold slack in ps, at the slow corner unless the
record says otherwise. Overflow is the global route's overflow in tracks, DRC
count the router's violations, and area the standard-cell area in um2.

A run that decided something, failed ones included, has a record in this
folder, named in the last column. The record holds the failing paths or the
sign-off report's lines, the diagnosis, the fix that followed, and the figures
before and after.

+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| Run     | Commit  | Stage reached    | WNS    | TNS | Hold | Overflow | DRC count | Area  | Record                 |
+=========+=========+==================+========+=====+======+==========+===========+=======+========================+
| synth-1 | e7a6492 | synthesis        | --     | --  | --   | --       | --        | 7,550 | first_synthesis.rst    |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| place-1 | 6ac8aa3 | detailed place   | +31.9  | 0   | -6.8 | 0 (GR    | --        | 8,929 | first_placement.rst    |
|         |         | (ideal clocks)   |        |     |      | trial)   |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 0709d0e | routed, whole    | +57.6  | 0   | -3.7 | 0        | 0         | 9,806 | signoff_run1.rst,      |
| 1       |         | sign-off         |        |     | (FF) |          |           |       | checks_run1.rst        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| af4dd11 | routed, whole    | +18.7  | 0   | +4.7 | 0        | 0         | 9,841 | signoff_run2.rst       |
| 2       |         | sign-off         |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 897af58 | routed, whole    | +18.7  | 0   | +4.2 | 0        | 0         | 9,843 | signoff_run3.rst       |
| 3       |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 0dacd5b | routed, whole    | +19.7  | 0   | +4.0 | 0        | 0         | 9,843 | signoff_run4.rst       |
| 4       |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| e95d262 | routed, whole    | +67.9  | 0   | +5.6 | 0        | 0         | 9,973 | signoff_run5.rst       |
| 5       |         | sign-off         |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 464b456 | routed, whole    | +67.9  | 0   | +5.6 | 0        | 0         | 9,973 | signoff_run6.rst       |
| 6       |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 541754b | routed, whole    | +72.4  | 0   | +4.6 | 0        | 0         | 9,841 | signoff_run7.rst       |
| 7       |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 77f0b80 | routed, whole    | +72.7  | 0   | +10.1| 0        | 0         | 9,982 | signoff_run8.rst       |
| 8       |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 7aeddd2 | routed, whole    | +72.7  | 0   | +10.1| 0        | 0         | 9,982 | release_1_0.rst (the   |
| 9       |         | sign-off, PASS   |        |     | (FF) |          |           |       | recorded run)          |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| ffd0b86 | clean rebuild,   | +72.7  | 0   | +10.1| 0        | 0         | 9,982 | release_1_0.rst        |
| 1.0     |         | release, PASS    |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| ffd0b86 | routed, whole    | +72.7  | 0   | +10.1| 0        | 0         | 9,982 | release_1_0.rst (the   |
| 10      |         | sign-off, PASS   |        |     | (FF) |          |           |       | recorded run)          |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| ffd0b86 | clean rebuild,   | +72.7  | 0   | +10.1| 0        | 0         | 9,982 | power_1_0.rst (power   |
| 11      |         | whole sign-off,  |        |     | (FF) |          |           |       | by part and unit)      |
|         |         | PASS             |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 56b95c5 | routed, whole    | +35.1  | 0   | +10.2| 0        | 0         | 9,911 | signoff_run12.rst      |
| 12      |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| f1e8d81 | clean rebuild,   | +35.1  | 0   | +10.2| 0        | 0         | 9,911 | release_1_1.rst        |
| 1.1     |         | release, PASS    |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| f1e8d81 | routed, whole    | +35.1  | 0   | +10.2| 0        | 0         | 9,911 | release_1_1.rst (the   |
| 13      |         | sign-off, PASS   |        |     | (FF) |          |           |       | recorded run)          |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| eco-1   | earlier | ECO, routed      | -196.1 | -196| +13.1| 0        | 0         | --    | eco_runs.rst           |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| eco-2   | earlier | ECO, routed      | +16.9  | 0   | +13.1| 0        | 0         | --    | eco_runs.rst           |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| eco-3   | earlier | ECO, routed      | +27.5  | 0   | +9.9 | 0        | 0         | --    | eco_runs.rst           |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| eco-4   | earlier | ECO, routed      | +1.6   | 0   | +9.8 | 0        | 0         | --    | eco_runs.rst           |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| eco-5   | 35650ba | ECO, routed      | +24.4  | 0   | +10.3| 0        | 0         | 9,963 | eco_runs.rst           |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 0f25a37 | routed, whole    | +26.3  | 0   | +10.3| 0        | 0         | 9,965 | signoff_run15.rst (the |
| 14      |         | sign-off, FAIL   |        |     | (FF) |          |           |       | clock slew it failed)  |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 9d7bfdc | routed, whole    | +26.3  | 0   | +10.3| 0        | 0         | 9,965 | signoff_run15.rst      |
| 15      |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| 548aba8 | clean rebuild,   | +26.3  | 0   | +10.3| 0        | 0         | 9,965 | release_1_2.rst        |
| 1.2     |         | release, PASS    |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 548aba8 | routed, whole    | +26.3  | 0   | +10.3| 0        | 0         | 9,965 | release_1_2.rst (the   |
| 16      |         | sign-off, PASS   |        |     | (FF) |          |           |       | recorded run)          |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| spare-0 | 93216cf | routed, no spares| +1.3   | 0   | +13.0| 0        | 0         | 9,972 | signoff_run17.rst      |
|         |         | (scratch copy)   |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| spare-1 | 93216cf | routed, spares   | +18.2  | 0   | +13.0| 0        | 0         | 9,967 | signoff_run17.rst      |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 71c3ab1 | routed, whole    | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | signoff_run17.rst      |
| 17      |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| 7874b49 | clean rebuild,   | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | release_1_3.rst        |
| 1.3     |         | release, PASS    |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 7874b49 | routed, whole    | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | release_1_3.rst (the   |
| 18      |         | sign-off, PASS   |        |     | (FF) |          |           |       | recorded run)          |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| nb-1    | d9de195 | routed, spares;  | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | eco_no_block.rst       |
|         | (+ work | whole sign-off,  |        |     | (FF) |          |           |       |                        |
|         | tree)   | FAIL             |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| nb-2    | d9de195 | held route, 3    | --     | --  | --   | 0        | 6, 9, 36  | --    | eco_no_block.rst       |
|         | (+ work | rounds, dropped  |        |     |      |          | markers   |       |                        |
|         | tree)   |                  |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| nb-3    | f6b17a3 | routed, spares;  | +17.7  | 0   | +13.0| 0        | 0         | 9,976 | eco_no_block.rst       |
|         |         | router's figures |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| fbf0d10 | routed, spares;  | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | signoff_run19.rst,     |
| 19      |         | whole sign-off,  |        |     | (FF) |          |           |       | eco_no_block.rst       |
|         |         | PASS             |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| 86dacbe | clean rebuild,   | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | release_1_4.rst        |
| 1.4     |         | release, PASS    |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 86dacbe | routed, whole    | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | release_1_4.rst (the   |
| 20      |         | sign-off, PASS   |        |     | (FF) |          |           |       | recorded run)          |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| trial-  | e4f92d8 | place at 833 ps  | -57.9  |-102 | --   | --       | --        | 9,127 | trial_1g2.rst          |
| 1g2-1   |         | (ideal clocks),  |        |     |      |          |           |       |                        |
|         |         | stopped          |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| trial-  | e4f92d8 | global route at  | -15.3  | -38 | +1.2 | 23,895   | --        | 9,861 | trial_1g2.rst          |
| 1g2-2   |         | 833 ps, past the |        |     | (FF) | before   |           |       |                        |
|         |         | placed limit     |        |     |      | repair   |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| b129f98 | routed, whole    | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | signoff_run21.rst      |
| 21      |         | sign-off, PASS   |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| d7ad104 | clean rebuild,   | +32.1  | 0   | +10.1| 0        | 0         | 9,976 | release_1_4_1.rst      |
| 1.4.1   |         | release, PASS    |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-1  | 3d03874 | routed, ECO at   | +2.8   | 0   | +13.0| 3 edges  | 0         | 10,138| respin_1g2.rst         |
|         |         | 833 ps           |        |     | (FF) | after GR |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-2  | f3b666f | global route at  | --     | --  | --   | GRT-0232 | --        | --    | respin_1g2.rst         |
|         |         | 833 ps, stopped  |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-C  | 0bc0241 | routed, ECO at   | +23.9  | 0   | +12.9| 3 edges  | 0         | 10,114| respin_1g2.rst         |
|         |         | 833 ps           |        |     | (FF) | after GR |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| ff4dcdb | routed, whole    | +47.6  | 0   | +9.3 | 0        | 0         | 10,123| respin_1g2.rst         |
| 22      |         | sign-off of both |        |     | (FF) |          |           |       |                        |
|         |         | grades, PASS     |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-D  | 4136a68 | routed, ECO at   | +38.8  | 0   | +12.1| 3 edges  | 0         | 10,211| respin_1g2.rst         |
|         |         | 833 ps, slack    |        |     | (FF) | after GR |           |       |                        |
|         |         | check            |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-E  | e74d9e2 | global route,    | -62.6  | 206 | +4.3 | 0        | --        | 9,864 | blocks_liveness.rst    |
|         |         | stopped at the   |        |     | (FF) |          |           |       |                        |
|         |         | 60 ps gate       |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-F  | 064a3e2 | routed, ECO at   | +6.0   | 0   | +15.1| 0        | 0         | 10,115| blocks_liveness.rst    |
|         |         | 833 ps           |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 064a3e2 | whole sign-off,  | +67.2  | 0   | +13.0| 0        | 0         | 10,124| blocks_liveness.rst    |
| 23      |         | 1.1 GHz FAIL on  | (909)  |     | (FF) |          |           |       |                        |
|         |         | clock slew;      |        |     |      |          |           |       |                        |
|         |         | stopped          |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-G, | 40b0206 | routed, ECO at   | +6.1   | 0   | +15.0| 0        | 0         | 10,116| blocks_liveness.rst    |
| H, I    | (flow-I)| 833 ps (flow-I)  |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 40b0206 | routed, whole    | +19.9  | 0   | +12.8| 0        | 0         | 10,125| blocks_liveness.rst    |
| 24      |         | sign-off of both |        |     | (FF) |          |           |       |                        |
|         |         | grades, PASS     |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| 3ae22a1 | clean rebuild,   | +19.9  | 0   | +12.8| 0        | 0         | 10,125| release_2_0.rst        |
| 2.0     |         | release of both  |        |     | (FF) |          |           |       |                        |
|         |         | grades, PASS     |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| flow-J  | cf2d7f0 | routed, ECO at   | +0.1   | 0   | +15.0| 0        | 0         | 10,155| block_write.rst        |
|         |         | 833 ps           |        |     | (FF) |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| signoff-| 48e77dd | routed, whole    | +13.2  | 0   | +12.0| 0        | 0         | 10,164| block_write.rst        |
| 25      |         | sign-off of both |        |     | (FF) |          |           |       |                        |
|         |         | grades, PASS     |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+
| release-| 8e7567e | clean rebuild,   | +13.2  | 0   | +12.0| 0        | 0         | 10,164| release_2_1.rst        |
| 2.1     |         | release of both  |        |     | (FF) |          |           |       |                        |
|         |         | grades, PASS     |        |     |      |          |           |       |                        |
+---------+---------+------------------+--------+-----+------+----------+-----------+-------+------------------------+

The WNS and hold of eco-1, eco-2 and eco-4 are the router's (its own extraction after release
1.1's ECO rounds; eco-4's hold is sign-off's), those of eco-3 and eco-5 sign-off's
``--only slack``. The ECO runs are records of ``make eco-final``; eco-1 to eco-4 ran scripts
that changed before commit 35650ba, as ``eco_runs.rst`` says.

spare-0 and spare-1 are the flow's figures after its ECO rounds (``6_1_eco.rpt``), on the same
netlist, without and with the spare cells; spare-0 ran in a scratch copy with the spare script
left out. The ECO comparison runs of release 1.1's and 1.2's netlists, which build no layout,
are in ``eco_compare.rst``, and the testbench merge in ``testbench_merge.rst``.

nb-1 to nb-3 are the NO_BLOCK ECO's layouts on release 1.3's database (``eco_no_block.rst``).
nb-1's slack is sign-off's, from a whole run that failed on the equivalence of
``apb_prdata[3]`` and on a testbench patch still being written; nb-3's is the router's after the
spare stage. nb-2 built no layout that was kept: its markers are those of the spliced layout
after each of three rounds.

trial-1g2-1 and trial-1g2-2 are the trial of the 1.2 GHz grade (``trial_1g2.rst``), on release
1.4's sources synthesized at 833 ps; their figures are at 833 ps, and trial-1g2-2 went past the
target's placed limit on purpose.

flow-1, flow-2 and flow-C are the re-spin's flows at 833 ps (``respin_1g2.rst``), with the
router's figures after its ECO rounds, and the working-copy runs h-0 to h-3 and the ECO trials are
in the same record. Their overflow is the number of gcell edges short of free tracks after
the global route stage's repair; detailed routing ended with no violation in both. signoff-22's
slack is sign-off's at 1.2 GHz (+78.9 ps at 1.1 GHz); its hold, +9.3 ps at both grades, is
under the 10 ps kept for the top. flow-D's slack is sign-off's slack check at 1.2 GHz on the
head's layout, with the ECO's margin at 15 ps.

flow-E to flow-I and signoff-23 and -24 are the layouts of the mended RTL (``blocks_liveness.rst``).
flow-E stopped at the global route stage's gate, then at 60 ps; flow-F is its route with the gate
at 75 ps, and signoff-23 failed its clock slew at 1.1 GHz and was stopped. flow-G to flow-I
changed only the ECO stage on flow-F's routed database; flow-I's layout is the one of
signoff-24, whose slack is sign-off's at 1.2 GHz (+66.7 ps at 1.1 GHz).

flow-J is the layout of the predictor mended in cf2d7f0 (``block_write.rst``), every stage run again
from synthesis on; its figures are the router's own at 833 ps after the ECO rounds. signoff-25 is
the recorded whole sign-off of flow-J's layout, whose slack is sign-off's at 1.2 GHz (+81.3 ps at
1.1 GHz).
release-2.1 rebuilt flow-J's layout byte for byte from a clean checkout of 8e7567e.
