Release 1.2, second layout run (run release_1_2b)
================================================

1. What was run
---------------

Run release_1_2 built the repaired RTL of commit 0e6ac68, and its slice missed the die-area goal
by one 1.08 um column (12,714 um2 against 12,700). Commit 728020f makes the outline script round
each side of the core to the nearest grid step instead of up, and stop at the floorplan when the
die would exceed the goal. This run builds both levels again with it.

``make signoff SIGNOFF_CORES=12 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--record`` started at 10:02 UTC
on a clean checkout of commit 728020f with an empty build folder. The checkout was moved forward
to 0a10c9f at about 12:02, which sets the slice ECO's goals from this run's slice (section 3) and
removes the die-area row from ``signoff/pending``. The commits in between change no input of the
flow: they add the outline script's test and its CI lane, and documents.

At 12:35 the target's step list was stopped (its shell was killed) while its signoff-build step,
the unit's flow, went on. The later steps were then started by hand with the same make targets,
so that the slice's ECO ran beside the unit's detailed route instead of after the unit's ECOs:

- ``make eco-slice ECO_CORES=3 ECO_TOP_BASE=build/flow/tcu_slice/results/asap7/tcu_slice/base``.
  The target first checks that the unit's database is complete, which the slice's ECO does not
  read; the override points that check at the slice's own results.
- ``make eco-slice-views ECO_CORES=3``, then ``make signoff-slice-eco SIGNOFF_SLICE_ECO_JOBS=3
  SIGNOFF_FLAGS=--record``.
- Once signoff-build ends: ``signoff run signoff/tcu.toml --only parasitics,slack,power`` on the
  unit for the goals of its ECO configuration, ``make eco-top ECO_CORES=10``, ``make
  signoff-top-eco SIGNOFF_FLAGS=--record`` beside ``make signoff-eco-scripts``, and the views.

2. Slice build
--------------

The slice ran from synthesis to its views in 1 h 23 min (10:02 to 11:25). The outline script
reported 3,510.1 um2 of cells and 2,809.0 um2 of SRAMs, a core of 114.48 x 105.84 um at 52.15%
and a die of 116.64 x 108.00 um (12,597 um2), release 1.0's outline. Global routing had no
overflow, and detailed routing converged in seven passes (9,854, 1,388, 1,115, 36, 3, 3, 0).

``signoff run signoff/tcu_slice.toml --only parasitics,slack,power -j 3`` on the routed slice
(11:37 to 11:57, all passed) read the figures below. They set the goals of
``signoff/tcu_slice_eco.toml`` (commit 0a10c9f): setup at least 0.0491 ns, hold at least 0.0029 ns
(the base less the ECO's tolerance of 0.1 ps), standard-cell leakage at most 0.0148 mW (60% of the
base).

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.2, flow
=====================================  ==================  ==================
Setup at SS, func, capture and mbist   +63.7 ps            +49.1 ps
Hold at FF, every mode                 +1.8 ps             +3.1 ps
Workload power at TT                   13.32 mW            13.35 mW
Standard-cell leakage at TT            0.0234 mW           0.0247 mW
=====================================  ==================  ==================

3. Slice ECO and sign-off
-------------------------

The leakage ECO (12:36 to 13:18) ran eleven rounds and swapped 8,802 cells to RVT: 3,076 of 3,267
flops and 5,726 logic cells. Clock tree, clock gates, lockup latches and the 1,122 LVT cells of
the port cones kept their cells. Rounds 4 and 8 each had one breach of the level's floor with no
swapped cell under its own floor on the path; the script dropped the swaps under the floor through
it first, and the next round held. Setup at SS went from +49.15 to +51.51 ps, hold at FF from
+3.09 to +3.08 ps: 28 hold checks under 6 ps lose up to 0.054 ps through the clock tree's loads,
within the ECO's tolerance of 0.1 ps.

``make signoff-slice-eco`` (13:21 to 13:59) ended SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 130 s
   PASS  slack        72 of 72 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 2114 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2
