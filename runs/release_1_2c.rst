Release 1.2, the unit's port skew repair (run release_1_2c)
===========================================================

1. What was run
---------------

Run release_1_2b left the unit failing one item of sign-off's clocks check: the clk port register
u_probe_ingress/accepted was clocked 62.7 ps after the port registers' mean at SS, against the
specification's 58.8 ps, on the flow's database and after the leakage ECO alike (design review
row I27). Commit dbcea0e gives the flow's threshold stage (``make -f mk/flow.mk top-vt-eco``,
``flow/scripts/top_vt_eco.tcl``) a second part: each clk port register clocked more than
VT_PORT_SKEW = 50 ps after the mean at SS has its leaf buffer swapped for the SLVT twin, where
that buffer clocks late port registers alone. The twin shares footprint, pins and layout but for
the threshold layer, so no cell moves and no wire changes. The same commit lets the unit's final
report and GDS after that stage, and the scripts that time the unit's routed databases, read the
SLVT Liberty, LEF and layout.

This run restarts the unit at that stage. Its build folder is a copy of run release_1_2b's; the
threshold stage takes its input from the copy's 6_1_fill_pre_vt.odb, the unit after the slew ECO
of run release_1_2b, which the stage's make target keeps. Every earlier stage, the slice with its
leakage ECO and views among them, is run release_1_2b's, whose inputs are unchanged at dbcea0e.
The checkout was a clean clone of commit f21d3af with the changes of dbcea0e applied, equal to
dbcea0e in every file but ``signoff/tcu_eco.toml``, whose goal comment the run's goals step
rewrote; the idle-power runs of section 5 had the change of a02bd1e as well. The steps, each
with its make target or command as in ``make signoff``:

=========================================  ==========  ==========  ==============================
Step                                       Start       End         Result
=========================================  ==========  ==========  ==============================
Threshold stage, top-vt-eco, 12 threads    21:40       21:46       one leaf buffer to SLVT
Unit base figures and clocks, -j 4         21:51       22:04       all four passed
Leakage ECO (``make eco-top``), 10 cores   21:51       22:11       5,551 cells LVT to RVT
Unit ECO sign-off, --record, -j 10         22:11       23:03       SIGNOFF PASS, 30 checks
Project scripts (signoff-eco-scripts)      22:11       23:07       idle power failed to build
Views, views-check, views-check-test       23:07       23:11       all passed, 44 of 44
Unit ECO sign-off, --release, -j 8         23:07       00:09       SIGNOFF PASS, 31 checks
Idle power at TT, its test, at SS          23:22       00:28       11.6%, pass, 15.5% (open)
=========================================  ==========  ==========  ==============================

A first start of the threshold stage (21:38) swapped the same buffer and stopped in the final
report: the SLVT Liberty names in the unit's configuration had the flavour's tag written as
SLVT, which the platform's templates already end in VT. The corrected configuration is the one
of dbcea0e.

2. Threshold stage
------------------

On sign-off's extraction of the slew ECO's database (the run release_1_2b one), in the func
mode:

.. code-block:: text

   VT-ECO before: setup 14.74 ps at SS, hold 5.54 ps at FF
   VT-ECO after: setup 14.74 ps at SS, hold 5.54 ps at FF
   VT-ECO: 302 clk port registers, mean clock arrival 611.5 ps at SS
   VT-ECO: port register u_probe_ingress/accepted$_SDFF_PN0_ at +63.0 ps, leaf buffer clkleaf_03041 to BUFx12_ASAP7_75t_SL
   VT-ECO: port register u_probe_ingress/accepted$_SDFF_PN0_ from +63.0 to +56.0 ps after the mean
   VT-ECO: 1 clk port registers over 50 ps after the mean, 1 leaf buffers swapped to SLVT
   VT-ECO after the leaf buffers: setup 14.74 ps at SS, hold 5.54 ps at FF
   VT-ECO: 1 cells swapped in all: clkleaf_03041

