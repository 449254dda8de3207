# ============================================================================
# tcu_model.py  Transaction-level reference model of the conflict unit
# ============================================================================

THREADS = 8
SLICES = 8
SETS = 256
WAYS = 2
MASK32 = 0xFFFFFFFF

IDLE = 0
ACTIVE = 1
ABORTED = 2
SWEEPING = 3

CAUSE_PROBE = 1
CAUSE_ACCESS = 2

DEFAULT_THRESHOLD = 4

# A sweep walks 256 sets, so it is surely still running this many cycles after its start.
SWEEP_SURELY_RUNNING = 200


# ----------------------------------------------------------------------------
# Address and age helpers
# ----------------------------------------------------------------------------

def split_line(line):
    """Slice, set index and tag of a 46-bit line address."""
    return line & 0x7, (line >> 3) & 0xFF, (line >> 11) & ((1 << 35) - 1)


def make_line(slice_index, set_index, tag):
    return ((tag & ((1 << 35) - 1)) << 11) | ((set_index & 0xFF) << 3) | (slice_index & 0x7)


def older(first, second):
    """True when timestamp first is older than second, modulo 2^32."""
    distance = (second - first) & MASK32
    return 1 <= distance <= 0x7FFFFFFF


def default_signature_function():
    from model import signature_hash
    return signature_hash.signature_bits(), signature_hash.signature_indices


# ----------------------------------------------------------------------------
# Directory and signatures
# ----------------------------------------------------------------------------

class Way:
    def __init__(self):
        self.valid = False
        self.tag = 0
        self.read = 0
        self.write = 0
        self.epoch = 0


class DirectorySet:
    def __init__(self):
        self.ways = [Way(), Way()]
        self.lru = 0


class Signature:
    """One thread's signature in one direction: two banks kept as integers."""

    def __init__(self):
        self.banks = [0, 0]

    def insert(self, indices):
        self.banks[0] |= 1 << indices[0]
        self.banks[1] |= 1 << indices[1]

    def hit(self, indices):
        return bool((self.banks[0] >> indices[0]) & 1) and bool((self.banks[1] >> indices[1]) & 1)

    def clear(self):
        self.banks = [0, 0]


class Slice:
    def __init__(self):
        self.sets = [DirectorySet() for _ in range(SETS)]
        self.read_signature = [Signature() for _ in range(THREADS)]
        self.write_signature = [Signature() for _ in range(THREADS)]


class Thread:
    def __init__(self):
        self.state = IDLE
        self.epoch = 0
        self.timestamp = 0
        self.promoted = False
        self.losses = 0
        # Unfinished sweeps: epoch -> model time of the start
        self.sweeps = {}


# ----------------------------------------------------------------------------
# Unit model
# ----------------------------------------------------------------------------

