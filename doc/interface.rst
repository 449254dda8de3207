=============================
Albite-TCU Interface
=============================

1 Ports
=======

The unit is seen through the ports listed in this section. The core drives the access, begin and
commit ports on the south edge and receives the abort vector there. The L2 side drives the probe
port on the north edge. APB, TAP and scan enter on the west edge.

All outputs come from registers. The budget of a port is its maximum input or output delay,
counted from the mean clock arrival at the unit's registers. Minimum delays are 0. Each port is
driven by a BUFx4_ASAP7_75t_L and loaded with 10 fF.

1.1 Clock, reset and test
-------------------------

The unit clock, its reset and the test controls are the following.

=============  ===  =====  ======  ========  ===================================================
Port           Dir  Width  Clock   Budget    Meaning
=============  ===  =====  ======  ========  ===================================================
clk            in   1                        Unit clock, 1.176 ns (10 ns in shift mode)
rst_n          in   1      async             Unit reset, active low, released through a
                                             synchronizer
test_mode      in   1      clk     5.0 ns    1 in shift and capture modes, else 0
scan_en        in   1      clk     5.0 ns    Scan shift enable, 1 only in shift mode
scan_in        in   68     clk     5.0 ns    Scan chain inputs, used in shift mode
scan_out       out  68     clk     5.0 ns    Scan chain outputs, defined in shift mode
=============  ===  =====  ======  ========  ===================================================

The scan budgets apply in shift mode. In the other modes test_mode and scan_en are constant.

1.2 Probe port
--------------

The probe port carries coherence probes from other cores and returns one response for each.

====================  ===  =====  =====  ========  ===================================================
Port                  Dir  Width  Clock  Budget    Meaning
====================  ===  =====  =====  ========  ===================================================
probe_valid           in   1      clk    0.590 ns  A probe is presented
probe_ready           out  1      clk    0.590 ns  The unit takes a probe in this cycle
probe_addr            in   46     clk    0.590 ns  Line address
probe_inv             in   1      clk    0.590 ns  1 invalidate, 0 share
probe_ts              in   32     clk    0.590 ns  Timestamp of the requesting transaction
probe_resp_valid      out  1      clk    0.590 ns  Response, six cycles after the probe's handshake
probe_resp_conflict   out  1      clk    0.590 ns  1 when a local transaction older than the requester
                                                   holds the line, valid with probe_resp_valid
====================  ===  =====  =====  ========  ===================================================

1.3 Access ports
----------------

The two access ports report the core's transactional reads and writes by line.

====================  ===  =====  =====  ========  ===================================================
Port                  Dir  Width  Clock  Budget    Meaning
====================  ===  =====  =====  ========  ===================================================
access0_valid         in   1      clk    0.470 ns  An access is presented on port 0
access0_ready         out  1      clk    0.470 ns  Port 0 takes an access in this cycle
access0_addr          in   46     clk    0.470 ns  Line address
access0_thread        in   3      clk    0.470 ns  Accessing thread
access0_write         in   1      clk    0.470 ns  1 write, 0 read
access1_valid         in   1      clk    0.470 ns  An access is presented on port 1
access1_ready         out  1      clk    0.470 ns  Port 1 takes an access in this cycle
access1_addr          in   46     clk    0.470 ns  Line address
access1_thread        in   3      clk    0.470 ns  Accessing thread
access1_write         in   1      clk    0.470 ns  1 write, 0 read
====================  ===  =====  =====  ========  ===================================================

1.4 Begin, commit and abort
---------------------------

One port carries begins and commits, and the abort vector reports the outcome of each conflict.

====================  ===  =====  =====  ========  ===================================================
Port                  Dir  Width  Clock  Budget    Meaning
====================  ===  =====  =====  ========  ===================================================
txn_valid             in   1      clk    0.530 ns  A begin or commit is presented
txn_ready             out  1      clk    0.530 ns  The unit takes it in this cycle
txn_thread            in   3      clk    0.530 ns  Thread
txn_commit            in   1      clk    0.530 ns  1 commit, 0 begin
txn_ts                in   32     clk    0.530 ns  Timestamp of a begin
txn_busy              out  8      clk    0.530 ns  A begin of thread t would wait now
txn_promoted          out  8      clk    0.530 ns  Thread t is promoted, until its commit
abort_vector          out  8      clk    0.530 ns  One-cycle pulse for each aborted thread
abort_cause           out  16     clk    0.530 ns  Cause of thread t at [2t+1:2t], valid with
                                                   abort_vector[t] (01 remote probe, 10 local access)
