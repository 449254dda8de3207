Unit placement around the spine
===============================

1. Run
------

The unit top went through synthesis, floorplan and placement with the placed slice of the
SIG_BITS 160 run as a hardened block (its LEF, and a Liberty view for each corner written in a
session of its own). The die follows from the slice outline: two rows of four slices, a 32.4 um
spine, 5.4 um channels and the west channel, at 2:1. The first four attempts stopped in the
flow, and the fifth reached detailed placement. Timing was read at the SS corner with placement
parasitics and ideal clocks, one session per mode, with the slice timed by its Liberty view.

2. Attempts
-----------

The stops and what changed after each are listed below.

=======  ==========================================================  =============================================
Attempt  Tool lines                                                  Change
=======  ==========================================================  =============================================
1        ``Module `tcu_slice' ... does not have a parameter named    The unit's sources are now only those it
         'c'`` (Yosys hierarchy, slang front end)                    reaches without entering tcu_slice
                                                                     (``scripts/rtl_files.py``), so the slice is a
                                                                     black box from its Liberty alone.
2        ``[ERROR MPL-0065] The movable cells do not fit in the      The hard blockages covered the whole slice
         macro placement area.``                                     rows and so counted the slices twice. They now
                                                                     cover only the west channel and the channels.
3        ``[ERROR DPL-0036] Detailed placement failed`` on 253       Global placement leaves cells on top of the
         instances, mostly port and repair buffers                   slices, pulled by the north and south pins. A
                                                                     2% overflow target stalled at 3.8% after 1,700
                                                                     iterations, and a 450-row legalizing window ran
                                                                     for over ten minutes. ``top_place.tcl`` now
                                                                     moves those cells (378) straight to the spine
                                                                     edge before repair and legalizing.
4        ``[WARNING DPL-0004] Placed in rows check failed (6912)``   End caps in the channel rows sat under the hard
         and ``[ERROR DPL-0033]``                                    blockages. Rows outside the spine are now
                                                                     removed after the slices are placed.
5        none                                                        detailed placement reached
=======  ==========================================================  =============================================

The floorplan stage of attempt 3 also showed the TAP reset timed wrongly: with a 10 ns input
delay, trst_n failed recovery at the falling-edge TDO flop by 270 ps and, through the reset
synchronizer's test bypass, a core-clock bound by 9.3 ns. trst_n is now constrained like the
other asynchronous resets (input delay 0 against tck, a bound without clock latency and no hold
check), with the reason in the SDC.

3. Results
----------

The figures of the fifth attempt are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
Top cells after synthesis               16,254 leaf cells, 1,969 flops
Largest units                           u_thread_state 5,310, u_conflict_resolver 4,624
Unit die                                535.68 x 267.84 um, 2:1
Slice rows                              from x = 17.28 um, 5.40 um channels
Spine                                   32.40 um, cells fill 13.6% of its rows
Scan                                    1,591 flops swapped, 64 exit flops and 2 TAP-clock flops plain,
                                        7 chains of 219 or 220 on clk and 1 of 56 on pclk
Setup WNS / TNS, every mode             0 / 0 ps
Worst setup slack                       +23.5 ps in func, capture and mbist, +81.0 ps in shift
Worst hold slack, ideal clocks          +12.5 ps (+0.4 ps shift)
Global route overflow                   0 (M4 21%, M2 16%, M6 16%, M7 0.2% used)
Floorplan check                         13 of 14 pass, scan balance fails (below)
======================================  ==========================================

4. Diagnosis
------------

The worst path enters at txn_valid with its 530 ps budget and runs through thread_state and
abort_control into ``u_sweep_control/finished``, about 560 ps of logic after the port. It was
reported to the RTL authors.

The floorplan check fails the chain balance: each slice chain is 606 flops plus its exit flop,
the top's own chains hold 219 or 220 flops and the pclk chain 56, so the longest chain is 1.081
times the unit's mean of 561.3 against the specification's 1.05. With 64 slice chains fixed, the
top's eight chains would need at least about 2,800 scan flops between them, and the top has
1,591.

5. Not checked
--------------

Clock tree, hold repair, routing, the grid's drop and sign-off timing were not run. The slice is
timed at the top through its placement-stage Liberty view, without its clock tree.
