===============================
Albite-TCU Specification
===============================

1 Design
========

Albite-TCU is the transactional-memory conflict unit of one eight-thread core of a 64-core
throughput processor. It records the cache lines that each thread reads and writes inside a
transaction, checks each coherence probe and each thread access against these records, and
aborts the younger side of each conflict. The unit is built in ASAP7 for 850 MHz at the SS corner
(0.63 V, 100 C).

The unit has eight identical slices and a top level. Line address bits [2:0] select the slice. Each
slice holds a 2-way, 512-line directory of transactional lines in two 256x128 SRAMs, one copy for
probe lookups and one for access lookups, so that both can look up in the same cycle. Lines that
leave the directory fold into per-thread read and write signatures held in flops. The top steers
one probe and two accesses per cycle to the slices, keeps the transaction state of each thread,
decides conflicts by transaction age, and holds the APB, TAP and test control.

Conflicts are decided with timestamps as in Q. L. Meunier, *Étude de deux solutions pour le
support matériel de la programmation parallèle dans les multiprocesseurs intégrés : vol de travail
et mémoires transactionnelles* (Study of two solutions for hardware support of parallel programming
in integrated multiprocessors: work stealing and transactional memories), thesis, Institut National
Polytechnique de Grenoble, 2010, section 7.3.2 (conflict resolution with timestamps) and section 7.6
(termination of transactional programs). A thread that keeps losing is promoted, so that each
thread eventually commits. The rules that the unit follows are those of this specification.

The main figures of the unit are listed below.

=========================================  ==============================================
Figure                                     Value
=========================================  ==============================================
Threads                                    8
Slices                                     8, selected by line address bits [2:0]
Directory                                  2 ways x 256 sets per slice, 4,096 lines in all
SRAM macros                                16 fakeram_256x128, two per slice
Signature width (SIG_BITS)                 96 bits per thread, direction and slice
Probe latency                              6 cycles, the specification's limit is 8
Throughput                                 1 probe and 2 accesses per cycle
Clocks                                     clk 1.176 ns, pclk 10 ns, tck 20 ns
Planned size                               8 x 25,000 + 16,300 cells, 16 macros
=========================================  ==============================================

Measured cell counts, area, slack and power are in the README's results table.

2 Units
=======

Each unit below is one module in a file of the same name. The slice units are the following.

=====================  ============================================================================
Module                 Function
=====================  ============================================================================
tcu_slice              Slice top: ports, root clock gate, scan exit latches
slice_ingress          Probe input register, access input queue, SRAM port arbitration
dir_lookup             Directory read, newest word, tag compare, bit select, merge, result registers
dir_update             Hit update, allocation, victim choice, sweep clear, new word
write_buffer           Eight entries with credits, pending flag per SRAM copy, victim entry, bypass
signature_array        8 threads x 2 directions x SIG_BITS flops, fold, flash clear, two lookups
signature_hash         H3 hashes of a line address, one for each bank (generated)
sweep_engine           Walk of the 256 sets for sweeps and for zero initialization
mbist_engine           March C- on both SRAMs, pass or fail and first failing address
sram_256x128           Wrapper of the fakeram_256x128 macro
clock_gate             Wrapper of the ICGx1 clock gate
lockup_latch           Wrapper of the DLLx1 latch
=====================  ============================================================================

The package tcu_slice_pkg holds the directory word layout and the slice's sizes.

The top units are the following.

=====================  ============================================================================
Module                 Function
=====================  ============================================================================
tcu                    Unit top: slices, port registers, scan exit flops
probe_ingress          Probe port register, idle filter, slice decode, probe_ready
access_ingress         Two access ports, same-slice arbitration, credit counts, back-pressure
thread_state           State, epoch, timestamp, loss count, promotion, age matrix, txn port
conflict_resolver      Slice results, age rule, probe response
abort_control          Abort vector and cause, aborted mask
sweep_control          Sweep start and completion of each thread
slice_control          Root clock enables, port enable, MBIST idle check
apb_bridge             APB4 slave on pclk, request and acknowledge toggles to clk
csr_block              Registers and event counters in the clk domain
jtag_tap               IEEE 1149.1 TAP controller and data registers on tck
mbist_crossing         MBIST start and status between tck and clk
mbist_control          MBIST admission, start, running and status
sync_2ff, reset_sync   Synchronizer wrappers
=====================  ============================================================================

3 Directory
===========

3.1 Address
-----------

A line address has 46 bits. The top keeps bits [2:0] to choose the slice and sends bits [45:3] to
it. The fields are the following.

==========================  ===============  ==========================
Field                       Line address     Bits of the slice's field
==========================  ===============  ==========================
Slice                       [2:0]            (not sent)
Set index                   [10:3]           [7:0]
Tag                         [45:11]          [42:8]
==========================  ===============  ==========================

3.2 Directory word
------------------

Each SRAM word holds one set, and both SRAM copies of a slice hold the same words. The word layout
is the following.

==========  ==========================================================================
Bits        Field
==========  ==========================================================================
51:0        Way 0: valid [51], tag [50:16], read bits [15:8], write bits [7:0]
103:52      Way 1, same layout shifted by 52
104         LRU: index of the least recently used way
112:105     Way 0 epoch, one bit for each thread
120:113     Way 1 epoch, one bit for each thread
127:121     Written as zero
==========  ==========================================================================

The macro has no write mask, so each update writes the whole word.

3.3 Live bits and epochs
------------------------

Each thread t has a current epoch bit, which its begin flips. The top sends the threads' epochs on
req_epoch and the aborted mask on req_mask in each cycle. A thread's mask bit is set while it is not
active, that is idle, aborted or sweeping.

Thread t's read or write bit in a way is live only while req_mask[t] is 0 and the way's epoch bit
for t equals req_epoch[t]. Lookups count live bits only. A begin therefore retires all the
bits of the thread's previous transaction in one cycle, and the sweep removes them from the SRAMs
later.

3.4 Lookup rules
----------------

A way matches a line when it is valid and its tag equals the line's tag. The threads that conflict
with each request are listed below. A signature hit counts for a thread only if its mask bit is 0
both when the signature is read (P3, A3) and in P4 or A4, and the accessing thread does not conflict
with itself.

==================  ===================================================================
Request             Conflicting threads
==================  ===================================================================
Share probe         Live write bit, write signature hit
Invalidate probe    Live read or write bit, read or write signature hit
Read by thread a    Other threads with a live write bit or a write signature hit
Write by thread a   Other threads with a live read or write bit, or a signature hit
==================  ===================================================================

A probe also counts each access to the same line that reached the slice before the probe did
(section 4.1), whether or not the directory already holds its bit. Such an access counts its thread
as a reader, and as a writer too when it writes.

3.5 Update and victim choice
----------------------------

An access of an active thread a updates the directory of its slice in A4. An access of a masked
thread records nothing, raises no conflict and returns a zero hit vector.

On a hit in way w:

1. If w's epoch bit for a differs from req_epoch[a], a's read and write bits in w are cleared and
   the epoch bit is set to req_epoch[a].
2. a's read bit (read) or write bit (write) is set.
3. The LRU bit is set to the other way.

