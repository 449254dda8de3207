Unit placement with four top scan chains
========================================

1. Run
------

``make top-place`` ran on the RTL of commit e01ba9a, whose only change against run unit_chain is
the unit's scan chain count (68 pins, four top chains). The slice's synthesis, placement and
views were unchanged and taken from run unit_chain. Timing was read per mode at the SS corner with
placement parasitics and ideal clocks (``make slice-timing top-timing``), congestion by a global
route of the placed unit (``make top-review``), and both levels went through the floorplan check.
The unit's part took 18 minutes on 8 threads while other jobs shared the machine.

2. Results
----------

The figures of both levels are listed below.

======================================  ==========================  ==========================
Figure                                  tcu_slice                   tcu
======================================  ==========================  ==========================
Cells after synthesis                   30,002 leaf cells           16,250 leaf cells
Flops                                   4,634, all scan             1,969, 1,591 scan
Chains                                  8 of 579 or 580             3 of about 530 on clk,
                                                                    1 of 56 on pclk
Die                                     123.12 x 113.40 um          522.72 x 261.36 um, 2:1
Utilization                             51.8% (synthesis with       cells fill 14.1% of the
                                        scan)                       spine's rows
Setup WNS / TNS, every mode             0 / 0 ps                    0 / 0 ps
Worst setup slack, func, capture,       +95.1 ps                    +10.3 ps
mbist
Worst setup slack, shift                +2,000.6 ps                 +63.9 ps
Worst hold slack, ideal clocks          +1.2 ps                     +11.3 ps (+0.2 ps shift)
Max slew violations                     none reported               3 pins, worst -30.1 ps
Global route overflow                   0                           0 (M2 19.2%, M4 20.1%,
                                                                    M7 0.25%)
Scan chain balance                      580 / 579.2 = 1.001         581 / 569.5 = 1.020
Floorplan check                         PASS                        PASS
======================================  ==========================  ==========================

3. Diagnosis
------------

The chain balance now passes: the longest chain (580 slice flops and the exit flop) is 1.020
times the unit's mean, against 1.080 with eight top chains. The unit's worst path still enters at
txn_valid, whose 530 ps budget leaves about 590 ps for the begin and commit decision in
thread_state and the sweep completion in sweep_control::

    530.0  530.0 ^ input external delay
     61.8  591.8 ^ txn_valid (in)
     64.6  736.4 ^ u_thread_state/_5165_/Y (AND2x2_ASAP7_75t_R)
     66.6 1013.0 v u_sweep_control/_587_/Y (OR5x1_ASAP7_75t_L)
     44.1 1106.8 v u_sweep_control/_753_/Y (OA21x2_ASAP7_75t_R)
           10.3   slack (MET)

Its slack fell from +34.2 ps to +10.3 ps between two placements of the same logic, so it moves
with placement and will not survive the clock tree. Registering the begin and commit decision
one cycle later takes it off the port; that change is left to the next RTL round.

Three max slew violations remain at the unit after placement (u_probe_ingress/_114_/Y at 350 ps
against 320 ps, and two in u_sweep_control). Repair after the clock tree is expected to fix them;
they are listed so that the next run checks it.

4. Not checked
--------------

Clock trees, hold repair, routing, the grid's drop and sign-off timing were not run. The unit sees
the slice through its placement-stage Liberty view, without the slice's clock tree.