class TcuModel:
    """Outcomes of requests applied one at a time, in the order of their decisions.

    Sweeps clear their bits at once. A stale bit never counts, so only the bookkeeping
    of unfinished sweeps (txn_busy, begin waits, thread state) depends on sweep time.
    """

    def __init__(self, signature=None, lru_on_unchanged_hit=False):
        if signature is None:
            signature = default_signature_function()
        self.signature_bits, self.signature_indices = signature
        self.lru_on_unchanged_hit = lru_on_unchanged_hit
        self.reset()

    # ------------------------------------------------------------------
    # Reset and bookkeeping
    # ------------------------------------------------------------------

    def reset(self):
        self.slices = [Slice() for _ in range(SLICES)]
        self.threads = [Thread() for _ in range(THREADS)]
        self.threshold = DEFAULT_THRESHOLD
        self.time = 0.0
        self.commit_count = 0
        self.abort_count = 0
        self.probe_count = 0
        self.probe_conflict_count = 0
        self.protocol_error_count = 0
        self.mbist_refused = False
        self.mbist_done = False

    def advance(self, cycles):
        self.time += cycles

    def finish_sweeps(self):
        for thread in self.threads:
            thread.sweeps.clear()
            if thread.state in (ABORTED, SWEEPING):
                thread.state = IDLE

    def set_threshold(self, value):
        value &= 0xF
        self.threshold = value if value else 1

    # ------------------------------------------------------------------
    # Views of the ports and registers
    # ------------------------------------------------------------------

    def active(self, thread):
        return self.threads[thread].state == ACTIVE

    def any_active(self):
        return any(self.active(t) for t in range(THREADS))

    def promoted_vector(self):
        return sum(1 << t for t in range(THREADS) if self.threads[t].promoted)

    def thread_state_word(self):
        word = 0
        for t, thread in enumerate(self.threads):
            if thread.state == ACTIVE:
                code = ACTIVE
            elif thread.sweeps:
                code = SWEEPING
            else:
                code = IDLE
            word |= code << (2 * t)
        return word

    def busy_expectation(self):
        """(value, known) bit vectors of txn_busy, left unknown where a sweep may just have ended."""
        value = 0
        known = 0
        for t, thread in enumerate(self.threads):
            if thread.state == ACTIVE:
                known |= 1 << t
                continue
            target = thread.epoch ^ 1
            if target not in thread.sweeps:
                known |= 1 << t
            elif self.time - thread.sweeps[target] <= SWEEP_SURELY_RUNNING:
                value |= 1 << t
                known |= 1 << t
        return value, known

    def state_expectation(self):
        """(value, known) of THREAD_STATE, leaving out a thread whose sweep may have ended."""
        value = self.thread_state_word()
        known = 0
        for t, thread in enumerate(self.threads):
            if thread.state == ACTIVE or not thread.sweeps:
                known |= 3 << (2 * t)
            elif all(self.time - start <= SWEEP_SURELY_RUNNING for start in thread.sweeps.values()):
                known |= 3 << (2 * t)
        return value, known

    def live(self, way, thread):
        if not self.counts(thread):
            return False
        return ((way.epoch >> thread) & 1) == self.epoch_of(thread)

    # The directory and the signatures read a thread through these two, so that
    # a subclass can show them the registered view of an earlier cycle
    def counts(self, thread):
        return self.active(thread)

    def epoch_of(self, thread):
        return self.threads[thread].epoch

    def live_bits(self, way):
        read = 0
        write = 0
        for t in range(THREADS):
            if self.live(way, t):
                read |= way.read & (1 << t)
                write |= way.write & (1 << t)
        return read, write

    # ------------------------------------------------------------------
    # Thread transitions
    # ------------------------------------------------------------------

    def begin_wait(self, thread):
        """'no', 'yes' or 'unknown': whether a begin of thread would wait for a sweep now."""
        state = self.threads[thread]
        if state.state == ACTIVE:
            return "no"
        start = state.sweeps.get(state.epoch ^ 1)
        if start is None:
            return "no"
        return "yes" if self.time - start <= SWEEP_SURELY_RUNNING else "unknown"

    def begin(self, thread, timestamp):
        """Returns 'ignored', 'waits' or 'accepted'."""
        state = self.threads[thread]
        if state.state == ACTIVE:
            self.protocol_error_count += 1
            return "ignored"

        target = state.epoch ^ 1
        waits = target in state.sweeps
        if waits:
            del state.sweeps[target]
            # Other sweeps may have ended while the begin waited
            for epoch in state.sweeps:
                state.sweeps[epoch] = float("-inf")

        state.epoch = target
        state.state = ACTIVE
        if not state.promoted:
            state.timestamp = timestamp & MASK32
        return "waits" if waits else "accepted"

    def commit(self, thread):
        """Returns 'committed' or 'discarded'."""
        state = self.threads[thread]
        if state.state != ACTIVE:
            return "discarded"
        self.commit_count += 1
        state.losses = 0
        state.promoted = False
        self._start_sweep(thread)
        return "committed"

    def _abort(self, thread, cause, aborts):
        state = self.threads[thread]
        aborts[thread] = cause
        self.abort_count += 1
        state.losses = min(state.losses + 1, 15)
        if state.losses >= self.threshold:
            state.promoted = True
        self._start_sweep(thread)

    def _start_sweep(self, thread):
        state = self.threads[thread]
        state.state = SWEEPING
        state.sweeps[state.epoch] = self.time
        self._clear_thread(thread, state.epoch)

    def _clear_thread(self, thread, epoch):
        for unit in self.slices:
            unit.read_signature[thread].clear()
            unit.write_signature[thread].clear()
            for entry in unit.sets:
                for way in entry.ways:
                    if ((way.epoch >> thread) & 1) == epoch:
                        way.read &= ~(1 << thread)
                        way.write &= ~(1 << thread)

    # ------------------------------------------------------------------
    # Lookups
    # ------------------------------------------------------------------

    def _find(self, line):
        slice_index, set_index, tag = split_line(line)
        entry = self.slices[slice_index].sets[set_index]
        for index, way in enumerate(entry.ways):
            if way.valid and way.tag == tag:
                return entry, index
        return entry, None

    def _signature_hits(self, line, exclude, with_read):
        slice_index = line & 0x7
        unit = self.slices[slice_index]
        indices = self.signature_indices(line >> 3)
        hits = 0
        for t in range(THREADS):
            if t == exclude or not self.counts(t):
                continue
            if unit.write_signature[t].hit(indices):
                hits |= 1 << t
            elif with_read and unit.read_signature[t].hit(indices):
                hits |= 1 << t
        return hits

    def probe_conflicts(self, line, invalidate):
        entry, index = self._find(line)
        conflicts = 0
        if index is not None:
            read, write = self.live_bits(entry.ways[index])
            conflicts |= write
            if invalidate:
                conflicts |= read
        conflicts |= self._signature_hits(line, None, invalidate)
        return conflicts

    def access_conflicts(self, thread, line, write):
        entry, index = self._find(line)
        conflicts = 0
        if index is not None:
            read_bits, write_bits = self.live_bits(entry.ways[index])
            conflicts |= write_bits
            if write:
                conflicts |= read_bits
        conflicts |= self._signature_hits(line, thread, write)
        return conflicts & ~(1 << thread)

    # ------------------------------------------------------------------
    # Directory update
    # ------------------------------------------------------------------

    def _record(self, thread, line, write):
        slice_index, set_index, tag = split_line(line)
        entry, index = self._find(line)
        epoch = self.epoch_of(thread)
        bit = 1 << thread

        if index is not None:
            way = entry.ways[index]
            if ((way.epoch >> thread) & 1) != epoch:
                way.read &= ~bit
                way.write &= ~bit
                way.epoch = (way.epoch & ~bit) | (epoch << thread)
                changed = True
            else:
                changed = False
            target = way.write if write else way.read
            if not target & bit:
                changed = True
            if write:
                way.write |= bit
            else:
                way.read |= bit
            if changed or self.lru_on_unchanged_hit:
                entry.lru = 1 - index
            return None

        victim = self._victim(entry)
        evicted = entry.ways[victim]
        folded = None
        if evicted.valid:
            read, write_bits = self.live_bits(evicted)
            folded = (make_line(slice_index, set_index, evicted.tag), read, write_bits)
            self._fold(*folded)

        way = Way()
        way.valid = True
        way.tag = tag
        way.epoch = epoch << thread
        if write:
            way.write = bit
        else:
            way.read = bit
        entry.ways[victim] = way
        entry.lru = 1 - victim
        return folded

    def _fold(self, line, read, write):
        """Sets the evicted line's bank bits in the signatures of its live readers and writers."""
        indices = self.signature_indices(line >> 3)
        unit = self.slices[line & 0x7]
        for t in range(THREADS):
            if read & (1 << t):
                unit.read_signature[t].insert(indices)
            if write & (1 << t):
                unit.write_signature[t].insert(indices)

    def _victim(self, entry):
        for index in range(WAYS):
            read, write = self.live_bits(entry.ways[index])
            if not (read | write):
                return index
        return entry.lru

    # ------------------------------------------------------------------
    # Requests
    # ------------------------------------------------------------------

    def wins(self, first, second):
        """True when thread first wins a local conflict against thread second."""
        a = self.threads[first]
        b = self.threads[second]
        if a.promoted != b.promoted:
            return a.promoted
        return older(a.timestamp, b.timestamp)

    def access(self, thread, line, write):
        """Applies one access and returns {thread: cause} of the aborts it causes."""
        aborts = {}
        if not self.active(thread):
            return aborts

        conflicts = self.access_conflicts(thread, line, write)
        self._record(thread, line, write)
        if not conflicts:
            return aborts

        losers = [t for t in range(THREADS) if conflicts & (1 << t)]
        if all(self.wins(thread, other) for other in losers):
            for other in losers:
                self._abort(other, CAUSE_ACCESS, aborts)
        else:
            self._abort(thread, CAUSE_ACCESS, aborts)
        return aborts

    def probe(self, line, invalidate, timestamp):
        """Applies one probe and returns (conflict response, {thread: cause})."""
        aborts = {}
        self.probe_count += 1
        if not self.any_active():
            return False, aborts

        conflicts = self.probe_conflicts(line, invalidate)
        threads = [t for t in range(THREADS) if conflicts & (1 << t)]
        if any(older(self.threads[t].timestamp, timestamp & MASK32) for t in threads):
            self.probe_conflict_count += 1
            return True, aborts
        for t in threads:
            self._abort(t, CAUSE_PROBE, aborts)
        return False, aborts

    # ------------------------------------------------------------------
    # Resets and MBIST
    # ------------------------------------------------------------------

    def core_reset(self):
        """rst_n alone: threads, directories, signatures and registers of the clk domain."""
        self.reset()

    def mbist_request(self):
        """Returns True when MBIST runs, False when it is refused."""
        if any(t.state == ACTIVE for t in self.threads):
            self.mbist_refused = True
            return False
        if any(t.sweeps for t in self.threads):
            raise ValueError("MBIST requested while a sweep may still run; drain first")
        self.mbist_refused = False
        self.mbist_done = True
        for unit in self.slices:
            unit.sets = [DirectorySet() for _ in range(SETS)]
        return True

    def mbist_status_expectation(self):
        """(value, known) of MBIST_STATUS with no MBIST running and no SRAM fault."""
        value = (int(self.mbist_refused) << 31) | (int(self.mbist_done) << 29)
        return value, 0xF000FFFF