A hit that finds a's bit already live leaves the whole word unchanged, LRU bit included, and writes
nothing.

On a miss, the victim is way 0 if it holds no live bit, else way 1 if it holds no live bit, else the
way named by the LRU bit. An invalid way holds no live bit. The victim's live bits fold into the
signatures of their threads (read bits into read signatures, write bits into write signatures), and
stale bits are dropped. The new way is valid with the new tag and holds only a's bit, a's epoch bit
equal to req_epoch[a], and all other epoch bits 0. The LRU bit names the other way.

An access or a sweep does not clear a valid bit. Only zero initialization clears valid bits.

The update takes req_mask and req_epoch through a register, so the decision to record, the victim
choice and the victim's live bits use their values of the cycle before A4, while the lookup result
uses the current values. The two views differ only in the cycle in which a thread's mask or epoch
bit changes. A thread whose mask falls at a begin has no access in A4 then, because the begin waits
for its earlier accesses. A thread whose mask rises at a commit or abort may still record a bit or
have its bits folded in that cycle. The recorded bit is stale and its sweep, which follows in the
access pipeline, removes it, and the fold is dropped by the rule of section 3.6.

3.6 Signatures and hashing
--------------------------

Each thread has a read and a write signature in each slice. A signature is two banks of SIG_BITS/2
bits. SIG_BITS may be set from 64 to 160 in steps of 16. It sets most of the slice's area and the
false-conflict rate, not the throughput. The built value is the default of the RTL parameter, 96,
the value whose cell count in the implementation flow's own synthesis comes nearest the slice's
planned 25,000 cells (24,936 cells; 23,177 at 80 and 26,484 at 112 on the RTL before the write
buffer's hold rule of section 4.6, which added 327 cells at 96). The run record
"Choice of SIG_BITS" gives the counts per unit.

The hash spreads lines evenly over a bank of N = SIG_BITS/2 bits, so a line that was never folded
hits a signature that holds k distinct lines with a probability of (1 - (1 - 1/N)^k)^2. The table
below gives this false-hit rate for one signature at the built width and at the earlier 144 bits.
The sampled column folds k random lines with the model's hash and probes a further random line,
4,000 times a point.

=========================  ===============  ===============  ==================
Lines in the signature     96 bits          144 bits         96 bits, sampled
=========================  ===============  ===============  ==================
4                          0.65%            0.30%            0.65%
8                          2.4%             1.1%             2.5%
16                         8.2%             4.0%             8.4%
32                         24.0%            13.0%            23.1%
=========================  ===============  ===============  ==================

Which lines alias is free, but a lookup hits only a signature into which a line has been folded
since its last clear.

Bank b is indexed by an H3 hash of the 43-bit line field. Hash bit j is the parity of the line
field ANDed with a constant mask, giving an 8-bit value h_b. The index into a bank of N bits is
(h_b x N) >> 8, which spreads the 256 hash values evenly over a bank whose size is not a power of
two. The constants and the rule are defined in model/signature_hash.py, which also writes the hash
module rtl/signature_hash.sv, and the function bank_index of tcu_slice_pkg scales the hashes. The
reference model imports the same constants.

A fold of a line sets bit index_0 of bank 0 and bit index_1 of bank 1. A lookup hits when both bits
are set. The flops of a thread's two signatures are cleared in the cycle after req_sweep pulses for
it, and every lookup in that cycle reads them as zero, so lookups see them cleared from the cycle
after the pulse. A fold into the thread's signatures in the cycle of the pulse or in the next cycle
is dropped, because the folded bits belong to a transaction that has already ended (section 3.5).

4 Pipelines
===========

4.1 Probe pipeline
------------------

A probe takes six cycles from its handshake to the probe response and the abort vector. With the
handshake in cycle k, each stage works in the cycle shown below.

=====  =====  ======  ====================================================================================
Stage  Cycle  Place   Work
=====  =====  ======  ====================================================================================
P1     k+1    top     Port register, decoded by slice. req_probe_valid is high at the addressed slice only,
                      and at none when no thread was active in cycle k (idle filter).
P2     k+1    slice   H3 hash trees of both banks, from the slice's inputs. Each input queue slot compared
                      with the line. Input register and slot results loaded at the end of the cycle.
P3     k+2    slice   SRAM P address. Bank indices scaled from the hashes. Signature lookup of all eight
                      threads, with a fold in flight added, AND NOT req_mask.
                      In-flight match from the queue slot results, and of the line against A3 and A4. Copy
                      of the set's word from A5 or the write buffer, if either holds it.
P4     k+3    slice   SRAM P data, or the copy taken in P3. Tag compare of both ways. Bit select by probe
                      type with the live-bit rule. OR of signature hits and in-flight matches. AND NOT
                      req_mask. Result register loaded. The top compares the requester's timestamp with
                      each local thread's.
P5     k+4    top     rsp_probe_valid and rsp_probe_hit of the addressed slice into the top's result
                      register, keeping active threads only.
P6     k+5    top     Age rule. Abort and response registers loaded.
Port   k+6    top     probe_resp_valid, probe_resp_conflict, abort_vector and abort_cause at the ports.
=====  =====  ======  ====================================================================================

P2 shares the cycle of P1, so the slice returns its result three cycles after req_probe_valid. A
probe answered by the idle filter passes through the same top registers and gets its response in
cycle k+6 with probe_resp_conflict low. The local timestamps are compared in the cycle in which the
slice applies the mask, so a thread that has begun since P1 is judged by its new timestamp.

An access that reached the probe's slice before the probe did is seen in one of two ways. An access
that is in the input queue, in A3 or in A4 while the probe is in P3 is found by the in-flight match,
which counts its thread as a reader, and as a writer too when it writes. The queue slots are
compared with the probe's line in P2, and in P3 a slot counts only while it still holds its access.
An access that reaches the input queue in the same cycle as the probe reaches the slice is left out,
which orders it after the probe. An access that is further ahead has its new word in A5, in the
write buffer or in SRAM P by then, and the word copied in P3 or read from SRAM P holds its bit. P4
therefore takes no word from A4 or from A5, and it selects only among registered candidates.

4.2 Access pipeline
-------------------

The access pipeline has the same shape on SRAM A. With the handshake in cycle k and no wait, each
stage holds the access in the cycle shown below.

=====  =====  ======  ====================================================================================
Stage  Cycle  Place   Work
=====  =====  ======  ====================================================================================
A1     k+1    top     Port registers of both ports. Slice decode, same-slice arbitration, credit count.
                      req_acc_* to the addressed slice.
A2     k+2    slice   Input queue of four entries, each holding both H3 hashes of its line, taken at the
                      queue input. Bank indices scaled from the head's hashes. The head leaves the queue
                      when a write-buffer credit allows it, and rsp_acc_credit follows.
A3     k+3    slice   SRAM A address. Signature lookup of all eight threads, with a fold in flight added,
                      AND NOT req_mask. Copy of the set's word from A5 or the write buffer.
A4     k+4    slice   Newest word: the A5 word when the access ahead is in A5 on the same set, else the copy
                      taken in A3, else SRAM A data. Tag compare of both ways. Signature bits of A3 with the
                      fold now in flight added. Conflict vector, masked. Mask bit of the accessing thread
                      checked. H3 hashes of both ways beside the tag compare. New word and victim choice.
                      Result register, A5 register and victim entry loaded.
A5     k+5    slice   rsp_acc_valid, rsp_acc_thread and rsp_acc_hit to the top. A changed word enters the
                      write buffer and the victim folds into the signatures at the end of the cycle.
              top     Result captured with the precedence of the accessing thread.
A6     k+6    top     Age rule. Abort registers loaded.
A7     k+7    top     abort_vector and abort_cause at the ports.
=====  =====  ======  ====================================================================================

An access waits in A2 while no credit is free, and in the top while its slice has no credit left
or the other port's access to the same slice goes first. Each cycle of waiting delays the later
stages by one cycle. Each access sent to a slice yields one result, at the earliest four
cycles after its req_acc_valid, and the results of one slice come in the order in which the
accesses were sent. The slice records each access in A5 without waiting for the top's decision.
The bits of a thread that loses are masked at once and removed by its sweep.

4.3 SRAM ports
--------------

Each SRAM copy is read or written once a cycle. The requests are served in the order of priority
listed below.

=========  ===================================================================================
SRAM       Priority
=========  ===================================================================================
SRAM P     MBIST, zero initialization, probe lookup (P3), buffered write
SRAM A     MBIST, zero initialization, access or sweep lookup (A3), buffered write
=========  ===================================================================================

MBIST and zero initialization run only while no functional request is present. An access goes
into A3 ahead of a sweep read, and a sweep read goes only when no buffered write waits for SRAM A.
A sweep read that has waited 15 cycles goes ahead of the next access and of a waiting buffered
write, so that a stream of accesses or writes to one slice cannot hold a sweep off.

4.4 Write buffer and credits
----------------------------

All directory updates reach the SRAMs through the write buffer. The buffer has eight
entries, each holding a set index, a word and a pending flag for each SRAM copy. It writes each
copy when that copy's port is free, and an entry is freed when both copies hold its word. A new
word for a set that is already buffered replaces that entry's word and makes both copies pending
again, so each set has at most one entry.

Credits are granted in A2. An access or a sweep read leaves A2 for A3 only while the free entries
exceed the operations already in A3 to A5. An update that changes nothing writes no entry, but
holds its credit until it has left A5. The buffer therefore cannot overflow.

The newest word of a set is the word in A5 when A5 holds that set, else the buffered word of the
set, else the SRAM word. A5 holds the word of each operation that passes it, changed or not.

4.5 Victim entry
----------------

A line evicted in A4 is missing from the new word, and its fold into the signatures is written only
at the end of A5. A4 takes the two 8-bit H3 hashes of each way beside the tag compare, and the write
buffer keeps the victim's live bits and hashes in a victim entry during the evicting access's A5,
where the fold's bank indices are scaled from the hashes. Each signature lookup in that cycle (P3
and A3) adds the fold in flight to the bits it reads, and so does A4, whose signature bits were read
in A3 a cycle before the fold. Each lookup therefore sees the signatures as they are once the
eviction is complete, and an evicted line stays visible to all probes and accesses without a gap.
Only bits that are live at the eviction fold, and a folding bit counts only for a thread whose mask
bit is 0, like a signature bit.

