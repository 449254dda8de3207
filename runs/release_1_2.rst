Release 1.2, the RTL repairs (run release_1_2)
==============================================

1. Faults and repairs
---------------------

Three faults were found by driving the unit through its ports, on the RTL of commit 40bbad2
(frozen at 0addbc3) with clk at 1.176 ns, pclk at 10 ns and tck at 20 ns. Commit 0e6ac68 mends
all three. Each has a bench run of its own (commit ba9d16d), which was run on both RTLs.

A TAP MBIST start sent while rst_n was low was taken after the release. The tck side flipped
start_toggle on every start request, and the clk side absorbs a toggle edge only while its
synchronized reset is low, so a start sent in reset crossed after the release when the release
came soon enough. The toggle now flips only while tck_core_rst_n is high, as the APB side's launch
already needs pclk_core_rst_n, and a start dropped that way sets INTERRUPTED.

INTERRUPTED could read 1 after a power-up with no start and no run. The status snapshot has no
reset and was not loaded while both rst_n and the synchronized trst_n were low, and the tck-side
synchronizer, which has no reset either, could copy it on the first tck edge after trst_n while
rst_n was still low. The snapshot is now also loaded while both resets are low. The APB bridge
captures its response data only at the end of a launched transfer and has no such path.

The probe hold cost probe slots while sweeps ran. The write buffer raised rsp_probe_hold whenever
four or fewer entries were free and any entry still had to write SRAM P. Under sweeps SRAM A is
the busy copy, so entries wait for SRAM A while SRAM P is free. The hold is now raised only for an
entry that waits for SRAM P alone (specification, section 4.6).

The table below gives each bench run on the two RTLs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of 40bbad2
     - RTL of 0e6ac68
   * - test=tap_start_reset
     - BENCH FAIL after 20 errors: releases 0 to 34 clk cycles after Update-DR read
       MBIST_STATUS 80000000 (TAP 80000000 or 90000000); at 5 MHz TCK MBIST ran (20000000)
     - BENCH PASS
   * - test=power_up, sign-off's zero start
     - BENCH PASS
     - BENCH PASS
   * - test=power_up, ``make bench-starts`` (100 random starts and all ones)
     - 40 of 101 starts fail, INTERRUPTED alone
     - 0 of 101 fail
   * - test=sweep_throughput, seed 1 (seeds 1 to 8)
     - 2.935 (2.930 to 2.938) requests a cycle, BENCH FAIL; the no-hold check fails in all eight
       slices
     - 2.986 (2.982 to 2.990), BENCH PASS; probe_ready low in 264 of 30,000 cycles against 1,765
   * - test=throughput (bench_requests_per_cycle)
     - 2.972
     - 2.998

With the twelve runs, sign-off's bench, coverage and mutants passed at the unit on 0e6ac68 (lines
99.8%, branches 99.3%, mutants 29 of 30, control 20 of 20). The twelve runs take 32.2 s of the
bench's 40 s. The slice pipeline model (Murphi) failed its queue-wait bound of 8 cycles under the
new hold rule and passes with 9 (28,419,130 states); the Albite-TCU Protocol Models give the
runs.

2. What was run
---------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--record`` started at 04:25 UTC on
a clean checkout of commit 0e6ac68 with an empty build folder. The checkout was moved forward
three times during the unit's flow, to ba9d16d (06:03, the bench runs), ed8fc4a (06:20, the
slice ECO's goals) and 3a5a439 (06:45, the SLVT share's bad-input case). None of these commits
changes an input of the flow: the RTL list that the unit's flow reads from design.json is the
same, and only the bench's run list there changed.

The slice's ECO and its sign-off also ran by hand on a copy of the slice's build, at commit
06ea752, beside the unit's flow (sections 3 and 4).

3. Slice
--------

The slice was built from synthesis to its views in 1 h 22 min (04:25 to 05:47), beside the Murphi
run and the bench work. Its detailed route converged in five passes (10,290, 1,458, 1,166, 31, 0).
Sign-off's parasitics, slack and power on the flow's routed slice (``signoff run
signoff/tcu_slice.toml --only parasitics,slack,power``, all passed) read the figures below, which
set the goals of the slice's ECO configuration (commit ed8fc4a).

