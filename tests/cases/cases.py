# ============================================================================
# cases.py  Review and model-checking cases for one unit
# ============================================================================

from model.gen_expected import (
    REG_ABORT_COUNT, REG_COMMIT_COUNT, REG_MBIST_STATUS, REG_PROMOTED, REG_THREAD_STATE,
)
from model.tcu_model import MASK32, make_line


def local(time, thread):
    return ((time << 9) | (1 << 3) | thread) & MASK32


def remote(time):
    return ((time << 9) | (2 << 3)) & MASK32


YOUNG = remote(0x8000)
OLD = remote(0x10)

MBIST_DONE = 1 << 29
MBIST_STATUS_MASK = 0xF000FFFF
# Tag of every way in the power-up pattern of the simulation SRAM model
GARBAGE_TAG = (1 << 35) - 1


def build(s):
    s.wait_ready()
    first_cycle_after_init(s, 0x80)
    s.drain()
    r1_evicted_line_in_flight(s)
    r2_commit_after_conflicting_access(s)
    r3_probe_in_flight_at_last_commit(s)
    r4_begins_within_one_sweep(s)
    r5_evictions_during_sweep(s)
    r6_probe_storm_with_same_slice_writes(s)
    r13_promotion_keeps_timestamp(s)
    r14_probe_behind_queued_access(s)
    r15_commit_against_abort(s)
    r16_sweep_next_to_access(s)
    r17_equal_timestamps(s)
    r7_mbist_interlock_and_first_access(s)
    r8_core_reset_after_mbist(s)
    r10_probe_and_access_in_one_cycle(s)
    probe_after_access_at_every_distance(s)
    two_accesses_to_one_slice(s)
    back_to_back_on_one_set(s)
    probes_behind_queued_accesses(s)
    queue_match_in_every_slice(s)
    r19_victim_in_its_a5_cycle(s)
    r20_signature_read_masked(s)
    r21_victim_entry_counts_live_bits(s)
    r22_begin_waits_for_accesses(s)
    r23_clear_wins_over_fold(s)
    same_slice_pair_then_probe(s)
    begin_judged_before_handshake(s)
    r24_kept_timestamp_window(s)
    probe_reads_sram_after_a5(s)


def r1_evicted_line_in_flight(s):
    s.begin(1, local(0x100, 1))
    s.begin(3, local(0x300, 3))
    cases = ((1, 0x20, 7), (2, 0x21, 5), (3, 0x22, 6), (4, 0x23, 4))
    for delay, set_index, writer in cases:
        s.begin(writer, local(0x700 + set_index, writer))
    for delay, set_index, writer in cases:
        victim = make_line(6, set_index, 0x80)
        s.write(3, victim)
        s.read(3, make_line(6, set_index, 0x81))
        with s.group():
            s.read(1, make_line(6, set_index, 0x82), at=0, exact=True)
            s.probe(victim, False, YOUNG, at=delay, exact=True)
            s.write(writer, victim, at=delay + 2, exact=True)
    s.probe(make_line(6, 0x20, 0x80), True, OLD)
    s.commit(1)
    s.drain()


def r2_commit_after_conflicting_access(s):
    line = make_line(1, 0x30, 0x90)
    s.begin(5, local(0x50, 5))
    s.begin(3, local(0x300, 3))
    s.read(5, line)
    with s.group():
        s.write(3, line, at=0, exact=True)
        s.commit(3, at=2, late=True)
    s.apb_read(REG_COMMIT_COUNT)

    # An access in the cycle of its thread's abort records nothing
    held = make_line(2, 0x31, 0x91)
    other = make_line(3, 0x32, 0x92)
    s.begin(2, local(0x20, 2))
    s.read(5, held)
    s.read(2, other)
    with s.group():
        s.probe(other, True, OLD, at=0, exact=True)
        s.write(2, held, at=6, exact=True)
    s.probe(held, True, OLD)
    s.commit(5)
    s.drain()


