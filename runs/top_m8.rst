Unit routed up to M8 on the new pin plan (top_m8)
=================================================

1. Run
------

The unit of SIG_BITS = 96 was built from synthesis with the pin plan of commit 7bd2ca5 (pins nine
M7 tracks apart, routing up to M8, M2 to M6 closed beside the slices at global routing) and the
fixes of commits 0a4e18a, 6733c27 and f27208a at the global-route stage, as FLOW_VARIANT base with
the ORFS stages run one by one (``make -f $FLOW_HOME/Makefile ... do-cts``, ``do-grt``,
``do-5_2_route`` and the rest, with the unit's configuration). Synthesis, floorplan, placement, the
tree step and global routing read slice views written from the slice's global route (run
slice_modes, one corner per session, with the global-route parasitics); the final stages read the
routed slice's views. Threads: 4 to the tree step, 8 at global routing, 10 in detailed routing.

2. Why the pin plan changed: global-route trials on the placed unit
-------------------------------------------------------------------

The trials ran ``global_route`` in a scratch session on placed databases of the unit, with the
port-net rule assigned as the flow does, and read the resource table, the congestion report and
the guides of the 267 north and south port nets. The first two rows used the pins of run top_s96
(six tracks apart) on the views of the placed slice; the others the nine-track plan.

==========================================  ==============================  ===================================
Trial                                       Global route                    Port nets
==========================================  ==============================  ===================================
Top layer M7 (as run top_s96)               M7 capacity 654,750, the area   rule dropped on 218 nets within two
                                            beside the slices only;         extra iterations (GRT-0273);
                                            overflow 17,786 (M3, M5)        crossings on M3 and M5 along slices
Slices removed from the database            M7 capacity 3,046,941           (capacity reference)
Slice master without obstructions, then     M7 capacity 654,750 in each     (the block itself closes M7 while
also without pins; then typed COVER         case but COVER: 3,046,941       M7 is the top layer)
Top layer M8                                M7 1,657,956 (four tracks a     no overflow, no rule dropped;
                                            0.57 um column over a slice)    161 of 267 off column or below M7
Top layer M8, M8 closed to signals          overflow, not finished          (stopped)
Top layer M8, pins nine tracks apart        no overflow                     149 off column or below M7, most
                                                                            on M3 along slice margins
As above, M2 to M6 closed beside slices     no overflow                     no port net along a slice row on M3
                                                                            or M5; 123 move to another column
                                                                            or jog on M6 or M8 at their ends
==========================================  ==============================  ===================================

A test of the congestion report with a rule that costs seven tracks gave capacity 4 in the cell
columns over a slice and 0 under the M7 straps. A region adjustment that would give M7 its tracks
back over the slices is refused by the command (negative values) and, given through the router's
own call, multiplied the capacity (M7 -547%), as in run pinplan.

3. Failures met in the run and their fixes
------------------------------------------

====================================  ==================================================  ====================================
Stage, failure                        Cause                                               Fix (commit)
====================================  ==================================================  ====================================
Global route, signal 11 in layerRC    Port nets jog on M8, whose rule had layer rules     Layer rules for every routing
after the route                       up to M7 only                                       layer; M8 values for the estimate
                                                                                          (0a4e18a)
Global route, ODB-0445 in hold        The rule had passed to 789 nets, the cells' side    Rule taken off every net that holds
repair                                of each port buffer and nets split from them        no edge pin (6733c27): 523 nets
Global route, DPL-0033 at its end     An edge pin's input buffer, sized up by repair,     Edge pin buffers dont_touch; FIRM
                                      overlapped its FIRM neighbour                       cells legalized once at the stage's
                                                                                          start if the check fails (f27208a):
                                                                                          478 cells
====================================  ==================================================  ====================================

4. Results so far
-----------------

Floorplan (``make unit-floorplan-check`` on 3_2_place_iop.odb, and its faulty-plan test): PASS.
83 north pins from x = 222.416 to 278.672 um and 184 south pins from 187.152 to 314.512 um at
0.576 um, clear of the M7 straps and in bit order, 267 nets on the 0.16 um M7 rule, MAX_ROUTING_LAYER
M8. Top synthesis: 16,342 cells.

Tree step, placement estimate at SS: slice clock pins aimed at 343.7 ps (the top clk registers'
mean less 354.4 ps of slice insertion) came to 338.3 to 358.6 ps after 0 to 2 delay stages, with
21.2 to 21.3 ps of slew and 12.5 ps into each last stage. Setup repair ended at its 20 ps margin;
hold repair inserted 355 buffers at 20 ps, 776 on scan links at 10 ps and 18 in shift mode at
20 ps (shift hold before that pass: +29.7 ps at SS, +16.8 ps at FF).

