=============================
Albite-TCU Protocol Models
=============================

1 Models
========

The transaction protocol and the slice pipeline are checked with two Murphi models in
model/murphi/. They are compiled by rumur into C verifiers that explore every reachable state.
tcu_messages.m holds the messages between the cores and two units: begins, commits, accesses,
probes, their responses and the abort pulses, with the age rule and promotion.
slice_pipeline.m holds one slice cycle by cycle: P2 to P4, the input queue, A3 to A5, the write
buffer with its credits, the victim entry, the newest-word bypass, epochs, sweeps, signatures and
probe hold.

Each model is written at the smallest size at which requests still collide. Each design rule that
the models depend on is a constant, and run.py also builds one variant for each such constant with
the rule switched off. Every variant must end in the error that the rule prevents, which shows that
the checks can fail and gives the counterexample for each rule.

2 Message model
===============

2.1 Scope
---------

Threads 0 and 1 run on unit 0 and thread 2 on unit 1. Every access is presented to the thread's own
unit, where it waits for the age rule, and is sent as a probe to the other unit, where it is
refused while an older conflicting thread holds the line and is repeated until it is granted. An
access counts as used by the core once both have happened. Threads 0 and 2 use two lines, and
thread 1 uses line 0 only, so that the two cores can hold each other's lines. A commit is presented
and then handshaken, so that an abort can arrive in between.

Timestamps are 4 x clock + thread, compared modulo 16 with the rule of the specification (a is
older than b when (b - a) mod 16 lies in 1 to 7). The clock may move only while every timestamp in
use stays older than every new one. The model keeps the clock at zero and subtracts 4 from every
stored timestamp at a tick, which leaves every comparison unchanged.

2.2 Rules checked
-----------------

The design rules below are constants of the model, each with a variant that switches it off.

======================  ===============================================================================
Constant                Rule
======================  ===============================================================================
KEPT_TS_OUTGOING        A promoted thread sends its kept timestamp on its own probes.
PROBE_SEES_QUEUE        A probe counts every access of the unit that waits for its age rule.
COMMIT_WAITS            A commit is handshaken only with no access of its thread before the age rule.
BEGIN_WAITS             A begin is handshaken only with no access of its thread before the age rule.
MASK_AT_AGE_RULE        An access of a thread that is no longer active decides nothing.
======================  ===============================================================================

The properties are listed below. Those written as assertions fire on a message that the receiving
state does not expect.

================================================  ===========================================================
Property                                          Meaning
================================================  ===========================================================
single writer between live attempts               No two active attempts have used conflicting accesses.
two conflicting transactions both live at commit  A commit leaves no active attempt in conflict with it.
abort pulse for a thread that is not active       An abort pulse never reaches a committed or idle thread.
access of an earlier attempt reaches a newer one  An access is decided within the attempt that made it.
oldest promoted thread aborted                    The promoted thread with the oldest timestamp never aborts.
oldest promoted thread never waits                Its probes are never refused.
no two threads wait for each other                No cycle of refused probes between the cores.
================================================  ===========================================================

The last three stand in for a liveness check. The oldest promoted thread can neither abort nor wait,
so it commits, and the next one becomes the oldest. Rumur's liveness proof was tried on this model
and did not finish in the time limit.

2.3 Left out
------------

The message model leaves out the items below.

* Sweeps, epochs and signatures. The bits of an attempt stop counting when the attempt ends, which
  is what the epochs provide. The slice model checks epochs and sweeps.
* The single txn port of a core. Begins and commits of different threads do not wait for each
  other.
* More than one access of a thread in flight. Accesses of one unit to one line reach the age rule
  in handshake order, as they share one slice.
* Promotion after more than one abort. The threshold is 1 (the CONTROL register accepts it), because
  a threshold of 2 did not finish within five minutes.
* Equal timestamps. Timestamps are unique by construction, so the tie rule is not exercised.
* Accesses that hit in the cache and send no probe, share probes of other kinds of requests, and
  the latencies of the real pipelines.

3 Slice pipeline model
======================

3.1 Scope
---------

