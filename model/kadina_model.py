from dataclasses import dataclass, field

BANKS = 8
BANK_ROWS = 256
LINE_WORDS = 16
BEAT_WORDS = 8
LANES_PER_BEAT = 8
BEATS_PER_WARP = 4
WORD_MASK = (1 << 64) - 1


@dataclass
class Record:
    slot: int
    size: int                   # words minus one
    words: list                 # four 64-bit words, unused ones are still written
    wait_drained: int = 0       # warps that must have drained before it is offered
    lane: int = 0


@dataclass
class Beat:
    warp: int
    active: int                 # 8-bit lane mask
    slots: list
    sizes: list
    wait_records: int = 0       # records that must be accepted before it is offered


@dataclass
class DrainBeat:
    warp: int
    offset: int
    mask: int
    last: bool
    words: list = field(default_factory=list)   # eight entries, None outside the mask

    def key(self):
        masked = [self.words[k] if (self.mask >> k) & 1 else None for k in range(BEAT_WORDS)]
        return (self.warp, self.offset, self.mask, self.last, tuple(masked))


def row_a(slot):
    return slot % BANKS, slot // BANKS


def row_b(slot):
    return (slot + 1) % BANKS, 128 + slot // BANKS


def record_rows(record):
    """Bank rows written by one record, as (bank, row, (half0, half1))."""
    words = [w & WORD_MASK for w in record.words]
    rows = [(*row_a(record.slot), (words[0], words[1]))]
    if record.size >= 2:
        rows.append((*row_b(record.slot), (words[2], words[3])))
    return rows


def read_words(banks, slot, size):
    """Words of a record as the picker reads them from the bank rows."""
    bank, row = row_a(slot)
    words = list(banks[bank].get(row, (None, None)))
    if size >= 2:
        bank, row = row_b(slot)
        words += list(banks[bank].get(row, (None, None)))
    return words[:size + 1]


def drain_beats(warp, packed):
    total = len(packed)
    count = max(1, -(-total // BEAT_WORDS))
    beats = []
    for j in range(count):
        valid = max(0, min(BEAT_WORDS, total - BEAT_WORDS * j))
        words = packed[BEAT_WORDS * j:BEAT_WORDS * j + valid] + [None] * (BEAT_WORDS - valid)
        beats.append(DrainBeat(warp, j, (1 << valid) - 1, j == count - 1, words))
    return beats


@dataclass
class Outcome:
    beats: list
    warp_count: int
    error_count: int


def run(events):
    """Events are ("record", Record) and ("beat", Beat) in the order the block sees them."""
    banks = [dict() for _ in range(BANKS)]
    beats_out = []
    warp_count = 0
    error_count = 0
    beat_in_warp = 0
    first_warp = 0
    packed = []

    for kind, item in events:
        if kind == "record":
            for bank, row, halves in record_rows(item):
                banks[bank][row] = halves
            continue

        # INDEX BEAT
        if beat_in_warp == 0:
            first_warp = item.warp & 0x3F
            packed = []
        elif (item.warp & 0x3F) != first_warp:
            error_count += 1

        for lane in range(LANES_PER_BEAT):
            if (item.active >> lane) & 1:
                packed += read_words(banks, item.slots[lane], item.sizes[lane] & 3)

        beat_in_warp += 1
        if beat_in_warp == BEATS_PER_WARP:
            beats_out += drain_beats(first_warp, packed)
            warp_count += 1
            beat_in_warp = 0

    return Outcome(beats_out, warp_count, error_count)


def order_events(records, beats, preload=()):
    """Interleave records and beats by the beats' wait_records counts."""
    events = [("record", r) for r in preload]
    next_record = 0
    for beat in beats:
        while next_record < beat.wait_records:
            events.append(("record", records[next_record]))
            next_record += 1
        events.append(("beat", beat))
    events += [("record", r) for r in records[next_record:]]
    return events
