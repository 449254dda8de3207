# ============================================================================
# test_tcu_model.py  Unit tests of the reference model and its generator
# ============================================================================

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import gen_expected  # noqa: E402
from model.tcu_model import (  # noqa: E402
    ACTIVE, CAUSE_ACCESS, CAUSE_PROBE, IDLE, SWEEPING, CycleModel, TcuModel, abort_words,
    make_line, older, split_line,
)


def toy_indices(field):
    return field & 63, (field >> 6) & 63


TOY = (128, toy_indices)


@pytest.fixture
def model():
    return TcuModel(signature=TOY)


def line(slice_index, set_index, tag):
    return make_line(slice_index, set_index, tag)


# ----------------------------------------------------------------------------
# Ages and addresses
# ----------------------------------------------------------------------------

def test_older_is_modulo_two_to_the_32():
    assert older(1, 2)
    assert not older(2, 1)
    assert not older(5, 5)
    assert older(0xFFFFFFF0, 0x10)
    assert older(0, 0x7FFFFFFF)
    assert not older(0, 0x80000000)
    assert not older(0x80000000, 0)


def test_line_fields_round_trip():
    address = line(5, 0xA7, 0x123456789)
    assert split_line(address) == (5, 0xA7, 0x123456789)
    assert address < (1 << 46)


# ----------------------------------------------------------------------------
# Conflict rules
# ----------------------------------------------------------------------------

def test_share_probe_sees_writers_only(model):
    model.begin(0, 100)
    model.begin(1, 200)
    a = line(1, 2, 3)
    b = line(1, 2, 4)
    model.access(0, a, False)
    model.access(1, b, True)
    assert model.probe(a, False, 50) == (False, {})
    assert model.probe(b, False, 300) == (True, {})
    assert model.probe(b, False, 50) == (False, {1: CAUSE_PROBE})
    assert model.active(0)
    assert not model.active(1)


def test_invalidate_probe_aborts_every_younger_holder(model):
    model.begin(0, 100)
    model.begin(1, 200)
    a = line(2, 7, 9)
    model.access(0, a, False)
    model.access(1, a, False)
    assert model.probe(a, True, 150) == (True, {})
    conflict, aborts = model.probe(a, True, 50)
    assert not conflict
    assert aborts == {0: CAUSE_PROBE, 1: CAUSE_PROBE}


def test_access_rules_and_age(model):
    model.begin(0, 100)
    model.begin(1, 200)
    a = line(3, 1, 1)
    model.access(0, a, False)
    assert model.access(1, a, False) == {}
    assert model.access(1, a, True) == {1: CAUSE_ACCESS}
    model.begin(1, 300)
    b = line(3, 1, 2)
    model.access(1, b, True)
    assert model.access(0, b, False) == {1: CAUSE_ACCESS}


def test_equal_timestamps_abort_the_local_side(model):
    model.begin(0, 100)
    model.begin(1, 100)
    a = line(0, 0, 5)
    model.access(0, a, False)
    assert model.access(1, a, True) == {1: CAUSE_ACCESS}
    assert model.probe(a, True, 100) == (False, {0: CAUSE_PROBE})


def test_access_of_inactive_thread_records_nothing(model):
    model.begin(0, 100)
    a = line(4, 4, 4)
    assert model.access(1, a, True) == {}
    assert model.probe(a, True, 50) == (False, {})
    assert model.active(0)


def test_own_bits_never_conflict(model):
    model.begin(2, 100)
    a = line(6, 6, 6)
    model.access(2, a, False)
    assert model.access(2, a, True) == {}


# ----------------------------------------------------------------------------
# Directory, victims and signatures
# ----------------------------------------------------------------------------

def test_victim_is_lru_way_when_both_ways_are_live(model):
    model.begin(1, 100)
    model.begin(2, 200)
    l0, l1, l2 = (line(2, 0x40, tag) for tag in (0x10, 0x11, 0x12))
    model.access(1, l0, True)
    model.access(1, l1, True)
    model.access(2, l2, False)
    entry = model.slices[2].sets[0x40]
    assert [way.tag for way in entry.ways] == [0x12, 0x11]
    assert entry.lru == 1
    assert model.slices[2].write_signature[1].hit(toy_indices(l0 >> 3))


def test_victim_prefers_a_way_without_live_bits(model):
    model.begin(1, 100)
    model.begin(4, 200)
    model.begin(3, 300)
    m0, m1, m2 = (line(3, 0x41, tag) for tag in (0x20, 0x21, 0x22))
    model.access(1, m0, False)
    model.access(4, m1, False)
    assert model.slices[3].sets[0x41].lru == 0
    model.commit(4)
    model.access(3, m2, False)
    entry = model.slices[3].sets[0x41]
    assert [way.tag for way in entry.ways] == [0x20, 0x22]
    assert not model.slices[3].read_signature[1].hit(toy_indices(m0 >> 3))
    assert not model.slices[3].read_signature[4].hit(toy_indices(m1 >> 3))