The model has one set of two ways, three lines that map to it, two threads, an input queue of one
entry and a write buffer of two entries. The hold threshold is one free entry, half of the buffer,
as four is half of eight in the slice. Two entries are enough to overrun the buffer when the credit
rule leaves out the accesses in A3 to A5. One rule firing is one cycle. The state holds the
registers, and the rule parameters are the requests that the top presents in that cycle: an
invalidate probe of line 0 or none, an access or none, and a begin or an end of thread 0 or neither.
Thread 0 begins, ends and writes all three lines. Thread 1 is active from reset and reads line 0,
which the writes of thread 0 can evict. A begin or an end comes in a cycle without an access.

Stage timing follows the specification. A probe presented in cycle n is in P2 in n+1, P3 in n+2 and
P4 in n+3. An access enters the queue the cycle after it is presented and leaves it for A3 when the
free buffer entries exceed the requests in A3 to A5. The queue returns a credit to the top in the
cycle after its entry leaves. P3 and A3 address the SRAMs and read the signatures. P3 also matches
its line against the accesses in the queue, A3 and A4. P4 and A4 take the newest word (A5, then the
youngest buffer entry, then the SRAM), compare the victim entry and apply the aborted mask. A5 pushes
a changed word into the buffer, folds the live bits of a victim into the signatures and loads the
victim entry, which stays for one cycle. The buffer writes SRAM P when P3 is empty and SRAM A when A3
is empty, oldest entry first, and frees an entry when both copies are written. A sweep read enters
A3 when the queue does not, under the same credit rule, and clears the thread's bits whose epoch bit
matches the swept epoch. The slice raises rsp_probe_hold when at most one entry is free and an entry
waits for SRAM P alone, and the top then presents no probe two cycles later.

Two simplifications keep the state small without changing what a lookup can see. An SRAM read in
P3 or A3 keeps its port busy, so the copy cannot change before P4 or A4, and the model reads the copy
there. An epoch bit is kept at zero while its thread has no bit in the way, since no lookup, update
or sweep can tell the difference.

3.2 Rules checked
-----------------

The design rules below are constants of the model, each with a variant that switches it off.

=======================  ==================================================================================
Constant                 Rule
=======================  ==================================================================================
CREDIT_COUNTS_PIPELINE   An access enters A3 only while free entries exceed the requests in A3 to A5.
PROBE_HOLD               The top leaves a probe slot when the slice asks for one.
PROBE_SEES_QUEUE         P3 matches the accesses in the queue, A3 and A4.
P4_BYPASS                P4 takes the newest word from A5 and the write buffer.
SWEEP_BYPASS             A sweep read takes the newest word like an access.
VICTIM_ENTRY             The evicted way is compared as a third way until the fold can be read.
VICTIM_IN_A5             The victim is compared already in the cycle that its update is in A5.
VICTIM_KEEPS_EPOCH       The victim entry keeps the epoch bits and counts only live bits.
SWEEP_CLEAR_WINS         The signature clear at req_sweep wins over a fold in the same cycle.
SIGNATURE_READ_MASKED    Signature hits are masked when they are read in P3 and A3.
BEGIN_WAITS              A begin waits until no access of its thread is in the slice.
=======================  ==================================================================================

The model keeps, for each thread, the lines that its accepted accesses touched in the current
attempt, and each probe and access carries the conflicts that must show, taken when it was
accepted. The properties are listed below.

=============================================================  ===============================================
Property                                                       Meaning
=============================================================  ===============================================
probe misses an access accepted before it                      P4 reports every active thread that touched
                                                               the line before the probe was accepted.
access misses an access accepted before it                     The same for A4 and the other thread.
probe (access) hits a thread that never accessed the line      No hit from an earlier attempt.
lookup in A4 does not use the newest word                      The word that A4 uses is the last one produced.
no update lost                                                 Every touched line of an active thread is in
                                                               the newest word, the victim entry, a
                                                               signature or the pipeline, and nothing else is.
drained copies agree with the newest word                      With the buffer empty both SRAMs hold it.
write buffer overflow                                          A5 always finds a free entry.
signature of an ended thread is empty after its sweep start    No fold refills a cleared signature.
access waits too long in the input queue                       The queue head enters A3 within 9 cycles.
=============================================================  ===============================================

