Implementation runs
===================

1. Runs
-------

Every flow run that decided something has a record in this folder. The table below gives each
run's last stage and its figures at that stage. Timing is at the SS corner with placement
parasitics, or with global-route parasitics for a run that reached global route. Before the
clock tree the clocks are ideal, so hold is not yet meaningful. Overflow comes from a global
route of the placed database, or from the flow's own global route. DRC is counted only after
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - rtl1
     - tcu_slice
     - detailed placement
     - 0 / 0, worst +39, all modes
     - -2.8, ideal clocks
     - 0
     - not routed
     - 6,311 on a 115.56 x 106.92 core
     - slice_rtl1_place.rst
   * - base, 05:00 RTL
     - tcu_slice
     - detailed placement, scan stitched
     - 0 / 0, worst +4.5, all modes
     - -0.1, ideal clocks
     - 0
     - not routed
     - 6,653 on a 118.80 x 109.08 core
     - slice_scan_place.rst
   * - base, 05:45 RTL
     - tcu_slice
     - detailed placement, scan stitched
     - 0 / 0, worst +41, all modes
     - +1.5, ideal clocks
     - 0
     - not routed
     - 7,250 on a 123.12 x 114.48 core
     - slice_sig160_place.rst
   * - base, 05:45 slice
     - tcu
     - detailed placement, scan stitched
     - 0 / 0, worst +23.5, all modes
     - +0.4, ideal clocks
     - 0
     - not routed
     - 2,240 of cells in a 535.68 x 32.40 spine
     - top_base_place.rst
   * - base, 07:10 RTL
     - tcu_slice
     - detailed placement, scan stitched
     - 0 / 0, worst +95, all modes
     - +1.2, ideal clocks
     - 0
     - not routed
     - 6,908 on a 120.96 x 111.24 core
     - unit_chain_place.rst
   * - base, 07:10 RTL
     - tcu
     - detailed placement, scan stitched
     - 0 / 0, worst +34, all modes
     - +1.0, ideal clocks
     - 0
     - not routed
     - 2,262 of cells in a 522.72 x 32.40 spine
     - unit_chain_place.rst
   * - base, 07:10 RTL
     - tcu_slice
     - clock tree, repaired
     - 0 / 0, worst +16.5, func and shift
     - +19.3, propagated clocks
     - not run
     - not routed
     - 7,292 on a 120.96 x 111.24 core
     - slice_first_cts.rst
   * - base, commit e01ba9a
     - tcu
     - detailed placement, four top chains
     - 0 / 0, worst +10.3, all modes
     - +0.2 (shift), ideal clocks
     - 0
     - not routed
     - cells fill 14.1% of the spine's rows
     - unit_final_place.rst
   * - route, base placement of the 07:10 RTL
     - tcu_slice
     - global route, repaired; detailed route stopped in its first pass
     - -5.0 / -5.0 (root gate enable), shift +1,737
     - -3.5 at FF, 2,171 hold buffers
     - 0
     - not counted
     - 7,267 after the tree on a 120.96 x 111.24 core
     - slice_route_trial.rst

   * - base, commit 9e3c9d9
     - tcu_slice
     - GDS, full sign-off run
     - +20.3 at SS in func, capture and mbist; shift +1,886
     - +3.9 at FF
     - 0
     - 0 (deck and router)
     - 4,446 of cells, 54.2% with the SRAMs
     - slice_full_pass.rst
   * - base, commits 8f1eb73 and 49af9e1
     - tcu
     - GDS, sign-off run without the DRC deck
     - -19.5 / -37.8 (3 endpoints); shift -103.6
     - -0.7 at FF; shift -360.6
     - 0
     - 0 router markers, deck not run
     - slices and the spine of a 522.72 x 261.36 die
     - top_full_pass.rst
   * - base, commit 9e3c9d9 with the latch ECO
     - tcu_slice
     - GDS after the ECO, full sign-off run: SIGNOFF PASS
     - +21.7 at SS in func, capture and mbist; shift +1,886
     - +5.0 at FF
     - 0
     - 0 (deck and router)
     - 4,446 of cells, 54.2% with the SRAMs
     - slice_eco.rst
   * - v2, flow of commit c36b3b5
     - tcu
     - GDS, sign-off run and the DRC deck on its own
     - -28.8 (8 endpoints); shift +2,084
     - -2.3 at FF; shift -93.7
     - 0
     - 0 judged markers, 0 router markers
     - slices and the spine of a 522.72 x 261.36 die
     - top_second_pass.rst
   * - eco2, repair round of commit 3240f56 on v2
     - tcu
     - GDS, sign-off run and the DRC deck on its own
     - +14.3 at SS; shift +2,111
     - +11.7 at FF in shift
     - 0
     - 0 judged markers, 0 router markers
     - slices and the spine of a 522.72 x 261.36 die
     - top_eco.rst

   * - s96, commit 0addbc3 (SIG_BITS 96)
     - tcu_slice
     - GDS, full sign-off run: SIGNOFF FAIL on shift hold only
     - +50.5 at SS in func, capture and mbist; shift +1,983
     - +1.7 at FF in func; shift -9.5 at FF (36 endpoints)
     - 0
     - 0 (deck and router)
     - 3,612 of cells, 53.3% with the SRAMs
     - slice_s96.rst
   * - s96, shift hold repair of commits 2f06dd5 to 572c830
     - tcu_slice
     - 44 hold buffers placed; detailed route stopped in four trials (DRT-1231); not applied
     - unchanged
     - shift +19.1 at SS, +5.0 at FF on sign-off's extraction, before routing
     - 0
     - not routed
     - 53.3%
     - slice_s96.rst
   * - pinplan, on the slice_eco views
     - tcu
     - global route, stopped with the rule dropped on 14 port nets
     - -7.0 after the tree, placement estimate
     - +19.9 after the tree, placement estimate
     - overflow over the slice rows
     - not routed
     - slices and the spine of a 522.72 x 261.36 die
     - top_pinplan_trial.rst

   * - s96, commits 8f463b0 to 3b9472a on the slice_s96 views
     - tcu
     - global route, stopped at landing with the rule dropped on 52 port nets
     - +15.0 after the tree, placement estimate
     - +10.0 at FF after the tree, placement estimate
     - 81,297 after 25 iterations, mostly port nets over the slice rows
     - not routed
     - slices and the spine of a 501.12 x 250.56 die
     - top_s96.rst
   * - base, flow of e99bb4b (constraint modes cleared)
     - tcu_slice
     - GDS and sign-off: SIGNOFF PASS
     - +63.7 at SS, sign-off
     - +19.0 at SS, +1.8 at FF, every mode, sign-off
     - 0
     - 0
     - 53.4%
     - slice_modes.rst
   * - base, pin plan of 7bd2ca5, global route of f27208a
     - tcu
     - detailed route, first pass 9,656 violations, still running at this record
     - +20.0 margin met after global-route repair
     - +20.6 at FF in shift mode after global-route repair
     - 0; rule kept on all 267 port nets
     - not finished
     - slices and the spine of a 501.12 x 250.56 die
     - top_m8.rst
   * - base, second global and detailed route, M8 reduced by half (3bfef3c)
     - tcu
     - detailed route stopped after two passes, not converging on M7 and M8
     - +20.0 margin met after global-route repair
     - +20.2 at FF in shift mode after global-route repair
     - 0; rule kept on all 267 port nets
     - 11,510 after the first pass, 5,872 after the second (4,313 on M7 and M8)
     - slices and the spine of a 501.12 x 250.56 die
     - top_m8.rst, sections 5 and 6
   * - base, pins on a three-track grid, straight port guides, equal top chains (e6183b0)
     - tcu
     - detailed route, 0 violations after seven passes; sign-off without the DRC deck; repair
       round in its detailed route at the record
     - +1.1 at SS, sign-off (every mode; TT +195.7, FF +292.4)
     - +5.7 at FF, +20.2 at SS, every mode, sign-off
     - 0; rule kept on all 267 port nets
     - 9,305 after the first pass, 0 after the seventh
     - slices and the spine of a 501.12 x 250.56 die; 21,899 placed cells at the top
     - top_access.rst
   * - repair round on top_access (commits 09e0536 to 28390f5)
     - tcu
     - five starts without a database: stopped in the detailed route three times, the fourth
       failed in its third pass (DRT-1231), the fifth ended early; the sixth, a full route,
       running at the record
     - -6.3 before the round (slice 7's rst_n under the new slice-pin uncertainty), +16.9 after
       its setup repair, round's estimate
     - +5.7 at FF before the round, no hold buffer needed at 5 ps
     - not run again (incremental global route)
     - 6,497 after the first pass, 1,437 after the second, 674 of them on wires that the route
       kept (M7 rectangle-only 552, M1 spacing 122)
     - as top_access, 208 cells added, resized or moved
     - top_repair.rst
   * - repair round on top_access, sixth start (commit 136b33e), sign-off runs tcu_eco_nodrc
       and tcu_eco_drc
     - tcu
     - full route converged; sign-off of every check (in two parts, no record) failed only on
       slew: test_mode unbuffered, reset synchronizers' tie nets; DRC deck passes. Seventh
       start (d4cb822) with both fixed running at the record
     - +3.6 at SS (sign-off)
     - +1.0 at FF (sign-off)
     - not run again (incremental global route)
     - 10,856 after the first pass, 0 after the eighth (2 h 11 min, 14 threads)
     - as top_access, 208 cells added, resized or moved
     - top_repair.rst
   * - base, flow of f831359 (round's steps in the flow), one detailed route
     - tcu
     - GDS; sign-off failed on setup (-0.55 ps at SS, one endpoint) and slew (2 pins, up to
       327.4 ps at SS); DRC deck passes
     - -0.6 at SS, sign-off (+29.1 after global-route repair)
     - +4.3 at FF, sign-off
     - 0
     - 10,755 after the first pass, 0 after the seventh (71 min, 14 threads)
     - slices and the spine of a 501.12 x 250.56 die
     - top_one_route.rst
   * - the same, threshold-voltage swap (bb0a9df)
     - tcu
     - sign-off OPEN: 28 checks passed, slew (2 pins) under its pending row
     - +14.2 at SS, sign-off (11 cells to LVT)
     - +4.3 at FF, sign-off
     - 0
     - 0 (no wire changed)
     - as above
     - top_one_route.rst
   * - the flow's database, slew ECO with a route of its changed nets alone (b8e78e1)
     - tcu
     - stopped after the first pass of its route: 1,844 markers, 630 of them rectangle-only on
       kept M7 port wires
     - not timed
     - not timed
     - not run again (incremental global route)
     - 1,844 after the first pass
     - 13 buffers in 15 nets, 114 cells added, resized or moved
     - top_one_route.rst
   * - the flow's database, slew ECO with a full route (dc34f03), then the swap (none needed)
     - tcu
     - GDS and sign-off: SIGNOFF PASS (commit c59f2d7)
     - +10.9 at SS, sign-off (TT +209.7, FF +300.6)
     - +5.4 at FF, +29.6 at SS, sign-off
     - not run again (incremental global route)
     - 11,049 after the first pass, 0 after the eighth
     - 13 buffers in 15 nets, 3 hold buffers, 159 cells added, resized or moved
     - top_one_route.rst
   * - release_1_0, ``make signoff`` on a clean checkout of 1f927ec
     - tcu_slice
     - GDS and sign-off under --release: SIGNOFF PASS, 28 checks
     - +63.7 at SS, sign-off (TT +179.7, FF +209.7)
     - +1.8 at FF, +19.0 at SS, sign-off
     - 0
     - 0 router markers, DRC deck pass
     - 12,597 die, 12,117 core
     - release_1_0.rst
   * - release_1_0, the same run
     - tcu
     - GDS with both ECOs and sign-off under --release: SIGNOFF PASS, 30 checks
     - +10.9 at SS, sign-off (TT +209.7, FF +300.6)
     - +5.4 at FF, +29.6 at SS, sign-off
     - 0
     - 10,755 after the first pass, 0 after the seventh; slew ECO 11,049 to 0 in eight
     - 125,561 die, 123,942 core
     - release_1_0.rst
   * - release_1_0b, ``make signoff`` on a clean checkout of 6b5542e, every step passed
     - tcu_slice
     - GDS and sign-off under --release: SIGNOFF PASS, 28 checks
     - +63.7 at SS, sign-off (TT +179.7, FF +209.7)
     - +1.8 at FF, +19.0 at SS, sign-off
     - 0
     - 0 router markers, DRC deck pass
     - 12,597 die, 12,117 core
     - release_1_0b.rst
   * - release_1_0b, the same run
     - tcu
     - GDS with both ECOs and sign-off under --release: SIGNOFF PASS, 30 checks
     - +10.9 at SS, sign-off (TT +209.7, FF +300.6)
     - +5.4 at FF, +29.6 at SS, sign-off
     - 0
     - 10,755 after the first pass, 0 after the seventh; slew ECO 11,049 to 0 in eight
     - 125,561 die, 123,942 core
     - release_1_0b.rst
   * - release_1_1_baseline, power and Vt mix of release_1_0b's databases at TT and SS
     - both
     - measurement only: idle ratio 12.6% at TT, 19.2% at SS
     - as release_1_0b
     - as release_1_0b
     - 0
     - as release_1_0b
     - as release_1_0b
     - release_1_1_baseline.rst
   * - release_1_1_eco, leakage ECO on release_1_0b's databases, by hand
     - tcu_slice
     - 7,888 cells LVT to RVT; sign-off under --release: SIGNOFF PASS, 30 checks
     - +65.9 at SS, sign-off (TT +178.3, FF +210.0)
     - +4.1 at FF, +22.8 at SS, sign-off
     - 0
     - 0 router markers, DRC deck pass; no wire changed
     - 12,597 die, 12,117 core
     - release_1_1_eco.rst
   * - release_1_1_eco, the same run
     - tcu
     - 5,922 cells LVT to RVT; sign-off under --release: SIGNOFF PASS, 31 checks
     - +10.9 at SS, sign-off (TT +208.5, FF +300.9)
     - +6.4 at FF, +31.6 at SS, sign-off
     - 0
     - 0 router markers, DRC deck pass; no wire changed
     - 125,561 die, 123,942 core
     - release_1_1_eco.rst
   * - release_1_2, make signoff on the RTL of 0e6ac68, slice with its leakage ECO
     - tcu_slice
     - 8,789 cells LVT to RVT; ECO sign-off with --record: SIGNOFF FAIL, 28 passed, goal
       die_area_um2 missed
     - +53.3 at SS, sign-off (+51.2 before the ECO)
     - +2.3 at FF, +20.6 at SS, sign-off
     - 0
     - 0 router markers after five passes, DRC deck pass
     - 12,714 die (over 12,700), 12,231 core
     - release_1_2.rst
   * - release_1_2, the same run
     - tcu
     - detailed route, 0 markers after seven passes; stopped with the session before sign-off's
       extraction
     - none
     - none
     - 0
     - 0 router markers, not judged by sign-off
     - 125,561 die, 123,942 core
     - release_1_2.rst
   * - release_1_2b, make signoff on commit 728020f, slice with its leakage ECO
     - tcu_slice
     - 8,802 cells LVT to RVT; ECO sign-off with --record: SIGNOFF PASS, 29 checks; under
       --release: SIGNOFF PASS, 30 checks; flow database, tcu_slice.toml with --record:
       SIGNOFF PASS, 28 checks
     - +51.5 at SS, sign-off (+49.1 before the ECO)
     - +3.1 at FF, +22.2 at SS, sign-off
     - 0
     - 0 router markers after seven passes, DRC deck pass
     - 12,597 die, 12,117 core
     - release_1_2b.rst
   * - release_1_2b, the same run
     - tcu
     - slew ECO (158 cells, full route), no threshold swap on setup paths, 5,551 cells LVT to
       RVT; ECO sign-off with --record: SIGNOFF FAIL, 29 passed, port skew 62.7 ps at SS
       against 58.8
     - +15.0 at SS, sign-off (+14.7 before the leakage ECO)
     - +6.8 at FF, +32.3 at SS, sign-off
     - 0
     - 0 router markers after seven passes, DRC deck pass
     - 125,561 die, 123,942 core
     - release_1_2b.rst
   * - release_1_2c, the unit again from release_1_2b's slew ECO
     - tcu
     - threshold stage with one SLVT leaf buffer for the late port register, 5,551 cells LVT to
       RVT; ECO sign-off with --record: SIGNOFF PASS, 30 checks, port skew 56.1 ps at SS;
       under --release: SIGNOFF PASS, 31 checks
     - +15.0 at SS, sign-off (+14.7 before the leakage ECO)
     - +6.8 at FF, +32.3 at SS, sign-off
     - 0
     - 0 router markers (run release_1_2b's route), DRC deck pass
     - 125,561 die, 123,942 core
     - release_1_2c.rst

2. Other records
----------------

The choice of SIG_BITS rests on the synthesis counts in ``sig_bits_choice.rst``.