def test_only_live_bits_fold(model):
    model.begin(5, 100)
    model.begin(2, 200)
    model.begin(3, 300)
    model.begin(1, 400)
    n0, n1, n2 = (line(4, 0xFE, tag) for tag in (0x30, 0x31, 0x32))
    model.access(5, n0, False)
    model.access(2, n0, False)
    model.commit(5)
    model.begin(5, 500)
    model.access(3, n1, False)
    model.access(1, n2, False)
    indices = toy_indices(n0 >> 3)
    assert model.slices[4].read_signature[2].hit(indices)
    assert not model.slices[4].read_signature[5].hit(indices)


def test_signature_hit_counts_and_sweep_clears_it(model):
    model.begin(1, 100)
    model.begin(2, 200)
    l0, l1, l2 = (line(2, 0x40, tag) for tag in (0x10, 0x11, 0x12))
    model.access(1, l0, True)
    model.access(1, l1, True)
    model.access(2, l2, False)
    alias = line(2, 0x40 ^ 0x40, 0x10 + (1 << 6))
    assert toy_indices(alias >> 3) != toy_indices(l0 >> 3)
    assert model.probe(l0, False, 300) == (True, {})
    model.commit(1)
    assert model.probe(l0, False, 300) == (False, {})


def test_hit_with_stale_epoch_restarts_the_bits(model):
    model.begin(1, 100)
    a = line(1, 1, 1)
    model.access(1, a, True)
    model.commit(1)
    model.begin(1, 200)
    model.access(1, a, False)
    way = model.slices[1].sets[1].ways[0]
    assert way.write == 0
    assert way.read == 0b10
    assert (way.epoch >> 1) & 1 == model.threads[1].epoch


def test_lru_follows_the_last_change(model):
    model.begin(1, 100)
    a = line(0, 9, 1)
    b = line(0, 9, 2)
    model.access(1, a, False)
    model.access(1, b, False)
    model.access(1, a, True)
    assert model.slices[0].sets[9].lru == 1
    model.access(1, b, False)
    assert model.slices[0].sets[9].lru == 1


# ----------------------------------------------------------------------------
# Thread states, epochs and promotion
# ----------------------------------------------------------------------------

def test_begin_waits_only_for_the_sweep_of_its_next_epoch(model):
    model.begin(3, 100)
    model.commit(3)
    assert model.begin_wait(3) == "no"
    assert model.begin(3, 200) == "accepted"
    model.commit(3)
    assert model.begin_wait(3) == "yes"
    assert model.busy_expectation() == (1 << 3, 0xFF)
    model.advance(1000)
    assert model.begin_wait(3) == "unknown"
    assert model.begin(3, 300) == "waits"


def test_states_and_counters(model):
    model.begin(0, 100)
    assert model.begin(0, 110) == "ignored"
    assert model.protocol_error_count == 1
    assert model.threads[0].state == ACTIVE
    model.commit(0)
    assert model.threads[0].state == SWEEPING
    assert model.commit(0) == "discarded"
    model.finish_sweeps()
    assert model.threads[0].state == IDLE
    assert model.thread_state_word() == 0
    assert model.commit_count == 1


def test_promotion_keeps_the_timestamp_of_the_attempt(model):
    model.set_threshold(2)
    model.begin(7, 100)
    a = line(5, 1, 1)
    for attempt in range(2):
        model.begin(6, 200 + attempt)
        model.access(7, a, False)
        assert model.access(6, a, True) == {6: CAUSE_ACCESS}
    assert model.promoted_vector() == 1 << 6
    model.finish_sweeps()
    model.begin(6, 900)
    assert model.threads[6].timestamp == 201
    b = line(5, 2, 2)
    model.access(7, b, False)
    assert model.access(6, b, True) == {7: CAUSE_ACCESS}
    c = line(5, 3, 3)
    model.access(6, c, True)
    assert model.probe(c, False, 500) == (True, {})
    model.commit(6)
    assert model.promoted_vector() == 0


def test_threshold_zero_is_one(model):
    model.set_threshold(0)
    assert model.threshold == 1


def test_abort_words():
    assert abort_words({0: 1, 3: 2}) == (0b1001, 0b10_00_00_01)


def test_mbist_is_refused_with_an_active_thread(model):
    model.begin(0, 1)
    assert not model.mbist_request()
    model.commit(0)
    model.finish_sweeps()
    assert model.mbist_request()
    value, known = model.mbist_status_expectation()
    assert value & (1 << 29)


# ----------------------------------------------------------------------------
# Cycle-timed model
# ----------------------------------------------------------------------------

