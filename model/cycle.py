import argparse
import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kadina_model as fm

STAGING_LINES = 256
LINE_SEQ = 512
MACROS = 4
OUTPUT_DEPTH = 4


class ModelError(Exception):
    pass


class Stimulus:
    """Port driver: records in order on both lanes, beats in order, drain ready pattern."""

    def __init__(self, records, beats, preload=(), beat_gap=0, beat_start=None, ready=None):
        self.records = list(records)
        self.beats = list(beats)
        self.preload = list(preload)
        self.beat_gap = beat_gap        # idle cycles after each accepted beat
        self.beat_start = beat_start    # earliest offer cycle per beat, or None
        self.ready = ready or (lambda cycle: True)
        self.next_record = 0
        self.next_beat = 0
        self.last_beat_edge = None

    def record_offers(self, cycle, warps_drained):
        offers = []
        index = self.next_record
        while len(offers) < 2 and index < len(self.records):
            if self.records[index].wait_drained > warps_drained:
                break
            offers.append(self.records[index])
            index += 1
        return offers

    def beat_offer(self, cycle):
        if self.next_beat >= len(self.beats):
            return None
        beat = self.beats[self.next_beat]
        if self.next_record < beat.wait_records:
            return None
        if self.last_beat_edge is not None and cycle < self.last_beat_edge + self.beat_gap:
            return None
        if self.beat_start is not None and cycle + 1 < self.beat_start[self.next_beat]:
            return None
        return beat

    def done(self):
        return self.next_record >= len(self.records) and self.next_beat >= len(self.beats)


