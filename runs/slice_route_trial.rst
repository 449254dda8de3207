Slice clock tree and routing trial
==================================

1. Run
------

The placed slice of the 07:10 RTL (``3_place.odb`` of run base) was copied into a variant of
its own and taken through the clock tree, timing repair, global route and detailed route, so
that the placement stages and their database stay as CI builds them. The targets are::

    make -f mk/flow.mk slice-route-cts       # copy of 3_place, tree, hold repair
    make -f mk/flow.mk slice-route-grt       # global route with repair
    make -f mk/flow.mk slice-route-drt       # detailed route
    make -f mk/flow.mk slice-route-timing ROUTE_STAGE=4_cts

The tree step ran twice (and once more in a side run on 2 threads), the global route twice and
the detailed route twice, each on 6 to 8 threads while another job shared the machine. The
second detailed route was stopped for time after 15 minutes, at 60% of its first pass. Timing was read one mode per session at SS and FF
(``mode_timing.tcl``), after the tree with placement parasitics, and after global route from a
SPEF of a global route repeated in the timing session (``route_parasitics.tcl``). A database is
kept for every stage, with the tree before repair as ``4_1_tree.odb``.

2. Diagnosis
------------

The hold paths of the previous trial (run first_cts) were read at the FF corner. Of its 5,861
hold buffers, 5,368 sit in front of a scan SI pin whose driver is a neighbouring flop's QN, so
they are scan shift paths between neighbours. The flops themselves were not close in time:

- The tree builder had only BUFx24, and the tree step read the platform's 51 ohm/um clock wire
  again, since the M5 estimate was set only in the placement and post-tree hooks. Mean late
  arrival at the registers was 246 ps at FF, and with the 5% derates a flop's early and late
  arrivals lay about 30 ps apart (195 against 228 ps at ``u_ingress/p3_skip[0]``), of which the
  common path credit returns only the shared part.
- Registers under different clock gates came out 228 to 257 ps (group means at FF). Chains are
  stitched by location across gate groups, so a QN to SI hop often crosses from an early group
  into a late one. On the hop into ``u_ingress/read_pointer[1]`` the launch clock's early
  arrival and the capture clock's late arrival were 62 ps apart.
- The flow added a 20 ps hold margin to the SDC's 10 ps of uncertainty.
- The SRAMs were on a macro tree of their own behind five BUFx24 delay buffers each, at 242 ps,
  which matched the registers. They caused no hold buffers in that run.

Repair spent its buffers slowly. From iteration 1,000 (990 buffers) the worst endpoint stayed
on ``u_ingress/read_pointer[1]`` SI until every endpoint had positive slack at 4,590 buffers,
and the last 1,271 buffers went in only to reach the 20 ps margin.

3. Fixes in the run
-------------------

The changes below lie in the clock tree and later stages only (``make -n ci-slice-gpl`` prints
the same commands as before).

============================  ============================================================
Setting                       Change and reason
============================  ============================================================
PRE_CTS_TCL                   ``cts_settings.tcl``: M5 clock wire estimate before the tree
                              is built, and SRAM clock pins taken off the tree
CTS_BUF_LIST                  BUFx12_ASAP7_75t_L, for less insertion delay on small leaves
POST_CTS_TCL                  ``sram_clocks.tcl`` hangs each SRAM on the net of its former
                              tree that reaches it SRAM_CLOCK_LEAD (60 ps at SS) ahead of the
                              mean register arrival, then the SDC is read and repair runs
ROUTE_HOLD_SLACK_MARGIN       10 ps from the tree on (was 20); placement keeps its own value
PRE_GLOBAL_ROUTE_TCL          ``grt_settings.tcl``: the same margin, and the M4 tracks moved
                              onto the SRAM pins (section 5)
============================  ============================================================

A first tree with the SRAMs on their nearest register leaf clocked them 50 ps after the
registers, over a 44 um stub, and needed 3,051 hold buffers (90 of them on SRAM pins, about 870
in the logic ahead of them). The SRAM inputs have over 200 ps of setup slack at SS, need 50 ps
of hold, and SRAM A's read into ``u_update/a5_word`` has only 45 ps, so the second tree clocks
the SRAMs early instead. Freeing the HB1xp67 to HB4xp67 delay cells for hold repair in a side
run changed nothing (2,024 buffers either way), so it was dropped.

4. Results
----------

Figures of the previous trial and of this one are listed below. Timing is at placement
parasitics after the tree and at global-route parasitics after global route. Worst slacks are
given where they are met, and WNS / TNS where they are not.

