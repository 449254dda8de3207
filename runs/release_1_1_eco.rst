Leakage ECO on the release 1.0 databases (run release_1_1_eco)
===============================================================

1. What was run
---------------

The ECO of release 1.1 ran on the databases of run release_1_0b (commit 6b5542e, a clean
build whose inputs equal those of this commit): ``make eco-slice``, ``make eco-slice-views``
and ``make eco-top`` at 12, 4 and 11 threads, then ``signoff run --record`` and ``signoff
run --release`` of both ECO configurations, and ``make signoff-eco-scripts``, the project
scripts on the ECO's databases. The swaps were chosen by the code of commit 6289500. A second
choice of the slice's swaps by that code, in a folder of its own at 4 threads, gave the same
list byte for byte.

This is not yet the single ``make signoff`` from a clean checkout that release 1.1 needs. That
run rebuilds release 1.0 first (3 h 08 min to 3 h 29 min on earlier runs) and did not fit in
the session after the ECO was written.

2. Method
---------

Each level is timed on sign-off's own extraction of its release database, in each of the
four modes at SS, TT and FF, one openroad session each, with the chosen cells swapped in the
session. A swap moves no cell and no wire, so the extraction stays valid. The first choice
takes every LVT flop or logic cell whose worst setup slack at SS, over the modes, covers its
floor plus 30% of the rest of the period, so that a whole path of swapped cells still keeps
the floor. Later choices take 15% and then 5%. After each timing, swaps that break a floor
are dropped and the level is timed again, until no floor is broken.

The floors are those of the plan: 25 ps of setup at SS through every swapped cell, and at
the slice the level's release figure (+63.7 ps, so 64.2 ps with a 0.5 ps guard); the level's
worst setup slack at least its release figure; every hold check at least 6 ps, or its
release slack where that was lower, in every mode at every corner; every pin within its
Liberty slew limit less the level's margin (10% at the slice, 25% at the unit) and every
driver within its capacitance limit. Clock-tree cells, clock gates, lockup latches, the
flow's dont_touch port buffers, the slice's port cones and the unit's drivers of slice pins
keep their cells.

3. Rounds
---------

The table below gives the swaps of each timing and the swaps dropped after it.

.. list-table::
   :header-rows: 1

   * - Level
     - Round
     - Swaps timed
     - Dropped for setup / hold / limits
   * - slice
     - 1 (30%)
     - 4,347
     - 0 / 81 / 0
   * - slice
     - 2, 3, 4
     - 4,266, 4,213, 4,211
     - 0 / 55 / 0 in all
   * - slice
     - 5 (15%)
     - 6,929
     - 0 / 14 / 3
   * - slice
     - 6, 7, 8
     - 6,912, 6,905, 6,904
     - 0 / 8 / 0 in all
   * - slice
     - 9 (5%)
     - 8,316
     - 416 / 6 / 5
   * - slice
     - 10, 11
     - 7,889, 7,888
     - 0 / 1 / 0
   * - unit
     - 1 (30%)
     - 4,535
     - 17 / 0 / 16
   * - unit
     - 3 (15%)
     - 5,878
     - 33 / 0 / 28
   * - unit
     - 5 (5%)
     - 6,302
     - 310 / 0 / 45
   * - unit
     - 6, 7
     - 5,947, 5,922
     - 25 / 0 / 0

At the slice every hold drop came from a scan link, as design review row R23 predicted. At
the unit the first timing's worst setup path (thread state to sweep control, +10.86 ps in
release 1.0) lost 0.87 ps with no swapped cell on it: swapped drivers of side inputs had
slowed an edge into one of its gates (the OAI22 ``u_conflict_resolver/_4576_``, output slew
22.5 to 24.5 ps at the same load). Those drivers are now blamed, and the level ends at
+10.88 ps.

Three effects are left that no swap on a path explains. They are written down here and in
the summary files (``build/eco/slice_summary.json``, ``build/eco/unit_summary.json``):

