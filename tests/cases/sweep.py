# ============================================================================
# sweep.py  Sweep, epoch and begin wait scenario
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

    # Old bits stop counting at the next begin
    a = make_line(1, 0x08, 0x40)
    s.begin(1, local(0x100, 1))
    s.begin(2, local(0x200, 2))
    s.write(1, a)
    s.commit(1)
    s.apb_read(REG_THREAD_STATE)
    s.read(2, a)
    s.probe(a, False, YOUNG)
    s.begin(1, local(0x300, 1))
    s.probe(a, False, YOUNG)
    s.read(2, a)

    # Begin during its own sweep, then bits of the new epoch live on
    b = make_line(2, 0xF0, 0x41)
    s.write(1, b)
    s.commit(1)
    s.apb_read(REG_THREAD_STATE)
    s.drain()
    s.apb_read(REG_THREAD_STATE)
    s.begin(1, local(0x400, 1))
    s.write(1, b)
    s.commit(1)
    s.begin(1, local(0x500, 1))
    s.write(1, make_line(2, 0xF1, 0x42))
    s.drain()
    s.probe(make_line(2, 0xF1, 0x42), False, YOUNG)
    s.probe(b, False, YOUNG)
    s.read(2, make_line(2, 0xF1, 0x42))
    s.drain()

    # A second begin inside one sweep waits and shows txn_busy
    c = make_line(3, 0x09, 0x43)
    s.begin(3, local(0x600, 3))
    s.write(3, c)
    s.commit(3)
    s.begin(3, local(0x700, 3))
    s.read(3, c)
    s.commit(3)
    s.begin(3, local(0x800, 3))
    s.write(3, c)
    s.probe(c, False, YOUNG)
    s.commit(3)
    s.drain()

    # Short transactions of one thread back to back at the full access rate
    with s.group():
        s.begin(5, local(0x900, 5), at=0)
        for i in range(8):
            s.read(5, make_line(i, 0x60 + i, 0x50), at=2 + i // 2)
        s.commit(5, at=7, late=True)
        s.begin(5, local(0x910, 5), at=8)
        for i in range(8):
            s.write(5, make_line(i, 0x70 + i, 0x51), at=10 + i // 2)
    s.probe(make_line(3, 0x73, 0x51), False, YOUNG)
    s.probe(make_line(0, 0x60, 0x50), True, OLD)
    s.probe(make_line(0, 0x70, 0x51), True, OLD)
    s.begin(6, local(0x920, 6))
    s.drain()

    # Bits of an aborted attempt go with its sweep
    d = make_line(4, 0x0A, 0x44)
    s.begin(7, local(0xA00, 7))
    s.begin(0, local(0x50, 0))
    s.write(7, d)
    s.write(0, make_line(4, 0x0B, 0x45))
    s.probe(d, True, OLD)
    s.begin(7, local(0xA10, 7))
    s.read(0, d)
    s.probe(d, True, YOUNG)
    s.commit(0)
    s.commit(6)
    s.commit(7)
    s.apb_read(REG_THREAD_STATE)
    s.drain()
    s.apb_read(REG_THREAD_STATE)
    every_slice(s)
    evictions_during_sweep(s)
    s.check_counters()


def every_slice(s):
    """A begin during its own sweep in every slice: bits of the new epoch on sets the
    sweep has not reached survive it, and hits on stale ways restart their bits."""
    old = [make_line(slice_index, 0xF0 + slice_index, 0x60) for slice_index in range(8)]
    new = [make_line(slice_index, 0xF8 + (slice_index % 8), 0x61) for slice_index in range(8)]
    s.begin(2, local(0xB00, 2))
    with s.group():
        for i, line in enumerate(old):
            s.write(2, line, at=i // 2)
        s.commit(2, at=5, late=True)
        s.begin(2, local(0xB10, 2), at=6)
        for i, line in enumerate(old):
            s.read(2, line, at=8 + i // 2)
        for i, line in enumerate(new):
            s.write(2, line, at=12 + i // 2)
    s.drain()
    with s.group():
        for i in range(8):
            s.probe(new[i], False, YOUNG, at=3 * i, exact=True)
            s.probe(old[i], False, YOUNG, at=3 * i + 1, exact=True)
            s.probe(old[i], True, YOUNG, at=3 * i + 2, exact=True)
    s.probe(new[5], True, OLD)
    s.drain()


def evictions_during_sweep(s):
    """Misses in sets that the sweep has not reached evict ways holding only stale bits:
    nothing folds, so the thread's next transaction sees no false conflict."""
    victims = []
    s.begin(4, local(0xC00, 4))
    s.begin(5, local(0xC10, 5))
    with s.group():
        for slice_index in range(8):
            set_index = 0xE8 + slice_index
            victims.append(make_line(slice_index, set_index, 0x70))
            s.write(4, victims[-1], at=slice_index, port=0)
            s.read(4, make_line(slice_index, set_index, 0x71), at=slice_index, port=1)
    s.commit(4)
    s.begin(4, local(0xC20, 4))
    with s.group():
        for slice_index in range(8):
            s.read(5, make_line(slice_index, 0xE8 + slice_index, 0x72), at=slice_index)
    with s.group():
        for i, line in enumerate(victims):
            s.probe(line, False, YOUNG, at=i, exact=True)
    s.commit(4)
    s.commit(5)
    s.drain()
