Slice latch clock ECO
=====================

1. Run
------

``make -f mk/flow.mk slice-eco`` (``flow/scripts/eco_latch_clocks.tcl``, then the flow's final
report and GDS) on the routed slice of run slice_full_pass (database of commit 9e3c9d9), 7
threads, while the unit's second pass shared the machine. The views were then written again from
the patched database, one session per corner, and ``signoff run signoff/tcu_slice.toml --record``
ran on it with the configuration of commit 3c6777c.

2. Diagnosis
------------

In slice_full_pass the eight lockup latches at the slice's scan_out pins opened 88.1 ps after the
port registers' mean clock at SS (limit 5% of the period, 58.8 ps). They hang on the free clock's
small register group, which the tree builder pads with a chain of delay buffers to the gated
registers' latency, and they open on the falling edge.

3. Fix
------

The ECO reads the routed slice with its SPEF at SS, takes the mean clock arrival of the 609 port
registers (356.9 ps), and moves each latch's clock pin to the net of the same tree whose driver,
plus 0.7 ps a micron of new stub, brings the latch's falling edge nearest that mean less half a
period: delaynet_18_clk for three latches and delaynet_19_clk for five (predicted 344 to 370 ps,
from 446 to 447 ps). Only the touched clock nets were routed again, inside an incremental global
route with the flow's guides.

4. Results
----------

==========================================  ===================  ===================
Figure                                      slice_full_pass      After the ECO
==========================================  ===================  ===================
Detailed route violations by iteration      (0 at the end)       344, 307, 299, 0
Detailed route time                         118 minutes          about 60 minutes
Port skew at SS (limit 58.8 ps)             88.1 ps              34.4 ps
Setup WNS, func, SS / TT / FF               +20.3 / +122.0 /     +21.7 / +260.4 /
                                            +163.6 ps            +350.6 ps
Hold WNS, func, SS / TT / FF                +25.0 / +14.4 /      +25.0 / +14.6 /
                                            +3.9 ps              +5.0 ps
Setup WNS, shift, SS / TT / FF              +1,886 ps at SS      +1,886 / +2,562 /
                                                                 +2,890 ps
Clock-pin slew at TT (limit 60 ps)          not recorded         25.5 ps
IR drop (fed at the M6 pins)                0.18%                0.18% VDD, 0.18% VSS
Power of the workload, TT                   14.92 mW             14.93 mW
Slice view clock insertion, SS (max)        340.4 ps             349.0 ps
==========================================  ===================  ===================

The sign-off run ended **SIGNOFF PASS**, 27 checks (lock, placement, grid, size, structure,
design, equiv, lvs, crossings, macros, electrical, parasitics, corners, slack, power, bench,
coverage, gatesim, rtl, ir, exceptions, constrained, clocks, sdc, routing, drc, mutants). The DRC
deck ran 258 rules on a draw of 36 of the die's 156 windows and judged no marker; 12,204 markers
lay in 13 rules that stock blocks break too, which sign-off does not judge. Its figures are in
``runs/signoff.csv``.

A first run of the same sign-off on the patched slice failed only the clocks check, because the
pending row for the port skew still stood with nothing failing under it; the row was removed.

5. Not checked
--------------

The unit's second pass (``runs/top_second_pass.rst``) was placed, clocked and routed on the views
of slice_full_pass. Its sign-off runs read the views written after this ECO, whose clock insertion
at SS is 8.6 ps longer.