- 20 slice hold checks whose release slack lay under 6 ps lose up to 0.37 ps. The swapped
  flops' clock pins load the tree less, which moves the shared clock buffers' delays and the
  mean clock arrival that the port budgets count from. The ECO lets such a check stand
  within 0.1 ps of its floor on a register path and 0.5 ps on a path from an input port. The
  slice's worst hold slack at FF rises from +1.8 to +4.1 ps.
- 172 unit pins that no swap drives or loads stay over the slew margin, as they already were
  in release 1.0, or within their limit, moved by up to 1.8 ps by the new slice views. Most
  are scan_out ports, which have no limit of their own.
- None at the unit's hold checks.

4. Swaps by class
-----------------

The table below gives each class with its count and the swaps.

.. list-table::
   :header-rows: 1

   * - Class
     - Slice cells
     - Slice swapped
     - Unit cells
     - Unit swapped
   * - flops
     - 3,267
     - 3,122
     - 1,907
     - 1,642
   * - logic, hold and repair buffers
     - 19,249
     - 4,766
     - 18,092
     - 4,280
   * - slice port cones, registers included
     - 2,122
     - 0, kept
     - none
     -
   * - drivers of slice pins
     - none
     -
     - 1,038
     - 0, kept
   * - flow's dont_touch port buffers
     - none
     -
     - 266
     - 0, kept
   * - clock tree, clock gates, lockup latches
     - 582
     - 0, kept
     - 396
     - 0, kept
   * - all
     - 25,220
     - 7,888
     - 21,699
     - 5,922

5. Before and after
-------------------

