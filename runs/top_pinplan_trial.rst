Unit pin plan trial (pinplan)
=============================

1. Run
------

The unit's north and south pin plan, the port-net rule, the first cells under the pins, the slice
pin transitions and the new slice clock branches were tried through global routing on the slice
views of run slice_eco (SIG_BITS = 144), before the slice of SIG_BITS = 96 was routed. The trial
reused the top synthesis of run top_second_pass and ran the ORFS stages one by one with
FLOW_VARIANT=pinplan on 4 threads. The slice views were copies of slice_eco's with max_transition
on every input pin (scripts/liberty_pin_limits.py). Each failed stage below was fixed in the
committed scripts and run again from the stage before it.

2. Failures and fixes
---------------------

====================================  ==================================================  ====================================================
Stage, message                        Cause                                               Fix
====================================  ==================================================  ====================================================
Global placement, RSZ-0090            Pin limits taken from the slice's BUFx4 model       No pin limit below 50 / 40 / 30 ps at SS / TT / FF
(7.33 ps asked, 8.38 ps reachable)    with an ideal input edge: 7.3 ps at FF
Global placement, RSZ-2008            Timing-driven placement's buffering of inverters    GPL_TIMING_DRIVEN = 0 at the unit; repair after
(wire step options empty)             that drive one pin in all eight slices; seen with   placement sees the timing. A stand-alone
                                      floors of 30 / 24 / 20 ps and of 50 / 40 / 30 ps    repair_design on the same limits ran clean
Resize, RSZ-3006                      Output port buffers set dont_touch, which blocks    Only the pin nets are dont_touch
                                      a buffer ahead of them
Detailed placement, range_check       check_placement fails on any placement region in    Port cells placed by script on free sites and
(425 >= 121)                          this floorplan, whose rows stop at the slice rows   kept FIRM, no region
Clock tree, ODB-0372                  The clk pin's net was made dont_touch with the      Only nets with a port buffer are dont_touch
                                      other edge nets
Clock tree, pins not found            insert_buffer renamed the slice clock buffers       Buffers found through the pin's driver
Global route, GRT-0273                M7 kept its 25% reserve, which cannot hold wide     M7 layer adjustment 0 at the unit
(rule dropped on about 40 nets)       wires five tracks apart
Global route, GRT-0053 (-8541%)       A region adjustment meant to keep the reserve over  Not used
                                      the spine multiplied M7's capacity
Global route, GRT-0273 again          Buffers up to 0.27 um off their pin's column put    A sideways shift costs 20 rows in the placement
(23 nets)                             the net's jog over the slice row, where no          of the port cells; every first cell within
                                      horizontal layer is free                            0.027 um of its pin
Global route, GRT-0273 again          The 0.072 um spacing written into the rule made     The rule names the width only; the layer's
(overflow over the slice rows)        each net count as five M7 tracks, so two nets       spacing table keeps 0.072 um beside a 0.16 um
                                      overflowed a 0.57 um cell column                    wire in detailed routing
Global route, GRT-0273 again          Jogs at the die edge, where the pins stand five     Pins six tracks (0.384 um) apart, tried in the
(14 nets)                             tracks apart in the first row of cells              unit's run on the new slice (top_s96)
====================================  ==================================================  ====================================================

3. Figures
----------

Pins at five tracks, from the floorplan log and the unit floorplan check on 3_2_place_iop.odb: 83
north pins from x = 244.880 to 277.840 um and 184 south pins from 223.632 to 299.408 um, at
0.320 um, clear of the M7 straps, in bit order; 267 nets on rule port_m7; the check passed every
item. Global routing without overflow was not reached in this trial.

Tree step, placement estimate at SS: the slice clock pins were aimed at 339.1 ps (the top clk
registers' mean, 688.1 ps, less the slice's 349.0 ps of insertion) and came to 335.3 to 352.2 ps
after one BUFx2 delay stage each (317.2 to 330.7 ps before). Their slew was 19.4 to 19.6 ps, with
12.5 ps at the input of each last stage (limit 50 ps at SS in these views, edge at most 40 ps).
Timing after the tree in func mode with the placement estimate: setup -7.0 ps at SS on one
endpoint, hold +19.9 ps.

Placement repair held the slice pins to their limits with 2,412 buffers on 605 nets. Hold repair
after the tree inserted 1,680 buffers at the unit's 20 ps margin, 1,994 of the 2,415 hold buffers
on scan links, which led to the links' own margin of 10 ps at the unit.

4. Not checked
--------------

The trial stopped at global routing. Its detailed route, extraction and the slew of the port nets
at sign-off were not run; the unit's run on the new slice (top_s96) carries the same scripts.
