# ============================================================================
# reset.py  Lone resets in mid-traffic and the first requests after them
# ============================================================================

from model.gen_expected import REG_CONTROL, REG_MBIST_STATUS, REG_THREAD_STATE
from model.tcu_model import MASK32, make_line


def local(time, thread):
    return ((time << 9) | (5 << 6) | (thread << 3)) & MASK32


def remote(time):
    return ((time << 9) | (2 << 6)) & MASK32


# Thresholds that the presetn part writes while its stream runs
PRESETN_THRESHOLDS = (7, 8, 9)


def build(s):
    s.wait_ready()
    s.threshold(6)

    # rst_n two cycles after the last requests, with every thread that the
    # stream began still in its transaction
    s.stream(700, seed=0x2E5E7, cut=True, accesses=(400, 600))
    s.mark("rst_n, with an APB read under way")
    s.model.core_reset()
    first_requests(s)
    s.mark("APB read and TAP scan in parallel end")
    s.apb_read(REG_CONTROL)
    s.check_counters()
    s.mark("APB while rst_n is low")

    # The bench's own rst_n pulse
    s.model.core_reset()
    s.apb_read(REG_CONTROL)
    s.mark("presetn in mid-stream")

    s.threshold(PRESETN_THRESHOLDS[0])
    s.mark("stream with presetn")
    s.stream(1400, seed=0x9E5E7, accesses=(100, 300))
    if s.model.most_losses >= min(PRESETN_THRESHOLDS):
        raise ValueError("a thread reached a threshold that presetn may leave written")
    s.mark("presetn part ends")
    s.model.set_threshold(8)
    s.drain()
    s.apb_read(REG_CONTROL)
    s.check_counters()
    s.mark("MBIST with trst_n")

    # MBIST empties the directories, and its status stays DONE
    s.model.mbist_request()
    s.stream(900, seed=0x75E7, accesses=(100, 300))
    s.drain()
    s.check_counters()
    s.apb_read(REG_THREAD_STATE)
    s.mark("trst_n part ends")

    s.core_reset()
    s.wait_ready()
    s.idle(60)
    s.apb_read(REG_MBIST_STATUS)
    s.mark("scan shift with both resets")

    s.model.core_reset()
    first_requests(s)
    s.apb_read(REG_CONTROL)


def first_requests(s):
    """A begin, an access and a probe presented together in the first cycle after the
    release, then a transaction whose line a probe finds."""
    line = make_line(6, 0x5A, 0x4321)
    with s.group(settle=30):
        s.begin(2, local(0x100, 2), flow=True)
        s.write(3, make_line(6, 0x5A, 0x4322), flow=True)
        s.probe(line, True, remote(0x80), flow=True)
    s.write(2, line)
    s.probe(line, False, remote(0x8000))
    s.commit(2)
