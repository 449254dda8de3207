Slice at SIG_BITS = 96 (slice_s96)
==================================

1. Run
------

The slice was built to GDS from synthesis with the flow of commit 0addbc3 (SIG_BITS = 96, scan
links repaired at their own hold margin, lockup latch clocks moved at the tree step), 8 threads,
as FLOW_VARIANT s96, then moved to base. Its views were written one corner per session with the
pin limits of commit 8f463b0. ``signoff run signoff/tcu_slice.toml --record -j 4`` judged it, and
the shift-mode hold repair of commits 2f06dd5 to 572c830 (``make slice-eco``) was tried on the
routed database.

=======================================  ====================  ====================
Stage                                    Time                  Threads
=======================================  ====================  ====================
Synthesis to detailed placement          about 12 minutes      8
Clock tree with hold repair              4 minutes             8
Global route and repair                  about 6 minutes       8
Detailed route                           108 minutes           8
Fill, final report, GDS                  3 minutes             8
=======================================  ====================  ====================

The detailed route went from 11,149 violations through 1,824, 1,571, 34 and 5 to 0. The machine
was shared with the unit's trial runs throughout.

2. Results
----------

The figures below compare the routed slice with the routed slice of SIG_BITS = 144 (run slice_eco).

=======================================  ====================  ====================
Figure                                   slice_eco (144)       slice_s96 (96)
=======================================  ====================  ====================
Cells, flow synthesis                    29,937                24,609
Die                                      123.12 x 113.40 um    116.64 x 108.00 um
Utilization at the floorplan             51.8%                 51.9%
Utilization routed                       54.2%                 53.3%
Placed cells                             32,114                25,173
Hold buffers                             2,328                 919
Hold buffers on scan links               2,123                 636
Setup WNS, SS / TT / FF                  +21.7 / +260.4 /      +50.5 / +180.2 /
                                         +350.6 ps             +210.1 ps
Hold WNS func, SS / TT / FF              +25.0 / +14.6 /       +19.1 / +9.2 /
                                         +5.0 ps               +1.7 ps
Hold WNS shift, SS / TT / FF             +25.0 / +14.6 /       -3.8 / -7.5 /
                                         +5.0 ps               -9.5 ps
Port skew                                34.4 ps               42.2 ps
Clock-pin slew at TT                     25.5 ps               47.2 ps
Power of the workload at TT              14.93 mW              13.32 mW
IR drop                                  0.18%                 0.18%
=======================================  ====================  ====================

The hold buffers were counted by the sink they end at on the routed database. The links' own
margin of 5 ps took the tree step from 2,162 to 831 hold buffers.

The first sign-off run ended SIGNOFF FAIL with 26 checks passed. Slack failed on hold in shift
mode only, scan_en into the SE pins of 36 registers at FF (8 at SS), worst u_ingress/entry[63]:

.. code-block:: text

   fail hold/shift/FF: -0.009464 ns (at least 0), scan_en to u_ingress/entry[63]$_DFF_P_/SE;
   36 of 11940 endpoints miss, by 0.1521 ns in all

The flow repairs hold in its own mode, with scan_en and test_mode free, on its own parasitics, and
read these paths with at least its 10 ps margin. Timed in shift mode on sign-off's extraction,
the repair round of ``make slice-eco`` read -3.2 ps at SS and -8.8 ps at FF on 35 endpoints, added
44 hold buffers and reached +19.1 ps at SS and +5.0 ps at FF. Its detailed route did not finish:

=====================================================  ==============================================
Trial                                                  Result
=====================================================  ==============================================
Touched nets routed again (202), old cells free        DRT-1231 after 12 minutes: no access point on
                                                       u_signatures/...bank0[36]/SE
Nets of cells within 1 um of new and moved cells too   The same pin (2,589 nets)
(2,589)
New cells padded by two sites                          The same pin (2,605 nets)
Old cells locked, only the 44 new cells move           DRT-1231 after 25 minutes on
                                                       u_sweep/sweep_set[3]/SE (2,440 nets)
=====================================================  ==============================================

The pins that lose their access point are SE pins on scan_en branches that the repair rerouted,
among routes of untouched nets that the router keeps. The repair is therefore not applied, and the
miss stands in ``signoff/pending``. Routing every net of the cells on the repaired branches again,
or repairing these paths in the flow's own hold step in shift mode before routing, are the next
steps; neither was tried.

3. Not checked
--------------

The func hold at FF of +1.7 ps is thin against the 4 to 6 ps that hold inside a block can lose
when read flat at the top. The routed slice of SIG_BITS = 144 was not rebuilt for a comparison
on the same machine load.