4.6 Probe hold
--------------

A probe in P3 takes SRAM P before the write buffer does, so a steady stream of probes to one slice
would stop the buffer from writing SRAM P. When four or fewer entries are free and an entry waits
for SRAM P alone, the slice raises rsp_probe_hold in cycle n. The top holds probe_ready low in cycle
n+1 for all slices, no probe reaches P3 of that slice in cycle n+3, and the waiting write takes
SRAM P in that cycle. Successive holds are at least five cycles apart, so that one low-water episode
takes one probe slot at a time. An entry that still waits for SRAM A raises no hold, because SRAM P
writes it in any cycle without a probe. Under sweeps SRAM A is the busy copy (section 4.3), and
holds for such entries would cost probe slots that SRAM P does not need.

4.7 Accesses held in the top
----------------------------

The slice orders an access that reaches its inputs in the same cycle as a probe after that probe,
and accesses that arrived earlier ahead of it. Accesses and probes normally reach the slice in the
cycle after their handshake, so an access handshaken before the probe is counted and one handshaken
in the same cycle is not. Two cases would let a later probe pass an accepted access, and the top closes
both by holding probe_ready low:

- While an accepted access waits in the top for a slice credit.
- In the cycle after two accesses to one slice were taken together, since the second of them
  reaches the slice a cycle late.

5 Conflicts and thread state
============================

5.1 Age
-------

Timestamps are 32-bit and compared modulo 2^32. Thread a is older than thread b when (b - a) mod
2^32 lies in [1, 2^31 - 1]. With equal timestamps neither is older. The core makes timestamps
unique across the chip by putting its core number and thread number in the low 9 bits.

Two local threads are compared as follows. A promoted thread wins against a thread that is not
promoted. Between two promoted threads, or two threads that are not promoted, the older timestamp
wins. With equal timestamps the accessing thread loses.

5.2 Probe rule
--------------

The probe's conflict set is the set of local threads that conflict with it (section 3.4). The
response is conflict when any thread of the set is older than the requester's timestamp probe_ts,
and then no local thread aborts. Otherwise all threads of the set abort with cause 01 and the
response is no conflict. With equal timestamps the local thread is not older, so it aborts.

Promotion does not enter the probe rule. A promoted thread keeps an old timestamp, so it becomes the
oldest live transaction and then wins probe conflicts too.

5.3 Access rule
---------------

An access by thread a wins when a wins against each thread of its conflict vector (section 5.1).
Then all threads of the vector abort with cause 10. Otherwise a aborts with cause 10.

5.4 Decisions in one cycle
--------------------------

The age rule runs in the top, in P6 for probes and in A6 for accesses. In one cycle it may decide
one probe result and one access result from each slice. All of them are decided against the thread
states of that cycle, independently of each other, and the aborts are the union of the decisions.
A thread aborted by a probe and by an access in the same cycle shows cause 01.

The age rule considers only threads that are active in its cycle. A result's bit for a thread that
has aborted since its lookup is dropped, and a result of an access whose thread is no longer
active decides nothing. A thread whose commit is handshaken in the age rule's cycle neither aborts
nor makes another thread lose. abort_vector[t] therefore pulses at most once for each transaction,
and abort_cause[2t+1:2t] is 00 whenever abort_vector[t] is low.

5.5 Promotion
-------------

Each thread counts its aborts since its last accepted commit. The count saturates at 15. A thread is
promoted at an abort after which its count is at least the threshold held in CONTROL[3:0] (reset
value 4, a written 0 is taken as 1). txn_promoted[t] rises in the cycle of that abort pulse.

A promoted thread keeps the timestamp of the attempt that has just aborted. It ignores the txn_ts
of its later begins until it commits, and the core sends the kept timestamp as the probe timestamp
of the thread's outgoing requests. The thread stays promoted through further aborts. Its accepted
commit clears the promotion and the count, and txn_promoted[t] is low from the next cycle.

The kept timestamp stays older than new timestamps only while the core's timestamp counter has
advanced less than 2^31 past it. The core therefore keeps the live transactions of the chip,
promoted ones included, within 2^31 steps of its counter.