====================  ===  =====  =====  ========  ===================================================

1.5 APB
-------

The APB4 slave gives access to the registers of section 3. It runs on pclk, asynchronous to clk.

====================  ===  =====  =====  ========  ===================================================
Port                  Dir  Width  Clock  Budget    Meaning
====================  ===  =====  =====  ========  ===================================================
pclk                  in   1                       APB clock, 10 ns
presetn               in   1      async            APB reset, active low
psel                  in   1      pclk   5.0 ns    Select
penable               in   1      pclk   5.0 ns    Access phase
pwrite                in   1      pclk   5.0 ns    1 write, 0 read
paddr                 in   12     pclk   5.0 ns    Byte address
pwdata                in   32     pclk   5.0 ns    Write data
pstrb                 in   4      pclk   5.0 ns    Write strobes
pprot                 in   3      pclk   5.0 ns    Not used
prdata                out  32     pclk   5.0 ns    Read data, valid with pready on a read
pready                out  1      pclk   5.0 ns    Transfer complete
pslverr               out  1      pclk   5.0 ns    Transfer error, valid with pready
====================  ===  =====  =====  ========  ===================================================

1.6 TAP
-------

The IEEE 1149.1 TAP gives access to the identification and MBIST registers of section 4.

====================  ===  =====  =====  ========  ===================================================
Port                  Dir  Width  Clock  Budget    Meaning
====================  ===  =====  =====  ========  ===================================================
tck                   in   1                       Test clock, 20 ns
trst_n                in   1      none             TAP reset, active low, asserted and released
                                                   asynchronously, with a bounded delay
tms                   in   1      tck    10.0 ns   Test mode select, sampled on the rising edge
tdi                   in   1      tck    10.0 ns   Test data in, sampled on the rising edge
tdo                   out  1      tck    10.0 ns   Test data out, from the falling edge
tdo_en                out  1      tck    10.0 ns   tdo is driven, in Shift-IR and Shift-DR
====================  ===  =====  =====  ========  ===================================================

The TAP budgets count from the tck pin, and those of tdo and tdo_en from its falling edge, which
launches them.

2 Port rules
============

2.1 Valid and ready
-------------------

The probe, access and txn ports follow the same handshake. A transfer happens in each cycle in
which valid and ready are both high. Once valid is high it stays high, with its payload stable,
until the transfer. Ready comes from a register and does not depend on valid in the same cycle. No
port has a transfer while the logic behind it is in reset.

The latencies at the ports, without waits, are the following, with the handshake in cycle k.

=====================================  ===============================================
Event                                  Cycle
=====================================  ===============================================
Probe response and its aborts          k+6, exactly
Aborts decided by an access            k+7, later when the access waits
Begin effective (thread active)        k+1
Commit effective (thread sweeping)     k+1
=====================================  ===============================================

An access waits in the top for a slice credit and in its slice's input queue for a free write-buffer
entry (sections 4.4 and 4.7 of the specification), and its aborts come later by that wait. The wait
has no fixed bound, but it always ends.

2.2 Probe port
--------------

The unit takes one probe a cycle. probe_ready is low during rst_n, in the cycle after a slice has
asked for a write slot in SRAM P, while an accepted access waits in the top for a slice credit, and
in the cycle after two accesses to one slice were taken together.
It stays high during zero initialization and MBIST, when the idle filter answers all probes.

A probe handshaken in cycle k gets its response in cycle k+6, with probe_resp_valid high for that
one cycle and probe_resp_conflict valid with it. Responses come in the order of the probes. When the
response is no conflict, each local thread that conflicts with the probe pulses in abort_vector in
the same cycle k+6, with cause 01. When the response is conflict, the probe aborts no local thread.
The rules are those of section 5 of the Albite-TCU Specification.