A probe may also report an access that was accepted up to one cycle after it, because that access is
in the queue when the probe is in P3. The model allows this, as the order of a probe and an access
accepted so close together is free in the specification, and only checks that the thread touched
the line. The wait bound of 9 cycles comes from the runs. A bound of 8 fails with probes in every
allowed cycle, because an entry asks for a probe slot only once it waits for SRAM P alone
(specification, section 4.6). Bounds of 9, 10, 12 and 16 all pass on the same 28,419,130 states,
so no wait is longer.

3.3 Left out
------------

The slice model leaves out the items below.

* Share probes. Only the bit selection differs from an invalidate probe.
* Reads of thread 0, writes of thread 1, and thread 1's other lines, ends and begins.
* More sets, and the sweep walk over them. A sweep is one read of the single set.
* The four-entry queue and the eight-entry buffer. The rules do not depend on the counts, but the
  starvation of sweeps under a steady access stream (R25 in section 5.2) needs at least four entries
  and is not shown.
* Accesses that wait in the top for a credit. The specification keeps probe_ready low then.
* Signature aliasing. The signatures are exact, so false hits from the hash are not produced.
* A begin or an end in the same cycle as an access, MBIST, initialization and resets.

4 Results
=========

4.1 Runs
--------

make model runs model/murphi/run.py (make model-tools installs rumur). It builds each model with
rumur 2025.02.02, compiles the generated C with cc -O2 -mcx16 and runs the verifier with 8 threads
and a limit of 1,200 s. A time-out or a missing tool fails the run. The results below are as the
verifiers printed them. The slice model's row and variants come from its run after the hold rule of
specification section 4.6 changed (make model with the slice model alone, 16 minutes of wall time
beside a layout run). The message model did not change and was not run again.

===================  ============  ===============  ==========  ========
Model                States        Rules fired      Time        Result
===================  ============  ===============  ==========  ========
tcu_messages         23,554,207    103,881,187      260 s       no error
slice_pipeline       28,419,130    100,653,601      633 s       no error
===================  ============  ===============  ==========  ========

The time is the verifier's own figure and moves with the load of the machine. Earlier runs of the
message model took 232 s. The slice model took 206 s to 245 s on 13.6 million states before the
hold rule changed.

4.2 Variants
------------

Each variant below switched one rule off and ended in the expected error.

=======================================  =============================================================  =========
Variant                                  Error                                                          States
=======================================  =============================================================  =========
tcu_messages KEPT_TS_OUTGOING            no two threads wait for each other                             46,487
tcu_messages PROBE_SEES_QUEUE            single writer between live attempts                            5,444
tcu_messages COMMIT_WAITS                two conflicting transactions both live at commit               12,499
tcu_messages BEGIN_WAITS                 access of an earlier attempt reaches a newer one               5,361
tcu_messages MASK_AT_AGE_RULE            abort pulse for a thread that is not active                    306,932
slice_pipeline CREDIT_COUNTS_PIPELINE    write buffer overflow                                          115,638
slice_pipeline PROBE_HOLD                access waits too long in the input queue                       113,412
slice_pipeline PROBE_SEES_QUEUE          probe misses an access accepted before it                      7,658
slice_pipeline P4_BYPASS                 probe misses an access accepted before it                      2,306
slice_pipeline SWEEP_BYPASS              lookup in A4 does not use the newest word                      5,852
slice_pipeline VICTIM_ENTRY              access misses an access accepted before it                     80,410
slice_pipeline VICTIM_IN_A5              access misses an access accepted before it                     16,464
slice_pipeline VICTIM_KEEPS_EPOCH        no update lost                                                 460,701
slice_pipeline SWEEP_CLEAR_WINS          signature of an ended thread is empty after its sweep start    74,558
slice_pipeline SIGNATURE_READ_MASKED     probe or access hits a thread that never accessed the line     427,355
slice_pipeline BEGIN_WAITS               no update lost                                                 13
=======================================  =============================================================  =========

Every variant failed within 10 s. With KEPT_TS_OUTGOING off, the two promoted threads refuse each
other's probes for ever, which is the deadlock of R13. With VICTIM_KEEPS_EPOCH or BEGIN_WAITS off,
the stale bit first shows as a directory bit that no access of the current attempt set.

