Choice of SIG_BITS
==================

1. Run
------

The slice RTL was synthesized alone with Yosys (read_slang, hierarchy kept, dfflibmap and abc on
the ASAP7 LVT SS Liberty, DFFHQx4 excluded, fakeram_256x128 as a black box) at four values of
SIG_BITS, and the leaf cells were counted per unit. The specification plans about 25,000 cells per
slice and accepts SIG_BITS from 64 to 160 in steps of 16.

2. Results
----------

The cell counts of the RTL that followed the A4 path fix are listed below.

=========================================  ========  ========  ========  ========
Unit                                       64        128       144       160
=========================================  ========  ========  ========  ========
slice_ingress                              2,320     2,264     2,448     2,475
dir_lookup                                 2,497     2,489     2,514     2,514
dir_update                                 1,104     1,104     1,104     1,104
write_buffer                               4,734     4,734     4,734     4,734
signature_array                            5,285     10,450    11,725    13,069
sweep_engine                               811       811       811       811
mbist_engine                               388       388       388       388
Wrappers (2 SRAMs, 35 clock gates, 8       49        49        49        49
latches)
tcu_slice                                  17,847    22,948    24,432    25,803
=========================================  ========  ========  ========  ========

3. Decision
-----------

SIG_BITS is 144, the value nearest 25,000 cells (568 under, against 803 over at 160). An earlier
version of the RTL had 160 nearer, so the choice rests on a few hundred cells. The signatures are
the only unit that scales with the setting.

The implementation flow counts more cells than this estimate, because its synthesis maps for
delay and adds buffers: the flow's synthesis of the same RTL gave 30,002 leaf cells for the slice
(run unit_chain, ``unit_chain_place.rst``), 20% over the specification's 25,000. The design is not padded or cut to reach the planned size, and the README gives
the flow's figure.

4. Not checked
--------------

The counts are from a generic synthesis script, not the flow's, and were not repeated after the
later changes to the slice's long paths.