probe_ts is the timestamp of the requesting transaction. For a promoted thread of another unit it is
that thread's kept timestamp.

2.3 Access ports
----------------

The two ports take up to two accesses a cycle, and sustain that rate when the accesses go to
different slices and spread over all eight. access0_ready and access1_ready are always equal, so
both ports are ready or neither is. The readies are low during rst_n and zero
initialization, during an MBIST request check and run, in the cycle after two accesses to one
slice were taken, and while a slice has no credit left for an access already taken.

An access of an active thread is recorded in its slice and checked against the other threads. An
access of a thread that is not active is accepted and has no effect. The aborts that an access
causes pulse in cycle k+7 or later. The core need not wait for them before its next access.

2.4 Begin and commit port
-------------------------

The unit registers each request and decides in the next cycle whether it can take it. txn_ready is
then high for the handshake cycle only, so a request that need not wait is taken in the cycle
after it is presented, and the port takes at most one request every two cycles.

A begin of thread t waits while txn_busy[t] is high. txn_busy[t] is high while a sweep of t for the
epoch that the begin would flip into is unfinished, or while an access of t handshaken earlier has
not passed the age rule. txn_busy is registered, so it falls in the cycle after the last such access
passes the age rule, and a begin presented in that cycle waits one cycle more. While a begin or a
commit of t waits, the core presents no access of t. An access handshaken in the cycle of a begin
handshake belongs to the new transaction. txn_busy[t] is low for an active thread. A begin of an
active thread is taken, ignored and counted in PROTOCOL_ERROR_COUNT. The thread's state is taken from the cycle before the handshake, so this
includes a begin handshaken in the cycle of t's abort pulse. txn_ts is read only at a begin, and not
for a promoted thread.

A commit of thread t waits until none of t's accesses is between its handshake and the age rule. It
is then taken in the third cycle after the last of them passes the age rule, or in the cycle after
it is presented if that is later. For example, an access handshaken in cycle k and a commit
presented in k+2 give the commit handshake in k+9. The commit is final at its handshake. A commit of
a thread whose transaction has aborted is taken and discarded. txn_promoted[t] rises in the cycle of
the abort pulse that promotes t and falls in the cycle after t's accepted commit.

2.5 Abort vector
----------------

abort_vector[t] pulses for one cycle when thread t's transaction aborts, at most once for each
transaction, only while the thread is active and never after its commit handshake. Several threads
may pulse in one cycle. abort_cause[2t+1:2t] is 01 when t lost to a remote probe, 10 when it lost to
a local access, and 00 while abort_vector[t] is low. A thread that loses to both in one cycle shows
01. The core must treat an aborted transaction as rolled back and may restart it with a begin.

2.6 APB
-------

The slave follows APB4. Each transfer crosses to the clk domain and back, so it takes several
pclk cycles, with pready low until it completes. pready is then high for one cycle, with pslverr and,
on a read, prdata. pprot is ignored.

A transfer ends with pslverr when its address is not a register of section 3 (paddr is decoded in
full, so an address that is not a multiple of 4 is unmapped), when it writes a read-only register,
and when a reset cuts it off or the clk domain is in reset. A transfer to an unmapped address, or a
write to a read-only register, changes nothing, and a read of an unmapped address returns 0.

2.7 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. TMS and TDI are sampled on the rising
edge of tck, and TDO changes on the falling edge. The controller and its registers are reset
directly by trst_n, so the TAP follows TMS from the first rising edge after trst_n rises. The
tester holds TMS at 1 while trst_n rises.

3 APB registers
===============

3.1 Register map
----------------

The registers are 32 bits wide at the byte addresses below. Unused bits read 0.