def r3_probe_in_flight_at_last_commit(s):
    line = make_line(4, 0x33, 0x93)
    s.begin(4, local(0x400, 4))
    s.read(4, line)
    with s.group():
        s.commit(4, at=2, exact=True)
        s.probe(line, True, YOUNG, at=0, exact=True)
    s.drain()
    s.apb_read(REG_THREAD_STATE)
    s.begin(4, local(0x410, 4))
    s.commit(4)
    s.begin(4, local(0x420, 4))
    s.write(4, line)
    s.probe(line, False, YOUNG)
    s.commit(4)
    s.drain()


def r4_begins_within_one_sweep(s):
    with s.group():
        s.begin(6, local(0x600, 6), at=0)
        for i in range(4):
            s.write(6, make_line(2 * i, 0x40, 0xA0), at=2 + i // 2)
        s.commit(6, at=5, late=True)
        s.begin(6, local(0x610, 6), at=6)
        for i in range(4):
            s.write(6, make_line(2 * i + 1, 0x41, 0xA1), at=8 + i // 2)
        s.commit(6, at=11, late=True)
    s.begin(0, local(0x620, 0))
    s.commit(0)
    s.begin(6, local(0x630, 6))
    s.probe(make_line(1, 0x41, 0xA1), True, OLD)
    s.drain()


def r5_evictions_during_sweep(s):
    s.begin(3, local(0x700, 3))
    s.begin(1, local(0x710, 1))
    lines = []
    for set_index in range(0xF8, 0x100):
        lines.append(make_line(1, set_index, 0xB0))
        s.write(3, lines[-1])
        s.read(3, make_line(1, set_index, 0xB1))
    s.commit(3)
    with s.group():
        for i, set_index in enumerate(range(0xF8, 0x100)):
            s.read(1, make_line(1, set_index, 0xB2), at=i)
    s.begin(3, local(0x720, 3))
    for line in lines:
        s.probe(line, False, YOUNG)
    s.begin(0, local(0x30, 0))
    s.write(0, lines[0])
    s.read(0, lines[1])
    s.commit(0)
    s.commit(1)
    s.commit(3)
    s.drain()


def r6_probe_storm_with_same_slice_writes(s):
    s.begin(2, local(0x800, 2))
    lines = [make_line(0, i, 0xC0) for i in range(48)]
    with s.group(settle=40):
        for i, line in enumerate(lines):
            s.probe(make_line(0, i, 0xC8), False, YOUNG, at=i, flow=True)
            s.write(2, line, at=i, port=i % 2, flow=True)
    for line in lines:
        s.probe(line, True, YOUNG)
    s.probe(lines[-1], True, OLD)
    s.drain()


def r13_promotion_keeps_timestamp(s):
    line = make_line(5, 0x50, 0xD0)
    held = make_line(5, 0x51, 0xD1)
    s.begin(7, local(0x900, 7))
    for attempt in range(4):
        s.begin(6, local(0x910 + attempt, 6))
        s.write(7, make_line(5, 0x52 + attempt, 0xD2))
        s.write(6, make_line(5, 0x52 + attempt, 0xD2))
        if attempt == 1:
            s.drain()
    s.apb_read(REG_PROMOTED)
    s.drain()
    s.begin(6, local(0xF00, 6))
    s.write(6, line)
    s.probe(line, False, remote(0x920))
    s.read(7, held)
    s.write(6, held)
    s.commit(6)
    s.apb_read(REG_PROMOTED)
    s.drain()


def r14_probe_behind_queued_access(s):
    s.begin(1, local(0xA00, 1))
    s.begin(2, local(0xA10, 2))
    target = make_line(0, 0x90, 0xE0)
    with s.group(settle=40):
        for i in range(24):
            s.probe(make_line(0, 0x60 + i, 0xE8), False, YOUNG, at=i, flow=True)
            s.write(2, make_line(0, 0x60 + i, 0xE1), at=i, port=0, flow=True)
        s.read(1, target, at=24, port=1, late=True)
        s.probe(target, True, YOUNG, at=1, flow=True)
        for i in range(8):
            s.write(2, make_line(0, 0x80 + i, 0xE1), at=i, port=0, flow=True)
    s.probe(target, True, OLD)
    s.commit(2)
    s.commit(1)
    s.drain()


def r15_commit_against_abort(s):
    first = make_line(6, 0x58, 0xF0)
    second = make_line(6, 0x59, 0xF1)
    s.begin(4, local(0xB00, 4))
    s.read(4, first)
    with s.group():
        s.commit(4, at=5, exact=True)
        s.probe(first, True, OLD, at=0, exact=True)
    s.begin(4, local(0xB10, 4))
    s.read(4, second)
    with s.group():
        s.probe(second, True, OLD, at=0, exact=True)
        s.commit(4, at=6, exact=True)
    s.apb_read(REG_COMMIT_COUNT)
    s.apb_read(REG_ABORT_COUNT)
    s.drain()


def r16_sweep_next_to_access(s):
    lines = [make_line(4 * (i % 2), i // 2, 0x110) for i in range(128)]
    s.begin(3, local(0xC00, 3))
    with s.group():
        for i, line in enumerate(lines):
            s.write(3, line, at=i // 2)
        s.commit(3, at=65, late=True)
        s.begin(3, local(0xC10, 3), at=66)
        for i, line in enumerate(lines):
            s.write(3, line, at=68 + i)
    for line in lines[::4]:
        s.probe(line, True, YOUNG)
    s.drain()
    for line in lines[1::4]:
        s.probe(line, False, YOUNG)
    s.probe(lines[-1], True, OLD)
    s.drain()


def r17_equal_timestamps(s):
    same = local(0xD00, 1)
    first = make_line(7, 0x5A, 0x120)
    second = make_line(7, 0x5B, 0x121)
    third = make_line(7, 0x5C, 0x122)
    s.begin(1, same)
    s.begin(2, same)
    s.read(1, first)
    s.write(2, first)
    s.begin(2, same)
    s.read(2, second)
    s.write(1, second)
    s.write(2, third)
    s.probe(third, False, same)
    s.drain()


def r7_mbist_interlock_and_first_access(s):
    s.begin(0, local(0xE00, 0))
    s.mbist()
    s.apb_read(REG_MBIST_STATUS)
    s.mbist(through_apb=True)
    s.apb_read(REG_MBIST_STATUS)
    s.commit(0)
    s.drain()
    s.mbist()
    first_cycle_after_init(s, 0xE10)
    s.apb_read(REG_MBIST_STATUS, MBIST_DONE, MBIST_STATUS_MASK)
    s.drain()


def r8_core_reset_after_mbist(s):
    held = [make_line(3, 0x01, 0x140), make_line(4, 0x02, 0x141)]
    for thread, line in enumerate(held):
        s.begin(thread, local(0xE30 + thread, thread))
        if s.model.threads[thread].epoch != 1:
            s.commit(thread)
            s.begin(thread, local(0xE40 + thread, thread))
        s.write(thread, line)
    s.core_reset()
    first_cycle_after_init(s, 0xE20)
    for line in held:
        s.probe(line, True, OLD)
    s.apb_read(REG_COMMIT_COUNT)
    s.drain()


def first_cycle_after_init(s, time):
    """A begin presented while the ports are down, and accesses from its handshake on."""
    with s.group():
        s.begin(0, local(time, 0), late=True)
        s.begin(1, local(time + 1, 1), at=1)
        s.write(1, make_line(3, 0x00, GARBAGE_TAG), at=3)
        s.read(0, make_line(5, 0xFF, GARBAGE_TAG), at=3)
    s.probe(make_line(3, 0x00, GARBAGE_TAG), True, YOUNG)
    s.probe(make_line(2, 0x10, GARBAGE_TAG), True, OLD)
    s.commit(0)
    s.commit(1)


def r10_probe_and_access_in_one_cycle(s):
    victim = make_line(2, 0x70, 0x130)
    s.begin(3, local(0xF00, 3))
    s.begin(2, local(0xF10, 2))
    s.write(3, victim)
    s.read(3, make_line(2, 0x70, 0x131))
    with s.group(unordered=True):
        s.probe(victim, False, YOUNG, at=0, exact=True)
        s.write(2, make_line(2, 0x70, 0x132), at=0, exact=True)
    with s.group(unordered=True):
        s.probe(make_line(2, 0x71, 0x133), True, OLD, at=0, exact=True)
        s.write(2, make_line(2, 0x71, 0x133), at=0, exact=True)
    s.commit(2)
    s.commit(3)
    s.drain()


def probe_after_access_at_every_distance(s):
    """A probe counts an access handshaken any number of cycles before it."""
    s.begin(1, local(0x1100, 1))
    for delay in range(1, 8):
        line = make_line(delay % 8, 0x80 + delay, 0x150)
        with s.group():
            s.write(1, line, at=0, exact=True)
            s.probe(line, False, YOUNG, at=delay, exact=True)
    for delay in range(1, 8):
        line = make_line(delay % 8, 0x88 + delay, 0x151)
        with s.group():
            s.read(1, line, at=0, exact=True)
            s.probe(line, True, YOUNG, at=delay, exact=True)
    s.probe(make_line(3, 0x8B, 0x151), True, OLD)
    s.drain()


def two_accesses_to_one_slice(s):
    """Port 0 goes first, and port 1 sees its update."""
    first = make_line(4, 0x90, 0x160)
    second = make_line(4, 0x91, 0x161)
    s.begin(1, local(0x1200, 1))
    s.begin(2, local(0x1300, 2))
    with s.group():
        s.read(2, first, at=0, port=0, exact=True)
        s.write(1, first, at=0, port=1, exact=True)
    s.begin(2, local(0x1310, 2))
    with s.group():
        s.write(2, second, at=0, port=0, exact=True)
        s.read(1, second, at=0, port=1, exact=True)
    s.commit(1)
    s.drain()


def back_to_back_on_one_set(s):
    """Accesses of one slice in consecutive cycles: on one set the second sees the
    first's word, and on sets one bit apart neither takes the other's word."""
    s.begin(1, local(0x1400, 1))
    for slice_index in range(8):
        base = 0x20 + 8 * slice_index
        same = [make_line(slice_index, base, 0x170 + i) for i in range(3)]
        with s.group():
            for i, line in enumerate(same):
                s.write(1, line, at=i, port=0, exact=True)
            s.probe(same[0], False, YOUNG, at=4, exact=True)
            for bit in range(8):
                near = make_line(slice_index, base ^ (1 << bit), 0x178)
                s.read(1, make_line(slice_index, base, 0x179 + bit), at=5 + 2 * bit, port=1, exact=True)
                s.read(1, near, at=6 + 2 * bit, port=1, exact=True)
        with s.group():
            at = 0
            for line in same:
                s.probe(line, False, YOUNG, at=at, flow=True)
                at += 1
            for bit in range(8):
                s.probe(make_line(slice_index, base ^ (1 << bit), 0x179 + bit), True, YOUNG, at=at, flow=True)
                s.probe(make_line(slice_index, base, 0x178), True, YOUNG, at=at + 1, flow=True)
                s.probe(make_line(slice_index, base ^ (1 << bit), 0x178), True, YOUNG, at=at + 2, flow=True)
                at += 3
    s.commit(1)
    s.drain()


def probes_behind_queued_accesses(s):
    """A storm fills the queue of one slice, and each probe follows the access to its line
    by one cycle and must count it wherever it waits."""
    for slice_index, thread in ((0, 2), (5, 3)):
        s.begin(thread, local(0x1500 + thread, thread))
        with s.group(settle=60):
            for i in range(24):
                line = make_line(slice_index, 0xA0 + i, 0x180)
                if i % 3 == 2:
                    s.read(thread, line, at=i, port=0, late=True)
                    s.probe(line, True, YOUNG, at=i + 1, flow=True)
                else:
                    s.write(thread, line, at=i, port=0, late=True)
                    s.probe(line, False, YOUNG, at=i + 1, flow=True)
                s.read(thread, make_line(slice_index, 0xC0 + i, 0x181), at=i, port=1, flow=True)
        s.commit(thread)
        s.drain()


def queue_match_in_every_slice(s):
    """In every slice, accesses every cycle keep SRAM A busy, the write buffer fills and
    the input queue with it. Probes then find the newest accesses while they still wait
    in the queue. Every access is checked afterwards, so none may be lost."""
    for slice_index in range(8):
        thread = slice_index % 7 + 1
        s.begin(thread, local(0x1600 + thread, thread))
        for kind, tag in (("write", 0x190), ("read", 0x191)):
            lines = [make_line(slice_index, 0x80 + i, tag) for i in range(25)]
            access = s.write if kind == "write" else s.read
            with s.group(settle=60):
                for i in range(24):
                    access(thread, lines[i], at=i, port=0, flow=True)
                access(thread, lines[24], at=24, port=0, late=True)
                for i in range(4):
                    s.probe(lines[24 - i], kind == "read", YOUNG, at=25 + i, flow=True)
            with s.group(settle=30):
                for i in range(24):
                    s.probe(lines[i], kind == "read", YOUNG, at=i, flow=True)
        s.commit(thread)
    s.drain()


YOUNGER = (2, 3, 4, 5, 6, 7, 2)
HOLDERS = (0, 2, 3, 4, 5, 6, 7)


def r19_victim_in_its_a5_cycle(s):
    """An evicted line stays visible to a probe and to an access at every offset after
    the evicting access."""
    s.begin(1, local(0x1800, 1))
    s.begin(0, local(0x1810, 0))
    for kind in ("probe", "access"):
        for offset in range(7):
            set_index = (0x10 if kind == "probe" else 0x20) + offset
            a, b, c = (make_line(2, set_index, 0x200 + tag) for tag in range(3))
            writer = YOUNGER[offset]
            if kind == "access":
                if offset == 6:
                    s.drain()
                s.begin(writer, local(0x1900 + 0x10 * offset + writer, writer))
            s.read(1, a)
            s.write(0, b)
            with s.group(unordered=(kind == "probe" and offset < 2)):
                if kind == "probe":
                    if offset < 2:
                        s.probe(a, True, YOUNG, at=offset, exact=True)
                        s.write(0, c, at=0, port=0, exact=True)
                    else:
                        s.write(0, c, at=0, port=0, exact=True)
                        s.probe(a, True, YOUNG, at=offset, exact=True)
                else:
                    s.write(0, c, at=0, port=0, exact=True)
                    s.write(writer, a, at=offset, port=1, exact=True)
    s.commit(0)
    s.commit(1)
    s.drain()


def r20_signature_read_masked(s, slices=(3,), offsets=range(-4, 5)):
    """A thread ends, by a commit or by an abort, and begins again at once. Its old
    signature never counts for the new attempt, whatever the offset of a probe or of
    another thread's read."""
    holders = (0, 2, 3, 4, 5, 6, 7)
    for slice_index in slices:
        for kind in ("probe", "read"):
            for ending in ("commit", "abort"):
                if kind == "read":
                    s.begin(1, local(0x1A00 + slice_index, 1))
                for number, offset in enumerate(offsets):
                    holder = holders[number % len(holders)]
                    if number and number % len(holders) == 0:
                        s.drain(900)
                    set_index = 0x30 + 32 * (kind == "read") + 16 * (ending == "abort") + number
                    a, b, c, d = (make_line(slice_index, set_index, 0x210 + tag) for tag in range(4))
                    s.begin(holder, local(0x1A10 + 0x10 * number + holder, holder))
                    s.write(holder, a)
                    s.write(holder, b)
                    s.write(holder, c)
                    s.write(holder, d)
                    with s.group():
                        if ending == "commit":
                            s.commit(holder, at=2, exact=True)
                            start = 4
                        else:
                            s.probe(d, True, OLD, at=0, exact=True)
                            start = 7
                        s.begin(holder, local(0x1B10 + 0x10 * number + holder, holder), at=start, exact=True)
                        if kind == "probe":
                            s.probe(a, True, YOUNG, at=start + offset, exact=True)
                        else:
                            s.read(1, a, at=start + offset, exact=True)
                    s.commit(holder)
                if kind == "read":
                    s.commit(1)
                s.drain(900)


def r21_victim_entry_counts_live_bits(s):
    """The victim entry holds the bit of an attempt that has just committed, and the next
    attempt of that thread never sees it."""
    s.begin(1, local(0x1C00, 1))
    for offset in range(7):
        holder = HOLDERS[offset]
        set_index = 0x40 + offset
        a, b, c = (make_line(4, set_index, 0x220 + tag) for tag in range(3))
        s.begin(holder, local(0x1C10 + 0x10 * offset + holder, holder))
        s.write(holder, a)
        s.read(1, b)
        with s.group():
            s.read(1, c, at=0, exact=True)
            s.commit(holder, at=4, exact=True)
            s.begin(holder, local(0x1D10 + 0x10 * offset + holder, holder), at=6, exact=True)
            s.probe(a, True, YOUNG, at=offset, exact=True)
        s.commit(holder)
    s.commit(1)
    s.drain()


def r22_begin_waits_for_accesses(s):
    """An access handshaken in the cycle of its thread's abort records nothing, and the
    begin that follows waits for it."""
    a = make_line(5, 0x50, 0x230)
    d = make_line(6, 0x51, 0x231)
    s.begin(1, local(0x1E00, 1))
    s.begin(0, local(0x1E10, 0))
    s.read(1, a)
    s.write(0, d)
    with s.group():
        s.probe(d, True, OLD, at=0, exact=True)
        s.write(0, a, at=6, exact=True)
        s.begin(0, local(0x1E20, 0), at=8, late=True)
    s.probe(a, False, YOUNG)
    s.probe(a, True, YOUNG)
    s.commit(0)
    s.commit(1)
    s.drain()


def r23_clear_wins_over_fold(s):
    """A fold of a thread's victim and the clear of its signatures meet at some offset
    of its commit. The next attempt starts with empty signatures."""
    s.begin(1, local(0x1F00, 1))
    for offset in range(7):
        holder = HOLDERS[offset]
        set_index = 0x58 + offset
        a, b, c = (make_line(6, set_index, 0x240 + tag) for tag in range(3))
        s.begin(holder, local(0x1F10 + 0x10 * offset + holder, holder))
        s.write(holder, a)
        s.write(holder, b)
        with s.group():
            s.read(1, c, at=0, exact=True)
            s.commit(holder, at=max(offset, 1), exact=True)
        s.begin(holder, local(0x2010 + 0x10 * offset + holder, holder))
        s.probe(a, True, YOUNG)
        s.probe(a, False, YOUNG)
        s.commit(holder)
    s.commit(1)
    s.drain()


def same_slice_pair_then_probe(s):
    """Both ports take accesses to one slice and line in one cycle, and a probe of the line
    in the next cycle counts both, with plenty of credits and with few."""
    for few in (False, True):
        line = make_line(7, 0x60 + few, 0x250)
        s.begin(2, local(0x2100 + 2, 2))
        s.begin(3, local(0x2110 + 3, 3))
        s.begin(4, local(0x2120 + 4, 4))
        with s.group(settle=40):
            if few:
                for i in range(12):
                    s.write(4, make_line(7, 0x70 + i, 0x251), at=i, port=0, flow=True)
                s.write(4, make_line(7, 0x7C, 0x251), at=12, port=0, late=True)
            s.read(2, line, at=13, port=0, flow=True)
            s.write(3, line, at=13, port=1, late=True)
            s.probe(line, True, YOUNG, at=14, flow=True)
        for thread in (2, 3, 4):
            s.commit(thread)
        s.drain()


def begin_judged_before_handshake(s):
    """A begin of an active thread handshaken in the cycle of its abort pulse was judged
    while the thread was still active: it is ignored and the thread stays aborted."""
    line = make_line(0, 0x68, 0x260)
    other = make_line(0, 0x69, 0x261)
    s.begin(5, local(0x2200, 5))
    s.write(5, line)
    with s.group():
        s.begin(5, local(0x2210, 5), at=6, exact=True)
        s.probe(line, True, OLD, at=0, exact=True)
    s.write(5, other)
    s.probe(other, True, YOUNG)
    s.apb_read(REG_THREAD_STATE)
    s.drain()


def r24_kept_timestamp_window(s):
    """A promoted thread keeps its timestamp T. A requester at T + 2^31 - 1 is younger,
    one at T + 2^31 is not."""
    kept = local(0x2300, 0)
    line = make_line(1, 0x6A, 0x270)
    s.threshold(1)
    s.begin(0, kept)
    s.begin(6, local(0x10, 6))
    s.write(0, make_line(1, 0x6B, 0x271))
    s.write(6, make_line(1, 0x6B, 0x271))
    s.drain()
    s.begin(0, local(0x2400, 0))
    s.write(0, line)
    s.probe(line, True, (kept + 0x7FFFFFFF) & 0xFFFFFFFF)
    s.probe(line, True, (kept + 0x80000000) & 0xFFFFFFFF)
    s.apb_read(REG_PROMOTED)
    s.commit(6)
    s.threshold(4)
    s.drain()


def begin_at_epoch(s, thread, epoch, timestamp):
    """Begins thread so that its epoch bit is epoch, with an empty transaction first if needed."""
    if s.model.threads[thread].epoch == epoch:
        s.begin(thread, timestamp)
        s.commit(thread)
        s.drain()
    s.begin(thread, timestamp)


def probe_reads_sram_after_a5(s):
    """Once an access has left A5 and the write buffer has written its set, a probe of the
    set reads SRAM P. A stuck epoch bit planted in that SRAM word shows which word the
    probe used: the holder's bit reads as stale and the probe finds no conflict. The
    model has no SRAM faults, so the scenario sets the planted bit in the model's copy
    for that probe alone."""
    for number, (holder, way) in enumerate(((1, 0), (6, 1), (3, 0), (4, 1))):
        other = (holder + 1) % 8
        set_index = 0x90 + number
        line = make_line(0, set_index, 0x2A0 + number)
        begin_at_epoch(s, other, 0, local(0x2500 + other, other))
        begin_at_epoch(s, holder, 0, local(0x2510 + holder, holder))
        if way:
            s.read(other, make_line(0, set_index, 0x2B0 + number))
        if holder % 2:
            s.write(holder, line)
        else:
            s.read(holder, line)
        entry = s.model.slices[0].sets[set_index]
        assert entry.ways[way].valid and entry.ways[way].tag == line >> 11
        bit = 105 + 8 * way + holder
        s.sram_fault(0, set_index, bit)
        entry.ways[way].epoch |= 1 << holder
        s.probe(line, True, YOUNG)
        s.probe(line, False, YOUNG)
        s.sram_fault(0, set_index, 0, enable=False)
        entry.ways[way].epoch &= ~(1 << holder)
        s.probe(line, True, YOUNG)
        s.commit(holder)
        s.commit(other)
        s.drain()