5.6 Thread states
-----------------

Each thread is idle, active, aborted or sweeping (codes 00, 01, 10 and 11 in THREAD_STATE). The
transitions are listed below. Each takes effect in the cycle after its event.

=========  =====================================  ============================================
State      Event                                  Next state and actions
=========  =====================================  ============================================
idle       Begin handshake                        active, epoch flipped, timestamp loaded
active     Commit handshake                       sweeping, mask set, req_sweep pulses
active     Abort decided by the age rule          aborted, mask set, abort_vector and
                                                  req_sweep pulse
aborted    Begin handshake                        active, epoch flipped, timestamp loaded
aborted    No begin                               sweeping
sweeping   Begin handshake                        active, epoch flipped, timestamp loaded
sweeping   All sweeps of the thread finished      idle
active     Begin handshake                        ignored, protocol error counted
idle       Commit handshake                       discarded
aborted    Commit handshake                       discarded
sweeping   Commit handshake                       discarded
=========  =====================================  ============================================

A promoted thread loads no new timestamp at its begin. A thread already reads as aborted and masked
in the cycle of its abort pulse, so an abort pulse in the cycle of a commit handshake means that the
commit is discarded. A begin is judged by its thread's state in the cycle before its handshake, so a
begin handshaken in the cycle of the abort pulse is ignored and counted like a begin of an active
thread, and the thread goes on from aborted to sweeping.

The txn port takes one request at a time. The unit first registers the request and decides in the
next cycle whether it can be taken. txn_ready is then high for the one cycle of the handshake. A
begin of thread t waits, with txn_ready low, while either of the following holds:

- A sweep of t for the epoch that the begin would flip into is unfinished in any slice. The flip
  would make the stale bits of that epoch live again.
- An access of t handshaken before the begin has not yet passed the age rule. It would otherwise
  record a bit in the new transaction.

The unit checks these conditions in the cycle before the handshake, so it relies on the core
presenting no access of t from the cycle in which the begin is first presented until the cycle
before its handshake. An access presented in the cycle of the begin handshake belongs to the new
transaction. txn_busy[t] is high while a begin of t would wait for either reason, and low for an
active thread. The core can then hold such a begin back and keep the port free for other threads. A begin
judged while its thread is active is ignored and counted in PROTOCOL_ERROR_COUNT.

A commit of t waits until no access of t is between its handshake and the age rule, and the core
presents no access of t from the cycle in which the commit is first presented until its next begin
handshake. The commit is final at its handshake. From the next cycle on, no abort of t pulses, and the results of probes and
accesses still in flight ignore t. The transaction aborted if and only if abort_vector[t] pulsed in a
cycle after its begin handshake and no later than its commit handshake. A commit of a thread whose
transaction has aborted is accepted and discarded, and neither the count nor the promotion is
cleared.

An access of a thread that is not active is accepted and forwarded. It records nothing and its
result is zero, because the thread's mask bit is set in A4.

5.7 Sweeps
----------

A sweep removes a finished transaction's bits from the SRAMs. The top pulses req_sweep[t] at the
commit or abort of t, in the first cycle in which req_mask[t] is high or later. The slice sweeps
epoch req_epoch[t] as seen in the cycle of the pulse and clears t's two signatures in the next
cycle (section 3.6).

The sweep engine walks the 256 sets in order, one sweep read at a time. Each sweep read takes a
write-buffer credit and passes A3 to A5 like an access, with the same newest-word rule. In each way
it clears the read and write bits of each thread with an unfinished sweep whose epoch bit in that
way equals the sweep's epoch. A way left without bits stays valid. Because the sweep uses the access
pipeline and its newest word, it cannot erase a bit that a newer access has set. A sweep has
finished when 256 sweep reads have passed A4 since its start, which visits each set once.

A slice answers each req_sweep[t] with one rsp_sweep_done[t] pulse, in the cycle after the sweep has
finished. The top keeps at most one sweep of a thread in the slices. A second sweep of the same
thread, for the other epoch, waits in the top until the first has finished in all eight slices, and
req_sweep then pulses for it. A sweep takes at least 256 cycles. Under the unit's full access
traffic, two accesses a cycle spread over the eight slices, each slice takes an access in a quarter
of its cycles and a sweep takes about 1,000 cycles. When a slice is offered an access in every
cycle, a sweep read goes through once it has waited 15 cycles (section 4.3) and a write-buffer
entry is free for it (section 4.4). A sweep then takes about 16 x 256 = 4,100 cycles when the
accesses change no word. When every access writes a new word and a probe comes every cycle, the
entry comes from the next hold slot (section 4.6), within about 10 cycles, and a sweep takes up
to about 26 x 256 = 6,700 cycles. The top moves a sweeping thread to idle when no sweep of it is
running or waiting.

5.8 Zero initialization
-----------------------

After rst_n and after MBIST, the sweep engine writes zero into all sets of both SRAMs of its slice,
one set a cycle, and then raises rsp_init_done. The top holds access0_ready, access1_ready and
txn_ready low until all slices report rsp_init_done. Probes are answered by the idle filter
meanwhile, since no thread can be active.

6 Slice interface
=================

The slice ports are listed below. All outputs come from registers, except scan_out, which comes
from a lockup latch. The slice registers rst_n once, so its outputs take their reset values from
the second clk edge after rst_n falls.

==================  ===  =====  ==============================================================================
Port                Dir  Width  Meaning
==================  ===  =====  ==============================================================================
clk                 in   1      Unit clock
rst_n               in   1      The top's synchronized clk-domain reset
test_mode           in   1      Test mode
scan_en             in   1      Scan shift enable, also the test enable of the clock gates
scan_in             in   8      Scan chain inputs
scan_out            out  8      Scan chain outputs through lockup latches
req_clk_en          in   1      Enable of the root clock gate u_root_gate, registered at the top
req_probe_valid     in   1      Probe for this slice, from the top's P1 register
req_probe_addr      in   43     Line address [45:3]
req_probe_inv       in   1      1 invalidate, 0 share
req_acc_valid       in   1      Access for this slice, at most one a cycle
req_acc_addr        in   43     Line address [45:3]
req_acc_thread      in   3      Accessing thread
req_acc_write       in   1      1 write, 0 read
req_mask            in   8      Aborted mask, a top register, in each cycle
req_epoch           in   8      Current epoch bit of each thread, a top register
req_sweep           in   8      One-cycle pulse: start the sweep of thread t for epoch req_epoch[t].
                                req_mask[t] must be high in the cycle of the pulse and in the next cycle
rsp_probe_valid     out  1      Probe result, three cycles after req_probe_valid
rsp_probe_hit       out  8      Conflicting threads of the probe, masked
rsp_acc_valid       out  1      Access result, one for each access, in order
rsp_acc_thread      out  3      Accessing thread of the result
rsp_acc_hit         out  8      Conflicting other threads, masked, zero for a masked access
rsp_acc_credit      out  1      One-cycle pulse: one input queue entry freed
rsp_probe_hold      out  1      High in cycle n: req_probe_valid must be low in cycle n+2
rsp_sweep_done      out  8      One-cycle pulse: the sweep of thread t started by req_sweep has finished
rsp_drained         out  1      No request in the pipelines, queue and write buffer empty, no sweep, init or
                                MBIST. Falls in the cycle after a request reaches the slice's inputs
