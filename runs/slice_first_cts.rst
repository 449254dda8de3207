First clock tree of the slice
=============================

1. Run
------

The placed slice of the 07:10 RTL went once through the clock tree step (``make slice-cts``) to
try the post-tree hook: after the tree, the SDC is read again with the tree built, so that the
port budgets count from the mean clock arrival, and timing repair and detailed placement follow.
Timing was then read per mode at the SS corner with propagated clocks and placement parasitics.
The run is beyond the placement stage that the flow is held to so far, and it was run only once.

2. Results
----------

The figures before and after the tree are listed below.

======================================  ==========================  ==========================
Figure                                  Placement, ideal clocks     After the tree
======================================  ==========================  ==========================
Cell area with the SRAMs                6,908 um2 (51%)             7,292 um2 (54%)
Hold buffers                            none                        5,861 (4,546 endpoints)
Mean clock arrival at the registers     0                           407 ps
Worst setup slack, func                 +95.1 ps                    +16.5 ps
Worst register-to-register, func        +95.1 ps                    +71.0 ps (u_update/a5_word)
P4 / A4 to the result registers         +506 / +482 ps              +491 / +465 ps
Worst setup slack, shift                +2,000 ps                   +1,935 ps
Worst hold slack                        +1.2 ps, ideal              +19.3 ps
======================================  ==========================  ==========================

3. Diagnosis
------------

The new worst path is the enable of the root clock gate, from the rst_n port::

                      406.9  406.9   clock network delay (propagated)
                      529.2  936.1 ^ input external delay
     1   10.7  125.9   97.5 1140.0 v _17_/Y (OR3x1_ASAP7_75t_R)
                            1151.1 v u_root_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
                       84.9 1260.9   clock network delay (propagated)
                      -58.3 1167.6   library setup time
                              16.5   slack (MET)

The slice's inputs arrive at 45% of the cycle after the mean register clock, 407 ps into the
tree, but the root gate takes its clock 85 ps from the pin, so its enable loses the difference.
req_clk_en meets the same gate. Two hold buffers on the rst_n input, added because its minimum
delay counts from the same mean arrival, lengthen the path further.

Most hold buffers sit on scan paths from one flop's QN to its neighbour's SI, with the 20 ps
hold margin of the flow on top of the 10 ps uncertainty.

4. Fix
------

None yet. The root gate enable was reported to the RTL authors, and the hold margin is an open
item for the clock tree stage.

5. Not checked
--------------

Routing, the fast corner's hold after routing and sign-off timing were not run. The unit was not
rebuilt on views of the slice with its tree.
