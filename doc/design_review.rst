=============================
Albite-TCU Design Review
=============================

1 Findings
==========

The architecture was reviewed before design work by reviewers who had no part in it and who saw
only the requirements and the architecture. They worked concrete cases through it, recomputed its
budgets and reported only faults that they could show. Later changes to the architecture were
reviewed the same way, and the protocol and the slice pipeline were then model-checked.

Each finding is listed below with its failing case, its severity, the fix now in the specification
and the test or run that covers it. R1 to R12 come from the first review, R13 to R18 from the review
of later changes, and the rows from R19 on from model checking (Albite-TCU Protocol Models).
Testbench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read of line M misses in set S and evicts line V, which holds thread 3's live write bit. A
       share probe for V reads thread 3's signature before the fold is written and takes the new
       word without V, so it misses the conflict. A write of V by thread 7 fails the same way.
     - High
     - The write buffer keeps the victim's live bits and the two H3 hashes of its line, taken in
       A4, in a victim entry while the fold is written, and each lookup that read the signatures
       before the fold adds it to the bits it read.
     - Murphi pipeline model. test=cases (eviction with a probe and an access to the victim in
       flight). test=evict.
   * - R2
     - Thread 3 writes line L, which older thread 5 has read, and commits one cycle later. The write
       reaches the age rule after thread 3 is sweeping, so neither thread aborts and a conflicting
       write commits. An access of a thread just aborted could also abort a live thread and leave a
       stale bit.
     - High
     - A commit is handshaken only when none of the thread's accesses is between its handshake and
       the age rule. An access of a masked thread records nothing and raises no conflict.
     - test=cases (commit one cycle after a conflicting access, access in the cycle of its thread's
       abort). Murphi message model.
   * - R3
     - The last active thread commits and the root clock gates close. The sweep stops after one set,
       the thread's next begin waits for ever and blocks the single txn port. A probe in P2 or P3
       freezes, and MBIST gets no clock.
     - High
     - A slice's root gate stays open while any thread is active or sweeping, a request is on its
       way to or in the slice, its write buffer is not empty, or MBIST or initialization runs. The
       slice reports a registered drained flag for this.
     - test=sweep (back-to-back transactions of one thread). test=cases (probe in flight at the
       last commit). Gate-level runs of the bench. MBIST netlist simulation.
   * - R4
     - A sweep takes 256 to about 1,000 cycles under traffic. A begin for the sweeping thread held
       txn_ready low, so every other thread's begin and commit queued behind it, and transactions
       ran at one per sweep time.
     - High
     - Each way has an epoch bit for each thread. A begin flips the thread's epoch, so its old bits
       stop counting at once, and waits only while the same thread's sweep of the epoch it flips
       into is unfinished. txn_busy shows such threads.
     - test=sweep (short back-to-back transactions at full access rate with begins not held, two
       commits and begins within one sweep).
   * - R5
     - Thread 3 commits and its signatures are cleared. A miss in a set not yet swept evicts a line
       with thread 3's stale bit, which folds into thread 3's signature and gives its next
       transaction false conflicts.
     - Medium
     - Only live bits fold into the signatures, and a way without live bits is the first victim.
     - test=evict. test=sweep (evictions during a sweep, compared with the reference model).
   * - R6
     - A probe every cycle to slice 0, with slice-0 accesses that each set a new bit. The four-entry
       buffer fills, updates already in A4 and A5 find no entry and are lost, and the probe_ready
       bubble reaches SRAM P three cycles too late.
     - High
     - The buffer has eight entries and grants credits in A2, so an access enters A3 only while the
       free entries exceed the operations in A3 to A5. With four or fewer free and an entry
       waiting for SRAM P alone, probe hold frees SRAM P in the cycle of the missing P3.
     - test=cases (probe storm with same-slice accesses). Murphi pipeline model at the smallest
       buffer that shows the overrun.
   * - R7
     - The TAP starts MBIST while thread 0 holds a read bit. March C- overwrites it, and a later
       invalidate probe misses the conflict. A buffered write between w1 and r1 gives a false
       failure. After power-up and after MBIST the SRAMs hold arbitrary or test data.
     - High
     - MBIST starts only with all threads idle, no sweep and all slices drained and initialized,
       and is refused otherwise. While it runs, the access ports and txn_ready are low, the idle
       filter answers probes and MBIST owns both SRAM ports. After rst_n and after MBIST each set
       is written to zero before the ports rise.
     - test=tap (MBIST refused during traffic, an access in the first cycle after initialization).
       MBIST netlist simulation from the TAP.
   * - R8
     - rst_n alone resets the clk end of the MBIST request toggle while the tck end stays at 1, so
       MBIST starts by itself after the reset. presetn alone replays an APB transfer, and rst_n
       alone during an acknowledged transfer runs it twice.
     - High
     - Both ends of each toggle pair are reset together, with each reset synchronized into the
       other domain. A transfer cut off by a reset ends with pslverr, or with INTERRUPTED in the TAP
       status.
     - test=reset (each reset alone in mid-traffic, rst_n after an MBIST run, presetn in
       mid-transfer).
   * - R9
     - A lockup latch transparent while clk is low passes data after 5.0 ns plus insertion and wire
       delay, but a 5 ns output delay at the 10 ns shift period needs it by 4.965 ns. All 64 slice
       chains fail shift setup.
     - High
     - A rising-edge exit flop in the spine follows each slice's exit latch and drives the unit's
       scan_out.
     - Shift-mode timing at both levels in sign-off. Scan shift netlist simulation. Chain-balance
       check.
   * - R10
     - Forwarding an update from A4 into P4 in the same cycle chains two SRAM reads and compares,
       about 1,080 ps before derate against 1,116 ps available.
     - High
     - P4 selects only between the word registered in P3 (from A5 or the write buffer) and SRAM P.
       An access further back in the pipeline is counted by the in-flight match.
     - P4 and A4 slack at placement and in sign-off at the slow corner. test=cases (probe and access
       to one set in the same cycle). Murphi pipeline model.
   * - R11
     - TDO and tdo_en change on the falling tck edge. Referred to the rising edge, a 10 ns output
       delay at 20 ns leaves no time.
     - Medium
     - The budget counts from the falling edge that launches them, with that reason in the
       constraints. TMS and TDI stay on the rising edge.
     - Sign-off timing of the TAP ports in all four modes. test=tap.
   * - R12
     - With 28% SLVT, leakage alone nears the 15% idle limit, and the top's probe path and
       always-clocked stages add more, an estimated 19 to 27% of full load.
     - Medium
     - Idle and full-load power are taken at the typical corner of the power check, with leakage as
       a budget line of its own. Signature flops and logic with slack use RVT, SLVT stays on the P4 and
       A4 cycles, and top stages behind the probe path are gated separately.
     - Idle-power script on the final netlist. Vt-share script.
   * - R13
     - Thread 2 of unit U is promoted. U keeps its old timestamp 100 for local decisions while the
       core sends the retry's new timestamp 500 on its probes, and thread 5 of unit V holds 300. V
       takes 500 as younger and answers U's probes with conflict, and U takes 300 as younger than
       100 and answers V's probes with conflict. The two cores block each other for ever.
     - High
     - A promoted thread keeps the timestamp of the attempt that aborted and ignores later begin
       timestamps until it commits. txn_promoted rises at that abort, and the core sends the kept
       timestamp on the thread's outgoing requests.
     - Murphi message model with two units. test=conflict (txn_promoted, the kept timestamp
       decides). test=cases.
   * - R14
     - Thread 3's write of L waits in the slice's input queue for a write-buffer credit. An
       invalidate probe for L accepted two cycles later reads the directory without thread 3's bit
       and answers no conflict, and the write is recorded after the remote core has taken the line.
     - High
     - The probe matches its line against each access in the input queue, A3 and A4, and sees the
       later stages through the newest word. probe_ready is low while an accepted access waits in
       the top for a slice credit, and in the cycle after two accesses to one slice were taken
       together. A probe and an access handshaken in the same cycle may be ordered either way.
     - test=cases (probe while an earlier access waits for a credit). Murphi pipeline model.
   * - R15
     - Thread 4's commit is handshaken in the cycle in which a probe's age rule aborts thread 4.
       The commit is taken and the abort pulses a cycle later, so the core sees its transaction both
       committed and aborted.
     - High
     - The txn payload is stable while it waits, and a commit is handshaken only without accesses
       of its thread in flight. The commit is final at its handshake. No abort pulses after it, and
       results in flight ignore the thread. An abort pulse no later than the handshake means that
       the transaction aborted, and the commit is discarded.
     - test=cases (commit against abort in both orders). Murphi message model.
   * - R16
     - The sweep of thread 6 reads set S straight from SRAM A while thread 2's access to S sets a
       new bit through the write buffer. The sweep then writes back its cleared copy of the old
       word and erases thread 2's bit, and a later probe misses the conflict.
     - High
     - Sweep reads pass A3 to A5 like accesses, with the same newest-word rule and a write-buffer
       credit.
     - test=cases (sweep read next to an access on one set). test=sweep. Murphi pipeline model.
   * - R17
     - Transactions of two cores with equal timestamps conflict. Each unit takes the other as not
       older and aborts its local thread, and the retries meet again with the same timestamps. With
       the opposite tie rule both sides would wait for ever.
     - Medium
     - Timestamps are unique across the chip, with the core and thread number in the low 9 bits.
       With equal timestamps neither is older, so the local thread (probe) or the accessing thread
       (access) aborts.
     - test=conflict (equal timestamps). test=cases.
   * - R18
     - A TAP controller released through a two-flop synchronizer ignores the first two rising tck
       edges after trst_n rises. The tester's TMS sequence 0, 1, 1, 0, 0 to Shift-IR then lands in
       the wrong state and IDCODE cannot be read.
     - Medium
     - The TAP controller and its registers are reset directly by trst_n, asserted and released
       asynchronously, and the tester holds TMS at 1 while trst_n rises, so a release next to a tck
       edge leaves the controller in Test-Logic-Reset. trst_n is timed as an asynchronous reset
       with a bounded delay.
     - test=tap (IDCODE straight after trst_n). test=reset.
   * - R19
     - Thread 1 holds a live read bit of line A. A write of C by thread 0 misses and evicts A. While
       that update is in A5, a lookup of A takes the new word without A, has read the signatures
       before the fold, and finds no victim entry yet, so an invalidate probe or an access of A
       misses thread 1.
     - High
     - While a victim is folding, each lookup that reads the signatures (P3, A3) adds the fold to
       the bits it reads, and so does A4, whose signature bits were read a cycle earlier. The
       evicted line is then visible in every cycle of the eviction.
     - Murphi slice model (fails with the fold in A5 left out). test=cases (probe and access of the
       evicted line at each offset).
   * - R20
     - Thread 0 ends in cycle n and begins again in n+1. A probe in P3 reads thread 0's old
       signature before the clear, and by P4 the thread's mask bit is low again, so the new attempt
       conflicts on a line that it never touched. A3 and A4 fail the same way.
     - Medium
     - A signature hit counts only if the thread's mask bit is 0 when the signature is read (P3,
       A3) and in P4 or A4. A begin is also judged by its thread's state in the cycle before its
       handshake, so a begin handshaken in the cycle of the abort pulse is ignored, and the mask bit
       of a thread that ends stays high for at least two cycles.
     - Murphi slice model (fails without the mask at the read). test=cases.
   * - R21
     - A victim held without epoch bits keeps thread 0's bit of an attempt that has just ended. If
       thread 0 begins again while the bit is still visible, a probe sees it as a conflict of the
       new attempt.
     - Medium
     - Only bits that are live at the eviction fold, and a lookup counts a folding bit only for a
       thread whose mask bit is 0, like a signature bit.
     - Murphi slice model (fails without the live test). test=cases.
   * - R22
     - Thread 0's access is handshaken in the cycle of its abort pulse, and the core begins again at
       once. The access reaches A4 and the age rule in the new attempt, records a bit that the new
       attempt never made and can abort another thread.
     - Medium
     - A begin of a thread that is not active is handshaken only when no access of its thread is
       between its handshake and the age rule, the same condition as for a commit, and txn_busy[t]
       is high meanwhile. A begin of an active thread does not wait and is ignored.
     - Murphi message and slice models (fail without the wait). test=cases.
   * - R23
     - A fold of thread 0's victim bits and thread 0's req_sweep fall in one cycle. If the fold is
       written after the clear, the cleared signature holds a bit of the finished attempt, and the
       next attempt gets false conflicts.
     - Medium
     - The signatures are cleared in the cycle after req_sweep, and lookups read them as zero in
       that cycle. The clear drops a fold of the same thread in the cycle of the pulse and in the
       next cycle, which can still carry the finished attempt's bits because the update sees the
       mask one cycle late.
     - Murphi slice model (fails without the precedence). test=cases.
   * - R24
     - A promoted thread keeps timestamp T. Once the core's timestamp counter has advanced 2^31 past
       T, new timestamps read as older than T, and the promoted thread loses remote conflicts again.
     - Low
     - A core obligation: the live transactions of the chip, promoted ones included, span less
       than 2^31 steps of the timestamp counter.
     - Murphi message model (clock kept inside the window). test=conflict (requester timestamps
       T + 2^31 - 1 and T + 2^31).
   * - R25
     - Found by reading the arbitration, not by a run. Access lookups take SRAM A before sweep
       reads. Accesses that need no write can enter A3 in every cycle, so a slice that receives one
       in every cycle never sweeps, and a begin that waits for that sweep waits as long as the
       stream lasts.
     - Medium
     - A sweep read that has waited 15 cycles takes SRAM A ahead of the next access and of a
       waiting buffered write, which wait one cycle.
     - test=cases (one slice accessed in every cycle while a begin waits for its sweep). Not in the
       models, whose buffer has two entries.