=======================================  ===================  ===================
Setup at SS, func                        +65.9 ps             +51.5 ps
Hold at FF, every mode                   +4.1 ps              +3.1 ps
Standard-cell leakage at TT              0.0102 mW            0.0106 mW (-57%)
Workload power at TT                     13.26 mW             13.29 mW
IR drop, VDD                             0.185%               0.159%
Die area                                 12,597 um2           12,597 um2
Utilization, routed                      53.4%                53.8%
Port skew, clock skew                    not listed           26.5 ps, 44.0 ps
DRC, LVS, frozen                         pass                 pass, pass, pass
Mutants, control mutants                 100%, 95%            100%, 95%
=======================================  ===================  ===================

The DRC deck ran on 36 of the die's 132 windows; 12,409 markers in 13 rules that stock blocks
break too are not judged. The record rows of tcu_slice_eco in ``runs/signoff.csv`` come from this
sign-off.

In the second session (section 4) the same configuration ran again under ``--release``
(``signoff run signoff/tcu_slice_eco.toml --release -j 3``, its own output folder, 15:20 to
16:30): SIGNOFF PASS, 30 checks, the record check among them (15 of 15 figures as recorded). The
full sign-off of ``signoff/tcu_slice.toml``, release 1.0's configuration, on the slice's flow
database (``--record -j 3``, 16:32 to 17:22) ended SIGNOFF PASS with 28 checks; the tcu_slice
rows of ``runs/signoff.csv`` come from it.

4. Unit
-------

The unit's flow started at 11:26 on the slice's views. Its tree was built at 11:48, global routing
had no overflow (11:56), and detailed routing converged in seven passes from 11:56 to 13:55
(10,920, 1,548, 1,155, 92, 9, 9, 0). Sign-off's extraction (``signoff run signoff/tcu.toml --only
parasitics``) followed, and the slew ECO started at about 14:00. It was stopped with the session
at about 15:00, in its detailed route's second pass.

The rest ran in a new session on the same build folder, from a clean clone of commit 4393781,
whose build inputs equal those of 0a10c9f (the commits between change only run records, the
README and ``runs/signoff.csv``). A script ran the rest of the signoff-build step with its make
targets and SIGNOFF_CORES = 12 (``make -f mk/flow.mk top-slew-eco``, the extraction again, ``make
-f mk/flow.mk top-vt-eco``), then the steps listed in section 1. The target's step log
``build/signoff_logs/steps.txt`` has each step's times.

=====================================  ==========  ==========  ===================================
Step                                   Start       End         Result
=====================================  ==========  ==========  ===================================
Slew ECO, extraction, threshold swap   15:18       17:52       0 markers after seven passes
Unit base figures, -j 3                17:52       17:59       parasitics, slack, power passed
Leakage ECO (make eco-top)             17:52       18:11       5,551 cells LVT to RVT
Unit ECO sign-off, --record, -j 10     18:11       19:00       SIGNOFF FAIL, 29 passed, clocks failed
Project scripts (signoff-eco-scripts)  18:11       see below
=====================================  ==========  ==========  ===================================

The slew ECO, started again from the routed database, made the same changes as the stopped
attempt and its first pass read the same count: 158 cells added, resized or moved, 515 nets whose
pins changed, and a full route of 21,850 signal nets from the guides (11,409, 1,593, 1,210, 58, 7,
7, 0 markers). On its own timing of sign-off's extraction, worst setup went from +2.6 to +14.7 ps
and worst hold from +5.2 to +5.5 ps. The threshold swap on setup paths under 10 ps swapped no
cell.

The unit's base figures (``signoff run signoff/tcu.toml --only parasitics,slack,power``) were
setup +14.7 ps at SS, hold +5.5 ps at FF, workload power 111.13 mW and top's own leakage
0.01528 mW at TT. They set the goals of ``signoff/tcu_eco.toml`` by the slice's rule: setup at
least 0.0147 ns, hold at least 0.0054 ns, leakage at most 0.0091 mW.

The leakage ECO ran three rounds and swapped 5,551 cells to RVT: 1,591 of 1,907 flops and 3,960
logic cells. Clock tree, clock gates, dont_touch port cells and the drivers of slice pins kept
their cells. By its own timing, setup at SS went from +14.74 to +14.99 ps and hold at FF from
+5.54 to +6.82 ps.

``make signoff-top-eco SIGNOFF_FLAGS=--record`` ended SIGNOFF FAIL: every check but clocks
passed, goals 6 of 6 among them.