No RVT cell lay on a setup path under 10 ps. The stage counts 302 port registers where sign-off
counts 296; both read the same register as the late one. Before the run, one openroad session on
sign-off's SS extraction of run release_1_2b's leakage-ECO database read the register's clock
path: clkbuf_leaf_28_clk_regs drives 144 um of leaf wire to clkleaf_03041, whose input then has
74.6 ps of slew, and that buffer takes 38.8 ps. In that session the SLVT twin of clkleaf_03041
took 7.0 ps off the register's arrival, and the twin on clkbuf_leaf_28_clk_regs as well 17.3 ps;
that buffer drives four other loads, so the stage's rule leaves it.

The final report and GDS of the flow followed (``do-6_report do-gds`` with TOP_SLVT_CELLS = 1).
The merge reported no orphan cell, and the DEF places clkleaf_03041 as BUFx12_ASAP7_75t_SL at its
old location.

3. Base figures and goals
-------------------------

``signoff run signoff/tcu.toml --only parasitics,slack,power,clocks -j 4`` on the flow's
database after the stage passed all four checks. The run release_1_2b column gives that run's
base figures, and its clocks from ``signoff run signoff/tcu.toml --only clocks`` on the same
database:

=====================================  ==================  ==================
Figure                                 Run release_1_2b    Run release_1_2c
=====================================  ==================  ==================
Setup at SS                            +14.7 ps            +14.7 ps
Hold at FF                             +5.5 ps             +5.5 ps
Workload power at TT                   111.13 mW           111.13 mW
Top's own leakage at TT                0.01528 mW          0.01531 mW
Port skew of clk at SS (58.8 ps)       62.6 ps, over       56.0 ps
Clock-pin slew at TT (60 ps)           38.7 ps             38.7 ps
=====================================  ==================  ==================

.. code-block:: text

   port_skew/func/SS/clk 0.056005 ns (at most 0.0588), u_probe_ingress/accepted$_SDFF_PN0_/CLK at 0.6297, mean 0.5737; 0 of 296 port registers over

The same item passed in capture and mbist. By the slice's rule (setup no worse than the base, hold
no worse than the base less 0.1 ps, top's own leakage at most 60% of the base, each rounded down)
the goals of ``signoff/tcu_eco.toml`` stay those of run release_1_2b: setup at least 0.0147 ns,
hold at least 0.0054 ns, leakage at most 0.0091 mW.

4. Leakage ECO and sign-off
---------------------------

The leakage ECO swapped the same 5,551 cells to RVT as in run release_1_2b: 1,591 of 1,907 flops
and 3,960 logic cells; clock tree, clock gates, dont_touch port cells and the drivers of slice
pins kept their cells, and no SLVT cell is a candidate.

``make signoff-top-eco SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--record`` (22:11 to 23:03) ended
SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 190 s
   PASS  clocks       44 of 44 items passed, 648 s
   PASS  lvs          7 of 7 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 1548 s
   PASS  drc          3 of 3 items passed, 3108 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   port_skew/func/SS/clk 0.056127 ns (at most 0.0588), u_probe_ingress/accepted$_SDFF_PN0_/CLK at 0.6296, mean 0.5735; 0 of 296 port registers over

The [frozen] table compares with the flow's database after the threshold stage, so the SLVT
buffer is part of the kept clock tree: 0 changes in each of its 16 items.

=======================================  ===================  ===================  ===================
Figure                                   Release 1.1          Run release_1_2b     Run release_1_2c
=======================================  ===================  ===================  ===================
Sign-off of tcu_eco, --record            PASS                 FAIL, clocks         PASS, 30 checks
Setup at SS, func                        +10.9 ps             +15.0 ps             +15.0 ps
Hold at FF, every mode                   +6.4 ps              +6.8 ps              +6.8 ps
Top's own leakage at TT                  0.0068 mW            0.0074 mW            0.0074 mW (-52%)
Workload power at TT                     110.53 mW            110.54 mW            110.55 mW
IR drop, VDD                             1.233%               1.235%               1.235%
Port skew at SS (limit 58.8 ps)          40.5 ps              62.7 ps, over        56.1 ps
Clock-pin slew at TT (limit 60 ps)       23.1 ps              38.3 ps              38.3 ps
Utilization, routed                      not in its record    83.6%                83.6%
DRC, LVS, frozen                         pass                 pass, pass, pass     pass, pass, pass
=======================================  ===================  ===================  ===================