rsp_init_done       out  1      Zero initialization after rst_n or MBIST finished
mbist_start         in   1      One-cycle pulse: start MBIST
mbist_done          out  1      MBIST finished since the last start, cleared by mbist_start and rst_n
mbist_fail          out  2      Bit 0 SRAM P failed, bit 1 SRAM A failed
mbist_fail_addr     out  9      {SRAM (0 P, 1 A), address[7:0]} of the first failing read
==================  ===  =====  ==============================================================================

The top starts with four credits for each slice after rst_n. It takes one when it sends an access
and gets one back with each rsp_acc_credit pulse.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The three clocks are asynchronous to each other in functional operation.

======  ========  ======================================================
Clock   Period    Domain
======  ========  ======================================================
clk     1.176 ns  Slices and all other top units
pclk    10 ns     APB side of apb_bridge
tck     20 ns     jtag_tap and the TAP side of mbist_crossing
======  ========  ======================================================

apb_bridge and mbist_crossing cross between domains with a request toggle and an acknowledge toggle
through sync_2ff, and the data is held stable while a toggle crosses.

7.2 Clock gating
----------------

Each slice has a clock gate at the root of its tree (u_root_gate), enabled by req_clk_en. The slice
also holds the gate open while its own retimed reset is low, because its flops reset synchronously,
and while it does not report rsp_drained, so that work in progress finishes. The top raises
req_clk_en while any thread is not idle, an access is on its way to the slice, the slice does not
report rsp_drained or rsp_init_done, or an MBIST request is checked or running, and holds it high
during rst_n. Probes reach the slices only while a thread is active, so they need no term in it.
The enable is registered and is high in the cycle in which an access reaches the slice's pins.

Further gates open only in the cycles in which their registers load. In the slice they serve the
probe input register, each input queue entry, the P4, A3, A4 and A5 registers, each write-buffer
entry, the victim entry and each thread's read and write signatures. At the top they serve the
port data registers, the held txn request, the thread timestamps and the age matrix, the
requester timestamp in P2 and P3, and the access result registers. All gates are ICGs with scan_en
as their test enable.

7.3 Resets
----------

Each domain has a reset of its own, asserted asynchronously. rst_n and presetn are released through
reset_sync in their domains, and each reset is also synchronized into the far side of each
crossing that it touches. A toggle is cleared only while both of its sides are in reset, except
the TAP's start toggle, which trst_n clears. While the reset of either side is low, the clk end of
a request toggle follows the toggle without taking a request from it, so a lone reset never
creates or repeats a request. The clk and pclk flops use a synchronous reset from these
synchronizers, so clk and pclk must run while rst_n or presetn is low. rst_n and presetn are each
held low for at least 20 ns (two pclk periods), and trst_n for at least 20 ns. The TAP is reset
directly by trst_n. In test mode the reset synchronizers pass their raw resets, so that scan
controls the resets.

What each reset does alone is listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 34 28

   * - Reset
     - Resets
     - Other domains
     - Ports
   * - rst_n
     - The clk flops that hold state: slices, thread states, epochs, promotion, credits,
       registers, counters and mbist_control. The clk ends of both crossings drop any request on
       its way. A running MBIST stops.
     - An APB transfer under way, or started while the clk domain is in reset, ends with pslverr.
       The TAP keeps working. A TAP start that is sent during the reset, or has not yet crossed, is
       dropped, and if a TAP start was sent or on its way or a run was shown, INTERRUPTED is set
       in the TAP status.
     - From the first clk edge after rst_n falls, all clk outputs are at their reset values and all
       readies are low. Requests in flight are dropped without a response. probe_ready rises after
       the release, the access ports and txn_ready after zero initialization.
   * - presetn
     - The transfer state on the pclk side of apb_bridge. The clk end drops a request on its way.
     - Register values, counters and all clk functions are kept.
     - pready and pslverr are low while presetn is low. A transfer cut off gets no response, and
       a transfer that starts after the release completes normally.
   * - trst_n
     - The TAP controller (to Test-Logic-Reset), its instruction and data registers and the TAP
       side of mbist_crossing. The clk end of the start toggle drops a start on its way.
     - The clk domain, MBIST included, keeps running. A start request that has not yet crossed is
       dropped. INTERRUPTED is cleared.
     - tdo and tdo_en are low. The TAP follows TMS from the first rising tck edge after trst_n
       rises.

A transfer or start request that a reset cuts off may or may not have taken effect, and it is never
executed twice. rst_n ends all transactions without an abort pulse, so the core treats each
transaction of the unit as aborted. The port behaviour during and after each reset, and in
mid-transfer, is specified in the Albite-TCU Interface.

7.4 Modes
---------

Constraints and limits name the four modes below.

=========  ========  =========  =========  ==========================================================
Mode       clk       test_mode  scan_en    Notes
=========  ========  =========  =========  ==========================================================
func       1.176 ns  0          0          Functional operation
shift      10 ns     1          timed      Scan shift, pclk driven in phase with clk at 10 ns
capture    1.176 ns  1          0          Launch on capture at speed
mbist      1.176 ns  0          0          SRAM inputs from mbist_engine
=========  ========  =========  =========  ==========================================================

8 Floorplan, layers and power
=============================

8.1 Slice
---------

The slice's signal pins lie on its north edge. SRAM P stands at the west core edge, mirrored so that
its pins face east, and SRAM A stands at the east core edge with its pins facing west, so that both
face the logic between them. Both macros sit flush with the south core edge, with halos and soft
blockages where the placer would crowd their pin edges. The input and result registers lie along
the north edge, above the macros, and the signature array fills the middle.

8.2 Top
-------

The die is a 2:1 rectangle. The slices stand in two rows of four around a central spine that holds
all top logic. The south row is placed R0 and the north row MX, so that the pins of all slices face
the spine. The channels between slices are at most 10 um wide and hold no logic. A plain channel along
the west edge carries the west pins to the spine.

Pins are placed by function. The probe port is on the north edge, which faces the L2. The access,
begin/commit and abort ports are on the south edge, which faces the core, with clk and rst_n
between the begin/commit and abort buses. APB, TAP and scan pins are on the west edge, whose
channel leads to the spine.

The north and south pins are placed by the flow's own script after the power grid. Each bus stands
in bit order, the buses of an edge follow each other with a gap of one pitch, and each edge's band
is centred on the die, over the spine logic that takes the ports. The pins are 0.576 um apart
(nine M7 tracks) and step over the M7 strap pairs, so the 83 north pins take about 56 um and the
184 south pins about 128 um. Global routing gives M7 four tracks in each 0.57 um cell column over a
slice and counts a port net as two, so at this pitch no column holds two port nets. Each port net
crosses the slice row on M7, about 116 um, to its first cell; M2 to M6 are closed over the
channels between slices and over the slices' margins but on the spine side, so that no port net
takes a narrow wire along a slice. These nets are drawn 0.16 um wide, the next width that M7
allows, and M7 keeps 0.072 um beside such a wire. Each pin's buffer, and any register that it
feeds or that drives it, stands at the spine edge directly under the pin. Output ports are driven
by a BUFx6f there.

