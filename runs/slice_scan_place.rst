Slice placement with scan chains
================================

1. Run
------

The slice RTL of about 05:00 went through synthesis, floorplan and placement in ORFS as
FLOW_VARIANT base (``make slice-place``). This is the first run in which the flow swaps every flop for its scan twin
after the floorplan and stitches eight chains by location after the first global placement. The
outline counts each flop at its scan twin's area. Timing was read at the SS corner on the placed
database with placement parasitics and ideal clocks, one session per mode (``make slice-timing``).
A global route of the placed database gave the congestion, and ``check_floorplan.py`` held the
result to the floorplan and scan targets.

2. Results
----------

The figures of the run are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Cells after synthesis                   27,567 leaf cells, 4,299 flops
Largest units                           u_signatures 12,356, u_buffer 7,109, u_lookup 2,892
Scan                                    4,299 SDFH flops in 8 chains of 537 or 538
Slice die                               120.96 x 111.24 um (core 118.80 x 109.08 um)
Utilization, synthesis with scan        51.8% (target 52%)
Placed area, cells and SRAMs            6,653 um2, 51% of the core
Setup WNS / TNS, func, capture, mbist   0 / 0 ps (worst slack +4.5 ps)
Setup WNS / TNS, shift                  0 / 0 ps
Hold WNS, ideal clocks, fast corner     -0.1 ps on 2 endpoints (no tree, not repaired yet)
P4, SRAM P to rsp_probe_hit             581 ps, slack +532 ps
A4, SRAM A to rsp_acc_hit               611 ps, slack +502 ps
Global route overflow                   0 (M2 35.4%, M3 34.8%, M4 20.9% used)
Synthesis to global placement           under 9 minutes on 8 threads
Floorplan check                         PASS, 18 checks
======================================  ==========================================

3. Diagnosis
------------

The lookup cycles themselves are short. The critical cycle is the new directory word that
``dir_update`` builds in A4, now entered from the req_epoch port::

                      529.2  529.2 ^ input external delay
     1    1.2   12.7    2.2  531.4 ^ req_epoch[1] (in)
     2    1.6   18.3   27.5  793.8 v u_update/_1028_/Y (AND4x1_ASAP7_75t_L)
    28   23.3   65.4   55.6  935.2 ^ u_update/place2592/Y (BUFx6f_ASAP7_75t_R)
                            1107.6 ^ u_update/a5_word[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -29.0 1112.0   library setup time
                               4.5   slack (MET)

Against the first placement (+39 ps) the scan flop's setup time (29 ps against 16 ps) and the
changed RTL took the margin. The slack will go negative with the clock tree's skew, so both A4
paths (from the SRAM A read and from req_epoch) remain reported to the RTL authors.

The placement keeps its logic near the north pins and leaves the south fifth of the core between
the SRAMs nearly empty, since the target density is 62% against 51% utilization. The pin-edge
keep-outs stay clear, and no layer comes close to overflow.

4. Fix
------

None in the flow. The A4 word build belongs in A5 or needs registered epoch and mask inputs.

5. Not checked
--------------

Clock tree, hold repair, routing, the power grid's drop and sign-off timing were not run.
