# ============================================================================
# evict.py  Victim choice, folding and signature hit scenario
# ============================================================================

from model.gen_expected import REG_THREAD_STATE
from model.tcu_model import MASK32, make_line


def local(time, thread):
    return ((time << 9) | (1 << 3) | thread) & MASK32


def remote(time):
    return ((time << 9) | (2 << 3)) & MASK32


YOUNG = remote(0x8000)
OLD = remote(0x10)


def build(s):
    s.wait_ready()
    for thread in (1, 2, 3, 4):
        s.begin(thread, local(0x100 * thread, thread))

    # Both ways live: the LRU way is the victim and folds
    l0 = make_line(2, 0x40, 0x10)
    l1 = make_line(2, 0x40, 0x11)
    l2 = make_line(2, 0x40, 0x12)
    l3 = make_line(2, 0x40, 0x13)
    s.write(1, l0)
    s.write(1, l1)
    s.read(2, l2)
    s.probe(s.alias(l0), False, YOUNG)
    s.probe(s.alias(l1), False, YOUNG)
    s.probe(l0, False, YOUNG)
    s.probe(l1, False, YOUNG)
    s.probe(s.alias(l0, banks=(0,)), False, YOUNG)
    s.probe(s.alias(l0, banks=(1,)), False, YOUNG)
    s.read(1, l1)
    s.read(3, l3)
    s.probe(s.alias(l2), True, YOUNG)
    s.probe(s.alias(l2), False, YOUNG)
    s.probe(l2, True, YOUNG)

    # A way without live bits goes first, whatever the LRU bit says
    m0 = make_line(3, 0x41, 0x20)
    m1 = make_line(3, 0x41, 0x21)
    m2 = make_line(3, 0x41, 0x22)
    s.read(1, m0)
    s.read(4, m1)
    s.commit(4)
    s.read(3, m2)
    s.probe(s.alias(m0), True, YOUNG)
    s.probe(m0, True, YOUNG)
    s.probe(s.alias(m1), True, YOUNG)

    # Accesses hit signatures too
    s.begin(6, local(0x50, 6))
    s.read(6, s.alias(l0, start=0x6B000))
    s.write(6, s.alias(l0, start=0x7C000))
    s.apb_read(REG_THREAD_STATE)
    s.probe(s.alias(l0, start=0x8D000), False, YOUNG)

    # A sweep start clears the signatures of its thread
    s.probe(s.alias(l2, start=0x9E000), True, YOUNG)
    s.commit(2)
    s.probe(s.alias(l2, start=0x9E000), True, YOUNG)

    # Only live bits fold: a stale read bit stays out of the signature
    n0 = make_line(4, 0xFE, 0x30)
    n1 = make_line(4, 0xFE, 0x31)
    n2 = make_line(4, 0xFE, 0x32)
    s.begin(5, local(0x500, 5))
    s.begin(0, local(0x520, 0))
    s.read(5, n0)
    s.read(3, n0)
    s.commit(5)
    s.begin(5, local(0x600, 5))
    s.read(6, n1)
    s.read(0, n2)
    s.probe(s.alias(n0), False, YOUNG)
    s.probe(s.alias(n0), True, OLD)
    s.drain()

    # Many evictions from one set into both signatures of one thread
    s.begin(7, local(0x700, 7))
    lines = [make_line(5, 0x50, 0x100 + i) for i in range(24)]
    for i, line in enumerate(lines):
        if i % 3 == 2:
            s.write(7, line)
        else:
            s.read(7, line)
    for line in lines:
        s.probe(line, False, YOUNG)
    for i in range(24):
        s.probe(make_line(5, (0x51 + 7 * i) % 256, 0x2000 + 13 * i), True, YOUNG)

    # A write against a read signature, then a probe against both
    s.begin(1, local(0x20, 1))
    s.write(1, lines[0])
    s.probe(lines[2], True, OLD)
    s.drain()
    every_signature(s)
    fold_meets_clear(s)
    deep_write_buffer(s)
    epoch_zero_in_way_one(s)
    fold_in_flight_reader(s)
    signature_bank_edges(s)
    accesses_that_cannot_conflict(s)
    s.check_counters()


