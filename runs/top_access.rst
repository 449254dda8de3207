Unit with edge-pin access on the pin grid and equal top chains (top_access)
===========================================================================

1. Run
------

The unit of SIG_BITS = 96 was built again from its floorplan with the flow of commit e6183b0, as
FLOW_VARIANT base with the ORFS stages run one by one (``do-floorplan``, ``do-place``, ``do-cts``,
``do-5_1_grt``, ``do-5_2_route`` and the rest, with the unit's configuration), on 14 threads at
every stage, and on the routed slice's views (run slice_modes) from the floorplan on. Synthesis
was that of run top_m8 (its inputs unchanged). The changes against run top_m8 (design review rows
I15 to I17):

* every north and south pin centre stands on a grid of three M7 tracks (0.192 um from the track
  origin at 0.016 um), and the bands step over the straps by that grid;
* before global routing, M7's tracks are made again at 0.192 um through the pins' centres and M8
  is closed over each pin, 0.8 um wide and 2 um into the die (``port_access.tcl``);
* before detailed routing, each port net with one cell pin gets its pin's M7 gcell column down to
  its cell as its guide, and M1 to M6 around the cell (266 of 267; ``clk`` feeds two cells and
  keeps its global route);
* the top's four chains are cut to equal counts over both clocks, one passing from clk to pclk
  through a DLLx1 lockup latch (``scan_stitch.tcl``);
* the edge-pin cells are no longer held at placement.

2. Failures met and their fixes
-------------------------------

==============================  ===================================================  ===========================================
Stage, failure                  Cause                                                Fix
==============================  ===================================================  ===========================================
Resize, ODB-0368 on output653   Commit f27208a made the edge-pin cells dont_touch    Only the pin nets are held at placement;
                                where they are placed, before the output driver is   the cells from global routing on, as
                                swapped in. Run top_m8 had been placed before that   f27208a meant (row I17)
                                commit, so the fault had not shown.
Resize, RSZ-3006 on net734      With the swap put first, the held output buffer      As above
                                blocked the buffer that repair puts ahead of it
                                (seen in run pinplan)
Unit placement check, scan      Whole chains per clock: three clk chains of 512      Chains of equal counts over both clocks,
chain balance: longest 512,     flops, one pclk chain of 56; the slice chains of     a lockup latch where one passes from clk
mean 478.7 (limit 1.05 x mean)  SIG_BITS = 96 lowered the mean (row I16)             to pclk: 398, 398, 397 and 398 flops;
                                                                                     longest 484 (a slice chain)
==============================  ===================================================  ===========================================

3. Floorplan, placement and global route
----------------------------------------

* Pins: 83 north from x = 222.160 to 279.376 um and 184 south from 185.872 to 313.360 um, at a
  0.576 um pitch, every centre on the 0.192 um grid. ``make -f mk/checks.mk unit-floorplan-check``
  on the pin placement and ``make -f mk/flow.mk top-floorplan-check`` on the placed unit pass (the
  latter: 68 chains, longest 484, mean 478.7); the faulty plan with eight planted faults fails on
  exactly those eight.
* Global route: M7 at 0.192 um gives global routing 989,559 of M7 against 1,657,956 at 0.064 um;
  M7's demand fell from 104,897 to 52,592, since a port net now counts one track. The first route
  overflowed and cleared it in 4 extra iterations: 0 overflow on every layer, no GRT-0273. Setup
  repair met its 20 ps margin (+20.6 ps, 8 buffers); hold repair put in 518 buffers at the 20 ps
  margin (worst -22.1 ps before, on ``u_thread_state/held_ts``), then 95 on scan links at 10 ps;
  shift hold needed none (+51.2 ps at SS, +20.2 ps at FF).

4. Detailed route
-----------------

First pass (37 minutes 49 seconds on 14 threads): 9,305 markers against 11,510 in run top_m8. On
M7 14 (1,846 in the same pass of top_m8: Rect Only 792, Metal Spacing 537, Short 516), on M8
296 (801: Short 219 against 228, Min Step 55 against 527, Metal Spacing 22 against 46), the rest on M2 to M6 and their vias in the spine: eolKeepOut 2,625,
Short 1,076, Recheck 954 and EOL 532 on M2 lead.

=============  =====  =====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====
Class          M1     M2     V2    M3     V3    M4     V4    M5     V5    M6     M7    M8
=============  =====  =====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====
CutSpcTbl      0      0      0     0      109   0      73    0      42    0      0     0
EOL            0      532    0     118    0     85     0     2      0     0      1     0
Metal Spacing  33     222    0     485    0     207    0     17     0     9      2     22
Min Step       0      0      0     0      0     0      0     0      0     0      0     55
Recheck        0      954    0     694    0     198    0     65     0     24     3     0
Short          0      1,076  33    207    6     225    6     26     11    86     2     219
eolKeepOut     0      2,625  0     413    0     382    0     15     0     15     6     0
=============  =====  =====  ====  =====  ====  =====  ====  =====  ====  =====  ====  =====

The route converged in seven passes, 2 hours 15 minutes for the stage on 14 threads:

=====  ========  ========  ============================================================
Pass   Markers   Minutes   Remarks
=====  ========  ========  ============================================================
0      9,305     37.8      classes above
1      1,713     52.4      M7 2, M8 105 (Short 54, Min Step 37, Metal Spacing 14)
2      1,277     16.2      M7 2, M8 27; eolKeepOut 372 on M2 leads
3      55        9.7       M7 1 (Metal Spacing), none on M8
4      7         9.1
5      7         0.8
6      0         6.8
=====  ========  ========  ============================================================

Fill, final report and GDS followed (``do-5_3_fillcell`` to ``do-gds``, 3 minutes).

5. Sign-off of the routed database
----------------------------------

``signoff run signoff/tcu.toml --only`` every check but the DRC deck (out tcu_nodrc, ``-j 8``) ran
on the routed database of commit e6183b0, and the DRC deck in a run of its own (out tcu_drc,
``-j 4``) beside it. tcu_nodrc ended SIGNOFF FAIL with 21 checks passed:

=================================  ==============================================================
Figure                             tcu_nodrc on top_access
=================================  ==============================================================
Setup WNS, func / capture / mbist  SS +1.1, TT +195.7, FF +292.4 ps
Setup WNS, shift                   SS +2,684 ps
Hold WNS, every mode               SS +20.2, TT +14.8, FF +5.7 ps
Port skew, clk, SS / TT / FF       44.1 / 42.3 / 42.0 ps (limit 58.8), 0 of 296 registers over
Clock-pin slew at TT               28.8 ps (limit 60)
Slew                               21 pins over at SS: test_mode at the slice pins (up to
                                   1,594 ps against 50) and the reset synchronizers' test_mode
                                   gates (up to 1,282 ps against 320); no north or south port net
Power of the workload, TT          111.0 mW (the eight slices 106.6 mW from their own run)
Bench, coverage, mutants           pass; lines 99.8%, branches 99.3%, mutants 90%, control 85%
Equivalence, RTL, gate simulation  pass
=================================  ==============================================================

tcu_drc ended SIGNOFF FAIL on the deck alone: 33 markers of M8.S.5 (spacing between two M8 wires
when one edge is 80 to 120 nm long) in the spine, such as at (240.40, 119.72) um, where signal
wires run on M8; the deck ran on 266 of the die's 1,326 windows in 96 minutes, and 164,519 markers
in 25 rules that stock blocks break too are not judged.

``make flat-timing`` on the same database: the unit's 8 sessions fail, each on 4 partly annotated
nets (scan_out[64] to [67], whose nets do not bear their ports' names), func and mbist at SS also
on setup, -3.8 ps on one path from the clk reset synchronizer into slice 7's reset register
through about 900 ps of buffers (sign-off with the slice views reads +1.1 ps on the top's worst
path). Hold passes in every class (+1.8 ps at FF inside a slice, +5.7 ps at the top, +45.4 ps
into the slices). On SIG_BITS = 144 the worst flat setup was -72.1 ps into slice 4.

Failed checks and their causes:

==============================================  ==============================================  =====================================
Check, item                                     Cause                                           Fix
==============================================  ==============================================  =====================================
routing, top_layer: 152 nets above M7           The flow routes up to M8 (row I13); the         Repair round: each net with an M8
                                                requirements keep M8 for the supply. 142 nets   wire routed again on M2 to M7 (I18)
                                                in the spine, 7 west and 3 south port nets
grid, pins: 532 supply pins on no net; ir:      global_connect skips dont_touch cells           Repair round: held cells released
not run                                         (ODB-0383); the edge-pin cells are held from    for the connection (I19)
                                                global routing on
structure, drivers: scan_out[64] to [67]        Tie cells and their buffers left driving nets   Repair round: such cells removed,
                                                that kept the ports' names                      port nets renamed (I20)
structure, latch: scan_lockup_67_0              The top's lockup latch was not listed           [[allow]] in signoff/tcu.toml
electrical, slew (open under its pending row)   test_mode has no input buffer                   Repair round's design repair (I21)
exceptions: set_max_delay at tcu.sdc:231        scan_in no longer reaches a pclk flop           Exception removed
clocks, pending/port_skew                       Nothing fails under the pending row             Row removed
record                                          runs/signoff.csv has no unit row                A recording run, once the rest passes
==============================================  ==============================================  =====================================

6. Repair round
---------------

The repair round (``flow/scripts/top_eco.tcl`` with the settings of ``make top-eco``, on 6
threads, timed on tcu_nodrc's extraction) started from the routed database: before it, the worst
of SS and FF read setup +1.1 ps and hold +5.7 ps in the flow's mode. It removed the 8 tie-off
cells, renamed the 4 port nets, buffered 16 nets for slew (20 buffers), put in 401 hold buffers
at its 15 ps margin, spaced 3 clock nets above late port registers, and routed again 2,089 nets
whose cells changed and 144 nets with M8 wires (4 of them edge port nets on their pin's
column; 921 guides moved from M8 to M6). Its detailed route was in its first pass at this
record (2,862 markers at 30%), so the round's database is not part of this record.