The expected slew at the first cell follows from the extraction. A single-width wire (0.032 um)
reads about 43 ohm per um and, with close neighbours, 0.36 fF per um, which gave about 630 ps at SS
over 116 um. At five times the width the resistance falls to about 9 ohm per um, or 1.0 kohm over
the row. The capacitance is taken to stay near 0.36 fF per um, about 42 fF, since the area term
grows with the width while the coupling falls with the wider gap. The wire alone then adds about 0.9
RC, near 40 ps, to the transition of the pin's driver (BUFx4 in the constraints) into 42 fF, about
160 ps, which gives about 200 ps at SS against the 320 ps limit. The routed figure is judged by
sign-off's slew check on every port net, and ``make port-slew`` reports it per port group from
sign-off's SS extraction. On the routed unit the estimate proved high on both terms. The worst net,
txn_ts[7], reads 14.8 fF over its 110 um to the first cell, about a third of the 42 fF taken above
(how the extraction splits it between area and coupling was not read). The BUFx4 of the constraints
then gives 43.9 ps at the port, and the first cell sees 60.9 ps (run release_1_0b).

8.3 Layers
----------

Slices route signals on M1 to M6 and have their signal pins on M5 and their supply pins on M6. The
top routes signals on M2 to M7, over the slices on M7. Its global route also counts M8 between the
supply straps at half capacity, because the global router takes M7 over a hardened block as closed
while M7 is the top routing layer. Before detailed routing every guide on M8 is moved to M6 and the
router stops at M7, so no signal wire lies on M8. M8 and M9 carry power only.

8.4 Power grid
--------------

The slice grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The top grid
has rails in the spine, M7 straps that land on the slices' M6 supply pins, and M8 and M9 straps.
Bumps stand on a 50 um grid with VDD and VSS alternating in both directions, each a 20 um square pad
on the M9 straps. Sign-off takes its supply sources at the M9 points under each pad.

8.5 Idle power and threshold voltages
-------------------------------------

Idle power is standard-cell power with no thread in a transaction and probes at full rate, as a
share of the standard-cell power of the workload (every thread in a transaction, a probe and two
accesses every cycle). It must stay at or below 15%, and is judged at the typical corner and at
SS (0.63 V, 100 C), on the activity of the bench's idle and workload runs on the routed netlists.
At SS the kit's LVT cells leak about ten times their typical figure, so the SS ratio binds.

Release 1.0 used LVT for every flop and clock-tree cell. Release 1.1 swaps LVT cells for their RVT
twins where every path through the cell keeps at least 25 ps of setup slack at SS (the slice's
release figure, +63.7 ps, at the slice), every hold check keeps 6 ps or its release slack, and
every pin keeps its slew limit less the flow's margin. Clock-tree cells, clock gates, lockup
latches, the slice's port cones and the unit's drivers of slice pins keep LVT, with one exception
at the unit: a leaf clock buffer that alone clocks a clk port register more than 50 ps after the
port registers' mean arrival at SS takes its SLVT twin in the flow, before this ECO, so that the
register stays within the port skew limit of 5% of the period. In release 1.2 that is one buffer
(design review row I27). The measured figures are given in the table below (runs
release_1_1_baseline and release_1_1_eco, standard cells only).

=============================================  =============  =============
Figure                                         Release 1.0    Release 1.1
=============================================  =============  =============
Idle ratio at TT                               12.6%          12.3%
Idle ratio at SS                               19.2%          16.1%
Unit leakage at TT, idle                       0.227 mW       0.102 mW
Unit leakage at SS, idle                       2.190 mW       1.137 mW
Unit leakage at SS, workload                   1.951 mW       0.987 mW
=============================================  =============  =============

The SS ratio stays above the limit. Of the slice's leakage at SS, about 15% is in the clock tree and
11% in the port cones, which keep LVT in this release. These two shares are estimates from the
kit's Liberty tables, averaged over input states.

9 Derived sizes and margins
===========================

9.1 Slice outline
-----------------