========  ======================  ======  ============  ==================================================
Address   Name                    Access  Reset         Contents
========  ======================  ======  ============  ==================================================
0x000     ID                      RO      0x41544355    Unit identifier
0x004     CONTROL                 RW      0x00000004    [3:0] promotion threshold
0x008     THREAD_STATE            RO      0x00000000    [2t+1:2t] state of thread t
0x00C     PROMOTED                RO      0x00000000    [7:0] txn_promoted
0x010     MBIST_CONTROL           WO      0x00000000    [0] start MBIST, reads 0
0x014     MBIST_STATUS            RO      0x00000000    MBIST result, section 3.3
0x020     MBIST_FAIL_ADDR0        RO      0x00000000    [8:0] first failing read of slice 0
0x024     MBIST_FAIL_ADDR1..7     RO      0x00000000    Slices 1 to 7, at 0x024 to 0x03C
0x040     COMMIT_COUNT            RW      0x00000000    Accepted commits that were not discarded
0x044     ABORT_COUNT             RW      0x00000000    Abort pulses, one for each thread that aborts
0x048     PROBE_COUNT             RW      0x00000000    Probes answered, forwarded or filtered
0x04C     PROBE_CONFLICT_COUNT    RW      0x00000000    Probe responses with conflict
0x050     PROTOCOL_ERROR_COUNT    RW      0x00000000    Begins of active threads
========  ======================  ======  ============  ==================================================

All registers are in the clk domain and are reset by rst_n only. One read returns its register as
it stood in one clk cycle, so THREAD_STATE and PROMOTED show all eight threads at the same cycle.

3.2 Writes
----------

CONTROL takes a write when pstrb[0] is set. A written threshold of 0 is stored as 1, since a thread
cannot be promoted before its first abort. A write to MBIST_CONTROL with pstrb[0] and pwdata[0] set
sends a start request to mbist_control. A write of any value to a counter clears it, whatever the
strobes. An event in the cycle of the clearing write is still counted. Counters wrap at 2^32.

3.3 MBIST status
----------------

MBIST_STATUS holds the following fields.

========  ============  ===========================================================================
Bits      Name          Meaning
========  ============  ===========================================================================
31        REFUSED       A start request was refused. Cleared by an accepted start and by rst_n.
30        RUNNING       A start request is being checked, or MBIST and the following
                        initialization run
29        DONE          The last run and its initialization finished. Cleared by an accepted start.
28        INTERRUPTED   Reads 0 through APB. Set in the TAP view only, section 4.3.
27:16     Reserved      0
15:0      FAIL          Bit 2s is set when slice s's SRAM P failed, bit 2s+1 for its SRAM A
========  ============  ===========================================================================

MBIST_FAIL_ADDRs holds {SRAM, address[7:0]} of slice s's first failing read, with SRAM 0 for SRAM P
and 1 for SRAM A, and reads 0 while the slice has no failure. FAIL and the failing addresses are
cleared when a run starts.

4 TAP registers
===============

4.1 Instructions
----------------

The instructions and their data registers are the following. The instruction register captures
0101 and holds IDCODE after trst_n and in Test-Logic-Reset. The unit has no boundary-scan register,
and all codes not listed select the bypass register.

=============  ======  ============  ======  ===============================  ============================
Instruction    Code    Register      Length  Capture-DR                       Update-DR
=============  ======  ============  ======  ===============================  ============================
BYPASS         1111    Bypass        1       0
IDCODE         0001    Identifier    32      0x0A1B7001
MBIST_START    1000    Start         1       0                                With 1, start request
MBIST_STATUS   1001    Status        104     {fail addresses, status}
=============  ======  ============  ======  ===============================  ============================

Registers shift toward TDO, least significant bit first. The identifier has version 0, part number
0xA1B7 and manufacturer code 0, which the chip integration replaces.

4.2 MBIST start
---------------

A start request from the TAP crosses to the clk domain and goes through the same eight-cycle check
as a request from APB (section 10.1 of the specification). It is dropped if trst_n or rst_n is
low before it has crossed, and at once when rst_n is low at the rising tck edge that enters
Update-DR. A start dropped for rst_n sets INTERRUPTED.

4.3 MBIST status register
-------------------------

The status register holds the following fields. It is captured from a copy that the clk domain
refreshes continuously, so it is a few cycles old.