class Kadina:
    def __init__(self, stimulus, window=24, line_buffers=8, queue_depth=2, close_depth=12,
                 summary_depth=8, writes_win=False, reserve_window=False, row_window=True):
        self.window = window
        self.row_window = row_window
        self.line_buffers = line_buffers
        self.queue_depth = queue_depth
        self.close_depth = close_depth
        self.summary_depth = summary_depth
        self.writes_win = writes_win
        self.reserve_window = reserve_window
        self.stimulus = stimulus
        self.cycle = 0

        # RECORD INGEST
        self.queues = [deque() for _ in range(fm.BANKS)]
        self.round_robin = 0
        self.rec_ready = True
        self.write_stage = [None] * fm.BANKS

        # RECORD BUFFER
        self.banks = [dict() for _ in range(fm.BANKS)]
        self.bank_interface = [None] * fm.BANKS
        for record in stimulus.preload:
            for bank, row, halves in fm.record_rows(record):
                self.banks[bank][row] = halves

        # INDEX EXPANDER
        self.idx_ready = True
        self.stage0 = None
        self.stage1 = None
        self.stage2 = None
        self.beat_in_warp = 0
        self.first_warp = 0
        self.cum = 0
        self.first_line = 0
        self.next_line = 0
        self.lines_in_use = 0
        self.close_pending = deque()
        self.close_backlog = 0
        self.beat_serial = 0
        self.warp_errors = 0

        # BANK PICKER
        self.entries = {}
        self.head = 0
        self.tail = 0
        self.owner = list(range(line_buffers))
        self.read_register = [None] * fm.BANKS

        # NETWORK AND STAGING WRITER
        self.arrivals = {}
        self.buffers = [self.empty_buffer() for _ in range(line_buffers)]
        self.close_fifo = deque()
        self.lines_released = 0

        # STAGING
        self.staging = [dict() for _ in range(MACROS)]
        self.stage_interface = [None] * MACROS

        # DRAIN
        self.summaries = deque()
        self.current = None
        self.drain_pipe = deque()
        self.output = deque()
        self.drained = []
        self.warps_drained = 0
        self.line_drained_pending = 0

        # PROBES
        self.beat_accept = {}
        self.first_write = {}
        self.row_writes = [0] * MACROS
        self.row_reads = [0] * MACROS
        self.picks = 0
        self.pick_cycles = 0
        self.head_arrival_collisions = 0

    @staticmethod
    def empty_buffer():
        return {"filled": [False] * 16, "written": [False] * 16, "group": [0] * 16,
                "data": [None] * 16, "tag": [None] * 16}

    # COMBINATIONAL DECISIONS

    def pick(self, bank_busy):
        chosen = {}
        older_positions = set()
        for entry_id in range(self.head, self.tail):
            entry = self.entries.get(entry_id)
            if entry is None:
                continue
            for read in entry["reads"]:
                if read["done"]:
                    continue
                positions = {word["position"] for word in read["words"]}
                eligible = not bank_busy[read["bank"]]
                eligible = eligible and all(self.owner[w["line"] % self.line_buffers] == w["line"]
                                            for w in read["words"])
                eligible = eligible and not (positions & older_positions)
                older_positions |= positions
                if eligible and read["bank"] not in chosen:
                    chosen[read["bank"]] = (entry_id, read)
        return chosen

    def row_ready(self, buffer, row):
        for position in range(4 * row, 4 * row + 4):
            if buffer["filled"][position] and not buffer["written"][position]:
                group = buffer["group"][position]
                if all(buffer["filled"][4 * row + k] for k in range(4) if (group >> k) & 1):
                    return True
        return False

    def select_rows(self):
        selection = [None] * MACROS
        for macro in range(MACROS):
            best = None
            for index in range(self.line_buffers):
                line = self.owner[index]
                if line >= self.lines_released and self.row_ready(self.buffers[index], macro):
                    if best is None or line < self.owner[best]:
                        best = index
            selection[macro] = best
        return selection

    def release_ready(self):
        if not self.close_fifo:
            return False
        line, mask = self.close_fifo[0]
        if line != self.lines_released:
            raise ModelError("close FIFO out of order")
        buffer = self.buffers[line % self.line_buffers]
        if self.owner[line % self.line_buffers] != line:
            return False
        return all(buffer["written"][p] for p in range(16) if (mask >> p) & 1)

    def drain_decision(self, selection):
        warp = self.current
        if warp is None:
            return None
        j = warp["j"]
        total = warp["cum"]
        count = max(1, -(-total // 8))
        if not (total > 8 * (j + 1) or (warp["last_in"] and j < count)):
            return None
        if len(self.output) + len(self.drain_pipe) >= OUTPUT_DEPTH:
            return None
        line = warp["first_line"] + j // 2
        half = j % 2
        reads = total > 0
        if reads:
            if self.lines_released <= line:
                return None
            if selection[2 * half] is not None or selection[2 * half + 1] is not None:
                return None
        return {"warp": warp["warp"], "offset": j, "line": line, "half": half, "reads": reads,
                "mask": (1 << max(0, min(8, total - 8 * j))) - 1,
                "last": warp["last_in"] and j == count - 1}

    def expander_room(self):
        return (self.summary_depth - len(self.summaries) >= 1
                and STAGING_LINES - self.lines_in_use >= 3
                and self.close_depth - len(self.close_fifo) - len(self.close_pending) >= 3)

    # A beat with any record takes a whole row of eight window entries.
    def entries_needed(self, stage):
        if self.row_window:
            return 8 if stage["records"] else 0
        return len(stage["records"])

    def expander_ready(self):
        if not self.reserve_window:
            stage2_moves = self.stage2 is None or self.window - (self.tail - self.head) >= self.entries_needed(self.stage2)
            return self.stage0 is None or self.stage1 is None or (stage2_moves and self.expander_room())

        in_flight = [b for b in (self.stage0, self.stage1) if b is not None]
        unprocessed = len(in_flight)
        reserved = sum(bin(b.active & 0xFF).count("1") for b in in_flight)
        if self.stage2 is not None:
            reserved += len(self.stage2["records"])
        window_free = self.window - (self.tail - self.head)
        if window_free - reserved < 8:
            return False
        if STAGING_LINES - self.lines_in_use - 3 * unprocessed < 3:
            return False
        if self.close_depth - len(self.close_fifo) - len(self.close_pending) < 3:
            return False
        if self.summary_depth - len(self.summaries) - unprocessed < 1:
            return False
        return True

    # EXPANDER STAGE 2

    def expand(self, beat):
        if self.beat_in_warp == 0:
            self.first_warp = beat.warp & 0x3F
            self.cum = 0
            self.first_line = self.next_line
        elif (beat.warp & 0x3F) != self.first_warp:
            self.warp_errors += 1

        cum_before = self.cum
        records = []
        for lane in range(8):
            if not (beat.active >> lane) & 1:
                continue
            size = beat.sizes[lane] & 3
            words = []
            for k in range(size + 1):
                destination = self.cum + k
                words.append({"k": k, "position": destination % 16,
                              "line": self.first_line + destination // 16,
                              "first": destination == cum_before, "beat": beat.serial})
            records.append({"slot": beat.slots[lane], "size": size, "words": words})
            self.cum += size + 1

        groups = {}
        for record in records:
            for word in record["words"]:
                key = (word["line"], word["position"] // 4)
                groups[key] = groups.get(key, 0) | (1 << (word["position"] % 4))
        for record in records:
            for word in record["words"]:
                word["group"] = groups[(word["line"], word["position"] // 4)]

        lines_before = -(-cum_before // 16)
        lines_after = -(-self.cum // 16)
        self.lines_in_use += lines_after - lines_before
        for line in range(cum_before // 16, self.cum // 16):
            self.close_pending.append((self.first_line + line, 0xFFFF))
        last = self.beat_in_warp == 3
        if last and self.cum % 16:
            self.close_pending.append((self.first_line + self.cum // 16, (1 << (self.cum % 16)) - 1))

        self.summaries.append({"warp": self.first_warp, "first_line": self.first_line,
                               "cum_before": cum_before, "cum_after": self.cum, "last": last})
        if len(self.summaries) > self.summary_depth:
            raise ModelError("summary FIFO overflow")

        self.beat_in_warp = (self.beat_in_warp + 1) % 4
        if last:
            self.next_line = self.first_line + lines_after
        return {"records": records}

    def allocate(self, stage):
        for record in stage["records"]:
            reads = []
            bank, row = fm.row_a(record["slot"])
            reads.append({"bank": bank, "row": row, "words": record["words"][:2], "done": False})
            if record["size"] >= 2:
                bank, row = fm.row_b(record["slot"])
                reads.append({"bank": bank, "row": row, "words": record["words"][2:], "done": False})
            self.entries[self.tail] = {"reads": reads}
            self.tail += 1
        # Idle lanes of a row leave at the next edge.
        while self.row_window and stage["records"] and self.tail % 8 != 0:
            self.entries[self.tail] = {"reads": [], "freed": True}
            self.tail += 1
        if self.tail - self.head > self.window:
            raise ModelError("window overflow")

    # ONE CLOCK CYCLE

    def step(self):
        cycle = self.cycle
        stimulus = self.stimulus
        next_edge = cycle + 1

        bank_busy = [len(q) > 0 for q in self.queues]
        offers = stimulus.record_offers(cycle, self.warps_drained)
        rec_accept = offers if self.rec_ready else []
        beat = stimulus.beat_offer(cycle)
        idx_accept = beat if (self.idx_ready and beat is not None) else None
        drain_ready = stimulus.ready(cycle)
        drain_accept = self.output[0] if (self.output and drain_ready) else None

        chosen = self.pick(bank_busy)
        positions = [w["position"] for _, read in chosen.values() for w in read["words"]]
        if len(positions) != len(set(positions)):
            raise ModelError("two picked words share a network output")
        release = self.release_ready()
        if self.writes_win:
            selection = self.select_rows()
            issue = self.drain_decision(selection)
        else:
            issue = self.drain_decision([None] * MACROS)
            selection = self.select_rows()
            if issue is not None and issue["reads"]:
                selection[2 * issue["half"]] = None
                selection[2 * issue["half"] + 1] = None

        for bank in range(fm.BANKS):
            if self.read_register[bank] is not None and bank_busy[bank]:
                self.head_arrival_collisions += 1

        # RECORD BUFFER MACROS
        for bank in range(fm.BANKS):
            operation = self.bank_interface[bank]
            if operation is None:
                continue
            if operation[0] == "write":
                self.banks[bank][operation[1]] = operation[2]
            else:
                halves = self.banks[bank].get(operation[1], (None, None))
                arrival = next_edge + 6
                for half, word in enumerate(operation[2]):
                    self.arrivals.setdefault(arrival, []).append((word, halves[half]))

        # BANK INTERFACE REGISTERS
        for bank in range(fm.BANKS):
            if self.write_stage[bank] is not None and self.read_register[bank] is not None:
                raise ModelError("write and read meet at bank %d" % bank)
            if self.write_stage[bank] is not None:
                self.bank_interface[bank] = ("write",) + self.write_stage[bank]
            elif self.read_register[bank] is not None:
                self.bank_interface[bank] = ("read",) + self.read_register[bank]
            else:
                self.bank_interface[bank] = None

        # INGEST QUEUES
        for bank in range(fm.BANKS):
            self.write_stage[bank] = self.queues[bank].popleft() if bank_busy[bank] else None
        if rec_accept:
            lane_rows = [fm.record_rows(record) for record in rec_accept]
            clash = len(lane_rows) == 2 and bool({r[0] for r in lane_rows[0]} & {r[0] for r in lane_rows[1]})
            order = [0] if len(lane_rows) == 1 else [0, 1]
            if clash:
                order = [self.round_robin, 1 - self.round_robin]
                self.round_robin ^= 1
            for lane in order:
                for bank, row, halves in lane_rows[lane]:
                    self.queues[bank].append((row, halves))
            stimulus.next_record += len(rec_accept)
        if any(len(q) > self.queue_depth for q in self.queues):
            raise ModelError("ingest queue overflow")
        self.rec_ready = all(len(q) <= self.queue_depth - 1 for q in self.queues)

        # PICKER REGISTERS
        self.read_register = [None] * fm.BANKS
        for bank, (entry_id, read) in chosen.items():
            read["done"] = True
            halves = [(w["position"], w["line"] % self.line_buffers, w["group"], w["line"], w["first"],
                       w["beat"]) for w in read["words"]]
            self.read_register[bank] = (read["row"], halves)
            self.picks += 1
        if chosen:
            self.pick_cycles += 1
        # The head moves over entries freed at earlier edges, so a freed entry
        # returns to the window one cycle after its last pick.
        while self.head < self.tail and self.entries[self.head].get("freed"):
            del self.entries[self.head]
            self.head += 1
        for entry_id, read in chosen.values():
            if all(r["done"] for r in self.entries[entry_id]["reads"]):
                self.entries[entry_id]["freed"] = True

        # STAGING MACROS
        for macro in range(MACROS):
            operation = self.stage_interface[macro]
            if operation is None:
                continue
            if operation[0] == "write":
                self.staging[macro][operation[1]] = operation[2]
                for tag in operation[3]:
                    self.first_write.setdefault(tag, next_edge)
            else:
                operation[2].setdefault("rows", {})[macro] = self.staging[macro].get(operation[1], [None] * 4)

        # LINE BUFFERS: ROW WRITES
        stage_next = [None] * MACROS
        for macro, index in enumerate(selection):
            if index is None:
                continue
            buffer = self.buffers[index]
            positions = range(4 * macro, 4 * macro + 4)
            data = [buffer["data"][p] if buffer["filled"][p] else None for p in positions]
            tags = [buffer["tag"][p] for p in positions if buffer["filled"][p] and buffer["tag"][p] is not None
                    and not buffer["written"][p]]
            for p in positions:
                if buffer["filled"][p]:
                    buffer["written"][p] = True
            stage_next[macro] = ("write", self.owner[index] % STAGING_LINES, data, tags)
            self.row_writes[macro] += 1

        # RELEASE
        if release:
            line, _ = self.close_fifo.popleft()
            index = line % self.line_buffers
            self.buffers[index] = self.empty_buffer()
            self.owner[index] = line + self.line_buffers
            self.lines_released += 1

        # LINE BUFFERS: NETWORK ARRIVALS
        for (word, value) in self.arrivals.pop(next_edge, []):
            position, index, group, line, first, serial = word
            buffer = self.buffers[index]
            if self.owner[index] != line:
                raise ModelError("word for line %d reached buffer %d owned by %d" % (line, index, self.owner[index]))
            if buffer["filled"][position] and not buffer["written"][position]:
                raise ModelError("filled word overwritten before its row was written")
            buffer["filled"][position] = True
            buffer["written"][position] = False
            buffer["group"][position] = group
            buffer["data"][position] = value
            buffer["tag"][position] = serial if first else None

        # DRAIN
        while self.drain_pipe and self.drain_pipe[0]["arrival"] == next_edge:
            self.output.append(self.drain_pipe.popleft())
        if drain_accept is not None:
            self.output.popleft()
            words = []
            for k in range(8):
                if drain_accept["reads"]:
                    macro = 2 * drain_accept["half"] + k // 4
                    words.append(drain_accept["rows"][macro][k % 4])
                else:
                    words.append(None)
            self.drained.append((next_edge, fm.DrainBeat(drain_accept["warp"], drain_accept["offset"],
                                                         drain_accept["mask"], drain_accept["last"], words)))
            if drain_accept["reads"] and (drain_accept["half"] == 1 or drain_accept["last"]):
                self.line_drained_pending += 1
            if drain_accept["last"]:
                self.warps_drained += 1
        if len(self.output) > OUTPUT_DEPTH:
            raise ModelError("drain FIFO overflow")

        if issue is not None:
            issue["arrival"] = next_edge + 2
            self.drain_pipe.append(issue)
            if issue["reads"]:
                for macro in (2 * issue["half"], 2 * issue["half"] + 1):
                    stage_next[macro] = ("read", issue["line"] % STAGING_LINES, issue)
                    self.row_reads[macro] += 1
            self.current["j"] += 1
            if issue["last"]:
                self.current = None
        if self.current is None and self.summaries:
            summary = self.summaries.popleft()
            self.current = {"warp": summary["warp"], "first_line": summary["first_line"],
                            "cum": summary["cum_after"], "last_in": summary["last"], "j": 0}
        elif self.current is not None and not self.current["last_in"] and self.summaries:
            summary = self.summaries.popleft()
            self.current["cum"] = summary["cum_after"]
            self.current["last_in"] = summary["last"]
        self.stage_interface = stage_next

        # EXPANDER PIPELINE
        self.close_backlog = max(self.close_backlog, len(self.close_pending))
        if self.close_pending and len(self.close_fifo) < self.close_depth:
            self.close_fifo.append(self.close_pending.popleft())
        if self.reserve_window:
            if self.stage2 is not None:
                self.allocate(self.stage2)
            self.stage2 = self.expand(self.stage1) if self.stage1 is not None else None
            self.stage1 = self.stage0
            self.stage0 = None
        else:
            # Stage 2 holds its beat until the window has room for all of its records,
            # and the earlier stages close up behind it.
            if self.stage2 is not None and self.window - (self.tail - self.head) >= self.entries_needed(self.stage2):
                self.allocate(self.stage2)
                self.stage2 = None
            if self.stage1 is not None and self.stage2 is None and self.expander_room():
                self.stage2 = self.expand(self.stage1)
                self.stage1 = None
            if self.stage0 is not None and self.stage1 is None:
                self.stage1 = self.stage0
                self.stage0 = None
            if idx_accept is not None and self.stage0 is not None:
                raise ModelError("expander overrun")
        if idx_accept is not None:
            idx_accept.serial = self.beat_serial
            self.beat_accept[self.beat_serial] = next_edge
            self.beat_serial += 1
            self.stage0 = idx_accept
            stimulus.next_beat += 1
            stimulus.last_beat_edge = next_edge
        self.lines_in_use -= self.line_drained_pending
        self.line_drained_pending = 0
        self.idx_ready = self.expander_ready()

        self.cycle = next_edge

    def busy(self):
        return bool(any(self.queues) or any(self.write_stage) or any(self.bank_interface)
                    or any(self.read_register) or self.entries or self.arrivals
                    or self.stage0 or self.stage1 or self.stage2
                    or self.lines_released < self.next_line or self.close_fifo or self.close_pending
                    or self.current is not None or self.summaries or self.drain_pipe or self.output)

    def run(self, limit=200000):
        while not self.stimulus.done() or self.busy():
            self.step()
            if self.cycle > limit:
                raise ModelError("no progress after %d cycles" % limit)
        return self


# WORKLOADS

def random_words(rng):
    return [rng.getrandbits(64) for _ in range(4)]


def full_warp_beats(warp, slots, size=1):
    beats = []
    for quarter in range(4):
        lanes = slots[8 * quarter:8 * quarter + 8]
        beats.append(fm.Beat(warp & 0x3F, 0xFF, list(lanes), [size] * 8))
    return beats


def two_word_run(seed, warps=64, preload_warps=32, stream=True):
    """Two-word warps on random slots. The first preload_warps warps are in the buffer
    before the start, and each later warp k rewrites the slots of warp k - 32 once it drained."""
    rng = random.Random(seed)
    slots = list(range(1024))
    rng.shuffle(slots)
    warp_slots = [slots[32 * w:32 * w + 32] for w in range(32)]
    preload = []
    records = []
    beats = []
    for warp in range(warps):
        if warp < 32:
            chosen = warp_slots[warp]
        else:
            chosen = list(warp_slots[warp - 32])
            rng.shuffle(chosen)
            warp_slots[warp % 32] = chosen
        new = [fm.Record(s, 1, random_words(rng), wait_drained=max(0, warp - 31)) for s in chosen]
        if warp < preload_warps:
            preload += new
            waits = [len(records)] * 4
        else:
            records += new
            waits = [len(records) - 24, len(records) - 16, len(records) - 8, len(records)]
        for beat, wait in zip(full_warp_beats(warp, chosen), waits):
            beat.wait_records = wait
            beats.append(beat)
    if not stream:
        records = []
    return Stimulus(records, beats, preload)


def cycles_per_warp(model, first=0, last=None):
    ends = [edge for edge, beat in model.drained if beat.last]
    last = len(ends) - 1 if last is None else last
    return (ends[last] - ends[first]) / (last - first)


def check_against_reference(model):
    stimulus = model.stimulus
    reference = fm.run(fm.order_events(stimulus.records, stimulus.beats, stimulus.preload))
    seen = [beat.key() for _, beat in model.drained]
    expected = [beat.key() for beat in reference.beats]
    if seen != expected:
        for index, (a, b) in enumerate(zip(seen, expected)):
            if a != b:
                raise ModelError("drain beat %d differs: %s against %s" % (index, a[:4], b[:4]))
        raise ModelError("drain beat count %d against %d" % (len(seen), len(expected)))
    if model.warp_errors != reference.error_count or model.warps_drained != reference.warp_count:
        raise ModelError("register outcome differs")
    return reference


def latency_probe(gap, kind, window=16, line_buffers=6, queue_depth=2):
    """One warp from idle with gap idle cycles between its index beats.
    kind "full": eight two-word records a beat on eight different banks.
    kind "single": one one-word record a beat, all four in row 0 of the line."""
    rng = random.Random(gap)
    preload = []
    beats = []
    for quarter in range(4):
        if kind == "full":
            slots = [8 * (quarter + 1) + lane for lane in range(8)]
            beats.append(fm.Beat(1, 0xFF, slots, [1] * 8))
        else:
            slots = [8 * (quarter + 1) + quarter] + [0] * 7
            beats.append(fm.Beat(1, 0x01, slots, [0] * 8))
        for lane in range(8):
            if (beats[-1].active >> lane) & 1:
                preload.append(fm.Record(slots[lane], beats[-1].sizes[lane], random_words(rng)))
    stimulus = Stimulus([], beats, preload, beat_gap=gap)
    model = Kadina(stimulus, window, line_buffers, queue_depth).run()
    check_against_reference(model)
    return max(model.first_write[b] - model.beat_accept[b] for b in model.first_write), model


def late_beats_case(window=16, line_buffers=6, queue_depth=2):
    rng = random.Random(5)
    slots = [8 * 3 + lane for lane in range(8)]
    preload = [fm.Record(s, 0, random_words(rng)) for s in slots]
    beats = [fm.Beat(2, 0xFF, slots, [0] * 8)] + [fm.Beat(2, 0x00, [0] * 8, [0] * 8) for _ in range(3)]
    stimulus = Stimulus([], beats, preload, beat_start=[0, 101, 102, 103])
    model = Kadina(stimulus, window, line_buffers, queue_depth).run()
    check_against_reference(model)
    return model


def spaced_case(window=16, line_buffers=6, queue_depth=2):
    rng = random.Random(6)
    beats = []
    preload = []
    for quarter in range(4):
        slot = 40 + quarter
        preload.append(fm.Record(slot, 0, random_words(rng)))
        beats.append(fm.Beat(3, 0x01 << quarter * 2, [slot] * 8, [0] * 8))
    stimulus = Stimulus([], beats, preload, beat_start=[1, 9, 17, 25])
    model = Kadina(stimulus, window, line_buffers, queue_depth).run()
    check_against_reference(model)
    return model


def stream_run(seed, warps=32):
    """Nothing written ahead: every beat waits for its own eight records."""
    rng = random.Random(seed)
    slots = list(range(1024))
    rng.shuffle(slots)
    records = []
    beats = []
    for warp in range(warps):
        chosen = slots[32 * warp:32 * warp + 32]
        records += [fm.Record(s, 1, random_words(rng)) for s in chosen]
        for quarter, beat in enumerate(full_warp_beats(warp, chosen)):
            beat.wait_records = 32 * warp + 8 * quarter + 8
            beats.append(beat)
    return Stimulus(records, beats)


def mean_cycles(build, seeds, **sizes):
    figures = []
    for seed in seeds:
        model = Kadina(build(seed), **sizes).run()
        check_against_reference(model)
        figures.append(cycles_per_warp(model))
    return sum(figures) / len(figures)


def preloaded(seed):
    return two_word_run(seed, warps=32, stream=False)


def report(seeds=(1, 2, 3, 4, 5)):
    chosen = {"window": 24, "line_buffers": 8, "queue_depth": 2}
    print("Cycles per warp, two-word records on random slots, mean of seeds %s" % (list(seeds),))
    print("preloaded = 32 warps from a full buffer, no lane traffic")
    print("throughput = 32 warps preloaded, both lanes streaming the next 32 warps")
    print()
    print("%-8s %-12s %s" % ("WINDOW", "case", "  ".join("LB=%-5d" % lb for lb in (2, 4, 5, 6, 8))))
    for window in (8, 12, 16, 24):
        for name, build in (("preloaded", preloaded), ("throughput", two_word_run)):
            row = [mean_cycles(build, seeds, window=window, line_buffers=lb) for lb in (2, 4, 5, 6, 8)]
            print("%-8d %-12s %s" % (window, name, "  ".join("%-8.2f" % v for v in row)), flush=True)
    print()

    print("QUEUE_DEPTH at WINDOW 24, LINE_BUFFERS 8")
    for depth in (2, 3, 4):
        sizes = dict(chosen, queue_depth=depth)
        print("  %d  preloaded %.2f  throughput %.2f  stream %.2f" % (
            depth, mean_cycles(preloaded, seeds, **sizes), mean_cycles(two_word_run, seeds, **sizes),
            mean_cycles(stream_run, seeds, **sizes)), flush=True)
    print()

    print("Arbitration and expander variants at WINDOW 16, LINE_BUFFERS 6 and at the chosen sizes")
    variants = (
        ("writes win, reserve at accept, close 8", dict(writes_win=True, reserve_window=True, close_depth=8)),
        ("drain wins, reserve at accept, close 8", dict(reserve_window=True, close_depth=8)),
        ("drain wins, hold at stage 2, close 8", dict(close_depth=8)),
        ("drain wins, hold at stage 2, close 12", dict()),
    )
    for name, options in variants:
        figures = []
        for sizes in (dict(window=16, line_buffers=6), chosen):
            figures.append(mean_cycles(preloaded, seeds, **sizes, **options))
            figures.append(mean_cycles(two_word_run, seeds, **sizes, **options))
        print("  %-40s W16/LB6 %.2f / %.2f   W24/LB8 %.2f / %.2f" % ((name,) + tuple(figures)), flush=True)
    print()

    model = Kadina(two_word_run(1), **chosen).run()
    check_against_reference(model)
    cycles = model.cycle
    print("Staging port load, throughput case seed 1 (%d cycles, %d warps)" % (cycles, model.warps_drained))
    print("  macro  row writes  row reads  busy")
    for macro in range(MACROS):
        busy = (model.row_writes[macro] + model.row_reads[macro]) / cycles
        print("  %d      %-10d  %-9d  %.0f%%" % (macro, model.row_writes[macro], model.row_reads[macro], 100 * busy))
    print("  picks per cycle %.2f, reads that would meet a queue head under the plain timing %d, "
          "largest close backlog %d" % (model.picks / cycles, model.head_arrival_collisions, model.close_backlog))
    print()

    print("Index beat to first staging write, one warp from idle (limit 17)")
    print("  gap  full beats  one word a beat")
    worst = 0
    for gap in range(21):
        full, _ = latency_probe(gap, "full", **chosen)
        single, _ = latency_probe(gap, "single", **chosen)
        worst = max(worst, full, single)
        print("  %-4d %-11d %d" % (gap, full, single))
    print("  worst %d" % worst)
    print()

    spaced = spaced_case(**chosen)
    latencies = [spaced.first_write[b] - spaced.beat_accept[b] for b in sorted(spaced.beat_accept)]
    start = spaced.beat_accept[0]
    print("Spaced beats at edges %s, one one-word record each: latencies %s -> %s" % (
        [spaced.beat_accept[b] - start for b in sorted(spaced.beat_accept)], latencies,
        "PASS" if max(latencies) <= 17 else "FAIL"))

    late = late_beats_case(**chosen)
    edge, beat = late.drained[0]
    fourth = late.beat_accept[3] - late.beat_accept[0]
    edge -= late.beat_accept[0]
    good = len(late.drained) == 1 and beat.last and beat.mask == 0xFF and edge > fourth
    print("Eight one-word records, three empty beats 100 cycles later: fourth beat at edge %d, "
          "drain beat at edge %d, mask %02x, last %d -> %s" % (fourth, edge, beat.mask, beat.last,
                                                              "PASS" if good else "FAIL"))
    print()

    print("Stream with nothing written ahead: %.2f cycles per warp (32 warps)" %
          mean_cycles(stream_run, seeds, **chosen))
    print("Throughput case: %.2f cycles per warp (64 warps)" % mean_cycles(two_word_run, seeds, **chosen))
    print("Preloaded case: %.2f cycles per warp (32 warps)" % mean_cycles(preloaded, seeds, **chosen))
    return 0 if worst <= 17 and good and max(latencies) <= 17 else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="store_true")
    arguments = parser.parse_args()
    if arguments.report:
        return report()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