def run_cycles(model, schedule, cycles):
    """Outputs of cycles 0 to `cycles`, with the handshakes of `schedule`
    ({cycle: {"probe": ..., "accesses": [...], "txn": ...}}) in their cycles."""
    outputs = [model.start_stream()]
    for cycle in range(cycles):
        requests = schedule.get(cycle, {})
        outputs.append(model.step(requests.get("probe"), requests.get("accesses", ()),
                                  requests.get("txn")))
    return outputs


def begins(*threads):
    """Begin handshakes two cycles apart from cycle 0, timestamp 100 + thread."""
    return {2 * i: {"txn": (t, False, 100 + t)} for i, t in enumerate(threads)}


def aborts_in(outputs):
    return {cycle: (out["vector"], out["cause"]) for cycle, out in enumerate(outputs) if out["vector"]}


@pytest.fixture
def cycle_model():
    return CycleModel(signature=TOY)


def test_probe_answers_six_cycles_after_its_handshake(cycle_model):
    a = line(1, 0x20, 0x30)
    schedule = begins(1)
    schedule[5] = {"accesses": [(1, a, True)]}
    schedule[20] = {"probe": (a, True, 50)}
    outputs = run_cycles(cycle_model, schedule, 30)
    assert [c for c, out in enumerate(outputs) if out["response"] is not None] == [26]
    assert outputs[26]["response"] is False
    assert aborts_in(outputs) == {26: (1 << 1, CAUSE_PROBE << 2)}


def test_access_aborts_seven_cycles_after_its_handshake(cycle_model):
    a = line(2, 0x21, 0x31)
    schedule = begins(1, 2)
    schedule[5] = {"accesses": [(1, a, True)]}
    schedule[15] = {"accesses": [(2, a, False)]}
    outputs = run_cycles(cycle_model, schedule, 30)
    assert aborts_in(outputs) == {22: (1 << 2, CAUSE_ACCESS << 4)}


def test_decisions_of_one_cycle_are_independent(cycle_model):
    # Thread 2 loses to thread 1 and beats thread 3 in the same age rule cycle,
    # so both abort. Applied one after the other, thread 3 would survive.
    a = line(0, 0x22, 0x32)
    b = line(1, 0x23, 0x33)
    schedule = begins(1, 2, 3)
    schedule[8] = {"accesses": [(2, a, True), (3, b, True)]}
    schedule[20] = {"accesses": [(1, a, False), (2, b, False)]}
    outputs = run_cycles(cycle_model, schedule, 30)
    assert aborts_in(outputs) == {27: ((1 << 2) | (1 << 3), (CAUSE_ACCESS << 4) | (CAUSE_ACCESS << 6))}


def test_update_uses_the_view_of_the_cycle_before(cycle_model):
    # Thread 2 aborts by the age rule of cycle 26 and is masked from cycle 27. Its
    # access of cycle 23 updates in A4 (cycle 27) on the view of cycle 26, so it
    # still allocates and evicts, while its lookup already returns nothing.
    x0, x1, z = line(3, 0x24, 0x40), line(3, 0x24, 0x41), line(3, 0x24, 0x42)
    y = line(4, 0x25, 0x43)
    schedule = begins(0, 1, 2)
    schedule[6] = {"accesses": [(1, x0, True)]}
    schedule[8] = {"accesses": [(1, x1, True)]}
    schedule[10] = {"accesses": [(2, y, True)]}
    schedule[20] = {"accesses": [(0, y, False)]}
    schedule[23] = {"accesses": [(2, z, False)]}
    outputs = run_cycles(cycle_model, schedule, 40)
    assert aborts_in(outputs) == {27: (1 << 2, CAUSE_ACCESS << 4)}
    tags = [way.tag for way in cycle_model.slices[3].sets[0x24].ways if way.valid]
    assert z >> 11 in tags
    assert cycle_model.slices[3].write_signature[1].hit(toy_indices(x0 >> 3))


@pytest.mark.parametrize("distance, hit", [(1, False), (2, False), (3, True), (4, True)])
def test_probe_sees_a_fold_from_three_cycles_after_the_evicting_access(cycle_model, distance, hit):
    # With the toy hash, tags that differ above bit 3 alias in both banks
    v0, v1, w = line(5, 0x26, 0x10), line(5, 0x26, 0x11), line(5, 0x26, 0x12)
    alias = line(5, 0x26, 0x110)
    schedule = begins(1)
    schedule[4] = {"accesses": [(1, v0, True)]}
    schedule[6] = {"accesses": [(1, v1, True)]}
    schedule[20] = {"accesses": [(1, w, True)]}
    schedule[20 + distance] = {"probe": (alias, False, 50)}
    outputs = run_cycles(cycle_model, schedule, 40)
    assert outputs[26 + distance]["vector"] == (1 << 1 if hit else 0)


