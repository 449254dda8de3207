==============================
Albite-TCU Integration Notes
==============================

1 Unit
======

Albite-TCU is the transactional-memory conflict unit of one core, and each core of the chip gets one
copy. It is delivered as a hard block with a power grid up to M9 and eight hardened slice partitions
inside. The ports, their rules and the registers are specified in the Albite-TCU Interface, and the
behaviour in the Albite-TCU Specification. This note lists what the core and the chip must provide.

The block is a 2:1 rectangle, 501.12 x 250.56 um as laid down by its floorplan. The probe port is on
the north edge, to face the L2. The access, begin, commit and abort ports are on the south edge, to
face the core, with clk and rst_n at its centre. APB, TAP and scan are on the west edge. Signals are
routed on M2 to M7, and M8 and M9 carry the supply. A route over the block can use M8 between the
unit's straps and M9 between its bump pads. The measured outline, cell counts, slack and power are
in the README's results table.

2 Clocks
========

The unit has three clocks, asynchronous to each other in functional operation.

=======  ========================  =========================================================
Clock    Period                    Use
=======  ========================  =========================================================
clk      1.176 ns (850 MHz)        Core clock. 10 ns in scan shift, with pclk in phase.
pclk     10 ns                     APB
tck      20 ns                     TAP
=======  ========================  =========================================================

Every clock is constrained with 35 ps of setup and 10 ps of hold uncertainty. The clock pin of each
slice takes 65 ps of setup uncertainty where the unit reads the slice as a view, because the
slice's views leave out the derates on its own insertion delay. No source latency is assumed at
the unit's clock pins. The port budgets of section 4 count from the mean arrival of each clock at
the unit's own registers, which the unit's tree sets.

The chip's clock tree ends at the clk pin, and the unit's tree is built inside the block, so the
chip must clock the core's registers on each port at the unit's mean arrival. The table below gives
the arrivals from the clock pin of the routed unit (run release_1_0b, ``make clock-boundary``),
with the sign-off extraction and derates. The unit's mean counts the top's registers only, and the
slice figures are the arrival at the slice's clock pin and the slice's own insertion delay behind
it.

===========================================  =============  =============
Arrival from the unit's clock pin            SS             FF
===========================================  =============  =============
clk, mean at the top's 1,606 registers       574.4 ps       346.9 ps
pclk, mean at 60 registers                   569.2 ps       352.6 ps
tck, mean at 242 registers                   190.8 ps       119.1 ps
clk at the eight slice clock pins            253 to 285 ps  152 to 185 ps
Insertion inside each slice                  296.2 ps       174.6 ps
===========================================  =============  =============

Each slice has a root clock gate, so the load on clk varies with activity. tck is not scanned.

3 Resets
========

Each clock has a reset of its own, active low and asserted asynchronously. rst_n and presetn must each
stay low for at least 20 ns (two pclk periods) with clk and pclk running, because the registers take
a synchronous reset from the unit's synchronizers. trst_n resets the TAP directly and must stay
low for at least 20 ns, and the tester holds TMS at 1 while trst_n rises.

After rst_n rises, the unit leaves reset within three clk cycles, raises probe_ready, and writes
zero into all directory sets, which takes 256 cycles. access0_ready, access1_ready and txn_ready
rise after that. A reset of one domain alone leaves the others working, and its effect on transfers
under way is specified in the Albite-TCU Interface, section 5.7. rst_n ends all transactions without
an abort pulse, so the core must treat them all as aborted.

In test mode the reset synchronizers pass their raw resets, so that the tester controls each
reset of the scanned logic.

4 Port timing
=============

Outputs leave registers, and inputs go to registers, through at most a small amount of logic. The
budgets are the maximum input and output delays, counted from the mean clock arrival at the unit's
registers (section 2). An input budget is the time that the core's path from its launching register
may take to the unit's pin, and an output budget the time that its path from the pin to its
capturing register may take, setup included. The budgets per mode are given in the table below.

=====================================  ========  ========  ========  ========  ==================
Ports                                  func      capture   mbist     shift     Clock
=====================================  ========  ========  ========  ========  ==================
probe_*                                0.590 ns  0.590 ns  0.590 ns  0.590 ns  clk
access0_*, access1_*                   0.470 ns  0.470 ns  0.470 ns  0.470 ns  clk
txn_*, abort_*                         0.530 ns  0.530 ns  0.530 ns  0.530 ns  clk
APB (psel to pslverr)                  5.0 ns    5.0 ns    5.0 ns    5.0 ns    pclk
tms, tdi                               10.0 ns   10.0 ns   10.0 ns   10.0 ns   rising tck
tdo, tdo_en                            10.0 ns   10.0 ns   10.0 ns   10.0 ns   falling tck
test_mode                              held      held      held      held      clk
scan_en                                held      held      held      5.0 ns    clk
scan_in, scan_out                      hold      hold      hold      5.0 ns    clk
rst_n, presetn, trst_n                 bound     held      bound     held      own clock
=====================================  ========  ========  ========  ========  ==================