==========================================  =====================  =========================
Figure                                      Previous trial         This trial
==========================================  =====================  =========================
Clock buffers                               BUFx24                 BUFx12
Mean late register arrival, FF              246 ps                 208 ps
Register groups per clock gate, FF          228 to 257 ps          198 to 225 ps
SRAM clock arrival, FF                      242 ps                 194 ps (46 to 55 ps ahead
                                                                   at SS)
Hold endpoints under 0 / 10 ps, tree        not kept               507 / 1,815 at FF,
                                                                   131 / 396 at SS
Hold WNS / TNS of the tree, FF              not kept               -30.6 / -2,993 ps
Hold WNS / TNS of the tree, SS              not kept               -40.3 / -1,231 ps
Endpoints repaired after the tree           4,546 (20 ps margin)   1,875 (10 ps margin)
Hold buffers after the tree                 5,861                  2,024
of them in front of scan SI                 5,368                  1,786
Hold buffers at global route                not run                147 (154 endpoints)
Cell area with the SRAMs                    7,720 um2 (57%)        7,267 um2 (54%)
Setup, func, SS, after tree                 +16.5 ps               +7.2 ps
Hold, every mode, FF / SS, after tree       +19.3 / +40.6 ps       +10.0 / +25.2 ps
Setup, shift, SS, after tree                +1,935 ps              +1,887 ps
Setup, func, capture, mbist, SS, at         not run                -5.0 / -5.0 ps
global route                                                       (one endpoint)
Hold, every mode, FF, at global route       not run                -3.5 / -9.4 ps
                                                                   (5 endpoints)
Hold, every mode, SS, at global route       not run                +25.4 ps
Setup, shift, SS, at global route           not run                +1,737.0 ps
P4 / A4, SS, at global route                +491 / +465 ps (tree)  +569.1 / +541.1 ps
Global route overflow                       not run                0 (M2 38.3%, M3 36.7%,
                                                                   M4 23.6%, 259 mm)
Detailed route                              not run                stopped at 60% of the
                                                                   first pass, no DRC count
==========================================  =====================  =========================

The capture and mbist modes give the same figures as func at both corners. The global route
figures are those of the second global route, with the M4 tracks moved (section 5), on which
the detailed route ran. The first gave the same overflow and -14.7 ps of setup on the same
path, with -5.5 / -31.2 ps of hold at FF.

5. Problems found
-----------------

Both SRAMs stand at y = 1.08 um, which puts every M4 pin 24 nm off the M4 tracks (0.012 +
0.048 n um). The first detailed route warned of 267 off-grid pins on each SRAM (DRT-0418) and
stopped after 8 minutes in its first pass on 11 pins of SRAM A (DRT-0255, no path to
``wd_in`` and ``addr_in``). The route stage now moves the M4 tracks onto the pins, and the second detailed route gave no
DRT-0418 and ran past the point where the first stopped. The lasting
fix belongs in the floorplan: SRAM origins on a multiple of 48 nm in y, and the M4 tracks left
alone.

The one setup miss at global route is the root clock gate's enable from ``rst_n``, as in the
previous trial. Hold repair puts three buffers on ``rst_n`` ahead of the fork, for the late
registers that it also feeds, and the OR3x1 ahead of the gate drives 11 fF at 171 ps of slew.
The flow's own repair at global route saw no setup violation, so the miss shows only when the
port budgets are read again against the routed tree. The enable wants a register after the
OR, or ``rst_n`` a separate path to the gate.

Most of the remaining hold buffers are still on scan hops. At the tree, 1,553 of the 1,815
endpoints under 10 ps were SI pins, and during repair about 1,050 buffers went in while the
total negative slack stood still at -176 ps, which is the share spent on endpoints between 0
and the 10 ps margin. Stitching the chains within each clock gate's registers, and a smaller
margin on SI pins, are the next steps. The registers straight on the root gate come out 15 to
20 ps later than the gated groups, as the builder pads them with delay buffers.

6. Not checked
--------------

The detailed route did not finish, so there is no DRC count, and its first pass showed 4,691
open violations at 60%, which later passes normally clear. Sign-off timing, the SPEF of the
detailed route, antennas, the power grid's drop, fill and the GDS were not run. The setup and hold figures at global route come from a repeated global route
in the timing session, not from the flow's own routes. The SRAM clock lead was set once and not
swept. The unit was not rebuilt on views of the slice with its tree.