def test_busy_shows_accesses_until_their_age_rule(cycle_model):
    outputs = run_cycles(cycle_model, {10: {"accesses": [(3, line(0, 1, 1), False)]}}, 20)
    for cycle in range(11, 17):
        assert outputs[cycle]["busy"] & outputs[cycle]["busy_known"] & (1 << 3)
    assert not outputs[17]["busy_known"] & (1 << 3)
    assert outputs[18]["busy_known"] & (1 << 3) and not outputs[18]["busy"] & (1 << 3)


def test_begin_in_the_cycle_of_the_abort_pulse_is_ignored(cycle_model):
    a = line(6, 0x27, 0x50)
    schedule = begins(1)
    schedule[4] = {"accesses": [(1, a, True)]}
    schedule[10] = {"probe": (a, True, 50)}
    schedule[16] = {"txn": (1, False, 900)}
    outputs = run_cycles(cycle_model, schedule, 20)
    assert outputs[16]["vector"] == 1 << 1
    assert cycle_model.protocol_error_count == 1
    assert not cycle_model.active(1)


def test_stream_starts_only_with_sweeps_finished(cycle_model):
    cycle_model.begin(1, 100)
    cycle_model.commit(1)
    with pytest.raises(ValueError):
        cycle_model.start_stream()


def test_traffic_spreads_accesses_and_probes():
    scenario = gen_expected.Scenario(CycleModel(signature=TOY))
    scenario.stream(400, seed=3)
    words = [step for step in scenario.steps if step["op"] == gen_expected.OP_CYCLE]
    probe_slices = [w["probe_address"] & 7 for w in words if w.get("probe_valid")]
    assert all(a != b for a, b in zip(probe_slices, probe_slices[1:]))
    for block in range(0, 400, 4):
        slices = [w[f"access{port}_address"] & 7 for w in words[block:block + 4]
                  for port in (0, 1) if w.get(f"access{port}_valid")]
        assert len(slices) == len(set(slices))
    for w in words:
        for port in (0, 1):
            if w.get(f"access{port}_valid"):
                assert (w[f"access{port}_address"] >> 3) & 3 == 0
    assert not any(t.state == ACTIVE for t in scenario.model.threads)


def test_cycle_fields_do_not_overlap():
    used = 0
    for lsb, width in gen_expected.CYCLE_FIELDS.values():
        mask = ((1 << width) - 1) << lsb
        assert not used & mask
        used |= mask
    assert used < (1 << gen_expected.WORD_BITS)


# ----------------------------------------------------------------------------
# Scenario generator
# ----------------------------------------------------------------------------

def test_fields_do_not_overlap():
    used = 0
    for lsb, width in gen_expected.FIELDS.values():
        mask = ((1 << width) - 1) << lsb
        assert not used & mask
        used |= mask
    assert used < (1 << gen_expected.WORD_BITS)


def test_pack_rejects_a_value_too_wide():
    with pytest.raises(ValueError):
        gen_expected.pack({"thread": 8})


def test_group_expectations_and_alternatives():
    scenario = gen_expected.Scenario(TcuModel(signature=TOY))
    scenario.begin(2, 100)
    a = line(2, 0x71, 0x133)
    with scenario.group(unordered=True):
        scenario.probe(a, True, 10, at=0, exact=True)
        scenario.write(2, a, at=0, exact=True)
    last = scenario.steps[-1]
    assert last["last"] == 1
    assert last["expected_vector"] == 0
    other = gen_expected.Scenario(TcuModel(signature=TOY), choices={0})
    other.begin(2, 100)
    with other.group(unordered=True):
        other.probe(a, True, 10, at=0, exact=True)
        other.write(2, a, at=0, exact=True)
    assert other.steps[-1]["expected_vector"] == 1 << 2


def test_uncertain_begin_wait_is_refused():
    scenario = gen_expected.Scenario(TcuModel(signature=TOY))
    scenario.begin(1, 100)
    scenario.commit(1)
    scenario.begin(1, 200)
    scenario.commit(1)
    scenario.idle(500)
    with pytest.raises(gen_expected.ScenarioError):
        scenario.begin(1, 300)


def test_two_accesses_on_one_port_in_one_cycle_are_refused():
    scenario = gen_expected.Scenario(TcuModel(signature=TOY))
    scenario.begin(1, 100)
    with pytest.raises(gen_expected.ScenarioError):
        with scenario.group():
            scenario.read(1, line(0, 0, 1), at=0, port=0)
            scenario.read(1, line(1, 0, 1), at=0, port=0)


@pytest.mark.parametrize("run", gen_expected.RUNS)
def test_expected_files_are_current(run):
    steps = gen_expected.build_steps(run)
    path = gen_expected.CASES / f"{run}.hex"
    assert path.read_text() == gen_expected.expected_text(run, steps), \
        f"{path.name} is out of date: run python3 model/gen_expected.py"
