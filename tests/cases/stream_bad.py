# ============================================================================
# stream_bad.py  Wrong expectations, which the bench must reject
# ============================================================================

from model.gen_expected import OP_CYCLE
from model.tcu_model import MASK32, make_line


def local(time, thread):
    return ((time << 9) | (5 << 6) | (thread << 3)) & MASK32


def spoil(words, test, change, note, last=False):
    """Changes the first (or last) cycle word that passes test and was not changed
    before, and names the change in its comment."""
    for word in reversed(words) if last else words:
        if "spoiled" not in word and test(word):
            change(word)
            word["spoiled"] = True
            word["text"] = (word.get("text", "") + f" | wrong on purpose: {note}").lstrip(" |")
            return
    raise ValueError(f"no cycle word to spoil for {note}")


def stream_words(s, cycles, seed):
    first = len(s.steps)
    s.stream(cycles, seed=seed, accesses=(100, 300))
    return [step for step in s.steps[first:] if step["op"] == OP_CYCLE]


def probe_cause(word):
    return next((t for t in range(8) if (word["cause"] >> (2 * t)) & 3 == 1), None)


def build(s):
    s.wait_ready()
    s.threshold(1)

    # One wrong word for each output compared in a stream
    words = stream_words(s, 800, 0xBAD)
    spoil(words, lambda w: w.get("response") and not w.get("conflict"),
          lambda w: w.update(conflict=1), "probe response conflict")
    spoil(words, lambda w: w["vector"] and not w["vector"] & 0x80,
          lambda w: w.update(vector=w["vector"] | 0x80), "abort_vector bit 7")
    spoil(words, lambda w: probe_cause(w) is not None,
          lambda w: w.update(cause=w["cause"] ^ (3 << (2 * probe_cause(w)))), "abort_cause 01 as 10")
    spoil(words, lambda w: w["promoted"],
          lambda w: w.update(promoted=w["promoted"] ^ 0xFF), "txn_promoted")
    spoil(words, lambda w: w["busy"] & w["busy_known"],
          lambda w: w.update(busy=w["busy"] & ~w["busy_known"]), "txn_busy")

    # The cycles before an access's txn_busy rise left open, as if a sweep could end there
    for index in range(3, len(words)):
        rise = words[index]["busy"] & words[index]["busy_known"] & ~words[index - 1]["busy"]
        rise &= words[index - 1]["busy_known"] & words[index - 2]["busy_known"]
        if rise and not any("spoiled" in w for w in words[index - 2:index + 1]):
            for word in words[index - 2:index + 1]:
                word["busy_known"] &= ~rise
                word["spoiled"] = True
            words[index]["text"] = (words[index].get("text", "") + " | wrong on purpose: txn_busy open").lstrip(" |")
            break
    s.drain()

    # An access that cannot conflict, expected to abort its thread
    s.begin(1, local(0x100, 1))
    s.begin(2, local(0x200, 2))
    for i in range(6):
        s.write(1, make_line(3, 0x40, 0x500 + i))
    for i in range(6):
        s.read(1, make_line(3, 0x40, 0x600 + i))
    line = cannot_conflict(s, 3, 1)
    s.write(2, line)
    last = s.steps[-1]
    last["expected_vector"] = 1 << 2
    last["expected_cause"] = 2 << 4
    last["abort_text"] += " | wrong on purpose: an abort"
    s.commit(1)
    s.commit(2)
    s.drain()

    # Two accesses to one slice in the last full cycle of a stream: the unit
    # takes both and holds its ports in the next cycle, whose requests the
    # stream expects taken
    words = stream_words(s, 40, 0xBAD2)
    spoil(words, lambda w: w.get("access0_valid") and w.get("access1_valid"),
          lambda w: w.update(access1_address=(w["access1_address"] & ~0x7) | (w["access0_address"] & 0x7)),
          "two accesses to one slice", last=True)


def cannot_conflict(s, slice_index, thread):
    """A line outside the directory whose bank 0 index is clear in both signatures of
    the thread."""
    unit = s.model.slices[slice_index]
    bank0 = unit.read_signature[thread].banks[0] | unit.write_signature[thread].banks[0]
    tag = 0xC000
    while True:
        line = make_line(slice_index, 0x90, tag)
        if not (bank0 >> s.model.signature_indices(line >> 3)[0]) & 1:
            assert s.model.access_conflicts(2, line, True) == 0
            return line
        tag += 1