In the table, held means that the mode holds the port by case analysis, hold that only its hold
check is timed, and bound that the port is asynchronous and its wire is bounded to one clk period
with no hold check. clk runs at 1.176 ns in func, capture and mbist, and at 10 ns in shift with pclk
in phase with it. Minimum delays are 0. An input must therefore not change before the mean clock
arrival, and the core's register that captures an output must meet its own hold check from that
arrival. Each port is timed
with a BUFx4_ASAP7_75t_L driver and a 10 fF load, and a stronger driver or a heavier load must be
timed again with the delivered views. The constraints of each mode are delivered with the block
(section 8).

5 Obligations of the core
=========================

The unit's rules hold only if the core keeps the following obligations.

1. Timestamps are unique across the chip. The core puts its core number and thread number in the
   low 9 bits of each begin timestamp. The live transactions of the chip, promoted ones with their
   kept timestamps included, span less than 2^31 steps of the timestamp counter.
2. Each begin carries a fresh timestamp. When txn_promoted[t] rises, the core keeps the timestamp of
   the attempt that has just aborted and uses it as the probe timestamp of all outgoing requests of
   thread t until t commits. The unit keeps the same timestamp and ignores the txn_ts of t's later
   begins meanwhile.
3. Once valid is raised on the probe, access or txn port, it stays high with a stable payload until
   the handshake.
4. From the cycle in which a begin or a commit of thread t is first presented until the cycle
   before its handshake, the core presents no access of t. After a commit it presents none until the
   next begin handshake of t. An access presented in the cycle of a begin handshake belongs to the
   new transaction.
5. The core presents a begin of t only while txn_busy[t] is low, or else that begin occupies the
   port until it can be taken. It presents no begin for a thread that is still active.
6. A pulse of abort_vector[t] means that t's transaction is rolled back, even if its commit was
   already presented. A commit is final only if no abort of t pulsed up to its handshake.
7. probe_resp_conflict tells the requesting side that an older transaction of this core holds the
   line. What the requester then does is a matter of the coherence protocol, outside the unit.

6 MBIST from the TAP
====================

MBIST runs on all 16 SRAMs at once and needs the unit to be idle, with no thread in a transaction.
The sequence below starts it and reads the result. TAP states are those of IEEE 1149.1, and
registers shift least significant bit first.

====  ======================================================================================
Step  Action
====  ======================================================================================
1     Hold TMS at 1 and release trst_n. The TAP is in Test-Logic-Reset with IDCODE selected.
2     Optionally read the 32-bit IDCODE register through Capture-DR and Shift-DR, expecting
      0x0A1B7001.
3     Shift the instruction MBIST_START (1000) through Shift-IR and pass Update-IR.
4     Shift a 1 into the 1-bit data register and pass Update-DR. This sends the start request.
5     Wait about 3,000 clk cycles, or about 180 tck cycles at the nominal clocks.
6     Shift the instruction MBIST_STATUS (1001), then capture and shift 104 bits.
7     Repeat step 6 while RUNNING (bit 30) is 1.
8     Expect DONE (bit 29) 1, REFUSED (bit 31) 0 and FAIL (bits 15:0) 0. Otherwise bits
      103:32 hold the first failing address of each slice.
====  ======================================================================================

A refused start (REFUSED 1, DONE 0) means that the unit was not idle. After a run all directories
are empty, and traffic can resume once the access ports are ready.

Over APB the same run takes the steps below, with the registers of the Albite-TCU Interface,
section 3.

====  ======================================================================================
Step  Action
====  ======================================================================================
1     Read MBIST_STATUS (0x014) and expect RUNNING (bit 30) 0.
2     Write 1 to MBIST_CONTROL (0x010) with pstrb[0] set.
3     Wait about 2,900 clk cycles, then poll MBIST_STATUS until RUNNING is 0.
4     Expect DONE 1, REFUSED 0 and FAIL (bits 15:0) 0. Otherwise MBIST_FAIL_ADDR0 to
      MBIST_FAIL_ADDR7 (0x020 to 0x03C) hold the first failing read of each slice.
====  ======================================================================================

The delivered sequences of section 9.2 give both runs line by line with their exact waits.

7 Scan
======

The unit has 68 chains, each with a scan_in and a scan_out pin. Chain 8s + c runs through chain
c of slice s, for s and c from 0 to 7. Chains 64 to 67 belong to the top. Each scan_out is driven
by a rising-edge flop.