5 Findings and decisions
========================

5.1 Findings
------------

The runs produced the findings below. They are rows R19 to R24 of the design review, and each
counterexample is a case of the testbench run test=cases.

R19 (high). The victim entry was loaded at the end of A5. In the cycle in which the evicting update
is in A5, P4 and A4 already take the new word without the victim from the A5 bypass, read
signatures without the fold and do not yet see the victim entry. A probe of the evicted line in
that cycle missed thread 1's live read bit. The victim of the update in A5 is now compared as a
third way in that cycle, and the victim entry holds it for the next one, after which the fold can
be read.

R20 (medium). Signature hits are read in P3 and A3, and the mask was applied only in P4 and A4.
When a thread ended and began again within two cycles, a hit read from its old signature before
the clear at req_sweep reached P4 or A4 after the new begin had cleared the mask, and a line that
the new attempt never touched conflicted. The signature read is now masked as well.

R21 (medium). A victim entry without epoch bits gave the same false hit when the thread that held
the evicted line ended and began again while the entry was valid. The victim entry keeps the epoch
bits and counts a bit only while it is live, like a way.

R22 (medium). An access presented in the cycle of its thread's abort pulse is still in flight when
the core's next begin arrives. Without a wait it reached the age rule in the new attempt, recorded
a bit that the new attempt never made and could abort another thread. A begin is therefore
handshaken only when no access of its thread is between its handshake and the age rule, the same
condition as for a commit. txn_busy[t] is high while this holds the begin.

R23 (medium). A fold of a thread's victim bits in the cycle of that thread's req_sweep put a bit
from the finished attempt into the cleared signature, which raises false conflicts in the next
attempt. The clear wins over a fold in the same cycle.

R24 (low). A kept timestamp stays older than new timestamps only while the timestamp counter has
advanced less than half its range since it was taken. A promoted thread held for longer reads as
young and can lose a remote conflict. The model lets the clock move only inside that window, so the
core must abort or finish a promoted transaction within 2^31 steps of its timestamp counter.

5.2 Not shown by a run
----------------------

R25 (medium) was found by reading the arbitration, not by a run. SRAM A serves an access lookup
before a sweep read. With the eight-entry buffer, accesses that need no write (hits on bits already
live) can enter A3 in every cycle, so a slice that receives such an access every cycle never sweeps,
and a begin that waits for that sweep waits as long as the stream lasts. The model with two entries
admits at most two requests to A3 to A5 and cannot show this. The fix in the RTL lets a sweep read
that has waited 15 cycles take SRAM A ahead of the queue head, which then waits one cycle. A
testbench case accesses one slice in every cycle while a begin waits for its sweep.

5.3 Modelling decisions
-----------------------

The models had to fix the points below where the specification left them open.

* The probe's match against accepted accesses is taken in P3 against the queue, A3 and A4, and
  registered into P4. An access accepted one cycle after a probe can therefore still be reported by
  it.
* The victim entry is compared from the A5 cycle of its update and for one cycle after it (R19). The
  fold is written at the end of A5.
* The credit rule compares the free entries at the start of the cycle with the requests in A3 to
  A5, so the update of the request that enters A3 always finds an entry.
* An access presented with its thread's begin belongs to the new attempt, as it reaches the slice
  after the new mask and epoch.
* A presented commit keeps its payload until its handshake, so an abort that arrives between the
  two makes it a discarded commit.

6 Testbench runs
================

6.1 Expected outcomes
---------------------

model/gen_expected.py runs the reference model over each scenario of tests/cases/RUN.py and
writes tests/cases/RUN.hex, which the testbench plays. The directed runs (conflict, evict, sweep,
cases) use the transaction-level model: each group of requests is applied in the order of its
decisions, and the bench compares the abort vector and cause, the probe responses, txn_promoted
and txn_busy at the end of each group. Where the interface leaves the order of two requests free,
the generator plays both orders and the bench accepts either outcome.

