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
        if not self.active(thread):
            return False
        return ((way.epoch >> thread) & 1) == self.threads[thread].epoch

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
        epoch = state.epoch
        state.state = SWEEPING
        state.sweeps[epoch] = self.time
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
            if t == exclude or not self.active(t):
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
        epoch = self.threads[thread].epoch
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
            indices = self.signature_indices(make_line(slice_index, set_index, evicted.tag) >> 3)
            unit = self.slices[slice_index]
            for t in range(THREADS):
                if read & (1 << t):
                    unit.read_signature[t].insert(indices)
                if write_bits & (1 << t):
                    unit.write_signature[t].insert(indices)
            folded = (make_line(slice_index, set_index, evicted.tag), read, write_bits)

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


def abort_words(aborts):
    """Abort vector and cause word of an {thread: cause} map."""
    vector = 0
    cause = 0
    for thread, reason in aborts.items():
        vector |= 1 << thread
        cause |= reason << (2 * thread)
    return vector, cause
