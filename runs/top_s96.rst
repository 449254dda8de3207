Unit on the slice of SIG_BITS = 96 (top_s96)
=============================================

1. Run
------

The unit was built from synthesis on the views of the routed slice of run slice_s96, with the pin
plan, port-net rule, first cells, slice pin limits and slice clock branches of commits 8f463b0 to
3b9472a, as FLOW_VARIANT s96 with the ORFS stages run one by one. Synthesis, floorplan and
placement ran on views written from the slice's global route while the slice was still in
detailed route, and the tree step on the routed slice's views. Threads: 4 to placement, 8 from
the tree on. The run was stopped in global routing at landing; it reached no detailed route.

2. Results
----------

Floorplan, from its log and ``make unit-floorplan-check`` (the same check passed in CI on a
clean build): die 501.12 x 250.56 um, slices at 116.64 x 108.00 um in two rows with channels of
5.38 to 5.42 um, 83 north pins from x = 231.440 to 269.968 um and 184 south pins from 206.288 to
295.120 um at 0.384 um, every pin clear of the M7 straps and in bit order, 267 port nets on the
0.16 um M7 rule.

Placement: repair held the slice pins to their limits with 2,308 buffers on 551 nets; 478 port
cells (buffers and the registers behind them) placed FIRM at the spine edge, each buffer within
0.37 um of its pin.

Tree step, placement estimate at SS:

.. code-block:: text

   Slice clock pins aimed at 334.2 ps: top clk registers' mean less 338.1 ps of slice insertion
   Slice clock pin g_slice[0].u_slice/clk: 339.3 ps after 2 delay stages (was 302.0)
   ...
   Slice clock pin g_slice[7].u_slice/clk: 329.7 ps after 1 delay stages (was 311.6)
   Slice clock pin g_slice[0].u_slice/clk: slew 19.1 ps, last stage input 12.5 ps

Hold repair at the tree inserted 244 buffers at the 20 ps margin and 884 on scan links at their
10 ps margin. Timing after the tree in func mode, placement estimate: setup +15.0 ps at SS, hold
+10.0 ps at FF.

Global route: with M7 at full capacity, global routing still found overflow over the slice rows
beside the pin bands and dropped the wide rule on 31 port nets after its first 30 extra iterations
and on 52 in all by its later passes (GRT-0273). Its congestion report after 25 iterations held
1,838 entries with a total overflow of 81,297, almost all of it on port nets that left their
column over a slice (capacity 0 on the layers below M7), and 1,509 in the spine around its
centre, where the port cells and the logic meet.

3. Not checked
--------------

No detailed route, extraction or sign-off run exists for this unit. Whether a port net on the
rule reaches its first cell at about 200 ps at SS, as the specification derives, is not measured.
The cause of the port nets' detours over the slice rows in global routing is not settled: the
first cells stand under their pins and M7 has no reserve there. Routing the port nets' straight
M7 segments before global routing, or guiding them, is the next trial.