def fold_sequence(slice_index, set_index, thread):
    """Writes then reads in one set: ten writes and ten reads fold into the signatures."""
    writes = [make_line(slice_index, set_index, 0x4000 + 0x40 * thread + i) for i in range(10)]
    reads = [make_line(slice_index, set_index, 0x4020 + 0x40 * thread + i) for i in range(12)]
    return writes, reads


def every_signature(s):
    """Each thread alone folds into both signatures of every slice, so that a probe
    sees that thread's signatures only. An older thread then hits one through the
    access path of one slice."""
    checked = []
    for thread in range(8):
        s.begin(thread, local(0x3000 + thread, thread))
        folded = {}
        with s.group():
            for slice_index in range(8):
                writes, reads = fold_sequence(slice_index, 0x60 + thread, thread)
                folded[slice_index] = (writes, reads)
                port = slice_index % 2
                start = 22 * (slice_index // 2)
                for i, line in enumerate(writes):
                    s.write(thread, line, at=start + i, port=port)
                for i, line in enumerate(reads):
                    s.read(thread, line, at=start + 10 + i, port=port)
        with s.group(settle=30):
            at = 0
            for slice_index in range(8):
                writes, reads = folded[slice_index]
                for line in writes[:8]:
                    s.probe(line, False, YOUNG, at=at, flow=True)
                    at += 1
                for line in reads[:10]:
                    s.probe(line, True, YOUNG, at=at, flow=True)
                    at += 1
                for line in reads[:4]:
                    s.probe(line, False, YOUNG, at=at, flow=True)
                    at += 1
        checked.append((thread, folded))

        # The access path of slice `thread` against the signatures of this thread
        other = (thread + 1) % 8
        writes, reads = folded[thread]
        s.begin(other, local(0x2F00 + other, other))
        if thread % 2:
            s.write(other, reads[0])
        else:
            s.read(other, writes[0])
        s.commit(other)
        s.commit(thread)
        s.drain()

    # Commits and aborts cleared every signature
    for thread in range(8):
        s.begin(thread, local(0x3100 + thread, thread))
    with s.group(settle=30):
        at = 0
        for thread, folded in checked:
            for slice_index in range(8):
                writes, reads = folded[slice_index]
                s.probe(writes[thread % 8], False, YOUNG, at=at, flow=True)
                s.probe(reads[(thread + slice_index) % 10], True, YOUNG, at=at + 1, flow=True)
                at += 2
    for thread in range(8):
        s.commit(thread)
    s.drain()


def fold_meets_clear(s):
    """An eviction folds a thread's live bits in the cycles around its commit. Whatever
    the order of the fold and the clear, the thread's next transaction starts with
    empty signatures."""
    s.begin(7, local(0x10, 7))
    for slice_index in range(8):
        plans = ((2, False, 0x10), (5, False, 0x18), (3, True, 0x20))
        victims = {}
        for thread, write, base in plans:
            s.begin(thread, local(0x3200 + thread, thread))
            victims[thread] = []
            for i in range(5):
                victim = make_line(slice_index, base + i, 0x500 + thread)
                keeper = make_line(slice_index, base + i, 0x510 + thread)
                victims[thread].append(victim)
                if write:
                    s.write(thread, victim)
                    s.write(thread, keeper)
                else:
                    s.read(thread, victim)
                    s.read(thread, keeper)
        for thread, write, base in plans:
            with s.group():
                for i in range(5):
                    s.read(7, make_line(slice_index, base + i, 0x520 + slice_index), at=1 + i, exact=True)
                s.commit(thread, at=8, exact=True)
        for thread, write, base in plans:
            s.begin(thread, local(0x3300 + thread, thread))
        with s.group():
            at = 0
            for thread, write, base in plans:
                for victim in victims[thread]:
                    s.probe(victim, not write, YOUNG, at=at, flow=True)
                    at += 1
        for thread, write, base in plans:
            s.commit(thread)
        s.drain(900)
    s.commit(7)
    s.drain()


def begin_at_epoch(s, thread, epoch, timestamp):
    """Begins thread so that its epoch bit is epoch, with an empty transaction first if needed."""
    if s.model.threads[thread].epoch == epoch:
        s.begin(thread, timestamp)
        s.commit(thread)
        s.drain()
    s.begin(thread, timestamp)
    assert s.model.threads[thread].epoch == epoch


def way_tags(s, line):
    slice_index, set_index = line & 0x7, (line >> 3) & 0xFF
    ways = s.model.slices[slice_index].sets[set_index].ways
    return [way.tag if way.valid else None for way in ways]


def deep_write_buffer(s):
    """Two bursts of reads at the full rate of one slice fill every write-buffer entry.
    Thread 3, at epoch 0 and holding nothing, never shows in the lines of way 1."""
    begin_at_epoch(s, 3, 0, local(0x4003, 3))
    s.begin(5, local(0x4105, 5))
    s.begin(6, local(0x4206, 6))
    firsts = [make_line(0, 0xB0 + i, 0x600 + i) for i in range(16)]
    seconds = [make_line(0, 0xB0 + i, 0x700 + i) for i in range(16)]
    for thread, lines in ((5, firsts), (6, seconds)):
        with s.group(settle=40):
            for i, line in enumerate(lines):
                s.read(thread, line, at=i, port=0, flow=True)
    for first, second in zip(firsts, seconds):
        assert way_tags(s, second) == [first >> 11, second >> 11]
    s.commit(5)
    s.commit(6)
    with s.group(settle=30):
        for i, line in enumerate(seconds):
            s.probe(line, True, YOUNG, at=i, flow=True)
    s.drain()
    with s.group(settle=30):
        for i, line in enumerate(seconds + firsts):
            s.probe(line, True, YOUNG, at=i, flow=True)
    s.commit(3)
    s.drain()


def epoch_zero_in_way_one(s):
    """Every thread at epoch 0 holds a line in way 1. Probes in every cycle after the access
    find it in flight, in A5 and in the write buffer, which they keep from SRAM P, and
    later probes find it in SRAM P."""
    for thread in range(8):
        begin_at_epoch(s, thread, 0, local(0x4200 + thread, thread))
    for thread in range(8):
        first, second = (make_line(0, 0xC0 + thread, 0x800 + i) for i in range(2))
        s.read((thread + 1) % 8, first)
        with s.group(settle=30):
            if thread % 2:
                s.write(thread, second, at=0, port=0, exact=True)
            else:
                s.read(thread, second, at=0, port=0, exact=True)
            for at in range(1, 15):
                s.probe(second, True, YOUNG, at=at, flow=True)
        assert way_tags(s, second)[1] == second >> 11
        s.idle(40)
        s.probe(second, True, YOUNG)
        s.probe(second, False, YOUNG)
    s.probe(make_line(0, 0xC4, 0x801), True, OLD)
    for thread in range(8):
        s.commit(thread)
    s.drain()


def fold_in_flight_reader(s):
    """A read of a line evicted two to four cycles earlier sees the fold in flight, or the
    signature after it, and no other thread. Thread 4 is active and holds nothing."""
    for offset, set_index in ((2, 0xD0), (3, 0xD1), (4, 0xD2)):
        s.begin(2, local(0x4302, 2))
        s.begin(4, local(0x4404, 4))
        s.begin(5, local(0x4005, 5))
        a, b, c = (make_line(0, set_index, 0x900 + i) for i in range(3))
        s.read(2, a)
        s.read(2, b)
        with s.group():
            s.read(2, c, at=0, port=0, exact=True)
            s.read(5, a, at=offset, port=0, exact=True)
        assert way_tags(s, c)[0] == c >> 11
        for thread in (2, 4, 5):
            s.commit(thread)
        s.drain()


def line_with_indices(s, slice_index, set_index, index1, avoid_index0=None):
    tag = 0xA00
    while True:
        line = make_line(slice_index, set_index, tag)
        indices = s.model.signature_indices(line >> 3)
        if indices[1] == index1 and indices[0] != avoid_index0:
            return line, indices
        tag += 1


def signature_bank_edges(s):
    """Lines folded into one thread's read and write signatures at both ends, a quarter and
    the middle of bank 1 hit, and probes that share one bank index with them miss."""
    banks = s.model.signature_bits // 2
    for number, index1 in enumerate((0, banks // 4, banks // 2, banks - 1)):
        s.begin(2, local(0x4502, 2))
        s.begin(7, local(0x4507, 7))
        written, written_indices = line_with_indices(s, 0, 0xE0 + 2 * number, index1)
        read, _ = line_with_indices(s, 0, 0xE1 + 2 * number, index1, written_indices[0])
        for line, write in ((written, True), (read, False)):
            set_index = (line >> 3) & 0xFF
            if write:
                s.write(2, line)
            else:
                s.read(2, line)
            s.read(7, make_line(0, set_index, 0xB00))
            s.read(7, make_line(0, set_index, 0xB01))
            assert line >> 11 not in way_tags(s, line)
        s.probe(written, False, YOUNG)
        s.probe(written, True, YOUNG)
        s.probe(read, True, YOUNG)
        s.probe(read, False, YOUNG)
        s.probe(s.alias(written, banks=(0,)), False, YOUNG)
        s.probe(s.alias(written, banks=(1,)), False, YOUNG)
        s.probe(s.alias(read, banks=(0,)), True, YOUNG)
        s.probe(s.alias(read, banks=(1,)), True, YOUNG)
        s.commit(2)
        s.commit(7)
        s.drain()


def signature_banks(s, slice_index, thread):
    """Bits set in each bank of the thread's read and write signatures together."""
    unit = s.model.slices[slice_index]
    read, write = unit.read_signature[thread].banks, unit.write_signature[thread].banks
    return read[0] | write[0], read[1] | write[1]


def clear_in_bank(s, slice_index, banks, clear, start):
    """A line of the slice, outside the directory, whose index is clear in bank `clear`
    of the given bank bits and set in the other bank."""
    tag = start
    while True:
        for set_index in range(0x80, 0x100):
            line = make_line(slice_index, set_index, tag)
            indices = s.model.signature_indices(line >> 3)
            other = 1 - clear
            if (not (banks[clear] >> indices[clear]) & 1 and (banks[other] >> indices[other]) & 1
                    and line >> 11 not in way_tags(s, line)):
                return line
        tag += 1


def accesses_that_cannot_conflict(s):
    """Thread 1 folds reads and writes into its signatures of every slice. Another
    thread then writes lines whose index is clear in one bank of those signatures and
    set in the other: no lookup can hit, so none may abort. A read of a line that
    aliases a folded write in both banks hits. The younger reader loses, and in the
    last slice an older reader wins and thread 1 aborts."""
    # Commits clear any promotion left from earlier cases
    for thread in range(8):
        s.begin(thread, local(0x4500 + thread, thread))
        s.commit(thread)
    s.drain()

    s.begin(1, local(0x4600, 1))
    folded = []
    for slice_index in range(8):
        writes, reads = fold_sequence(slice_index, 0x70 + slice_index, 1)
        for line in writes[:6]:
            s.write(1, line)
        for line in reads[:6]:
            s.read(1, line)
        folded.append(writes[0])

    # Thread 0 reads twice, the second time restarted and older than thread 1
    readers = (2, 3, 4, 5, 6, 7, 0, 0)
    for slice_index, reader in enumerate(readers):
        older_reader = slice_index == 7
        s.begin(reader, local(0x4580 if older_reader else 0x4700 + slice_index, reader))
        banks = signature_banks(s, slice_index, 1)
        for number in range(8):
            line = clear_in_bank(s, slice_index, banks, number % 2, 0xC000 + 0x40 * number)
            assert s.model.access_conflicts(reader, line, True) == 0
            s.write(reader, line)
        alias = s.alias(folded[slice_index], start=0xD000)
        assert s.model.access_conflicts(reader, alias, False) == 1 << 1
        s.read(reader, alias)
        assert s.model.active(reader) == older_reader
    assert not s.model.active(1)
    s.drain()