# ----------------------------------------------------------------------------
# Cycle-timed model
# ----------------------------------------------------------------------------

# Stage cycles after the handshake, from the probe and access pipeline tables
PROBE_SIGNATURES = 2
PROBE_LOOKUP = 3
PROBE_RESULT = 4
PROBE_RULE = 5
ACCESS_LOOKUP = 4
ACCESS_RESULT = 5
ACCESS_RULE = 6

# A sweep makes 256 reads after its start, so it surely runs that long. How long
# it may take under traffic is not fixed. The specification expects about 1,000
# cycles under full access traffic; a stream keeps begins this far behind the
# sweeps that they wait for, and a longer sweep fails the comparison.
SWEEP_SHORTEST = 256
SWEEP_LONGEST = 1200


class Probe:
    def __init__(self, line, invalidate, timestamp, forwarded):
        self.line = line
        self.invalidate = invalidate
        self.timestamp = timestamp & MASK32
        self.forwarded = forwarded
        self.signature = 0
        self.hit = 0
        self.older = 0
        self.result = 0


class Access:
    def __init__(self, thread, line, write):
        self.thread = thread
        self.line = line
        self.write = write
        self.hit = 0
        self.captured = 0
        self.loss = 0


class Sweep:
    """Start window [first, last] of one sweep, in cycles of the age rule that ended
    its transaction. The slices pulse req_sweep one cycle later."""

    def __init__(self, epoch, first, last):
        self.epoch = epoch
        self.first = first
        self.last = last

    def running(self, cycle, longest):
        """Whether the sweep runs in a cycle: 1, 0 or None when it may or may not."""
        if cycle <= self.first or cycle > self.last + longest:
            return 0
        if self.last < cycle <= self.first + SWEEP_SHORTEST:
            return 1
        return None