.. code-block:: text

   FAIL  clocks       41 of 44 items passed, 726 s
           fail port_skew/func/SS/clk: 0.062742 ns (at most 0.0588), u_probe_ingress/accepted$_SDFF_PN0_/CLK at 0.6363, mean 0.5735; 1 of 296 port registers over
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL tcu_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

The same item fails in capture and mbist. ``signoff run signoff/tcu.toml --only clocks`` on the
flow's database before the leakage ECO failed it the same way (62.6 ps, mean 0.5737), so the
miss comes from the flow, not from the swaps. In the flow's database the register's clock comes
through clkleaf_03041, a buffer that the leaf split after the tree (``clock_leaf_split.tcl``)
placed beside it at x = 279 um; that buffer's input is on leaf net clknet_leaf_28_clk_regs,
whose buffer and three other loads stand at x = 413 to 430 um. The 144 um of leaf wire and the
extra stage put the register 62.7 ps after the mean. Design review row I27 holds the finding; no
repair has been made.

One trial of a repair ran on a copy of the flow's database, outside the build:
``flow/scripts/clock_move_eco.tcl`` with ``ECO_MOVES="clkleaf_03041/A
clknet_leaf_39_clk_regs"`` at 4 threads (19:08 to 19:56). It moves that buffer's input to a leaf
net whose buffer stands 2.3 um away and routes the two nets alone. Its router spent 5 min on pin
access and read 572 markers at 30% of its first pass after 34 min, and was stopped there. Where
the markers lay was not read, and no timing of the result was made.

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2
=======================================  ===================  ===================
Setup at SS, func                        +10.9 ps             +15.0 ps
Hold at FF, every mode                   +6.4 ps              +6.8 ps
Top's own leakage at TT                  0.0068 mW            0.0074 mW (-52%)
Workload power at TT                     110.53 mW            110.54 mW
IR drop, VDD                             1.233%               1.235%
Port skew at SS (limit 58.8 ps)          40.5 ps              62.7 ps, over
Clock-pin slew at TT (limit 60 ps)       23.1 ps              38.3 ps
Utilization, routed                      not in its record    83.6%
DRC, LVS, frozen                         pass                 pass, pass, pass
=======================================  ===================  ===================

The leakage change is against this build's flow database (0.01528 mW). The record rows of
tcu_eco in ``runs/signoff.csv`` come from this sign-off and its goals from the base figures
above.

``make signoff-eco-scripts`` (18:11 to 20:12) on the ECO's databases: every script and every
bad-input case passed but idle-power-slow. The floorplan checks, SLVT share, the four-state
reset check, the scan shift and MBIST netlist simulation, flat timing (16 sessions), clock
boundaries, the threshold mix and the port-net slew (worst 60.8 ps at a first cell, against
320 ps) passed. The idle ratio is 11.6% at TT (12.3% in release 1.1) and 15.5% at SS (16.1%),
against 15%; the pending row idle-power-slow now gives this run's figure.

The driver script ended after the scripts without starting the views, so ``make views``,
``make views-check`` and ``make views-check-test`` were run by hand on the same build with the
ECO databases (20:24 to 20:27): all passed, 44 of 44 read-back checks, and the read-back rejected
its three broken copies. The unit's views come from a database that is not signed off.

5. CI
-----

CI passed 14 of 14 checks on a clean clone of commit 2700a89 with an empty HOME, in 31 min 35 s of
wall time at the lowest priority beside the unit's slew ECO. Its floorplan lane ran the outline
script's test (``make outline-test``). In the second session CI passed 14 of 14 on a clean clone
of commit 5ef014b (the unit's ECO goals and sign-off rows) with an empty HOME, in 18 min 43 s at
low priority beside the project scripts, and again on commit b0b7701 (the scripts' and views'
results and the pending row's new figure) in 16 min 54 s with nothing else running.

6. Not run or not met
---------------------

- The unit is not signed off: one port register's clock arrives 62.7 ps after the mean at SS,
  against 58.8 ps (section 4, design review row I27).
- ``signoff --release`` on the unit was not run, since its sign-off fails.
- The idle ratio at SS is 15.5% against 15% (``idle-power-slow``).
