Unit first full pass
====================

1. Run
------

The unit was built on the slice's views in three attempts. The first took the views of the
slice's global route, written with that stage's SPEF, so that the top could start before the
slice was routed, and went through placement and the clock tree with the RTL of commit 9e3c9d9.
Its paths were read with ``report_checks`` at SS in func mode, one session, placement
parasitics. The second, from synthesis with the fixes of commit 8f1eb73, crashed in the tree
builder. The third (commits 8f1eb73 and 49af9e1, slice views of the routed slice) went through
the tree, global route, detailed route, fill and GDS, with 8 threads while other jobs shared the
machine.

2. Diagnosis after the first tree
---------------------------------

The slices' views give a clock insertion of 375 ps at SS, and the tree builder balanced the top
registers to it with a chain of sixteen BUFx12 ahead of the register tree (about 410 ps). Of 92
setup misses in func mode at SS:

- 48 were txn_valid into u_sweep_control/finished and the loss counters (worst -68.3 ps). The
  path is 575 ps of logic after the port's 530 ps budget, and the capture register was clocked
  85 ps before the register that the budgets count from.
- 21 were u_probe_ingress outputs into the west slices' req_probe_addr pins (worst -56.1 ps).
  One register drives all eight slices over about 400 um, and the slice's clock pin hung at the
  end of a leaf wire shared with two other sinks, with 256 ps of slew.
- scan_in[67] into the pclk chain's SI pin missed its one-period crossing bound by 185 ps, since
  the bound counted from the half-period scan budget.

The flow's own repair reported 765 violating endpoints at -219 ps, most of them paths that no
sign-off mode times: with test_mode free in the flow's constraints, the raw resets pass the
synchronizers' test bypass into the APB registers under the one-period reset bound.

3. Fixes
--------

================================  ==================================================================
Change                            Reason
================================  ==================================================================
``handshake = txn_ready``          txn_ready is high only after a cycle of txn_valid without a
(thread_state)                    transfer, and valid must stay high until the transfer
                                  (interface, section 2.1); the testbench passes every run
Buffer at each slice clock pin    ``slice_clock_buffers.tcl`` after the tree. The tree builder's
                                  macro clustering of one crashed (signal 11 in
                                  writeClockNetsToDb)
scan_in to pclk bounded by the    At speed the SI pins load nothing, and the chain shifts at 10 ns
pclk period
test_mode held at 0 in the flow   The reset bypass paths are held in capture and shift, and timed
                                  nowhere
SDC read again at global route    The stage otherwise keeps the SDC written after the tree
================================  ==================================================================

4. Results
----------

==========================================  ===================  ===================
Figure                                      First tree           Third attempt
==========================================  ===================  ===================
Setup misses after the tree, func, SS       92 (worst -185 ps)   26 (worst -61 ps)
Hold buffers after the tree                 1,296                149
Setup after repair at the tree, flow view   -219 ps              +3.4 ps
Global route overflow                       not run              0, after 19 extra
                                                                 iterations
Setup after repair at global route          not run              +0.7 ps
Hold buffers at global route                not run              145
Detailed route violations by iteration      not run              7,422, 1,119, 693,
                                                                 8, 0
Detailed route time                         not run              88 minutes
==========================================  ===================  ===================

The flow's own drop analysis, with its stock bump pattern rather than the project's bump
sources, gave 1.83% on VDD and 1.74% on VSS.

5. Sign-off run
---------------

``signoff run signoff/tcu.toml`` ran with every check but the DRC deck (``--only``, for time) on
the routed unit and the routed slice's views. It ended SIGNOFF FAIL: 22 checks passed, among them
lvs, routing, equiv, rtl, gatesim (16 of 16), bench, coverage (99.8% lines, 99.3% branches),
mutants (27 of 30, 17 of 20), power and sdc; failed were slack, electrical, clocks, ir and
crossings, and levels is open on the slice's latch port skew. Crossings failed on the ordering of
its entries (the pclk chain now ends at u_apb_bridge.held_wdata[2], which the qualified entry took
first); with the scan_out entry first, ``--only crossings`` passes 15 of 15.

==========================================  ==============================================
Figure                                      Value
==========================================  ==============================================
Setup WNS, func / capture / mbist           SS -19.5 ps (3 endpoints), TT +163.6, FF +241.5
Hold WNS, func / capture / mbist            SS +27.3, TT +14.5, FF -0.7 ps (1 endpoint)
Setup WNS, shift                            SS -103.6 ps (scan_en into the slices), TT
                                            +1,499.2, FF +2,287.7
Hold WNS, shift                             SS -360.6, TT -284.2, FF -243.1 ps (pclk into
                                            clk, 19 to 20 endpoints)
Slew                                        131 pins over 320 ps at SS, worst 514 ps
Clock-pin slew at TT                        204 ps on 43 of 1,907 pins (limit 60 ps)
Power of the workload, TT                   124.4 mW (slices 119.4 mW)
IR drop, bump sources                       2.99% VDD, 8.56% VSS (limit 1.6%)
Placed cells, wire length                   18,808, 313,337 um
==========================================  ==============================================

6. Not checked
--------------

The DRC deck did not run on the unit's GDS. Hold in shift between pclk and clk was never
repaired, since the flow's constraints drop hold checks between the two clocks, which are related
only in shift. The VSS bump points were not checked against the straps. Flat timing on the routed
databases, the idle power script and the netlist scan and MBIST simulation were not run on them.

7. Later runs on this database
------------------------------

``signoff run signoff/tcu.toml --only drc`` (out tcu_drc0) ran the deck on this GDS in the next
pass: 287 of the die's 1,431 windows, no judged marker (134,698 markers in 18 rules that stock
blocks break too). With source points every 2 um along the strap under each bump pad
(``scripts/bump_sources.py``), ``--only ir`` (out tcu_ir1) read 2.36% on VDD and 2.25% on VSS on
this database, against 2.99% and 8.56% with one point under each pad.
