9 Test views
============

The chain map and two MBIST sequences are delivered with the netlists. ``make testviews`` writes
them into ``build/testviews``: the chain map from the routed netlists and the chain lists that the
scan stitching writes for the slice and the top, and the sequences from the constants of the RTL.
The netlist simulation (``make netsim``) takes the chain lengths and polarities from the chain map
and runs both sequences line by line, so the delivered files are the ones that were simulated.

9.1 Chain map
-------------

The chain map (``chain_map.txt``) is written by ``scripts/chain_map.py``. It follows every scan
link through the netlists, buffers and inverters included, and finds the lockup latch at each slice
scan_out, the exit flop in the spine and the clock of every flop. It writes no map when a link, a
latch, an exit flop or a clock disagrees with the chain lists, or when the chain lengths do not add
up to the flops of the unit on clk and pclk. The reset synchronizers, which have an asynchronous
reset and are bypassed in test mode, and the TAP's flops on tck are not scanned and are counted
apart. The header of the map gives these counts.

The map holds one record a line, with fields separated by blanks. Lines that begin with ``#`` are
comments, the column headings among them. The records are the following.

======  ===============================================================================
Record  Fields
======  ===============================================================================
chain   Unit chain, scan_in port, scan_out port, flops, inverted, domains, lockup latches,
        first flop, last flop
slice   Slice instance, slice chain, unit chain, flops in the slice, lockup latch, first
        flop, last flop
flop    Unit chain, position, clock, cell, instance
latch   Unit chain, position of the flop before it, clock, cell, instance
======  ===============================================================================

A bit applied at scan_in leaves scan_out after as many rising clk edges in shift as the chain has
flops. It leaves inverted when the inverted field is 1, because the kit's scan flop has only an
inverted output. The domains field names the clocks that the chain passes from scan_in, each with
its count of flops, and ``latch`` where it passes a lockup latch. A slice chain reads, for example,
``clk:579,latch,clk:1``: the slice's flops, the slice's lockup latch and the exit flop. Positions
count from 1 at scan_in. Instances are paths inside the unit, and a flop of a slice is named by the
slice instance (``g_slice[s].u_slice``), a slash and the slice's own instance name. Unit chain
8s + c runs through chain c of slice s, and the slice records list the eight slice chains in each of
the eight slice instances.

9.2 MBIST sequences
-------------------

``mbist_tap.seq`` starts MBIST from the TAP and reads the result through the TAP, and
``mbist_apb.seq`` does the same over APB. Both are written by ``scripts/mbist_sequence.py``, which
takes the instruction codes, the register lengths, the status bits and the register addresses from
the RTL. It writes nothing when a constant is missing or when the RTL no longer has the structure
that the sequences rely on, such as a TAP status register of 32 bits plus 9 for each slice.

A sequence starts with clk, pclk and tck running and with rst_n and presetn released. The TAP
sequence first resets the TAP. Each start is followed by a wait for the start check, the March C-
run and the zero initialization of section 10.1 of the specification, with 64 clk cycles of margin
for the crossings, and then by a status poll. The netlist simulation runs the TAP sequence and then
the APB sequence, which starts a second run.

Each line holds one command and its fields, separated by blanks. Lines that begin with ``#`` are
comments. Register contents, addresses, data and TDI values are hexadecimal without a prefix, and
the other fields are decimal. The commands are the following.

========  ====================================  ================================================
Command   Fields                                Action
========  ====================================  ================================================
reset     Count, ``tck``                        TAP only. trst_n is held low for the count of
                                                tck cycles with TMS at 1, then released.
idle      Count, ``tck``, ``pclk`` or ``clk``   Waits the count of cycles. The TAP stays in
                                                Run-Test/Idle.
ir        Register, length, TDI                 TAP only. Shift-IR from Run-Test/Idle and back,
                                                least significant bit first.
dr        Register, length, TDI                 TAP only. Shift-DR in the same way.
read      Register, address                     APB only. A read, which must end without pslverr.
write     Register, address, data               APB only. A write with every strobe set.
poll      Register, length (TAP) or address     Reads the register until the bit holds the value,
          (APB), bit, value, tries, count,      at most the given number of tries, waiting the
          ``tck`` or ``pclk``                   count of cycles between reads.
expect    Field, lowest bit, width, value       The field of the last value read must hold the
                                                value.
sram      Slice, ``P`` or ``A``, bit            The bit of the last value read is the SRAM's
                                                FAIL bit.
address   Slice, lowest bit, width              The field of the last value read is the slice's
                                                first failing read, the SRAM in its top bit.
========  ====================================  ================================================

The last value read is the one captured by the last ``ir``, ``dr``, ``read``, ``write`` or ``poll``.
An SRAM passes when its FAIL bit is 0 and every ``expect`` on the same value held, DONE at 1 and
REFUSED at 0 among them. An SRAM fails when its FAIL bit is 1, and the slice's failing address then
gives the SRAM and word of the slice's first failing read. A failing address without a failure is an
error.

9.3 Checks
----------

The views and the simulation are checked by the targets below. Each check is seen to fail on a bad
input kept in ``tests/cases``.

==========================  =====================================================================
Target                      Check
==========================  =====================================================================
make chain-map-test         A slice chain list with one flop left out and its count lowered to
                            match is refused, because the lengths no longer add up
make mbist-sequence-test    RTL whose TAP status register is 8 bits short is refused
make netsim                 Every chain shifts with the map's length and polarity, and all 16
                            SRAMs pass through the TAP and through APB within 50,000 clk cycles
make netsim-test            Cross-wired chains, a stuck bit in one SRAM, a coupling fault in all
                            16, a sequence line that cannot be read and missing inputs fail as
                            expected, after the two tests above
==========================  =====================================================================