Global route: no overflow, the rule kept on every port net (no GRT-0273):

.. code-block:: text

   M7             1657956        106889            6.45%             0 /  0 /  0
   M8             1368444         33947            2.48%             0 /  0 /  0
   Total          5796488        593723           10.24%             0 /  0 /  0

Of the port nets' guides, none lies on M2 to M6 over a slice's interior; 17 cross part of a slice
row on M8, and 32 run on an M7 column more than 5 um from their pin's (worst 14.1 um,
probe_addr[4]). Repair at global routing: setup at its 20 ps margin; scan links 7 violators
repaired; shift hold +53.3 ps at SS and +20.6 ps at FF.

Detailed route, 10 threads: the first pass ended after 71 minutes with 11,746 violations by the
router's own count (9,656 at its last progress line), and the second pass had reached 10% with
11,746 after 7 minutes when this record was written; the run went on beyond it. The first pass's
table, in part:

.. code-block:: text

   Viol/Layer          M2     M3     M4     M5     M6     M7     M8
   EOL                437    114     83     10     13     11      0
   Metal Spacing      219    442    191     20     23    298     73
   Min Step             0      0      0      0      0      0    592
   Rect Only            0      0      0      0      0    730      0
   Short              898    131    211     30    100    648    820
   eolKeepOut        2295    391    350     54     66     46      0

Two classes are new against the unit's earlier routes, and both come from this plan. M7 allows
only rectangles (LEF58_RECTONLY) and wires on its track grid, so a 0.16 um port wire that jogs
or ends on a via pad breaks the rule (730 markers). M8 wants 0.04 um steps (MINSTEP) and, beside
its 2.0 um supply straps over a run of 1.8 um or more, 1.0 um of spacing, which global routing
does not model, so the signal wires on M8 gave 592 step and 820 short markers. Both are for the
next run to remove at their cause: port wires that run straight on M7 from pin to spine edge, and
no signal on M8 in detailed routing.

A global-route trial on the placed database of the nine-track plan (early slice views), with M2
to M6 closed beside the slices and M8 kept as the top layer but closed to signals by a layer
adjustment of 1.0, ended with no overflow after its extra iterations, and dropped the rule on one
port net (access0_addr[10], GRT-0273). M7 kept its capacity over the slices (1,657,956), since
M8 is still the top layer. This is the candidate for the next run; it was not taken to detailed
routing.

5. Second global and detailed route: M8 reduced by half (commit 3bfef3c)
------------------------------------------------------------------------

The unit was routed again from the tree-step database of section 1, with M8 reduced by half in
global routing (design review row I14) and the routed slice's views from global routing on
(``FLOW_VARIANT=base``, global routing on 14 threads, detailed routing on 14). A trial that
closed M8 to signals entirely (adjustment 1.0, commit not kept) overflowed after 30 extra
iterations, dropped the rule on access1_addr[22] (GRT-0273) and started another 30; it was
stopped. Scratch global routes of the same database with M8 at 1.0 and at 0.5 (``global_route
-allow_congestion``, 8 extra iterations): 1.0 still overflowed after 8, 0.5 had no overflow
before its extra iterations.

Global route, 10 minutes 29 s: no overflow, the rule kept on every port net, setup repaired to
+20.0 ps with 276 buffers, 72 hold buffers on scan links, 1 in shift mode.

.. code-block:: text

   M7             1657956        104897            6.33%             0 /  0 /  0
   M8              849223         16963            2.00%             0 /  0 /  0
   Total          5277267        597582           11.32%             0 /  0 /  0

Of the port nets' guides, 7 use M8 over part of a slice row (17 in the first run), and 36 run
on an M7 column more than 5 um from their pin's (worst 25.6 um, access0_addr[7]).

Detailed route, 14 threads: the first pass took 37 minutes (71 on 10 threads in the first run)
and ended with 11,510 violations, the second took 64 minutes and ended with 5,872. The route
was stopped there, since the classes on M7 and M8 grew while those below fell:

.. code-block:: text

   Pass  Viol/Layer        M2     M3     M4     M6     M7     V7     M8
   0     eolKeepOut      2418    367    319     36      1      0      0
   0     Short           1017    188    223     84    516     16    228
   0     Metal Spacing    215    456    200     25    537      0     46
   0     Rect Only          0      0      0      0    792      0      0
   0     Min Step           0      0      0      0      0      0    527
   1     eolKeepOut       411     69    125      9      0      0      0
   1     Short             77     59     42      3    731     10    179
   1     Metal Spacing     35    234     48      3    669      0    172
   1     Rect Only          0      0      0      0   1348      0      0
   1     Min Step           0      0      0      0      0      0   1213

