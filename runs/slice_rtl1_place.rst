First placement of the slice RTL
================================

1. Run
------

The first lint-clean slice RTL (SIG_BITS = 128) went through synthesis, floorplan and placement
in ORFS as FLOW_VARIANT rtl1, before scan insertion existed in the flow. The outline came from
52% utilization of the synthesized cells and both SRAMs. Timing was read at the SS corner on the
placed database with placement parasitics and ideal clocks, one session per mode
(``make slice-timing``), and a global route without detailed routing gave the congestion.

2. Results
----------

The figures of the run are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Cells after synthesis                   27,401 leaf cells, 4,352 flops
Largest units                           u_signatures 12,334, u_buffer 7,082, u_lookup 2,876
Slice die                               117.72 x 109.08 um (core 115.56 x 106.92 um)
Placed area, cells and SRAMs            6,311 um2, 51% of the core
Setup WNS / TNS, func, capture, mbist   0 / 0 ps (worst slack +39 ps)
Setup WNS / TNS, shift                  0 / 0 ps
Hold WNS, ideal clocks, fast corner     -2.8 ps on 55 endpoints (no tree, not repaired yet)
Global route overflow                   0 (M2 34.6%, M3 31.3%, M4 14.4% used)
Synthesis to global placement           9 minutes on 8 threads
======================================  ==========================================

3. Diagnosis
------------

The worst paths all start at the SRAM A read and end in ``u_update/a5_word``::

    3    9.7  239.8  239.8 v u_sram_a/u_macro/rd_out[37] (fakeram_256x128)
    2  112.5   78.6  548.2 ^ u_lookup/_3674_/Y (AND4x1_ASAP7_75t_L)
   20   64.1   48.0  947.4 ^ u_update/place2067/Y (BUFx6f_ASAP7_75t_R)
                    1085.6 ^ u_update/a5_word[96]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_L)
                      39.0   slack (MET)

The A4 cycle holds the tag compare and then the whole new-word build of ``dir_update``, about
1,090 ps against the 660 ps planned. req_epoch, which reaches the slice at 45% of the cycle,
feeds the same logic with +48 ps. These margins will not survive the clock tree and the scan
multiplexers, so both paths were reported to the RTL authors with their start and end points.
The probe lookup is far from critical: the worst path out of SRAM P has +488 ps.

The floorplan check failed the outline at 54.4% once the flops were counted at the area of their
scan twins (SDFHx1 is 0.365 um2 against 0.292 um2 for DFFHQNx1), which replace them right after
the floorplan.

4. Fix
------

``slice_outline.tcl`` now sizes the core with every flop at its scan twin's area, and the flow
swaps and stitches the scan flops (``scan_swap.tcl``, ``scan_stitch.tcl``). The A4 path is left
to the RTL.

5. Not checked
--------------

Clock tree, hold repair, routing and sign-off timing were not run. The congestion figure comes
from a global route of the placed database only.