=====================================  ==================  ==================
Figure                                 Release 1.0         Release 1.2, flow
=====================================  ==================  ==================
Setup at SS, func, capture and mbist   +63.7 ps            +51.2 ps
Hold at FF, every mode                 +1.8 ps             +2.4 ps
Workload power at TT                   13.32 mW            13.33 mW
Standard-cell leakage at TT            0.0234 mW           0.0247 mW
=====================================  ==================  ==================

Sign-off's gatesim with the twelve bench runs passed on the slice's synthesized and routed
netlists (16 of 16 items, ``--only gatesim`` at 06:04).

The leakage ECO ran in ten rounds and swapped 8,789 cells (3,113 of 3,267 flops, 5,676 logic
cells), against 7,888 in release 1.1. Clock tree, clock gates, lockup latches and the 1,122 LVT
cells of the port cones kept their cells. Twice a round's worst setup path broke the level's
floor where no swapped cell on it lay under its own floor (-6.84 ps in round 5, -47.45 ps in round
8); the script then drops the swaps under the floor through them first, and the next round held.
Setup at SS went from +51.16 to +53.31 ps, hold at FF from +2.37 to +2.30 ps: 12 hold checks under
6 ps lose up to 0.072 ps through the clock tree's loads, within the ECO's tolerance of 0.1 ps.

4. Slice sign-off
-----------------

``signoff run signoff/tcu_slice_eco.toml -j 3 --record`` on the ECO's slice ended SIGNOFF FAIL:
28 checks passed, and the goals check failed on the die area alone.

.. code-block:: text

   FAIL  goals        3 of 4 items passed, 0 s
   SIGNOFF FAIL tcu_slice_eco (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

The die is 117.72 x 108.00 um (12,714 um2) against the specification's 12,700 um2. The outline
script sizes the core from the synthesized cells (scan twins counted) and the two SRAMs at 52%
utilization and rounds each side up to 1.08 um: 3,510.1 um2 of cells and 2,809.0 um2 of SRAMs
gave a core of 115.56 x 105.84 um, one column wider than release 1.0's 114.48 x 105.84 um. The
miss stands in ``signoff/pending``. Its cure is an outline that the script keeps within the die
goal, for example the release 1.0 outline at 52.2% utilization, and a new run of both levels,
since the unit's channels follow the slice's width. It was not made in this run.

The table below gives the slice's sign-off figures against release 1.1's.

=======================================  ===================  ===================
Figure                                   Release 1.1          Release 1.2
=======================================  ===================  ===================
Setup at SS, func                        +65.9 ps             +53.3 ps
Hold at FF, every mode                   +4.1 ps              +2.3 ps
Standard-cell leakage at TT              0.0102 mW            0.0106 mW (-57%)
Workload power at TT                     13.26 mW             13.27 mW
IR drop, VDD                             0.185%               0.374%
Die area                                 12,597 um2           12,714 um2, FAIL
Utilization, routed                      53.4%                53.2%
DRC, LVS, frozen                         pass                 pass (0 judged markers), pass, pass
Mutants, control mutants                 100%, 95%            100%, 95%
=======================================  ===================  ===================

Because the build misses a goal, its record rows were not committed to ``runs/signoff.csv``,
which keeps release 1.1's.

5. Unit and the rest of the run
-------------------------------

The unit's flow reached detailed routing at 06:24, and its route stood at 7 markers after its
sixth pass at 08:57 (9,937, 1,690, 1,286, 53, 7, 7). The run was stopped with the session,
before the unit's slew ECO, the leakage ECO at the unit, the unit's sign-off, the project scripts
and the views. None of these has a figure for release 1.2. With the slice's die over its goal,
the unit is to be built again in any case. After this record was written the route went on and ended with 0
markers after its seventh pass (09:09); no later step of the run left a result.
The unit was built again in run release_1_2b.

CI passed 14 of 14 checks on a clean clone of commit 06ea752 with an empty HOME, in 22 min 45 s
of wall time beside the layout runs, and again on commit 0207840, which adds this record and the
pending row, in 15 min 52 s. Its first run, on ed8fc4a, failed the SLVT share's bad-input
case, which turned every second RVT cell SLVT and reached only 27.5% on the repaired RTL's placed
slice; the case now turns every RVT cell (54.9%, rejected).

6. Not run or not met
---------------------

- The unit's layout, sign-off, project scripts and views of release 1.2 (section 5).
- The slice's die area, 12,714 um2 against 12,700 (section 4).
- ``signoff --release`` at either level.
- The idle ratio at SS of release 1.1 (16.1%, ``idle-power-slow``) was not measured again.