6. Port nets routed alone
-------------------------

``flow/scripts/port_route_trial.tcl`` reads the global-route database, removes every signal
net but the port nets and routes those alone with the flow's detailed router, so that its
markers come from the port nets, their pins, the supply and the obstructions only. Markers are
counted by ``scripts/drc_markers.py``.

==================================================  ===========  ==================================
Trial (first pass, then second where it ran)        Threads      Markers
==================================================  ===========  ==================================
All 267 port nets, the stage's guides               11           2,054 after the first pass (41
                                                                 minutes): Rect Only 634 and Metal
                                                                 Spacing 495 on M7, Short 394 on
                                                                 M7, Min Step 434 on M8
20 port nets, the stage's guides                    2            59 after the first pass (Rect Only
                                                                 32 and Metal Spacing 19 on M7, Min
                                                                 Step 8 on M8); stopped in the
                                                                 second
As above, the rule's M7 wire extension set to       4            the same 59 after the first pass,
0.08 um                                                          so the router does not take it;
                                                                 34 after the second (18 Metal
                                                                 Spacing and 12 Rect Only on M7, 4
                                                                 Min Step on M8), 27 of them within
                                                                 2 um of the die edge
As above, the rule given its own vias with a        3            129 after the first pass (118
0.16 um M7 pad                                                   Rect Only)
All port nets, each guide replaced by its pin's     10           849 after the first pass (44
M7 column down to its cell (TRIAL_GUIDES set to                  minutes): Rect Only 380 and Metal
straight)                                                        Spacing 274 on M7, Min Step 174 on
                                                                 M8, no Short
==================================================  ===========  ==================================

A second set ran ``make -f mk/flow.mk top-port-trial`` with the first three nets of each
edge, one pass (``TRIAL_NETS=3 TRIAL_ITER=0``, 4 or 3 threads, about 5 minutes each), and the
change under trial in ``TRIAL_EXTRA``:

==================================================  ==================================================
Change, on the same 6 nets                          Markers after one pass
==================================================  ==================================================
None (the stage's guides)                           7: Metal Spacing 5 on M7, Min Step 2 on M8, all
                                                    at the edge pins
Edge pins 0.032 um wide and 0.16 um deep            27: Rect Only 24 on M7
M8 closed over each edge pin, 0.8 um wide and       20: Rect Only on M7, all at the edge pins; the
2 um into the die                                   wire comes up to M7 one track off the pin's
                                                    centre (probe_addr[0] at -0.064 um)
M7 tracks at 0.192 um (three of the layer's         3: Min Step 2 on M8, Metal Spacing 1 on M7
pitch) through the pins' centres, so that a 0.16
um pin holds one track
Both of the last two                                1: Metal Spacing on M7, at an edge pin
==================================================  ==================================================

With all three changes (straight guides, M7 tracks at 0.192 um through the pins' centres, M8
closed over the pins) on the first ten nets of each edge (``TRIAL_NETS=10``, two passes allowed,
3 threads), the router reported 0 violations after its first pass; the whole trial took about 13
minutes. The same trial on all 267 port nets (3 threads) had counted 649 markers at 30% of its
first pass when this record was written; its classes and its end are not known, so the three
changes are not shown to suffice for every port net.

The routed wires of one net, abort_cause[3], show both causes. Its global-route guide leaves the
pin's column at once: it runs west for 10.2 um on M6 in the 1.08 um strip between the die edge
and the slice row, which no obstruction closes, climbs the slice row on M7 at x = 261.0 um and
comes back east on M6 and M4 in the spine to its cell under the pin at x = 270.9 um. At the pin
the router takes an access point one track east of the pin's centre, climbs to M8 there, steps
two tracks east and comes down to M7 again, so that the 0.16 um wire runs 0.032 um beside the
0.16 um pin: a same-net spacing marker, and a shape that is not a rectangle. The port nets'
markers therefore come from the plan's geometry at the pins and from the guides' detours, not
from crowding. The straight guides remove the shorts; M7 tracks through the pins' centres and M8
closed over the pins remove most of what is left at the pins; the three together left no marker
on 20 nets. None of these was taken to the unit's detailed route in this run: the next run takes
the three together to all 267 port nets alone and then to the unit, where the M7 tracks at three
times the pitch also cut M7's capacity over the spine to a third (M7 carried 6.3% of its
capacity at global routing).

7. Not checked
--------------

The routed unit, its extraction and every sign-off figure. The port nets' routed slew against the
specification's estimate of about 200 ps at SS. The slice views written from the slice's global
route differ from the routed slice's (arcs -5 ps on average at SS); the final stages and sign-off
read the routed slice's views.
