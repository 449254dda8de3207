Choice of SIG_BITS
==================

1. Run
------

The slice RTL of commit fdd7d4b was synthesized with the implementation flow's own synthesis
(``make -f mk/flow.mk slice-synth``, ORFS with the slice's flow settings, the parameter set by
VERILOG_TOP_PARAMS, variants sig80, sig96 and sig112, two threads each, side by side) and the leaf
cells were counted per unit by scripts/cell_report.py. These are the counts that sign-off reports
as the slice's synthesized cells. The specification plans about 25,000 cells per slice and accepts
SIG_BITS from 64 to 160 in steps of 16.

An earlier choice of 144 rested on a generic Yosys script, which counted 24,432 cells at 144. The
flow's synthesis of the same RTL counted 29,937 (the routed slice of run slice_eco), 20% over the
plan, so the choice was made again on the flow's count.

2. Results
----------

The flow's counts per unit are listed below, with the 144 of the earlier build for comparison.

=========================================  ========  ========  ========  ========
Unit                                       80        96        112       144
=========================================  ========  ========  ========  ========
u_signatures                               8,387     9,783     11,468    14,927
u_buffer                                   6,879     6,922     7,022     7,069
u_lookup                                   2,738     2,738     2,738     2,763
u_ingress                                  2,314     2,307     2,397     2,319
u_update                                   1,450     1,450     1,450     1,450
u_sweep                                    800       800       800       800
u_mbist                                    579       579       579       579
Wrappers, root gate, 8 lockup latches      30        30        30        30
tcu_slice                                  23,177    24,609    26,484    29,937
Flops                                      3,606     3,862     4,118     4,634
=========================================  ========  ========  ========  ========

3. Decision
-----------

SIG_BITS is 96, the value nearest 25,000 cells (391 under, against 1,484 over at 112 and 1,823
under at 80). The signatures are the unit that scales with the setting, at about 88 cells a bit of
SIG_BITS. The specification gives the false-hit rate at this width in its section on signatures
and hashing.

4. Not checked
--------------

Values between the steps of 16 were not synthesized, since the specification allows only those
steps. The 144 column is from the earlier build's report, not from a run of this set.
