Slice placement at SIG_BITS 160
===============================

1. Run
------

The slice RTL of about 05:45, with SIG_BITS raised to 160 and the epoch path of the earlier run
reworked, went through the same flow as FLOW_VARIANT base: synthesis, floorplan with scan swap,
placement with eight chains stitched by location, then timing per mode at the SS corner with
placement parasitics and ideal clocks, and the floorplan check.

2. Results
----------

The figures of the run are listed below, with the earlier scan run for comparison.

======================================  =========================  =========================
Figure                                  Earlier scan run           This run
======================================  =========================  =========================
Cells after synthesis                   27,567                     31,886
Flops, all scan                         4,299                      4,821
u_signatures cells                      12,356                     16,201
Chains                                  8 of 537 or 538            8 of 605 or 606
Slice die                               120.96 x 111.24 um         125.28 x 116.64 um
Utilization, synthesis with scan        51.8%                      51.8%
Placed area, cells and SRAMs            6,653 um2                  7,250 um2 (51%)
Setup WNS / TNS, every mode             0 / 0 ps                   0 / 0 ps
Worst setup slack, func                 +4.5 ps                    +41.0 ps
Worst hold slack, ideal clocks          -0.1 ps                    +1.5 ps
P4, SRAM P to rsp_probe_hit             +532 ps                    +493 ps
A4, SRAM A to rsp_acc_hit               +502 ps                    +481 ps
Global route overflow                   0 (M2 35%, M3 35%)         0 (M2 35.7%, M3 35.5%)
Synthesis to global placement           under 9 minutes            11 minutes, shared machine
Floorplan check                         PASS                       PASS
======================================  =========================  =========================

3. Diagnosis
------------

The epoch path is gone, and two new groups lead. The victim line's signature hash, computed from the
victim entry register in the same cycle as the fold match, reaches the access result::

     2    1.3   29.7   57.9   57.9 v u_buffer/victim_line[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    14   11.7  143.8   69.3  368.3 ^ u_signatures/u_fold_hash/_211_/Y (XNOR2x1_ASAP7_75t_L)
    15   18.6   92.6   72.9  718.3 ^ u_signatures/_16649_/Y (INVx3_ASAP7_75t_L)
                14.9    0.0 1071.6 ^ u_lookup/rsp_acc_hit[7]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                              41.0   slack (MET)

The probe's match against the accesses in the input queue decodes the queue read pointer on the
path, 20 levels to ``u_lookup/p4_other`` with +42 ps. Both were reported to the RTL authors with
their start and end points. The flash clear from the req_sweep port reaches 2,064 signature flops
with about +110 ps.

4. Fix
------

None in the flow. With ideal clocks the margins are positive, and the report asks for the victim
hash to be registered and the in-flight match to be taken off the pointer decode.

5. Not checked
--------------

Clock tree, hold repair, routing, the power grid's drop and sign-off timing were not run.