The workload and reset runs are streams, compared cycle by cycle. Every request is presented in a
fixed cycle, and the bench fails if it is not taken in that cycle (a begin or commit in the cycle
after it is presented). The cycle-timed model (CycleModel in model/tcu_model.py) runs each request
through the stages of the pipeline tables of the specification: signature read in P3 and A3,
directory lookup in P4 and A4 on the thread view of that cycle, the update in A4 on the view of
the cycle before, the fold at the end of A5, and the age rule in P6 and A6 with all decisions of
one cycle taken on the same thread view. It gives the outputs of every cycle, which the bench
compares in full: probe_resp_valid and probe_resp_conflict, abort_vector, abort_cause and
txn_promoted. txn_busy is compared wherever the model knows it. Two cases are left open, because
the interface does not fix them: a bit whose only cause is a sweep that may or may not have
finished (a sweep runs at least 256 cycles, and the model allows 1,200), and the cycle after the
age rule of an access, in which the unit still shows the access in txn_busy. Through such open
cycles a bit may fall but must not rise, since only the end of a sweep can change it there.

6.2 Stream traffic
------------------

A stream carries one probe and two accesses in every cycle. Each block of four cycles sends one
access to each slice, consecutive probes go to different slices, and the threads use every fourth
set only. With this spread the write buffer never fills half its entries, so the probe and access
ports never wait and the stream's timing holds. Each thread begins, accesses lines of its own and
lines that all threads share, and commits. It stops its accesses two cycles after an abort pulse
and begins again when the model knows that the begin will not wait. An access of a set comes at
least three cycles after a probe of it and a probe at least four cycles after an access, since
closer pairs are covered pair by pair in the directed runs. In cycles without a running thread, a
thread outside its transaction fills the access slot.

The workload run streams 6,000 cycles at a promotion threshold of 2 and prints the rate over 5,800
of them as STREAM requests_per_cycle. The stream is built never to stall, so this rate is 3.000 and
is not the throughput figure (section 6.3). The reset run streams before each lone reset: rst_n falls
two cycles after a stream's last requests, with transactions open and an APB read under way,
presetn and trst_n fall in the middle of streams that go on being compared, and a begin, an access
and a probe are presented in the first cycle after rst_n ends.

6.3 Random traffic
------------------

The throughput run (test=throughput) measures the throughput target of the specification on
random traffic that is not shaped around stalls. A probe is presented in every cycle, of random
type, with a requester timestamp up to 500 cycles old, to a line that all threads share (20%), to
a line of one thread (15%) or to a line that no thread uses. Both access ports present an access
in every cycle, to two different slices drawn at random, from a running thread where there is
one. A quarter of the accesses write, and 8% go to shared lines. A request stays on its port until
it is taken, so every cycle in which a ready is low counts against the rate. Each thread commits
after 40 to 160 accesses and begins again once txn_busy allows it. Seeds come from the simulator
(make sim uses seed 1).

The run counts the requests taken in 10,000 cycles, starting 400 cycles after the ports rise, and
prints FIGURE requests_per_cycle and FIGURE probe_latency_cycles, the only FIGURE lines of the
bench. Its outcomes are not compared with the model, since the timing of random traffic is not
known ahead. The bench's invariants judge every cycle instead:

* every probe is answered exactly six cycles after it is taken,
* a live holder of a probed line (a writer, for a share probe) aborts unless the response is
  conflict, a conflict needs a local transaction older than the requester, and no thread loses to
  a younger probe,
* an access that meets a live holder of its line leaves one of the two aborted within 64 cycles,
* an abort comes only inside a transaction and with a valid cause, txn_promoted follows the
  losses and the threshold, and no begin is taken while txn_busy is high,
* the event counters read over APB match the events seen at the ports, and every thread is idle
  at the end.

6.4 Signature aliasing
----------------------

The model holds the H3 constants of model/signature_hash.py, so false hits are part of the
expected outcome. The evict run shows both sides. Lines whose index is clear in one bank of a
thread's signatures and set in the other never conflict, whether probed or accessed, and lines
that alias a folded line in both banks give the predicted false hit.

6.5 Bad inputs
--------------

make sim-exact-test plays tests/cases/stream_bad.hex, which holds one wrong expected word for each
output compared in a stream, cycles left open around a rise of txn_busy, an access that cannot
conflict expected to abort, and two accesses to one slice in one cycle. The run must fail on each
of them.