The leakage change is against this build's flow database (0.01531 mW). Only the workload power
row of tcu_eco in ``runs/signoff.csv`` changed with this sign-off (110.545 to 110.549 mW); every
other recorded figure is as in run release_1_2b.

``signoff run signoff/tcu_eco.toml --release -j 8`` in its own output folder (23:07 to 00:09),
started by hand once the --record run had ended, ended SIGNOFF PASS with 31 checks, the record
check among them:

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 702 s
   PASS  drc          3 of 3 items passed, 3709 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tcu_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal the --record run's. With the slice's sign-off of run release_1_2b under
``--release`` (30 checks), both levels of release 1.2 are signed off at the release bars.

5. Project scripts and views
----------------------------

``make signoff-eco-scripts`` (22:11 to 23:07) on the ECO's databases. The floorplan checks, the
SLVT share (the unit's 21,771 cells hold one SLVT cell, which the script prints as 0.0%, against
28%), the four-state reset check, the scan shift and MBIST netlist simulation (NETSIM PASS; its
cell list held SLVT already), flat timing (16 sessions, 0 failures), the clock boundaries, the
threshold mix (the unit's clock tree: 339 LVT, 142 RVT, 1 SLVT) and the port-net slew (worst
60.8 ps at a first cell, against 320 ps) passed, each with its bad-input case.

The three idle-power targets failed to build the netlist bench: the cell models
(``build/reports/eco/6_final/power/cells.v``) came from run release_1_2b's build and were newer
than every Liberty file, so make kept them after the kit list gained SLVT, and the SLVT buffer
had no model (Verilator, MODMISSING on BUFx12_ASAP7_75t_SL). Commit a02bd1e makes the models
depend on ``mk/reports.mk``, which holds the list; with that change the three targets ran again
on the same build (23:22 to 00:28): the idle ratio is 11.6% at TT (pass), its bad-input cases
pass, and it is 15.5% at SS against 15%, as in run release_1_2b. The pending row idle-power-slow
stands.

The driver script was stopped after the --record sign-off so that the views and the --release
sign-off could start beside the scripts. ``make views``, ``make views-check`` and ``make
views-check-test`` with the ECO's databases (23:07 to 23:11) passed: 44 of 44 read-back checks,
and the read-back rejected its three broken copies. The unit's views were written again from the
database of this run.

``make -f mk/pictures.mk top-picture`` on the unit's leakage-ECO database of this run drew the
same file as ``doc/images/top_routed.png`` byte for byte.

6. CI
-----

CI passed 13 of 14 lanes on a clean clone of commit a02bd1e with an empty HOME and a PATH of
the system's folders alone: pip refused to install pytest into the system's Python, so the model
tests could not run. Commit 86305e2 installs the system's pytest package in ``.ci/run`` and asks
pip only where the python3 on PATH still lacks it; CI then passed 14 of 14 on a clean clone of
86305e2 with the same environment, in 19 min 58 s, beside the idle-power runs, and on a clean
clone of a588663 (this record's commit and the README's target table) in 15 min 11 s with nothing
else running.

7. Not run or not met
---------------------

- The idle ratio at SS is 15.5% against 15% (``idle-power-slow``, pending).
- The unit's port skew at SS has 2.7 ps of margin (56.1 ps against 58.8 ps), and its cause, the
  register's leaf assignment in the tree, is not mended (design review row I27). The move of the
  leaf buffer's input with a full detailed route has not been run.
- No single ``make signoff`` from a clean checkout has built release 1.2: its unit steps from
  the threshold stage on ran by hand on a copy of run release_1_2b's build.
