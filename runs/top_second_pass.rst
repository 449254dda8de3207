Unit second pass
================

1. Run
------

The unit was built again from its power grid (``make`` steps do-2_4_floorplan_pdn to do-gds of
variant v2, 8 threads, while the slice's latch ECO and the first DRC deck run shared the
machine), on the synthesized netlist, floorplan and macro placement of the first full pass
(commits 8f1eb73 and 49af9e1) and the routed slice's views of slice_full_pass. The flow changes
are those of commit c36b3b5 and later, listed below.

2. Diagnosis of the first full pass
-----------------------------------

Each miss of the first sign-off run (``runs/top_full_pass.rst``) was traced in a session of its
own on that run's routed database and sign-off parasitics, or on its tree database with the
placement estimate:

- Hold in shift, pclk into clk, -360.6 ps at SS: the clk registers' mean arrival was 667 ps at
  SS (the clk tree is delayed to the slices' modelled latency), the pclk registers' 71 to 152 ps.
  In shift the tester runs the two clocks in phase, but the flow's constraints dropped the hold
  checks between them (they are asynchronous in the other modes), so no repair saw the gap. The
  miss at scan_out[67] (end of the pclk chain) has the same cause.
- Shift setup, scan_en into the slices, -103.6 ps at SS: placement had buffered scan_en as one
  chain of 24 buffers past the top's 1,500 scan flops, and the slices at its far end took it
  3.0 ns after the port; each slice then needs 1.6 ns for its own enable tree.
- Clock-pin slew at TT, 204 ps on 43 pins: the tree builder split the gated nets of
  u_access_ingress, whose registers stand in one thin row along the spine, across the row's
  width, so that leaf nets of 12 to 15 registers ran 190 um. Other leaves had their buffer up to
  140 um from their registers (pclk, tck, clk_regs). No clock gate drove its registers directly
  with more than 40 ps at SS.
- Slew over 320 ps on 131 pins, worst 862 ps at a slice pin: the spine nets that fan out to all
  eight slices (for example req_probe_addr[39], one BUFx5 for six slice pins, 7.4 kohm and 73 fF
  of wire). The unit's run on the slice Liberty read this path as met (+92.5 ps) because the
  slew lay far outside the slice model's input-slew range; flat timing read -120.1 ps.
- IR drop, 2.99% VDD and 8.56% VSS: with one 1.6 um source square under each bump, every VSS
  node stood 35 mV or more above ground, also next to a bump, while VDD's best node was 4 mV
  down; the single squares fed VSS through some narrow connection that was not traced further. With
  points every 2 um along the strap under each 20 um pad (``scripts/bump_sources.py``), the same
  routed unit read 2.36% VDD and 2.25% VSS (``signoff run --only ir``, out tcu_ir1), worst at the
  slices. Most of that drop lies in the single 1.6 um M9 and M8 straps next to each bump.

3. Fixes
--------

================================  ==================================================================
Change                            Reason
================================  ==================================================================
M8 and M9 straps 2 um wide,       Each pad now covers two straps of its net (``top_pdn.tcl``);
VSS and VDD alternating every     pdngen left out straps that a second stripe command put 3.2 or
6.25 um                           4 um from the first's, and needs a pitch of twice width plus
                                  spacing
Bump sources along every strap    ``bump_sources.py``: points every 2 um along each strap of the
under the pad                     pad's net under the pad
clk and pclk hold checks kept     ``constraints/tcu.sdc``, flow mode: shift runs the two in phase,
in the flow                       and only the flow's repair can mend a miss between them
pclk tree delayed to the clk      ``pclk_balance.tcl``: BUFx12 stages at the pclk port until the
registers' mean                   pclk registers' mean arrival is within half a stage of clk's
Long clock leaves split           ``clock_leaf_split.tcl``: leaves whose buffer and registers span
                                  over 60 um get a buffer for each part of at most 30 um
Clock gates sized to their load   ``clock_gate_sizes.tcl``: above 40 ps at SS; none was
Slices' scan_en on its own net    ``scan_enable_slices.tcl``: a BUFx12 at the port drives the eight
                                  slice pins, and repair_design buffers that net
Repair margins                    Setup and hold 20 ps, slew and capacitance 25%; repair_design
                                  also runs after the tree
Post-route ECO stage              ``top_eco.tcl`` (``make -f mk/flow.mk top-eco``) for the last
                                  misses on the routed database
================================  ==================================================================

4. Flow figures
---------------

==========================================  ===================  ===================
Figure                                      top_full_pass        top_second_pass
==========================================  ===================  ===================
Long clock leaves split after the tree      none                 12 leaves, 43 buffers
pclk delay stages (BUFx12)                  none                 26 (registers from
                                                                 71 to 677 ps at SS,
                                                                 clk's 667, estimate)
Hold buffers after the tree                 149                  2,400 (margin 20 ps)
Setup after repair at the tree, flow view   +3.4 ps              +20.4 ps
Global route overflow                       0                    0
repair_design at global route               41 buffers, 50 nets  145 buffers, 141 nets
Setup after repair at global route          +0.7 ps              +21.3 ps
Hold buffers at global route                145                  105
Detailed route violations by iteration      7,422, 1,119, 693,   5,146, 824, 631, 18,
                                            8, 0                 0
Detailed route time                         88 minutes           80 minutes
Placed cells                                18,808               20,406
==========================================  ===================  ===================

5. Sign-off runs
----------------

``signoff run signoff/tcu.toml`` ran with every check but the DRC deck (``--only``, out
tcu_nodrc3) on the routed unit and the slice views written after the slice's latch ECO; the deck
ran in a run of its own (out tcu_drc1). A first run (tcu_nodrc2) overlapped the slice's own
sign-off run, which empties the folder that the unit reads the slice's power from, so its power,
IR drop and level figures were not used. tcu_nodrc3 ended SIGNOFF FAIL: 24 checks passed (lock,
placement, size, design, structure, grid, equiv, macros, crossings, parasitics, rtl, power,
corners, routing, bench, coverage, gatesim, lvs, exceptions, constrained, sdc, levels, goals,
mutants); slack and clocks failed, electrical is open, and ir failed only because its pending row
had nothing left under it.

=================================  ===============================================  ======================
Figure                             top_second_pass                                  top_full_pass
=================================  ===============================================  ======================
Setup WNS, func / capture / mbist  SS -28.8 ps (8 endpoints), TT +117.8, FF +190.1  SS -19.5 ps
Hold WNS, func / capture / mbist   SS +33.4, TT +15.6, FF -2.3 ps (1 endpoint)      FF -0.7 ps
Setup WNS, shift                   SS +2,084, TT +2,989, FF +3,332 ps               SS -103.6 ps
Hold WNS, shift                    SS -93.7, TT -70.6, FF -57.1 ps (48 endpoints)   SS -360.6 ps
Output hold, shift                 pass                                             -324 ps (scan_out[67])
Slew                               49 pins over 320 ps at SS, worst 622 ps          131 pins, 514 ps
Clock-pin slew at TT               85.7 ps on 27 of 1,907 pins                      204 ps on 43 pins
Port skew, clk, SS                 97.7 ps on 3 of 296 registers (limit 58.8)       53.1 ps
Power of the workload, TT          124.7 mW (slices 119.4 mW)                       124.4 mW
IR drop, bump sources              1.30% VDD, 1.27% VSS (limit 1.6%)                2.99% / 8.56%
Router markers, opens              0, 0 of 21,045 nets                              0
DRC deck (287 of 1,431 windows)    0 judged markers (179,238 in stock rules)        0 judged (first GDS)
=================================  ===============================================  ======================

The shift hold misses are scan_in[67] into the pclk chain's first SI pin and scan_en into the SE
pins of the pclk registers: at SS the pclk registers' mean arrival is 641 ps against clk's 614 ps
on sign-off's extraction, where the placement estimate had them at 677 and 667 ps, and the scan
ports' hold budget counts from the early arrival of the clk reference register. The setup miss
is the access0_thread input into the txn_busy registers. 47 of the 49 slew misses are the first
repeater on an input port's net: the ports stand on the north and south edges, beyond the slice
rows, and each net crosses about 115 um of slice with no repeater. The clock-pin slew misses are
two leaves whose 9 and 15 registers sit together at the end of a 50 um wire from the leaf buffer,
under the leaf split's 60 um threshold. The port skew misses are the access ports' thread
registers: the leaf split gave each its own buffer next to it, fed over a long wire.

6. ECO stage trial
------------------

``make top-eco`` (``flow/scripts/top_eco.tcl``) ran on the routed unit with tcu_nodrc2's
parasitics. Its first trials found a crash when two path searches were read together (fixed by
reading each before the next) and a port register step that moved shared leaf buffers (fixed to
clk registers and unshared buffers, then turned off: the one buffer that it moved for a predicted
+0.1 ps left its registers' setup at -152 ps by the repair's own count). The last trial split the
two slow clock leaves, added 80 buffers on 162 nets in repair_design and 61 hold buffers (hold
+15.1 ps on its view), changed 439 cells and released 751 nets to the router; its detailed route
reached 20% of its first pass in 15 minutes (364 violations) and was stopped, since its result
could not be signed off and run through the DRC deck in the time left. It is not applied.

7. Not checked
--------------

The ECO stage's result was not routed to the end. The DRC deck ran on a draw of the die's windows,
as sign-off does, not on all of them.