==========  ================  ====================================================================
Bits        Name              Meaning
==========  ================  ====================================================================
103:32      Fail addresses    Slice s at [32+9s+8:32+9s], as MBIST_FAIL_ADDRs
31          REFUSED           As in MBIST_STATUS, and 0 while a TAP start is crossing
30          RUNNING           As in MBIST_STATUS, and 1 while a TAP start is crossing
29          DONE              As in MBIST_STATUS, and 0 while a TAP start is crossing
28          INTERRUPTED       rst_n was low while a TAP start was on its way, or fell while a run
                              was shown. Cleared by the next TAP start and by trst_n.
27:0        Reserved, FAIL    As in MBIST_STATUS
==========  ================  ====================================================================

5 Requests that meet
====================

This section gives the outcome wherever two requests meet on one line, set or resource. Where the
order is free, either outcome is correct and a testbench must accept both.

5.1 Probe and access
--------------------

A probe counts each access to its line that was handshaken in an earlier cycle, as a reader, and
as a writer too when the access writes. Whether it counts an access handshaken in the same cycle is
free, and the present design does not. An access handshaken in a later cycle is not counted. An
access of a thread that is not active, or masked by the time of the probe's P4, is not counted. A
probe leaves no record, so an access does not see a probe.

The outcome in each stage pairing is listed below, with the probe and the access in the given
stages in the same cycle. P2 is the cycle in which the probe reaches the slice's inputs (section 4.1
of the specification). "Counted" means that the access's thread enters the probe's conflict set as
described above. An access to another line of the same set changes the probe's outcome only when it
evicts the probe's line, and the last column gives what the probe then sees.

=====  ================  ========================================  ==========================================
Probe  Access            Same line                                 Other line of the set, evicting the
                                                                   probe's line
=====  ================  ========================================  ==========================================
P2     A2 (queue)        Counted, in-flight match in P3            Probe reads the word before the eviction
P2     A3                Counted, in-flight match in P3            Probe reads the word before the eviction
P2     A4                Counted, A5 word copied in P3             Fold in flight added in P3
P2     A5                Counted, buffered word copied in P3       Fold read from the signatures in P3
P2     Write buffer      Counted, buffered word copied in P3       Fold read from the signatures in P3
P3     A2 (queue)        Counted unless it arrived together with   Probe reads the word before the eviction
                         the probe (same-cycle handshake)
P3     A3                Counted, in-flight match                  Probe reads the word before the eviction
P3     A4                Counted, in-flight match                  Probe reads the word before the eviction
P3     A5                Counted, A5 word copied in P3             Fold in flight added in P3
P3     Write buffer      Counted, buffered word copied in P3       Fold read from the signatures in P3
P4     A2 (queue)        Counted if it was in the queue at P3 and  Probe reads the word before the eviction
                         did not arrive together with the probe
P4     A3                Counted unless it arrived together with   Probe reads the word before the eviction
                         the probe
P4     A4                Counted, in-flight match in P3            Probe reads the word before the eviction
P4     A5                Counted, in-flight match in P3            Probe reads the word before the eviction
P4     Write buffer      Counted, word copied in P3                Fold in flight or signatures, in P3
=====  ================  ========================================  ==========================================

An access that reaches the slice's inputs in the same cycle as the probe (P2), or later, is not
counted. Such an access was handshaken in the probe's cycle or later, because probe_ready is low
while an accepted access waits in the top (section 4.7 of the specification).

5.2 Two accesses to one slice
-----------------------------

A slice takes one access a cycle. When both ports present accesses to one slice in the same cycle,
both are taken, port 0's goes first and port 1's follows a cycle later, and the readies are low in
the next cycle. Port 1's access then sees port 0's update. On one line, a read and a write by two
threads therefore always meet, and the age rule keeps the older of the two.

Accesses to different slices are independent. Their results may reach the age rule in the same
cycle, and the aborts of one cycle are the union of its decisions (section 5.4 of the
specification). Accesses of one thread to one slice are recorded in the order of their handshakes.

5.3 Begin or commit and abort of one thread
-------------------------------------------

The outcomes where a begin or a commit of thread t meets an abort of t are the following.

