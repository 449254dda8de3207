Slice and unit placed in one chain
==================================

1. Run
------

``make top-place`` ran the whole chain on the RTL of about 07:10: slice synthesis, floorplan with
scan swap, placement with stitched chains, the slice views for each corner, then the unit's
synthesis, floorplan, scan and placement around the slice rows. It took 31 minutes on 8 threads
while other jobs shared the machine, of which the slice through global placement took about
9.5 minutes. Timing was read per mode at the SS corner with placement parasitics and ideal
clocks (``make slice-timing top-timing``), congestion by a global route of each placed database
(``make slice-review top-review``), and both levels went through the floorplan check and
``signoff run --early``.

2. Results
----------

The figures of both levels are listed below.

======================================  ==========================  ==========================
Figure                                  tcu_slice                   tcu
======================================  ==========================  ==========================
Cells after synthesis                   30,002 leaf cells           16,254 leaf cells
Flops                                   4,634, all scan             1,969, 1,591 scan
Chains                                  8 of 579 or 580             7 of 219 or 220 on clk,
                                                                    1 of 56 on pclk
Die                                     123.12 x 113.40 um          522.72 x 261.36 um, 2:1
Utilization                             51.8% (synthesis with       cells fill 14.1% of the
                                        scan), rows 38.9% full      spine's rows
Cell area placed                        6,908 um2 with the SRAMs    2,262 um2 of cells
Setup WNS / TNS, every mode             0 / 0 ps                    0 / 0 ps
Worst setup slack, func                 +95.1 ps                    +34.2 ps
Worst setup slack, shift                +2,000 ps                   +199 ps
Worst hold slack, ideal clocks          +1.2 ps                     +1.0 ps
P4, SRAM P to rsp_probe_hit             +506 ps                     (in the slice view)
A4, SRAM A to rsp_acc_hit               +482 ps                     (in the slice view)
Global route overflow                   0 (M2 35.7%, M3 33.9%)      0 (M2 19.7%, M4 19.6%)
Floorplan check                         PASS, 17 checks             13 of 14, balance fails
signoff --early                         PARTIAL, 5 checks pass      PARTIAL, 4 checks pass
======================================  ==========================  ==========================

3. Diagnosis
------------

The RTL changes that followed the earlier reports took the victim hash and the in-flight match
off the critical paths, and the slice gained 54 ps. Its worst path now starts at the registered
probe hash and reduces it to a bank index in the same cycle as the signature read::

     2    1.5   31.8   59.6   59.6 v u_ingress/p3_hash0[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    1.2   17.6   45.8  277.5 v u_ingress/_2882_/Y (MAJx2_ASAP7_75t_R)
    46   37.5  124.4  101.7  552.1 ^ u_signatures/place2522/Y (BUFx5_ASAP7_75t_R)
                17.4    0.1 1022.1 v u_lookup/p4_other[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                              95.1   slack (MET)

The A4 word build follows with +127 ps. The unit's worst path is unchanged, from txn_valid into
``u_sweep_control/finished`` with +34.2 ps. Both were reported to the RTL authors.

The scan balance fails as before: the longest chain (580 slice flops and an exit flop) is 1.080
times the unit's mean of 537.9 against the specification's 1.05.

``signoff --early`` was run with configurations that add the four modes, the slice's port
budgets and the slice's views to the committed ones, which have none of them yet. With the
committed configurations alone, the slice's early run fails on the scan inputs (timed in no
mode) and on the missing port budgets.

4. Not checked
--------------

Clock tree, hold repair, routing, the grid's drop and sign-off timing were not run. The unit sees
the slice through its placement-stage Liberty view, without the slice's clock tree.