The outline follows from a utilization of 52% at the floorplan: the standard cells and macros of
the synthesized netlist, each flop counted at the area of its scan twin, over the core. This is a
design point, not a bound, and it is set at the floorplan because that is the last stage at which
utilization is chosen. Clock trees, hold buffers and repair add cells after it, and the routed
utilization is reported beside it in the README. The flow derives the outline from the netlist, so
that the figures below follow the synthesized count of section 9.8. Each side of the core is rounded
to the nearest 1.08 um, so the utilization at the floorplan lands within about half a point of 52%,
and the outline script stops the flow at the floorplan if the die exceeds the slice's die-area goal
of 12,700 um2 (the README's targets).

=====================================  ====================
Item                                   Value
=====================================  ====================
Macros, 2 x 16.72 x 84.0 um            2,809 um2
Cells with scan flops, 24,936 cells    3,510 um2
Core at 52%, (2,809 + 3,510) / 0.52    12,152 um2
Core outline, rounded to the grid      114.48 x 105.84 um
Block outline, 1.08 um margin          116.64 x 108.00 um
=====================================  ====================

The aspect ratio comes from the die. With two rows of four blocks of width w and height h, a 2:1
die needs w = h + 8.64 for the spine, channels and margins of section 9.2 (SLICE_WIDTH_EXCESS in
the slice's flow settings). The 84 um macros leave a band of about 20 um along the north edge for
the input and result registers.

9.2 Top die
-----------

The die is sized from the slice blocks, the channels and the spine. The terms are listed below.

=====================================  ====================
Item                                   Value
=====================================  ====================
Width: west channel                    16.20 um
Width: 4 slices x 116.64 um            466.56 um
Width: 3 channels x 5.40 um            16.20 um
Width: east and west margins           2 x 1.08 um
Die width                              501.12 um
Height: 2 slices x 108.00 um           216.00 um
Height: spine                          32.40 um
Height: north and south margins        2 x 1.08 um
Die height                             250.56 um
=====================================  ====================

The channels stay well under the 10 um limit. The spine is 32.4 um high and holds all top logic.
The top's 16,400 cells (section 9.8) take about 2,000 um2 of it, so the spine height is set by the
die shape and by the wiring of the three request streams, not by cell area. The 50 um bump grid
gives 10 x 5 pads, 25 for each rail. The measured outlines are in the README's results table.

9.3 P4 and A4 cycle
-------------------

P4 and A4 hold the SRAM read, the newest-word selection, the 2-way tag compare, the bit select and
the merge with signature hits and the mask in one cycle. Their budget at the SS corner is the
following. It is an estimate, because the SRAM figure comes from the macro's typical-only timing
view.

============================================================  ========
Item                                                          ps
============================================================  ========
Clock period                                                  1,176
Setup uncertainty                                             -35
Capture flop setup (SDFHx1, SS)                               -25
Available                                                     1,116
SRAM clock to output, 218 ps derated 10% (typical view only)  240
Newest-word selection, prepared in P3 and A3                  40
Tag compare, two ways                                         200
Bit select, signature hits and mask                           80
Wiring                                                        100
Path before derate                                            660
Path with 5% derate on the 420 ps of cells and nets           681
Margin                                                        435
============================================================  ========

The margin also covers the skew between the SRAM clock pins and the result registers. A4 also hashes
both ways for the victim entry beside the tag compare, and builds the new word and the victim choice
for the A5 register after it, which makes it the longer of the two cycles. The placed slack of both
is in the README's results table. Forwarding a word from A4 into P4 in the same cycle would chain
two reads and compares, about 1,080 ps before derate, so P4 takes no word from A4 (section 4.1). If
SLVT logic cells are needed, they are kept to these two cycles.

9.4 Probe latency
-----------------

The probe latency is 6 cycles, from the handshake to the response registers at the ports, against
the specification's limit of 8. The two spare cycles are kept for further registers, should the
slice inputs or the wires from the slices to the spine not close in one cycle.

9.5 Static IR drop
------------------

The limit is 3% per rail at 1.25 times the peak workload. Drop scales with current, so this is
3% / 1.25 = 2.4% at the workload's power. The levels' drops add, and the budget is shared as
follows.

=====================================  ========
Level                                  Drop
=====================================  ========
Top: bumps to slice supply pins        1.6%
Slice: supply pins to cells            0.8%
Sum at workload power                  2.4%
=====================================  ========

Each SRAM counts 3.5 mW at one access a cycle. This figure is an estimate, because the macro's
model has a typical view only.

9.6 Slice port budgets
----------------------

Slice inputs are launched by top registers and arrive by 45% of the period. Slice outputs leave
slice registers and reach the pin by 45% of the period, which leaves 55% to the top for the wire to
the spine and its result registers. The delays of the slice's constraints are the following, counted
from the mean clock arrival at the registers. Minimum delays are 0.

=======================================  ==========  ==============  ==============
Ports                                    Mode        Input delay     Output delay
=======================================  ==========  ==============  ==============
req_*, rst_n, test_mode, mbist_start     all         0.529 ns
rsp_*, mbist_done, mbist_fail*           all                         0.647 ns
scan_in, scan_en                         shift       6.0 ns
scan_out (lockup latch)                  shift                       2.5 ns
scan_out (lockup latch)                  at speed                    0.294 ns
=======================================  ==========  ==============  ==============

In shift mode the period is 10 ns. scan_in and scan_en come from unit pins with a 5 ns budget and
reach the slice by 60% of the period. In every mode scan_out leaves its latch on the falling edge
for a top flop on the next rising edge, so the top keeps a quarter of the period. That flop takes
the value at speed in capture mode too, so the path is timed in every mode.

The slice is timed with a BUFx4 driving each input, so its views hold each input pin to the
transition that this driver gives at that corner as the pin's max_transition. The unit's repair and
sign-off then keep every spine net that reaches a slice within the transition that the slice's
timing assumed. The driver model has an ideal input edge, and on the lightest pins it gave less
than any buffer at the unit can deliver (7.3 ps at FF against 8.4 ps), so no pin's limit is set
below 50 ps at SS, 40 ps at TT and 30 ps at FF. The clock pin falls under the same rule. Its branch
ends in a BUFx12 beside the pin, fed by a second BUFx12 1.5 um upstream, so that the pin sees a
sharp edge, and the delay that balances the branch stands ahead of that driver. Each slice clock
pin is delayed until the slice's own insertion delay (its view's max_clock_tree_path) brings the
slice's registers to the mean clock arrival of the top's registers.

Flat timing reads the unit's constraints with every slice replaced by its netlist and parasitics.
Its port budgets count from the same reference as the unit's sign-off: the clock pin of the top
register whose arrival lies nearest the mean arrival over the top's own registers, measured in the
flat session at its corner. Registers inside the slices and the SRAMs are left out of that mean,
as they are macros in the unit's sign-off. Each session reports the reference that it used and
fails when the reference is not that register.

The slice's views give its setup and hold arcs at nominal delay: write_timing_model leaves out the
5% derates on the slice's own clock insertion and on its input paths, which flat timing counts. At
SS the slice's nominal insertion is about 337 ps and its longest input path, rst_n to its register
through seven hold buffers, about 196 ps, so a view's setup arc can be up to 0.05 x (337 + 196) =
26.6 ps optimistic; on run top_access the views read +23.7 ps into slice 7's rst_n where flat
timing read -3.8 ps. The unit's constraints therefore give each slice clock pin, where the slice is
read as a view, 30 ps more setup uncertainty than its clock (65 ps), which the unit's repair and
sign-off both see. Hold keeps the clock's 10 ps: the same derates make a view's hold arc up to
about 0.05 x (337 + 196) ps optimistic too, which flat timing covers (hold into the slices +45.4 ps
at FF on run top_access).

9.7 Scan chain balance
----------------------

No chain may be longer than 1.05 times the mean of all chains. A slice chain holds a slice's flops
in eighths plus the top exit flop, L_s flops in all. The top's own F_t scan flops are cut into k
chains of equal counts, each a stripe of the placement, so the rule holds when L_s is at most 1.05
(64 L_s + F_t) / (64 + k) and F_t / k is at most the same bound. A chain that takes flops of both
clk and pclk passes from one to the other once, through a lockup latch on the clock of the flops
before it, open while that clock is low; in shift mode the two clocks run in phase. With
SIG_BITS = 96 (L_s = 484, F_t = 1,591, of which 56 are on pclk) and four top chains, the top
chains hold 397 or 398 flops, one of them passing from clk to pclk, and the longest chain is a
slice chain at about 1.01 times the mean of about 479. Whole chains per clock (three on clk at 512,
one on pclk at 56) would give 1.07 times the mean. The unit therefore has 68 chains. The measured
lengths are in the README's results table.


9.8 Cell counts
---------------

The planned sizes are the cell counts of the implementation flow's own synthesis, the counts that
sign-off reports, and not those of a generic synthesis, which came out about a fifth lower. The
slice is sized by SIG_BITS (section 3.6). The top has no sizing parameter, so its planned size is
its synthesized count. Both tables count leaf cells after synthesis, before scan insertion, clock
trees and repair. The slice table is at SIG_BITS = 96.

=====================  =========  =========
Slice unit             Cells      Flops
=====================  =========  =========
u_signatures           9,783      1,544
u_buffer               7,249      1,141
u_lookup               2,738      471
u_ingress              2,307      334
u_update               1,450      154
u_sweep                800        178
u_mbist                579        38
Other                  30         2
Slice                  24,936     3,862
=====================  =========  =========

The top's count by unit is the following. The eight slices count as one cell each.

=======================  =========
Top unit                 Cells
=======================  =========
u_thread_state           5,368
u_conflict_resolver      4,624
u_csr_block              1,461
u_access_ingress         1,458
u_mbist_crossing         1,029
u_jtag_tap               679
u_apb_bridge             662
u_sweep_control          527
u_probe_ingress          197
u_abort_control          112
u_mbist_control          80
u_slice_control          70
Reset synchronizers      36
Port registers, slices   142
Top                      16,445
=======================  =========

10 Test
=======

10.1 MBIST
----------

Each slice's mbist_engine runs March C- on both of its SRAMs together at speed, one operation a
cycle, the same operation on both. The elements are the following, with N = 256 words.

=======  ==================  ==========
Element  Order and ops       Operations
=======  ==================  ==========
M0       up, w0              N
M1       up, r0 w1           2N
M2       up, r1 w0           2N
M3       down, r0 w1         2N
M4       down, r1 w0         2N
M5       up, r0              N
=======  ==================  ==========

This is 10N = 2,560 operations for each SRAM. Data 0 is the word 5555...5555 (hexadecimal) and
data 1 its complement, so that neighbouring bits always hold opposite values. Each read compares
all 128 bits one cycle later. The engine keeps a fail flag for each SRAM and the address of the
first failing read. If both SRAMs fail on the same read, SRAM P is recorded. A run takes 2,560
cycles, and zero initialization another 256.

A start request comes from the TAP (MBIST_START) or from APB (MBIST_CONTROL). mbist_control checks
it for eight cycles, holding the access ports and txn_ready low so that no request accepted in the
meantime is missed. It then starts MBIST in all slices only if all threads are idle, no sweep is
open, no access is on its way to a slice and all slices report rsp_drained and rsp_init_done.
Otherwise the request is refused and the sticky REFUSED status bit is set. A second request during
the check is merged with the first, and a request while MBIST runs is refused and changes nothing
else. While MBIST and the following initialization run, the access ports and txn_ready stay low,
probes are answered by the idle filter, and MBIST owns both ports of all SRAMs.

The results are RUNNING, DONE and FAIL in MBIST_STATUS and the first failing address of each slice
in MBIST_FAIL_ADDR0 to MBIST_FAIL_ADDR7, readable through APB and through the TAP's MBIST_STATUS
register. Their layout is given in the Albite-TCU Interface.

10.2 Scan
---------

All clk and pclk flops are scan flops except those of the reset synchronizers. ASAP7 has no scan
flop with an asynchronous reset, so the scanned flops use synchronous resets, and the synchronizers,
which assert asynchronously and are bypassed in test mode, are left out of the chains. The TAP
domain holds the test setup and is not scanned.

The unit has 68 scan_in and scan_out pairs. Each slice has eight placement-ordered chains, and
chain c of slice s is unit chain 8s + c. Each slice chain ends in a lockup latch at the slice's
scan_out, transparent while clk is low, and a rising-edge exit flop in the spine follows it and
drives the unit's scan_out pin. The exit flop lets scan_out meet its 5 ns output budget and keeps
half a cycle of hold margin at the slice boundary. The kit's scan flop has only an inverted
output, and each flop's QN drives the next SI, so a chain with an odd count of scan flops passes
the shifted stream inverted. The chain map that the flow writes gives each chain's flop count.
Chains 64 to 67 belong to the top. Their flops are cut into four chains of equal counts over both
clocks, and the one chain that passes from clk flops to pclk flops does so through a lockup latch
(section 9.7). In the RTL the top chains' scan_out is tied low, and the project's scan scripts
stitch all chains, because the stock scan insertion adds no lockup latches.

In shift mode, test_mode and scan_en are 1, clk and pclk run in phase at 10 ns, the reset
synchronizers pass their raw resets and all clock gates are open through their test enables.

11 Verification
===============

11.1 Model checking
-------------------

The transaction protocol and the slice pipeline are model-checked in Murphi, and make model runs
the models outside CI. One model covers the messages between the cores and two units: begins,
commits, accesses, probes and aborts, with the age rule and promotion, where a message that a state
does not expect is an error. The other covers one slice cycle by cycle, with the probe and access
pipelines, the input queue, the write buffer and its credits, the victim, the newest-word rule,
epochs, sweeps, signatures and probe hold, and with only the stalls and bypasses of this
specification. Both are written at the smallest size at which requests collide, and each design
rule that they depend on can be switched off to show the error that it prevents.

The models check that no two conflicting transactions both commit, that no update is lost, that
every lookup uses the newest word, that the oldest promoted thread always commits and that no two
cores wait for each other. Being small, they leave out the full widths, most threads, lines and
buffer entries, the shared txn port and the exact timing of the top. Their probe counts an access
accepted one cycle after it, which this design does not, so the models allow a superset of the
orders of section 4.7. The Albite-TCU Protocol Models give their sizes, state counts, run times and
omissions. Their findings are rows R19 to R25 of the Albite-TCU Design Review, and each
counterexample is a case of the testbench.

11.2 Testbench
--------------

The self-checking testbench tcu_tb is written from this specification and from the Albite-TCU
Interface, and compares the unit against the transaction-level reference model model/tcu_model.py.
Its runs are listed below.

=====================  ========================================================================
Run                    Covers
=====================  ========================================================================
test=workload          One probe and two accesses a cycle from a stream of the cycle-timed model,
                       every probe response, abort, txn_busy and txn_promoted compared in every
                       cycle. Gives the activity for power.
test=throughput        One probe and two accesses a cycle on random slices and lines, with the
                       testbench's invariant checks. Prints FIGURE requests_per_cycle and FIGURE
                       probe_latency_cycles over 10,000 cycles.
test=conflict          Age rule with wrap-around, promotion at the APB threshold, probe and
                       access rules, abort vector and cause, txn_promoted; the age of every
                       ordered pair of threads kept through later begins (age_order)
test=evict             Evictions, victim choice, live-bit folding, signature hits
test=sweep             Sweeps and epochs, begins during a sweep, txn_busy, short transactions;
                       four back-to-back rounds per thread over every slice, each line held
                       through the sweep beside it and free when its epoch returns
test=reset             Each reset alone in mid-traffic, and a request in the first cycle after it,
                       compared with the cycle-timed model
test=apb               All registers, strobes, pslverr, counters
test=tap               IDCODE after trst_n, BYPASS, MBIST from the TAP, status, refusal; the
                       status read again at eight TCK periods from 20.25 to 22.0 ns
test=cases             One case for each row of the design review that a unit bench can show;
                       the pace of a sweep under a steady access stream (15 waiting cycles a
                       read)
test=tap_start_reset   A TAP start sent while rst_n is low, released 0 to 40 clk cycles after
                       Update-DR, at 50 MHz and 5 MHz TCK, and rst_n for 30 ns after Update-DR:
                       MBIST_STATUS stays 0 and the TAP shows INTERRUPTED alone. A start after
                       the release then runs.
test=power_up          All three resets together for 21 ns with one tck edge inside, released
                       in turn up to 8 ns apart: the TAP status and MBIST_STATUS read 0
test=sweep_throughput  Transactions of 400 to 1,200 random lines with probes that abort nobody,
                       so that sweeps run in every slice. At least 2.97 requests a cycle over
                       30,000 cycles (FIGURE sweep_requests_per_cycle). The probe hold is
                       checked first in each slice, absent for entries that wait for SRAM A and
                       present for entries that wait for SRAM P alone.
=====================  ========================================================================

The targets for the figures are at least 2.97 requests a cycle and at most 8 cycles of probe
latency. The measured figures are in the README's results table. A four-state simulation checks
that no control output is unknown after reset, and netlist simulations shift all chains and run
MBIST from the TAP. make sim runs all bench runs with Verilator, and make xsim runs the four-state
check.