2 Implementation findings
=========================

The results of the first full pass to GDS were read against the requirements, and the floorplan
section of the architecture was revised and reviewed in turn. Each finding is listed below with
its failing case, its severity, the fix and the run or test that covers it. I1 to I9 come from the
reading of the first pass, I10 and I11 from the review of the revised floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - SIG_BITS = 144 was chosen on a generic synthesis (24,432 cells). The flow's own synthesis,
       whose count sign-off reports, gave 29,937, 20% over the planned 25,000.
     - Medium
     - SIG_BITS is the value from 64 to 160 whose count in the flow's synthesis is nearest 25,000:
       96 (24,936 on the current RTL). The specification gives its false-hit rate and the top's count by unit.
     - Run record "Choice of SIG_BITS". Testbench, coverage and mutants at both levels.
   * - I2
     - The 52% utilization target did not say at which stage it holds. The slice was sized at 51.8%
       at the floorplan and routed at 54.2%, 2,162 hold buffers of the tree included.
     - Medium
     - 52% is a design point at the floorplan (cells with scan flops and macros over the core),
       with the routed figure reported beside it. 2,123 of the 2,328 hold buffers sat on scan
       chain links, whose native hold slack at FF is 5 to 15 ps, below the flow's 10 ps margin;
       the links now have a 5 ps margin of their own.
     - Slice floorplan check. Hold buffers counted by sink on the routed slice.
   * - I3
     - The stock pin placer put the north and south pins in clusters two tracks apart, so a port
       net's 58 fF was 40 fF coupling, and 46 first cells in the spine saw up to 621 ps at SS
       against 320 ps.
     - High
     - Pins in bit-ordered bands at five M7 tracks, clear of the M7 straps, centred over the spine
       logic. The port nets carry a 0.16 um M7 rule at 0.072 um spacing from the floorplan on.
       Each pin's buffer, and the registers behind it, stand FIRM at the spine edge under the pin;
       outputs are driven by a BUFx6f.
     - Unit floorplan check (fails on a faulty plan). Sign-off's slew check on every port net.
   * - I4
     - The slice views are scalar, and 456 of 1,048 slice input pins saw over 150 ps at SS, so
       only flat timing showed the -72 ps setup miss into slice 4.
     - High
     - Each slice input pin has a max_transition in the views equal to the transition that the
       slice's constraints give it, with a floor that repair can reach. Each slice clock branch
       ends in a BUFx12 beside the pin fed by a BUFx12 1.5 um upstream, and delay stages ahead of
       it bring the slice's registers to the top registers' mean.
     - pin-limits-test. Tree step report of clock-pin slew and balance. Flat timing, 16 sessions.
   * - I5
     - Flat timing counted port budgets from the mean of all registers, slices included, about
       38 ps earlier than the unit's sign-off.
     - Medium
     - The flat sessions take the reference register from the top's own registers and check it.
     - flat-timing-test (a case that forces the all-register mean must fail).
   * - I6
     - One access port register (g_port[1].thread[2]) had 72.3 ps of port skew against 58.8 ps;
       its leaf buffer ended a gated clock net whose pins lay 188 um apart.
     - Medium
     - The registers behind each edge port's buffer stand beside it at the spine edge, so that
       the gated port-register trees stay short.
     - Sign-off's port skew check at SS, TT and FF. make clock-boundary.
   * - I7
     - CI took 29 minutes against the 20 that the requirements aim at, one check after another.
     - Low
     - The checks run in four lanes at fixed thread counts, and the flow configurations read
       their file lists once. The unit's floorplan check joined CI.
     - CI wall time on a clean clone.
   * - I8
     - The README picture was mostly the M8 and M9 mesh.
     - Low
     - Routed unit and slice drawn with the supply hidden, cells coloured by unit, slices and
       SRAMs outlined, with a legend.
     - make top-picture, make slice-picture.
   * - I9
     - The workload and reset runs checked invariants, not exact outcomes, and no run checked that
       two accesses that cannot conflict do not.
     - Medium
     - Every probe response, abort vector and cause, txn_busy and txn_promoted is compared with
       the reference model, which holds the same H3 signatures.
     - Testbench runs, with a bad expected word that must fail.
   * - I10
     - The port-net rule named a width that M7 does not allow. M7 takes 0.032, 0.16, 0.288,
       0.416 and 0.544 um on the track grid, and a wire wider than 0.033 um needs 0.072 um of
       spacing, so 0.16 um wires on a three-track pitch leave 0.032 um between them.
     - High
     - 0.16 um at 0.072 um spacing on a five-track pitch (0.32 um), the pins stepping over the
       strap pairs.
     - Unit floorplan check. Sign-off's slew check on every port net.
   * - I11
     - The slice-pin transition limit also binds the slice clock pins, which repair does not
       buffer. A BUFx12 at the pin fed by a leaf edge of up to 256 ps gives about 25 ps, above the
       clock pin's limit.
     - Medium
     - The last stage of each slice clock branch is a BUFx12 beside the pin, fed by an edge of at
       most 40 ps, with the balancing delay upstream. The tree step reports the pin slew.
     - Sign-off's electrical check at the unit. Tree step report.
   * - I12
     - In the tree step, the slice's session read the func constraints for the lockup latch move
       and then the flow's own again. read_sdc adds to a session's constraints, so scan_en stayed
       held at 0: the flow never timed scan_en into the SE pins, at the tree step or, through the
       constraints that the step writes, at global routing. Sign-off read 36 SE pins up to 9.5 ps
       short of hold at FF in shift mode (run slice_s96).
     - High
     - Every read of a mode's constraints inside a flow session first clears the case values
       that any mode sets (sdc_modes.tcl). The unit also repairs hold in shift mode after the
       flow's own repair, at 20 ps.
     - Sign-off's slack check in shift mode on the slice rebuilt with the fix.
   * - I13
     - Global routing took M7 over a slice as closed while M7 was the unit's top routing layer,
       and gave M7 only four tracks in a cell column over a slice when M8 was open. Port nets
       then left their columns for the slice margins and channels, where M3 and M5 are free, and
       crossed the slice row there on narrow wires (149 of 267 nets in a trial), or jogged to
       other columns.
     - High
     - The unit routes up to M8. M2 to M6 are closed over the channels between slices and over
       each slice's margins, but on the side that faces the spine. The pins stand nine M7
       tracks (0.576 um) apart, so that no cell column holds two port nets.
     - Global route of the placed unit: no overflow, the rule kept on every port net, no port
       net below M7 over a slice row. Sign-off's slew check on every port net.
   * - I14
     - Global routing counts M8 between the 2.0 um supply straps as free beside them, where M8
       wants 1.0 um of spacing over a parallel run of 1.8 um. The first detailed-route pass of
       the unit (run top_m8) gave 820 short and 592 step markers on M8.
     - Medium
     - M8 reduced by half in global routing (4.5 um of each 12.5 um strap pitch stay usable).
       Closed entirely, the unit's global route overflowed and dropped the port-net rule net by
       net.
     - Global route of the unit: no overflow, the rule kept on every port net (run top_m8,
       second route). Its detailed route still did not converge, on M7 at the edge pins and on
       M8 (row I15).
   * - I15
     - At an edge pin the detailed router takes an access point off the pin's centre track and
       steps over M8, so that the 0.16 um port wire runs 0.032 um beside the 0.16 um pin; global
       routing sends port nets sideways on M6 in the strip between the die edge and the slice
       rows, which no obstruction closes. Routed alone, the 267 port nets gave 2,054 markers in
       one pass, most of them Rect Only, spacing and shorts on M7 and Min Step on M8.
     - High
     - Tried on the port nets alone: guides straight down each pin's M7 column removed the
       shorts (849 markers in one pass against 2,054); M7 tracks at 0.192 um through the pins'
       centres with M8 closed over the pins left 1 marker on six nets against 7, and the three
       together none on 20 nets, but 649 markers at 30% of a first pass on all 267, where 131 of
       the 267 pins stood off the 0.192 um tracks, since the bands step over the straps by single
       tracks. In the flow now: the pins' centres on a grid of three M7 tracks (PORT_PIN_GRID,
       held by the unit floorplan check), M7's tracks through them at 0.192 um and M8 closed over
       each pin before global routing, and each port net's guide replaced by its pin's M7 column
       before detailed routing (port_access.tcl). Result in run top_access.
     - Port nets routed alone (flow/scripts/port_route_trial.tcl): no marker. Then the unit's
       detailed route.
   * - I16
     - At SIG_BITS = 96 the slice chains hold 483 flops and the exit flop, so the mean of all 68
       chains fell to about 479, and the top's three clk chains of 512 flops (whole chains per
       clock, 56 flops on pclk in the fourth) broke the 1.05 limit (unit placement check of run
       top_access: longest 512, mean 478.7).
     - Medium
     - The four top chains are cut to equal counts over both clocks; the one that passes from clk
       to pclk does so through a lockup latch on clk (scan_stitch.tcl, SCAN_LOCKUP_LATCH). The
       chain map and the placement check follow chains through such a latch.
     - Unit placement check: longest 484 (a slice chain), mean 478.7. Chain map and netlist
       simulation on the final unit.
   * - I17
     - The unit's edge-pin cells were made dont_touch where they are placed under their pins, so
       placement's repair could not put a buffer ahead of an output buffer (RSZ-3006, met in the
       pin-plan trial before) and, with the output driver swapped in after the hold, stopped on
       ODB-0368. The previous unit runs had placed the unit before that change.
     - High
     - Only the pin nets are held at placement; the cells are held from global routing on
       (port_cells_dont_touch), as that change meant.
     - Unit placement of run top_access ends without error.
   * - I18
     - Row I13 let the unit's routers reach M8, where the requirements keep M8 and M9 for the
       supply and route the top's signals on M1 to M7. Sign-off's routing check on the first
       routed unit of the pin grid (run top_access) found 152 nets with M8 wires: 142 inside
       the spine, 7 west port nets and 3 south port nets near the spine edge.
     - High
     - The repair round routes every net with an M8 wire again on M2 to M7: edge port nets on
       their pin's M7 column, the others on guides with M8 moved to M6 (``top_eco.tcl``). The
       flow itself still routes up to M8, for the reason of row I13; closing M8 to signals
       from global routing on is not tried on the pin grid.
     - Sign-off's routing check after the repair round.
   * - I19
     - ``global_connect`` skips dont_touch cells (ODB-0383). The edge-pin cells are held from
       global routing on, before any global connection of the flow reached them, so their 532
       supply pins stayed open; sign-off's grid check failed and its drop analysis could not
       run.
     - High
     - The repair round releases held cells with open supply pins for the connection, holds
       them again, and stops if any supply pin stays open. The flow's global-route stage now
       runs ``global_connect`` before it holds the cells (seen to run on the top_access tree
       database; no unit has been routed with it yet).
     - Sign-off's grid and IR checks after the repair round.
   * - I20
     - The RTL ties scan_out[64] to [67] low. Stitching moves those ports onto the top chains
       and left the tie cells and their buffers driving nets that kept the ports' names, so a
       netlist written from the database drives each port from both (sign-off's structure
       check: drivers that can fight; the chain map refuses the netlist's assigns).
     - High
     - The repair round removes tie cells and the buffers and inverters on tied nets whose
       outputs reach no load, and gives each output port's net its port's name. Stitching now
       does the same at its stage (``tie_offs.tcl``; on a stitch of the top_access floorplan it
       removed the same 8 cells and renamed the 4 nets).
     - Sign-off's structure check and the chain map after the repair round.
   * - I21
     - test_mode has no input buffer: its port net runs straight to the eight slices and the
       reset synchronizers, and reached the slices with up to 1,594 ps at SS against their
       50 ps limit, the synchronizers' gates with up to 1,282 ps against 320 ps. The flow's
       mode holds test_mode at 0 by case analysis, and design repair leaves a held net: the
       sixth start of the repair round buffered 16 other nets and not this one (1,610 ps at
       sign-off, run tcu_eco_nodrc).
     - High
     - The repair round's design repair runs with test_mode's case value lifted
       (ECO_CASE_PORTS); a scratch session on the routed database of top_access so cleared
       every test_mode pin. The unit's placement-stage design repair now also runs with
       test_mode's case value lifted (FLOW_CASE_PORTS, ``resize_settings.tcl``): on a scratch
       run of that stage from run top_access's global placement it inserted 2,285 buffers in
       559 nets against 2,273 in 558, and test_mode's port net went from 20 loads to 5. No unit
       has been routed with it.
     - Sign-off's electrical check after the seventh start of the repair round.
   * - I22
     - The slice's Liberty views give its setup and hold arcs at nominal delay, without the 5%
       derates on the slice's own clock insertion and input paths. On run top_access the views
       read +23.7 ps at SS into slice 7's rst_n, where flat timing read -3.8 ps: 27.5 ps
       apart, against 26.6 ps from 5% of the slice's insertion (337 ps) and of that input's
       path (196 ps). The unit's repair and sign-off therefore left the path unrepaired.
     - High
     - The unit's constraints give each slice clock pin, where the slice is a view, 30 ps more
       setup uncertainty than its clock (specification section 9.6), so that repair and
       sign-off see the path. Hold keeps 10 ps; the hold side of the gap is left to flat timing.
     - Flat timing after the repair round (make flat-timing); the views read -6.3 ps on that
       path before the round.
   * - I23
     - The repair round's detailed route kept the wires of the nets that it did not change. It
       then read markers on those wires that sign-off did not find on the same database (801 of
       M7's rectangle-only rule at the port pins and 4 of M1 spacing, by the router's own check
       of run top_access's routed database), could not remove them, and in its third pass
       stopped on a pin of a kept net without an access point (DRT-1231).
     - High
     - The round removes every signal net's wires and routes from the guides
       (ECO_FULL_ROUTE = 1), as the flow's route does, with each north and south port net on its
       pin's M7 column and clk's column ending at its nearer cell.
     - The round's detailed route ending at 0 violations, then sign-off's routing check and the
       DRC deck on its database (run top_repair).
   * - I24
     - Nine tie cells of the reset synchronizers of clk, pclk and tck stand 99 to 260 um from
       the registers whose D and SETN pins they tie; the registers moved after the tie cells
       were placed. The three nets of the pclk synchronizer reached 566 ps at SS against
       320 ps (sign-off run tcu_eco_nodrc); design repair does not buffer a tied net.
     - Medium
     - The unit's placement moves each tie cell with a load over 20 um away onto that load
       before design repair and again before legalizing (``place_ties`` in ``tie_offs.tcl``,
       called from ``top_place.tcl``); the repair round does the same. At which step the
       registers move away from their tie cells has not been traced.
     - Sign-off's electrical check on the unit of run top_one_route.
   * - I25
     - The unit reached sign-off only through the repair round, a second full detailed route
       of about two hours after the flow's own: the flow left signals on M8, and test_mode and
       the tie cells were mended only in the round. ``make signoff`` then took about nine hours,
       longer than a working session on this machine, and no run of it has ended.
     - High
     - The flow does the round's steps at their own stages: before its detailed route every
       guide on M8 moves to M6 and the router's top layer is M7 (``drt_settings.tcl``,
       ``guide_layers.tcl``, shared with the round); test_mode is seen by design repair at
       placement (row I21); tie cells move at placement (row I24). ``make signoff`` runs the
       round only with TOP_ECO = 1.
     - The flow's route ending at 0 violations with no signal on M8, then sign-off on the
       flow's own database (run top_one_route).
   * - I26
     - The flow's routed unit missed setup by 0.55 ps at SS on one endpoint (thread state to
       sweep control, through the conflict resolver and abort control), and two long two-pin
       nets reached 327.4 and 320.1 ps of slew at SS against 320 ps: mbist_done[2], 123 um
       from slice 2's output to the spine, and the clk reset synchronizer's second stage to its
       bypass gate, 92 um. The flow's estimate had left both nets under its 25% margin, as its
       wire model reads M7 at 12.5 ohm a micron against about 43 in sign-off's extraction.
     - Medium
     - Two scripted ECOs on sign-off's extraction of the routed unit, both part of ``make
       signoff``: design repair at a 10% margin with setup and hold repair and a full detailed
       route (``make top-slew-eco``, the repair round's script), then a swap of RVT cells on
       setup paths under 10 ps at SS for their LVT twins, which moves no cell and no wire
       (``make top-vt-eco``). A route of the changed nets alone read 630 rectangle-only
       markers on kept M7 port wires after its first pass, as in row I23, and was stopped.
     - Sign-off on the database after both ECOs (run top_one_route).
   * - I27
     - In the flow's routed unit of release 1.2 (run release_1_2b), the clk port register
       u_probe_ingress/accepted is clocked 62.7 ps after the port registers' mean at SS,
       against 58.8 ps. The tree builder put it on a leaf whose buffer and other loads stand
       134 um away along the spine, and the leaf split after the tree gave it a buffer of its
       own (clkleaf_03041) beside it, so its clock crosses 144 um of leaf wire and one more
       stage, whose input slew is 75 ps at SS. Sign-off fails it on the flow's database and on
       the leakage ECO's alike.
     - High
     - The threshold stage of the flow (``make -f mk/flow.mk top-vt-eco``, before the leakage
       ECO, whose [frozen] table keeps the clock tree) gives the leaf buffer of each clk port
       register clocked more than 50 ps after the mean at SS its SLVT twin, where that buffer
       clocks late port registers alone. The twin shares footprint, pins and layout but for
       the threshold layer, so no cell moves and no wire changes. In run release_1_2c it
       swapped clkleaf_03041 alone, the unit's one SLVT cell, and sign-off read the register
       at 56.0 ps on the flow's database. The cause stays in the tree: the margin is 2.8 ps,
       and the leaf assignment is not mended. Moving the buffer's input to
       clknet_leaf_39_clk_regs, whose buffer stands 2.3 um away, needs the slew ECO's full
       detailed route of about 2.5 h: a trial that routed the two nets alone
       (``flow/scripts/clock_move_eco.tcl``) was stopped in its router's first pass with 572
       markers, and the move has not been run with the full route.
     - Sign-off's port skew check at SS on the flow's database (``signoff run
       signoff/tcu.toml --only clocks``) and after the leakage ECO (tcu_eco), run
       release_1_2c.

3 Release 1.1 review
====================

Release 1.1 swaps LVT cells for their RVT twins on the routed release 1.0 databases of both
levels, as an ECO with its own sign-off configurations. The change was reviewed in the same way,
against the released flow, constraints, run records and the kit's Liberty tables. Each finding is
listed below with its failing case, its severity, the fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R21
     - The slice times its inputs from 45% of the period, but the unit delivers them later
       (about 900 ps into slice 7's reset register on run top_access). A port cone with 380 ps
       of slack in the slice alone passes every floor, and RVT buffers, about 27% slower at SS,
       add about 50 ps, more than the +44.1 ps that flat timing leaves into the slices.
     - High
     - Every cell between a slice pin and its first or last registers, the registers included,
       keeps its cell (class port_cone in ``vt_recovery_eval.tcl``). Clock, scan and test_mode
       pins are left out of that walk, since scan is timed only in shift at 100 MHz and
       test_mode is held by case analysis.
     - Run release_1_1_eco: 2,122 slice cells in port cones, none swapped, and flat timing of
       the ECO'd unit (``make flat-timing`` in the run's project scripts).
   * - R22
     - Every unit target rebuilds from the slice's current views and GDS. A slice ECO in place,
       beside the unit's build, changes them under its synthesis, clock balance, slew ECO and
       GDS merge, so the unit's frozen start is never built.
     - Medium
     - The ECO works in the flow variant eco on copies of the release results, and ``make
       eco-slice`` stops unless the unit's release database is complete. ``make signoff`` runs
       it after the unit's build.
     - The [frozen] check of both ECO configurations against the release databases.
   * - R23
     - An RVT SDFHx1 needs about 5 ps more SI hold at FF than its LVT twin, and the slice's scan
       links hold +1.8 ps at FF. A link from a kept LVT flop into a swapped one falls to about
       -0.2 to -3.2 ps, and the ECO adds no buffer.
     - High
     - Each round times every mode at SS, TT and FF, and drops a swap that leaves a hold check
       under 6 ps, or under its release 1.0 slack where that was lower: the capture flop, else
       the swapped cells on the path and its nets, else the swapped flops on the capture and
       launch clock leaves.
     - ``make eco-floors-test`` (every LVT flop of the slice swapped must fail on hold) and run
       release_1_1_eco.
   * - R24
     - RVT edges are about 22% slower at SS. The slice's worst data slew is 264.9 ps against
       320 ps, and the unit's worst is 43.2 ps at a slice test_mode pin against the 50 ps of
       the views. That net lies on no timed path, so a setup floor alone lets its buffers swap,
       to about 52 ps.
     - High
     - Every pin is held to its Liberty slew limit less the level's margin (25% at the unit,
       10% at the slice) and every driver to its capacitance limit, at all three corners, and
       a swap that adds a miss is dropped. Cells that drive a slice's pins keep their cells.
     - Run release_1_1_eco, and sign-off's electrical check of both ECO configurations.
   * - R25
     - The kit's LVT flops leak about ten times as much at SS and 100 C as at TT. The idle ratio
       of 12.6% at TT was estimated near 18% at SS, and a 40% leakage cut brings it only to
       about 15.7%.
     - Medium
     - Release 1.0 is measured at SS first (19.2%, run release_1_1_baseline), and the idle
       ratio is judged at both corners (``make idle-power`` with POWER_CORNER=slow).
     - Runs release_1_1_baseline and release_1_1_eco.