def bits(mask):
    return [t for t in range(THREADS) if (mask >> t) & 1]


class CycleModel(TcuModel):
    """Port outputs cycle by cycle for handshakes given cycle by cycle.

    Each request passes the stages of the pipeline tables (specification, sections
    4.1 and 4.2) at fixed cycles after its handshake. A probe reads the signatures in
    P3 and the directory in P4, and meets the age rule in P6. An access reads the
    signatures in A3, looks up and updates the directory in A4, folds its victim at
    the end of A5 and meets the age rule in A6. Each stage sees the thread view of its
    own cycle, and the update the view of the cycle before (section 3.5). All
    decisions of one cycle use the same thread view (section 5.4), and a state change
    takes effect in the cycle after its event (section 5.6). A stream has no waits:
    every request is taken in its cycle, and the txn port takes a request in the
    cycle after it is presented. The directed steps of TcuModel stay available
    between streams, with no request in flight.
    """

    def __init__(self, signature=None, sweep_longest=SWEEP_LONGEST):
        self.sweep_longest = sweep_longest
        super().__init__(signature)

    def reset(self):
        super().reset()
        self.cycle = 0
        self.streaming = False
        self.view = None
        self.before = None
        self.probes = {}
        self.accesses = {}
        self.folds = {}
        self.access_cycles = [[] for _ in range(THREADS)]
        self.sweep_windows = [[] for _ in range(THREADS)]
        self.most_losses = 0

    def finish_sweeps(self):
        super().finish_sweeps()
        self.sweep_windows = [[] for _ in range(THREADS)]

    # ------------------------------------------------------------------
    # Views
    # ------------------------------------------------------------------

    def counts(self, thread):
        if self.view is None:
            return super().counts(thread)
        return bool((self.view[0] >> thread) & 1)

    def epoch_of(self, thread):
        if self.view is None:
            return super().epoch_of(thread)
        return (self.view[1] >> thread) & 1

    def masks(self):
        """(active, epoch) bit vectors of the threads in the current cycle."""
        active = sum(1 << t for t in range(THREADS) if self.threads[t].state == ACTIVE)
        epochs = sum(self.threads[t].epoch << t for t in range(THREADS))
        return active, epochs

    def _fold(self, line, read, write):
        if self.streaming:
            self.folds.setdefault(self.cycle + 1, []).append((line, read, write))
        else:
            super()._fold(line, read, write)

    def _directory_bits(self, line, view):
        self.view = view
        entry, index = self._find(line)
        found = self.live_bits(entry.ways[index]) if index is not None else (0, 0)
        self.view = None
        return found

    def _signature_bits(self, line, with_read, visible):
        unit = self.slices[line & 0x7]
        indices = self.signature_indices(line >> 3)
        hits = 0
        for t in bits(visible):
            if unit.write_signature[t].hit(indices):
                hits |= 1 << t
            elif with_read and unit.read_signature[t].hit(indices):
                hits |= 1 << t
        return hits

    # ------------------------------------------------------------------
    # Stream control
    # ------------------------------------------------------------------

    def start_stream(self):
        if any(t.sweeps for t in self.threads):
            raise ValueError("a stream starts with every sweep finished; drain first")
        self.streaming = True
        self.before = None
        return self.outputs()

    def abandon_stream(self):
        """A reset cuts off the requests in flight."""
        self.streaming = False
        self.before = None
        self.probes = {}
        self.accesses = {}
        self.folds = {}

    def end_stream(self):
        if self.probes or any(self.accesses.values()) or any(self.folds.values()):
            raise ValueError("a stream ended with requests in flight")
        self.streaming = False
        self.before = None
        self.probes = {}
        self.accesses = {}
        self.folds = {}

    # ------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------

    def step(self, probe=None, accesses=(), txn=None):
        """Runs the cycle in which the given requests are handshaken and returns the
        port outputs of the next cycle.

        probe: (line, invalidate, timestamp). accesses: (thread, line, write) on
        different slices. txn: (thread, commit, timestamp), presented in the cycle
        before.
        """
        cycle = self.cycle
        now = self.masks()
        before = self.before if self.before is not None else now
        active, epochs = now
        active_before = before[0]

        # A5 folds of the previous cycle's updates. A thread masked now has its
        # sweep pulse in this cycle or the one before, which drops the fold.
        for line, read, write in self.folds.pop(cycle, ()):
            super()._fold(line, read & active, write & active)

        # A4 lookups, then the update on the registered view
        for record in self.accesses.get(cycle - ACCESS_LOOKUP, ()):
            thread = record.thread
            if (active >> thread) & 1:
                read_bits, write_bits = self._directory_bits(record.line, now)
                hits = write_bits | (read_bits if record.write else 0)
                hits |= self._signature_bits(record.line, record.write, active & active_before)
                record.hit = hits & active & ~(1 << thread)
            if (active_before >> thread) & 1:
                self.view = before
                self._record(thread, record.line, record.write)
                self.view = None

        # Sweep starts: the thread's bits of the ended epoch never count again
        for thread in bits(active_before & ~active):
            self._clear_thread(thread, self.threads[thread].epoch)

        # P3 signature reads, P4 directory lookup and timestamp compare
        record = self.probes.get(cycle - PROBE_SIGNATURES)
        if record is not None and record.forwarded:
            record.signature = self._signature_bits(record.line, record.invalidate, active)
        record = self.probes.get(cycle - PROBE_LOOKUP)
        if record is not None and record.forwarded:
            read_bits, write_bits = self._directory_bits(record.line, now)
            hits = write_bits | (read_bits if record.invalidate else 0) | record.signature
            record.hit = hits & active
            record.older = sum(1 << t for t in range(THREADS)
                               if older(self.threads[t].timestamp, record.timestamp))

        # P5 and A5 result registers keep threads active in their cycle
        record = self.probes.get(cycle - PROBE_RESULT)
        if record is not None:
            record.result = record.hit & active
        for record in self.accesses.get(cycle - ACCESS_RESULT, ()):
            record.captured = record.hit & active
            record.loss = sum(1 << t for t in bits(record.captured)
                              if not self.wins(record.thread, t))

        # Age rule, every decision of the cycle on the same thread view
        committing = 0
        if txn is not None and txn[1]:
            committing = 1 << txn[0]
        opponents = active & ~committing
        response = None
        probe_abort = 0
        record = self.probes.pop(cycle - PROBE_RULE, None)
        if record is not None:
            response = bool(record.result & record.older & opponents)
            if response:
                self.probe_conflict_count += 1
            else:
                probe_abort = record.result
        local_abort = 0
        for record in self.accesses.pop(cycle - ACCESS_RULE, ()):
            if not (active >> record.thread) & 1:
                continue
            if record.loss & opponents:
                local_abort |= 1 << record.thread
            else:
                local_abort |= record.captured
        abort_now = (probe_abort | local_abort) & active & ~committing
        cause = 0
        for thread in bits(abort_now):
            reason = CAUSE_PROBE if (probe_abort >> thread) & 1 else CAUSE_ACCESS
            cause |= reason << (2 * thread)

        # Requests handshaken in this cycle
        if probe is not None:
            line, invalidate, timestamp = probe
            self.probe_count += 1
            self.probes[cycle] = Probe(line, bool(invalidate), timestamp, active != 0)
        if accesses:
            slices = [line & 0x7 for _, line, _ in accesses]
            if len(set(slices)) != len(slices):
                raise ValueError(f"cycle {cycle}: two accesses to one slice")
            self.accesses[cycle] = [Access(t, line, bool(write)) for t, line, write in accesses]
            for thread, _, _ in accesses:
                self.access_cycles[thread].append(cycle)

        # Thread transitions, in effect from the next cycle
        begin = None
        if txn is not None:
            thread, commit, timestamp = txn
            state = self.threads[thread]
            if commit:
                if (active >> thread) & 1:
                    self.commit_count += 1
                    state.state = SWEEPING
                    state.losses = 0
                    state.promoted = False
                    self._sweep_started(thread, cycle)
            elif (active_before >> thread) & 1:
                self.protocol_error_count += 1
            else:
                begin = (thread, timestamp)
        for thread in bits(abort_now):
            state = self.threads[thread]
            self.abort_count += 1
            if not state.promoted:
                state.losses = min(state.losses + 1, 15)
                self.most_losses = max(self.most_losses, state.losses)
                if state.losses >= self.threshold:
                    state.promoted = True
            state.state = ABORTED
            self._sweep_started(thread, cycle)
        for thread, state in enumerate(self.threads):
            if (abort_now >> thread) & 1 or (committing >> thread) & 1:
                continue
            if state.state == ABORTED:
                state.state = SWEEPING
        if begin is not None:
            thread, timestamp = begin
            state = self.threads[thread]
            target = state.epoch ^ 1
            state.sweeps.pop(target, None)
            self.sweep_windows[thread] = [s for s in self.sweep_windows[thread] if s.epoch != target]
            state.epoch = target
            state.state = ACTIVE
            if not state.promoted:
                state.timestamp = timestamp & MASK32

        self.before = now
        self.cycle += 1
        self.time += 1
        outputs = self.outputs()
        outputs["response"] = response
        outputs["vector"] = abort_now
        outputs["cause"] = cause
        return outputs

    def _sweep_started(self, thread, cycle):
        """The age rule of `cycle` starts a sweep, or queues it behind a running one."""
        state = self.threads[thread]
        state.sweeps[state.epoch] = self.time
        first = last = cycle
        for sweep in self.sweep_windows[thread]:
            if sweep.last + self.sweep_longest >= cycle:
                first = max(first, sweep.first + SWEEP_SHORTEST)
                last = max(last, sweep.last + self.sweep_longest)
        self.sweep_windows[thread].append(Sweep(state.epoch, first, last))

    def outputs(self):
        """Outputs of the current cycle that follow from state: txn_promoted and
        txn_busy with the bits that are known."""
        active, epochs = self.masks()
        busy = 0
        known = 0
        last = self.cycle - 1
        for thread in range(THREADS):
            if (active >> thread) & 1:
                known |= 1 << thread
                continue
            reasons = []
            epoch = (epochs >> thread) & 1
            for sweep in self.sweep_windows[thread]:
                if sweep.epoch != epoch:
                    reasons.append(sweep.running(last, self.sweep_longest))
            # An access is in flight from its handshake until its age rule, six
            # cycles later. Whether the cycle after that still shows it is not
            # fixed (interface specification, section 2.4), so it is left open.
            recent = [c for c in self.access_cycles[thread] if c >= self.cycle - 8]
            self.access_cycles[thread] = recent
            if any(self.cycle - 6 <= c < self.cycle for c in recent):
                reasons.append(1)
            elif any(c == self.cycle - 7 for c in recent):
                reasons.append(None)
            if 1 in reasons:
                busy |= 1 << thread
                known |= 1 << thread
            elif None not in reasons:
                known |= 1 << thread
        return {"response": None, "vector": 0, "cause": 0, "promoted": self.promoted_vector(),
                "busy": busy, "busy_known": known}

    def begin_allowed(self, thread, cycle):
        """True when a begin handshaken in `cycle` surely finds its sweep finished."""
        target = self.threads[thread].epoch ^ 1
        for sweep in self.sweep_windows[thread]:
            if sweep.epoch == target and sweep.last + self.sweep_longest >= cycle - 2:
                return False
        return True


def abort_words(aborts):
    """Abort vector and cause word of an {thread: cause} map."""
    vector = 0
    cause = 0
    for thread, reason in aborts.items():
        vector |= 1 << thread
        cause |= reason << (2 * thread)
    return vector, cause
