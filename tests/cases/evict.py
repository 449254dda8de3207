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
    s.check_counters()
