import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cycle
import kadina_model as fm
import vectors

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def words_for(slot):
    return [(slot << 8) | k for k in range(4)]


def warp_beats(warp, lanes):
    """lanes maps warp lane (0-31) to (slot, size)."""
    beats = []
    for quarter in range(4):
        active = 0
        slots = [0] * 8
        sizes = [0] * 8
        for lane in range(8):
            if 8 * quarter + lane in lanes:
                active |= 1 << lane
                slots[lane], sizes[lane] = lanes[8 * quarter + lane]
        beats.append(fm.Beat(warp, active, slots, sizes))
    return beats


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# FUNCTIONAL MODEL

@test
def one_two_word_record():
    events = [("record", fm.Record(5, 1, words_for(5)))]
    events += [("beat", b) for b in warp_beats(7, {0: (5, 1)})]
    outcome = fm.run(events)
    expect(len(outcome.beats) == 1, "one drain beat")
    beat = outcome.beats[0]
    expect((beat.warp, beat.offset, beat.mask, beat.last) == (7, 0, 0x03, True), "beat fields")
    expect(beat.words[:2] == [0x500, 0x501], "words 0 and 1 of slot 5")
    expect(outcome.warp_count == 1 and outcome.error_count == 0, "registers")


@test
def mixed_sizes_cross_a_line():
    # sizes 4, 4, 4, 3, 2 words: 17 words, so line 0 is full and word 16 opens line 1
    lanes = {0: (10, 3), 1: (11, 3), 2: (12, 3), 3: (13, 2), 4: (14, 1)}
    events = [("record", fm.Record(s, size, words_for(s))) for s, size in lanes.values()]
    events += [("beat", b) for b in warp_beats(1, lanes)]
    outcome = fm.run(events)
    packed = [0xA00, 0xA01, 0xA02, 0xA03, 0xB00, 0xB01, 0xB02, 0xB03,
              0xC00, 0xC01, 0xC02, 0xC03, 0xD00, 0xD01, 0xD02, 0xE00, 0xE01]
    expect([b.offset for b in outcome.beats] == [0, 1, 2], "three beats")
    expect([b.mask for b in outcome.beats] == [0xFF, 0xFF, 0x01], "masks")
    expect([b.last for b in outcome.beats] == [False, False, True], "last flags")
    seen = outcome.beats[0].words + outcome.beats[1].words + outcome.beats[2].words[:1]
    expect(seen == packed, "packed words")


@test
def empty_warp():
    outcome = fm.run([("beat", b) for b in warp_beats(9, {})])
    expect(len(outcome.beats) == 1, "one beat")
    beat = outcome.beats[0]
    expect((beat.warp, beat.offset, beat.mask, beat.last) == (9, 0, 0, True), "empty beat")
    expect(outcome.warp_count == 1, "warp counted")


@test
def one_active_lane():
    events = [("record", fm.Record(300, 2, words_for(300)))]
    events += [("beat", b) for b in warp_beats(4, {21: (300, 2)})]
    outcome = fm.run(events)
    beat = outcome.beats[0]
    expect(len(outcome.beats) == 1 and beat.mask == 0x07 and beat.last, "three words in one beat")
    expect(beat.words[:3] == [0x12C00, 0x12C01, 0x12C02], "words 0-2 of slot 300, word 2 from bank 5 row 165")


@test
def warp_id_error():
    beats = warp_beats(12, {0: (1, 0), 9: (2, 0)})
    beats[1].warp = 13
    beats[3].warp = 40
    events = [("record", fm.Record(1, 0, words_for(1))), ("record", fm.Record(2, 0, words_for(2)))]
    outcome = fm.run(events + [("beat", b) for b in beats])
    expect(outcome.error_count == 2, "two beats with a foreign warp id")
    expect(outcome.beats[0].warp == 12 and outcome.beats[0].mask == 0x03, "processed under the first id")


@test
def slot_holds_last_write_before_the_beat():
    beats = warp_beats(0, {0: (33, 1)})
    events = [("record", fm.Record(33, 1, [1, 2, 0, 0])), ("record", fm.Record(33, 1, [3, 4, 0, 0]))]
    events += [("beat", b) for b in beats] + [("record", fm.Record(33, 1, [5, 6, 0, 0]))]
    outcome = fm.run(events)
    expect(outcome.beats[0].words[:2] == [3, 4], "second write wins, later write unseen")


@test
def short_record_leaves_row_b():
    # a two-word write leaves row B of the slot alone, so a four-word read sees the older words 2 and 3
    events = [("record", fm.Record(50, 3, [1, 2, 3, 4])), ("record", fm.Record(50, 1, [7, 8, 9, 9]))]
    events += [("beat", b) for b in warp_beats(0, {0: (50, 3)})]
    outcome = fm.run(events)
    expect(outcome.beats[0].words[:4] == [7, 8, 3, 4], "rows A and B")


# CYCLE MODEL AGAINST THE FUNCTIONAL MODEL

def random_ready(seed):
    rng = random.Random(seed)
    pattern = [rng.random() < 0.7 for _ in range(4096)]
    return lambda cycle_number: pattern[cycle_number % len(pattern)]


@test
def cycle_model_random_vectors():
    for seed in (1, 2, 3):
        records, beats = vectors.generate(seed)
        stimulus = cycle.Stimulus(records, beats, ready=random_ready(seed))
        model = cycle.Kadina(stimulus).run()
        cycle.check_against_reference(model)


@test
def cycle_model_small_sizes():
    for seed in (4, 5):
        records, beats = vectors.generate(seed)
        stimulus = cycle.Stimulus(records, beats, beat_gap=seed - 4, ready=random_ready(seed))
        model = cycle.Kadina(stimulus, window=8, line_buffers=2, queue_depth=2).run()
        cycle.check_against_reference(model)


@test
def cycle_model_throughput_and_stream():
    model = cycle.Kadina(cycle.two_word_run(7)).run()
    cycle.check_against_reference(model)
    expect(cycle.cycles_per_warp(model) <= 10.5, "throughput case far off the measured figure")
    model = cycle.Kadina(cycle.stream_run(7, warps=8)).run()
    cycle.check_against_reference(model)


@test
def cycle_model_late_beats():
    model = cycle.late_beats_case()
    edge, beat = model.drained[0]
    expect(len(model.drained) == 1 and beat.last and beat.mask == 0xFF, "one full beat with last")
    expect(edge > model.beat_accept[3], "drain beat leaves after the fourth index beat")


@test
def cycle_model_latency():
    for gap in (0, 4, 20):
        for kind in ("full", "single"):
            latency, _ = cycle.latency_probe(gap, kind)
            expect(latency <= 17, "latency %d at gap %d (%s)" % (latency, gap, kind))
    model = cycle.spaced_case()
    expect(all(model.first_write[b] - model.beat_accept[b] <= 17 for b in model.beat_accept), "spaced beats")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
            passed += 1
            print("PASS %s" % function.__name__)
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
