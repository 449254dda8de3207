# ============================================================================
# conflict.py  Age rule, probe and access conflict scenario
# ============================================================================

from model.gen_expected import REG_CONTROL, REG_PROMOTED, REG_THREAD_STATE
from model.tcu_model import MASK32, make_line


def local(time, thread):
    return ((time << 9) | (1 << 3) | thread) & MASK32


def remote(time):
    return ((time << 9) | (2 << 3)) & MASK32


def build(s):
    s.wait_ready()

    # Access rules between two threads
    s.begin(0, local(0x1000, 0))
    s.begin(1, local(0x2000, 1))
    a = make_line(1, 0x10, 0x111)
    s.read(0, a)
    s.read(1, a)
    s.write(1, a)

    s.begin(2, local(0x2100, 2))
    b = make_line(2, 0x11, 0x222)
    s.write(2, b)
    s.read(0, b)

    s.begin(3, local(0x2200, 3))
    c = make_line(3, 0x12, 0x333)
    s.read(3, c)
    s.write(0, c)

    s.begin(1, local(0x2300, 1))
    d = make_line(4, 0x13, 0x444)
    s.write(1, d)
    s.write(0, d)

    # Older accessor wins and the younger holder aborts
    e = make_line(5, 0x14, 0x555)
    s.begin(4, local(0x3000, 4))
    s.write(4, e)
    s.read(0, e)
    s.drain()

    # Probes against readers and writers
    s.begin(1, local(0x2400, 1))
    s.begin(2, local(0x2500, 2))
    f = make_line(6, 0x15, 0x666)
    g = make_line(7, 0x16, 0x777)
    s.read(1, f)
    s.write(2, g)
    s.probe(f, False, remote(0x100))
    s.probe(f, True, remote(0x3000))
    s.probe(g, False, remote(0x3000))
    s.probe(g, True, remote(0x3000))
    s.probe(make_line(6, 0x15, 0x667), True, remote(0x100))
    s.probe(f, True, remote(0x100))
    s.probe(g, False, remote(0x100))
    s.apb_read(REG_THREAD_STATE)

    # Several holders with ages on both sides of the requester
    s.begin(3, local(0x4000, 3))
    s.begin(4, local(0x5000, 4))
    h = make_line(0, 0x17, 0x888)
    s.read(3, h)
    s.read(4, h)
    s.write(0, make_line(0, 0x18, 0x889))
    s.probe(h, True, remote(0x4800))
    s.probe(h, False, remote(0x10))
    s.probe(h, True, remote(0x10))
    s.drain()

    # Timestamps across the wrap of 2^32
    s.begin(4, 0xFFFFFF0C)
    s.begin(5, 0x0000010D)
    x = make_line(1, 0x20, 0x999)
    y = make_line(2, 0x21, 0x99A)
    s.read(4, x)
    s.write(5, x)
    s.begin(5, 0x0000020D)
    s.read(5, y)
    s.write(4, y)
    s.begin(6, 0x0000030E)
    z = make_line(3, 0x22, 0x99B)
    w = make_line(4, 0x23, 0x99C)
    s.write(4, z)
    s.probe(z, False, 0x0000000B)
    s.probe(z, False, 0x7FFFFF0B)
    s.probe(z, False, 0x7FFFFF0C)
    s.read(6, w)
    s.probe(w, True, 0x8000030D)
    s.probe(w, True, 0x8000030E)
    s.drain()

    # Promotion at a threshold of two
    fresh_start(s, 0xA000)
    s.threshold(2)
    s.apb_read(REG_CONTROL)
    p = make_line(5, 0x30, 0xAAA)
    q = make_line(6, 0x31, 0xAAB)
    r = make_line(7, 0x32, 0xAAC)
    t = make_line(0, 0x33, 0xAAD)
    s.begin(7, local(0xB000, 7))
    s.begin(6, local(0xB100, 6))
    s.read(7, p)
    s.write(6, p)
    s.apb_read(REG_PROMOTED)
    s.begin(6, local(0xB200, 6))
    s.read(7, q)
    s.write(6, q)
    s.apb_read(REG_PROMOTED)

    # The kept timestamp decides against a probe, the promotion against an older thread
    s.drain()
    s.begin(6, local(0xC000, 6))
    s.write(6, r)
    s.probe(r, False, remote(0xB280))
    s.read(7, t)
    s.write(6, t)
    s.commit(6)
    s.apb_read(REG_PROMOTED)

    # A begin of an active thread is ignored and counted
    s.begin(0, local(0xD000, 0))
    s.begin(0, local(0xD100, 0))
    s.write(0, make_line(0, 0x34, 0xAAE))
    s.probe(make_line(0, 0x34, 0xAAE), False, remote(0xD080))

    # Accesses of threads out of a transaction record nothing
    s.read(6, make_line(1, 0x35, 0xAAF))
    s.write(0, make_line(1, 0x35, 0xAAF))
    s.commit(0)
    s.commit(0)
    s.commit(7)
    s.drain()

    # Threshold written as zero behaves as one
    fresh_start(s, 0xE000)
    s.threshold(0)
    s.apb_read(REG_CONTROL)
    s.begin(1, local(0x10000, 1))
    s.begin(2, local(0x10100, 2))
    s.read(1, make_line(2, 0x36, 0xAB0))
    s.write(2, make_line(2, 0x36, 0xAB0))
    s.apb_read(REG_PROMOTED)
    s.commit(1)
    s.begin(2, local(0x10200, 2))
    s.commit(2)
    s.drain()
    s.threshold(4)
    equal_timestamps(s)
    age_matrix(s)
    s.check_counters()


def equal_timestamps(s):
    """Neither of two equal timestamps is older: the accessing thread or the local
    thread of a probe loses."""
    same = local(0x20000, 3)
    a = make_line(3, 0x40, 0xB00)
    b = make_line(4, 0x41, 0xB01)
    s.begin(3, same)
    s.begin(4, same)
    s.read(3, a)
    s.write(4, a)
    s.write(3, b)
    s.probe(b, False, same)
    s.drain()


def age_matrix(s):
    """Every thread writes a line that another thread reads, at each distance between
    their numbers, with a new order of timestamps in every round, across the wrap."""
    orders = [
        [3, 7, 1, 6, 0, 4, 2, 5],
        [6, 2, 5, 0, 7, 1, 3, 4],
        [1, 4, 7, 3, 5, 0, 6, 2],
        [5, 0, 2, 7, 1, 6, 4, 3],
        [0, 6, 3, 2, 4, 7, 5, 1],
        [7, 5, 4, 1, 2, 3, 0, 6],
        [2, 1, 6, 5, 3, 4, 7, 0],
    ]
    for distance, order in enumerate(orders, start=1):
        base = 0x7FFFFC - 2 * distance
        for thread in range(8):
            s.begin(thread, local(base + order[thread], thread))
        lines = [make_line(thread, 0xD0 + distance, 0xC00 + thread) for thread in range(8)]
        for thread in range(8):
            s.read(thread, lines[thread])
        for thread in range(8):
            s.write((thread + distance) % 8, lines[thread])
        for thread in range(8):
            s.commit(thread)
        s.drain()


def fresh_start(s, time):
    """Commits one transaction of every thread, so that no loss count is left over."""
    for thread in range(8):
        if not s.model.active(thread):
            s.begin(thread, local(time, thread))
        s.commit(thread)
    s.drain()