=====================================================  ======================================================
Case                                                   Outcome
=====================================================  ======================================================
abort_vector[t] pulses after the begin handshake and   The transaction aborted. The commit is taken and
before the commit handshake                            discarded.
abort_vector[t] pulses in the cycle of the commit      The transaction aborted. The commit is discarded.
handshake
A probe or access result that would abort t reaches    Ignored. No abort of t pulses after the commit
the age rule in or after the commit handshake          handshake, and t makes no other thread lose.
Commit presented while accesses of t are in flight     The commit waits until they have passed the age
                                                       rule, and any abort they cause comes first.
Begin presented after an abort, accesses of the old    The begin waits (txn_busy[t]) until they have
transaction still in flight                            passed the age rule. They record nothing.
Begin presented while t is active                      Taken, ignored and counted as a protocol error
Begin handshaken in the cycle of abort_vector[t]       Taken, ignored and counted as a protocol error. t goes
                                                       on to sweeping.
=====================================================  ======================================================

5.4 Sweep and new access
------------------------

A sweep clears only bits of the swept epoch, and its reads pass A3 to A5 in order with the accesses
of the same slice. An access that sets a bit on a set being swept is therefore not undone by the
sweep, in either order. A begin that would flip into an epoch whose sweep is unfinished waits. A
probe that meets a sweep sees the same outcome in either order, since each bit that a sweep clears
is already stale.

5.5 MBIST and traffic
---------------------

A start request is checked for eight cycles, during which the access ports and txn_ready are low.
If any thread is not idle, a sweep is open or an access is still on its way, the request is refused,
REFUSED is set and traffic continues. Otherwise MBIST runs, then zero initialization, and during both
the access ports and txn_ready stay low and the idle filter answers all probes with no conflict. A
request during a run is refused and the run continues. After the run all directories are empty,
so an access in the first cycle that access0_ready and access1_ready are high finds no earlier
line.

5.6 APB and core reset
----------------------

While the clk domain is in reset, each APB transfer ends with pslverr and has no effect. A transfer
under way when rst_n falls also ends with pslverr, and a write among them may or may not have taken
effect before the reset cleared the registers. After the release, each register reads its reset
value and the next transfer completes normally.

5.7 Lone resets in mid-transfer
-------------------------------

The effect of each reset alone on transfers under way at the other ports is listed below.

========  =====================================  ==============================  ==============================
Reset     Probe, access and txn ports            APB                             TAP
========  =====================================  ==============================  ==============================
rst_n     Readies low from the first clk edge.   Ends with pslverr, new          Unaffected. A start sent or
          Probes in flight get no response,      transfers too until the clk     on its way is dropped and
          accesses and begins in flight are      domain leaves reset.            sets INTERRUPTED, and so
          dropped, all threads are idle. No                                      does a running MBIST.
          abort pulses. probe_ready returns
          after the release, the others after
          zero initialization.
presetn   Unaffected                             pready and pslverr low. A cut   Unaffected
                                                 off transfer gets no response
                                                 and may or may not have taken
                                                 effect. It is never repeated.
trst_n    Unaffected, MBIST included             Unaffected                      Scan abandoned, tdo_en low,
                                                                                 Test-Logic-Reset. A start
                                                                                 not yet crossed is dropped.
========  =====================================  ==============================  ==============================

In the first cycle after a reset in which a port's ready is high, the port takes a transfer
normally.

6 Reset values
==============

The outputs take the values below from the first edge of their clock after their reset asserts.

=====================  ========  =====================================================
Output                 Value     Reset
=====================  ========  =====================================================
probe_ready            0         rst_n
probe_resp_valid       0         rst_n
probe_resp_conflict    0         rst_n
access0_ready          0         rst_n
access1_ready          0         rst_n
txn_ready              0         rst_n
txn_busy               0         rst_n
txn_promoted           0         rst_n
abort_vector           0         rst_n
abort_cause            0         rst_n
pready                 0         presetn
pslverr                0         presetn
prdata                 none      Not reset, read only with pready
tdo                    0         trst_n, asynchronous
tdo_en                 0         trst_n, asynchronous
scan_out               none      Defined in shift mode only
=====================  ========  =====================================================
