Repair round on the routed unit of run top_access (top_repair)
==============================================================

1. Run
------

The repair round (``make top-eco``, ``flow/scripts/top_eco.tcl``) was started six times on the
routed database of run top_access (flow of commit e6183b0), each time timed on the extraction of
the sign-off run tcu_nodrc of that database. None of the first five wrote a database; the sixth
was running when this record was written:

=========================  ===========================================  ==========================================
Start                      What it showed                               Change for the next start
=========================  ===========================================  ==========================================
1: hold margin 15 ps,      Before repair the round read hold +5.7 ps     Hold margin 5 ps (``mk/flow.mk``), the gap
6 threads (commit          at FF, equal to sign-off's. 401 hold          between the round's hold and sign-off's
09e0536); stopped          buffers at its 15 ps margin, all on scan      being 0.0 ps; 376 nets routed again in
unfinished in its first    inputs, made 2,089 nets to route again        place of 2,089
pass
2: hold margin 5 ps, 14    Slice 7's rst_n, -3.8 ps in flat timing,      30 ps more setup uncertainty at the slice
threads (99e40f8);         read +23.7 ps through the slice's views,      clock pins in the unit's constraints
stopped in its first pass  so the round left it (design review I22)      (specification section 9.6)
3: slice-pin uncertainty   The round read -6.3 ps on that path and       Every edge port net routed again, clk too,
(ef2f153); stopped in      repaired it. After two passes 1,665           takes its pin's M7 column; nets of cells
its third pass             markers, of which 789 of M7's                 abutting a changed cell routed again; the
                           rectangle-only rule and 122 of M1 spacing,    route bounded at ten passes
                           unchanged from pass to pass
4: straight port guides    Both classes stayed after two passes (552     Every signal net routed again from its
(6f50bc9); failed at its   and 122); the route stopped on DRT-1231       guides (``ECO_FULL_ROUTE = 1``, commit
third pass                 (section 3)                                   28390f5)
5: full route (28390f5);   ``top_eco.tcl`` was edited while the round    None: started again unchanged (commit
ended before its route     ran; the round reads its script as it goes,   136b33e), not to be edited while it runs
                           and ended after removing the wires, with
                           exit status 0 and no database. The flow's
                           final report and GDS then ran again on the
                           routed database of top_access
6: full route (136b33e)    running at this record
=========================  ===========================================  ==========================================

2. Repairs
----------

The fourth start (commit 6f50bc9), from its log; the round's figures are on tcu_nodrc's extraction
of the routed database, worst of SS and FF in the flow's mode:

* before the round: setup -6.3 ps (slice 7's rst_n, with the new uncertainty at the slice clock
  pins; +1.1 ps without it), hold +5.7 ps;
* the 8 unloaded tie-off cells of scan_out[64] to [67] removed and the 4 port nets renamed;
* 3 clock nets spaced above two late port registers (+40.5 and +40.6 ps from the mean of 302
  port registers at SS);
* design repair: 17 slew violations, 20 buffers in 16 nets (test_mode and the reset
  synchronizers' gates among them), one cell resized;
* setup repair at its 15 ps margin: 15 endpoints, 7 cells resized, one cloned, 5 pin swaps; the
  round's worst setup then read +16.9 ps;
* hold repair at its 5 ps margin: none needed;
* 208 cells added, resized or moved and 296 cells abutting them, whose 682 nets lost their
  wires; 143 nets with M8 wires lost theirs too, and 635 of their guides moved from M8 to M6;
* 87 edge port nets among them took their pins' M7 columns (all 83 north port nets, why all of
  them were touched was not traced, and 4 south ones with M8 wires, clk among them).

3. Detailed route
-----------------

=====  ========  ========  =================================================================
Pass   Markers   Minutes   Remarks
=====  ========  ========  =================================================================
0      6,497     45.4      M7 rectangle-only 552, M1 spacing 122, M6 shorts 943
1      1,437     50.3      M7 rectangle-only 552 and M1 spacing 122 unchanged; the rest
                           on M2 to M6 (M2 spacing 167)
2      stopped   0         DRT-1231: pin RESETN of u_mbist_crossing/status_captured[50] has
                           no access point, on a net that the round had not touched
=====  ========  ========  =================================================================

The third start's route had the same M1 count (122) and 789 rectangle-only markers on M7 after
each of its two passes; routing the north port nets down their columns removed 237 of them. The
router's check of the routed database before the round (``drt::check_drc``) gave 801 such
markers, three at each of the 267 port pins, and 4 of M1 spacing; neither sign-off's routing
check (0 rule violations) nor the DRC deck (only M8.S.5) found them on that database. The route of
the round thus reads markers on wires that it read from the database, which it neither removes nor
needs to, and it stopped on a pin of a kept net (DRT-1231).

No database came out of the round, so nothing of it is signed off. The sixth start routes every
signal net again from its guides (``ECO_FULL_ROUTE = 1``, commit 136b33e), as the flow's own
route of run top_access did, which converged in seven passes. It was running when this record was
written, and its result is not part of it.

4. Trial: M8 closed to signals at global routing
------------------------------------------------

To see whether the flow itself could keep signals off M8, the global-route stage
(``do-5_1_grt``) ran on run top_access's tree database with GRT_LAYER_ADJUSTMENTS = M8 1.0 in
place of 0.5, on one thread beside the repair round (variant m8off, flow of commit 136b33e, whose
global-route stage connected the edge-pin cells' supplies before holding them without error).
With M8's 1,909,299 horizontal resources at 0, the horizontal layers left are M2, M4 and M6
(595,500, 560,572 and 346,762 after their reserves). Thirty extra iterations did not clear the
overflow; the router then took the wide rule off port net probe_ts[26] (GRT-0273) and began
another thirty, and the trial was stopped. With this floorplan the spine needs M8's horizontal
tracks at global routing, so the flow keeps M8 at half and the repair round takes the nets that
reach it off again.