Scan shift runs with test_mode and scan_en at 1 and clk at 10 ns (100 MHz), with pclk in phase with
clk. At speed capture uses test_mode 1, scan_en 0 and clk at 1.176 ns. The TAP is not scanned. The
ports are scan_in[67:0], scan_out[67:0], scan_en and test_mode, all on the west edge. The chain
lengths of the routed unit are given in the table below (run release_1_0b, chain map).

=========================  ======  ==========================================================
Chains                     Flops   Contents
=========================  ======  ==========================================================
48 slice chains            484     A slice chain of 483 flops, its lockup latch, the exit flop
16 slice chains            483     A slice chain of 482 flops, its lockup latch, the exit flop
64, 65, 67                 398     Top flops on clk, and on chain 67 a lockup latch and the
                                   56 pclk flops after 342 on clk
66                         397     Top flops on clk
=========================  ======  ==========================================================

The longest chain sets the shift time, 484 cycles or 4.84 us a load. The chain map delivered with
the block gives the order of the flops in each chain.

8 Delivered views
=================

``make views`` builds the views below from the routed databases of both levels into
``build/views``, with a manifest that lists every file with its level, kind, corner or mode, size
and SHA-256. ``make views-check`` reads them back in fresh sessions: the unit's LEF and Liberty in
a wrapper netlist timed by sta, the GDS by KLayout against the LEF's outline and pins, each SPEF
against the netlist, and the checksums.

===============================  ===============================================================
View                             Contents
===============================  ===============================================================
GDS                              Layout of the unit, slices included, and of the slice
LEF                              Abstract of the unit and of the slice, pins and blockages
Liberty                          Timing views at SS, TT and FF, each written in a session of its
                                 own; the slice's input pins carry their max_transition
Netlist                          Verilog of each level, with and without physical-only cells
SPEF                             Sign-off's extraction of each level at SS, TT and FF
SDC                              Constraints of the func, shift, capture and mbist modes
Databases                        The routed OpenROAD databases of both levels
Chain map                        Section 9.1
MBIST sequences                  Section 9.2, the TAP and APB sequences that the netlist
                                 simulation runs
===============================  ===============================================================

The manifest, not the repository, holds the views. If the unit is not signed off, the README says
so and lists what is open.

The views of release 1.1 are built from the leakage ECO's databases (flow variant eco) and the
extraction of the ECO's sign-off runs, as ``make signoff`` does: ``make views`` with UNIT_ODB and
SLICE_ODB at the eco variant's 6_final.odb, and UNIT_SIGNOFF_DIR and SLICE_SIGNOFF_DIR at
``build/signoff/tcu_eco`` and ``build/signoff/tcu_slice_eco`` (run release_1_1_eco). Their ports,
pins, outline, placement and wires equal release 1.0's, and only cells' threshold flavours and the
timing and power that follow from them differ. Release 1.0's views come from the same targets on
the base variant.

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

10 Power
========

The unit has one supply pair, VDD and VSS at 0.7 V nominal (0.63 V at SS), with no power gating
and no level shifters. Its pins are the M9 straps of its grid. The supply enters from bumps on a
50 um grid, VDD and VSS alternating in both directions, each a 20 um square pad on the M9 straps.
The static IR drop from the bumps to the cells is held to 3% at 1.25 times the peak workload, which
is 2.4% at the workload's power. Of this, 1.6% is the top grid's share and 0.8% the slices', and
the chip's package and bump network must stay within the rest. The table below gives the measured
figures of the routed unit (run release_1_0b).

==============================================  ==============================================
Figure                                          Measured
==============================================  ==============================================
Workload power at TT                            111.1 mW, of which the slices 106.6 mW
Idle power at TT, as a share of the workload    12.6%
Release 1.1: workload power at TT               110.5 mW (run release_1_1_eco)
Release 1.1: idle share at TT and at SS         12.3% and 16.1% (run release_1_1_eco)
Static IR drop of the unit                      1.24% on VDD, 1.09% on VSS
Static IR drop of a slice                       0.19% on VDD, 0.16% on VSS
==============================================  ==============================================

The SRAM figures come from a view with typical timing and power only, so the power figures are
estimates.

11 Limitations
==============

The limitations below concern the core and the chip. The README lists every open item of the
implementation.

* The begin and commit handshake is taken from txn_ready alone. A core that drops txn_valid
  before the transfer, against section 5, still has its request taken.
* txn_busy stays high in the cycle after an access passes the age rule.
* Age decisions that reach the rule in the same cycle are taken independently, so a thread that
  one of them aborts can still make another thread lose in that cycle. Such aborts are spurious,
  never missed conflicts.
* An access whose thread is masked in exactly its A4 cycle records a bit, which its sweep clears,
  and reports no conflict.
* The APB bridge carries all 32 data bits, and the registers use bits [3:0].
* Hold at FF is thin, +5.4 ps at the unit's worst register and +1.8 ps on the slices' scan links
  (run release_1_0b).