Sign-off figures of release 1.0 (run release_1_0b) and of the ECO (the ``--record`` runs of
``signoff/tcu_slice_eco.toml`` and ``signoff/tcu_eco.toml``), with the command's power at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 1.0
     - Slice ECO
     - Unit 1.0
     - Unit ECO
   * - Verdict
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Setup, func, SS / TT / FF (ps)
     - +63.7 / +179.7 / +209.7
     - +65.9 / +178.3 / +210.0
     - +10.9 / +209.7 / +300.6
     - +10.9 / +208.5 / +300.9
   * - Setup, shift, SS / TT / FF (ps)
     - +2,056 / +2,386 / +2,416
     - +2,056 / +2,384 / +2,416
     - +2,620 / +3,285 / +3,609
     - +2,596 / +3,273 / +3,612
   * - Hold, every mode, SS / TT / FF (ps)
     - +19.0 / +9.7 / +1.8
     - +22.8 / +10.8 / +4.1
     - +29.6 / +14.8 / +5.4
     - +31.6 / +16.8 / +6.4
   * - Worst data slew at SS
     - 264.9 ps of 320
     - 264.3 ps of 320
     - 43.2 ps of 50 (slice test_mode pin)
     - 43.1 ps of 50
   * - Clock-pin slew at TT, port skew at SS
     - 45.4 ps, 43.0 ps
     - 45.3 ps, 43.1 ps
     - 23.2 ps, 40.5 ps
     - 23.1 ps, 40.5 ps
   * - IR drop, VDD
     - 0.185%
     - 0.185%
     - 1.239%
     - 1.233%
   * - Workload power at TT
     - 13.32 mW
     - 13.26 mW
     - 111.08 mW
     - 110.53 mW
   * - Standard-cell leakage at TT
     - 0.0235 mW
     - 0.0102 mW (-56.5%)
     - 0.0152 mW (top's cells)
     - 0.0068 mW (-55.3%)
   * - Cells resized, added, removed, moved; nets rerouted
     - 
     - 7,888, 0, 0, 0; 0
     - 
     - 5,922, 0, 0, 0; 0

The slice's leakage is the command's figure less the two SRAMs' 0.1289 mW each from the
kit's Liberty. The frozen check passed at both levels: ports, pins, pin order, outline,
placement, clock tree, logic (swaps only) and the wires of M1 to M9 equal the release
database's.

Flat timing of the ECO's unit (16 sessions) passed: into the slices +45.0 ps setup at SS
(+44.1 in release 1.0) and +12.4 ps hold at FF (+12.6), out of them +82.5 ps setup at SS
(+115.2, the top's swapped cells after the slice pins) and +24.7 ps hold at FF.

6. Power at TT and SS
---------------------

Standard-cell power in mW from the project's power script on the ECO's routed netlists, on
the bench activity of the same idle and workload runs as run release_1_1_baseline (``make
idle-power`` at POWER_CORNER typical and slow). The SRAMs (2.06 mW idle, 38.74 mW under the
workload, typical Liberty only) are left out, and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - TT, 1.0
     - TT, 1.1
     - SS, 1.0
     - SS, 1.1
   * - Unit leakage, idle
     - 0.2274
     - 0.1015 (-55.4%)
     - 2.1897
     - 1.1369 (-48.1%)
   * - Unit leakage, workload
     - 0.2013
     - 0.0872 (-56.7%)
     - 1.9514
     - 0.9866 (-49.4%)
   * - Top's cells leakage, idle
     - 0.0182
     - 0.0087 (-52.2%)
     - 0.1803
     - 0.0956 (-47.0%)
   * - One slice's leakage, idle
     - 0.0261
     - 0.0116 (-55.6%)
     - 0.2512
     - 0.1302 (-48.2%)
   * - Unit internal / switching, idle
     - 2.905 / 0.827
     - 2.876 / 0.822
     - 2.386 / 0.644
     - 2.336 / 0.640
   * - Unit total, idle
     - 3.960
     - 3.799
     - 5.221
     - 4.113
   * - Unit total, workload
     - 31.469
     - 30.775
     - 27.201
     - 25.500
   * - Idle ratio
     - 12.6%
     - 12.3%
     - 19.2%
     - 16.1%, FAIL

The idle ratio at SS misses the 15% limit by 1.1 points: 15% of the workload's 25.5 mW is
3.83 mW, so about 0.29 mW more leakage at SS must go. By the kit's Liberty, averaged over
input states (an estimate), the slice's leakage at SS lies about 34% in flops, 38% in logic, 15% in the
clock tree and 11% in the port cones. The ECO swapped 96% of the free flops and 88% of the
free LVT logic, so what is left sits mostly in the clock tree, which the plan keeps, and in
the port cones, which the plan frees only under flat timing of all eight copies at SS and FF.
Flat timing leaves +45.0 ps of setup into the slices at SS, so a flat-timed swap of part of
the port cones is the next attempt. It was not run.

CI passed 14 of 14 checks on a clean clone of commit 06e72e0 with an empty HOME,
in 6 min 15 s of CI wall time.

7. Project scripts
------------------

``make signoff-eco-scripts`` ran every script on the ECO's databases. All passed but the idle
ratio at SS; its first run collided with a second copy started by hand on the same log files,
and it was run again alone (the result above).

- Floorplan checks passed at both levels (the placement is the release's).
- SLVT 0% at both levels; LVT 10.0% of the slice's cells and 8.1% of the top's.
- Four-state reset: RESET X PASS. Netlist simulation: NETSIM PASS, every chain shifted and all
  16 SRAMs tested from the TAP and APB in 11,219 clk cycles; each bad-input case failed as it
  must.
- Flat timing 16 of 16, clock boundary CLOCK PASS at SS and FF.
- Port nets at SS: worst first-cell pin 60.9 ps at txn_ts[7], worst driver 56.8 ps at
  abort_vector[2], the release figures.
- ``make eco-floors-test``: a swap of every free LVT flop of the slice broke 93 floors, all
  hold, and was refused. ``make eco-apply-test``: a list with an RVT cell stopped the swap
  script (FLW-0984).
- Views of release 1.1 (``make views``, ``views-check``, ``views-check-test`` with the ECO's
  databases and sign-off folders): 33 files in the manifest, read-back 44 of 44, and the three
  broken copies rejected.

8. Sign-off under ``--release``
-------------------------------

After the ``--record`` runs, both ECO configurations ran again under ``--release``, the slice
first, since the unit's levels check reads the slice's verdict.

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS tcu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tcu_eco: 31 passed; not applicable: antenna, rebuilt, faults

No pending row existed during these runs. The idle ratio at SS was entered in
``signoff/pending`` after them.
