# ============================================================================
# workload.py  Full-rate traffic of all eight threads
# ============================================================================

from model.gen_expected import REG_THREAD_STATE


def build(s):
    s.wait_ready()

    # A low threshold lets the threads that lose often be promoted
    s.threshold(2)
    s.stream(6000, seed=0x5A17, accesses=(100, 300))
    s.drain()
    s.check_counters()
    s.apb_read(REG_THREAD_STATE)
