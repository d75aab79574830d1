import argparse
import sys
from collections import namedtuple
from pathlib import Path

CHIPS = 8
ROWS = 16
COLUMNS = 120
ROW_PAIRS = ROWS // 2
STRIPS = 120
FRAME_CYCLES = 510
FRAME_WORDS = 34
LINES = 4
TRIGGER_QUEUE = 16
BANK_ENTRIES = 512
WINDOW = 8
WINDOW_STEPS = (COLUMNS + WINDOW - 1) // WINDOW
LABELS = 95
LABEL_SLOTS = (WINDOW + 1) // 2
MIN_DELAY = 2
EVENT_NUMBERS = 1 << 16
PIXEL_COUNT_MAX = 255
DROPPED_MAX = 4095

TAG_STRIP = 0b01
TAG_PIXEL = 0b10
TAG_EVENT = 0b11
KIND_HEADER = 0b00
KIND_TRAILER = 0b01

FLAG_OVERFLOW = 1
FLAG_BIST = 2

# The trigger queue entry is freed a few core cycles after the last sample of
# the last frame, so a trigger up to this many link edges later may still find
# it pending. Cases keep every refusal decision clear of that window.
HANDOFF_LINK_CYCLES = 2

WORD_MASK = (1 << 64) - 1
HALF_MASK = (1 << 32) - 1
LOW_BITS = 64
HIGH_BITS = COLUMNS - LOW_BITS

OPEN = None
EMPTY = 0

Frame = namedtuple("Frame", "strips rows")
PixelResult = namedtuple("PixelResult", "entries dropped trace")
Event = namedtuple("Event", "trigger number strips pixels")
CaseResult = namedtuple("CaseResult", "accepted starts events words")
Decoded = namedtuple(
    "Decoded",
    "number strips pixels overflow truncated strip_count pixel_count dropped",
)
Case = namedtuple("Case", "delays triggers maps expect flags")


def empty_frame():
    return Frame(0, (0,) * ROWS)


def frame_from_pixels(pixels, strips=()):
    rows = [0] * ROWS
    for row, column in pixels:
        rows[row] |= 1 << column
    value = 0
    for strip in strips:
        value |= 1 << strip
    return Frame(value, tuple(rows))


def map_from_pixels(pixels, strips=()):
    per_chip = [[] for _ in range(CHIPS)]
    per_chip_strips = [[] for _ in range(CHIPS)]
    for chip, row, column in pixels:
        per_chip[chip].append((row, column))
    for chip, strip in strips:
        per_chip_strips[chip].append(strip)
    return [frame_from_pixels(per_chip[c], per_chip_strips[c]) for c in range(CHIPS)]


# frame formats

def frame_words(frame):
    words = [frame.strips & WORD_MASK, frame.strips >> LOW_BITS]
    for row in frame.rows:
        words.append(row & WORD_MASK)
        words.append(row >> LOW_BITS)
    return words


def frame_from_words(words):
    if len(words) != FRAME_WORDS:
        raise ValueError("a frame has %d words, not %d" % (FRAME_WORDS, len(words)))
    for index in range(1, FRAME_WORDS, 2):
        if words[index] >> HIGH_BITS:
            raise ValueError("bits 63:56 of frame word %d are not zero" % index)
    halves = [words[i] | (words[i + 1] << LOW_BITS) for i in range(0, FRAME_WORDS, 2)]
    return Frame(halves[0], tuple(halves[1:]))


def frame_bits(frame):
    value = frame.strips
    for row, bits in enumerate(frame.rows):
        value |= bits << (STRIPS + COLUMNS * row)
    return value


def frame_samples(frame):
    bits = frame_bits(frame)
    return [(bits >> (LINES * index)) & 0xF for index in range(FRAME_CYCLES)]


# triggers and frame timing

def effective_delay(delay):
    return max(MIN_DELAY, delay)


def frame_starts(triggers, delays):
    starts = []
    previous = None
    for trigger in triggers:
        row = []
        for chip in range(CHIPS):
            start = trigger + effective_delay(delays[chip])
            if previous is not None:
                start = max(start, previous[chip] + FRAME_CYCLES)
            row.append(start)
        starts.append(row)
        previous = row
    return starts


def slot_choice(starts_of_trigger):
    return min(starts_of_trigger)


def last_sample(starts_of_trigger):
    return max(starts_of_trigger) + FRAME_CYCLES - 1


def accepted_triggers(triggers, delays, handoff=0):
    for earlier, later in zip(triggers, triggers[1:]):
        if later <= earlier:
            raise ValueError("trigger cycles must increase")
    starts = frame_starts(triggers, delays)
    accepted = []
    ends = []
    for index, trigger in enumerate(triggers):
        pending = sum(1 for end in ends if end + handoff >= trigger)
        accepted.append(pending < TRIGGER_QUEUE)
        if accepted[-1]:
            ends.append(last_sample(starts[index]))
    return accepted


def refusals_certain(triggers, delays):
    return accepted_triggers(triggers, delays) == accepted_triggers(
        triggers, delays, HANDOFF_LINK_CYCLES
    )


# strip clusters

def strip_runs(strips):
    runs = []
    strip = 0
    while strip < STRIPS:
        if (strips >> strip) & 1:
            first = strip
            while strip < STRIPS and (strips >> strip) & 1:
                strip += 1
            runs.append((first, strip - first))
        else:
            strip += 1
    return runs


def strip_record(chip, first, length):
    return (TAG_STRIP << 30) | (chip << 27) | (first << 20) | (length << 13)


def strip_records(frames):
    records = []
    for chip, frame in enumerate(frames):
        for first, length in strip_runs(frame.strips):
            records.append(strip_record(chip, first, length))
    return records


# pixel clusters

def pixel_record(chip, row, column, count):
    count = min(count, PIXEL_COUNT_MAX)
    return (TAG_PIXEL << 30) | (chip << 27) | (row << 23) | (column << 16) | count


def window_key(chip, row, column):
    return (chip, row // 2, column, row)


_earlier_table = None


def earlier_neighbours():
    global _earlier_table
    if _earlier_table is not None:
        return _earlier_table
    table = {}
    width = CHIPS * COLUMNS
    for chip in range(CHIPS):
        for row in range(ROWS):
            for column in range(COLUMNS):
                here = window_key(chip, row, column)
                across = chip * COLUMNS + column
                found = []
                for row_step in (-1, 0, 1):
                    for column_step in (-1, 0, 1):
                        if row_step == 0 and column_step == 0:
                            continue
                        other_row = row + row_step
                        other_across = across + column_step
                        if not (0 <= other_row < ROWS and 0 <= other_across < width):
                            continue
                        other = (other_across // COLUMNS, other_row, other_across % COLUMNS)
                        if window_key(*other) < here:
                            found.append(other)
                table[(chip, row, column)] = tuple(found)
    _earlier_table = table
    return table


class _Cluster:
    __slots__ = ("entry", "first", "count", "rows", "edges", "last")

    def __init__(self, entry, first):
        self.entry = entry
        self.first = first
        self.count = 0
        self.rows = set()
        self.edges = set()
        self.last = {}


def _kept(cluster, chip, pair):
    return (
        (pair < ROW_PAIRS - 1 and (chip, 2 * pair + 1) in cluster.rows)
        or (chip < CHIPS - 1 and chip in cluster.edges)
        or (chip > 0 and pair < ROW_PAIRS - 1 and chip - 1 in cluster.edges)
    )


def _finished(cluster, chip, pair, step):
    # Closed at the end of the row pair and out of reach of the steps left. A cluster with a pixel in
    # column 119 of the chip before stays in the kept column until the row pair ends.
    if _kept(cluster, chip, pair) or (chip > 0 and chip - 1 in cluster.edges):
        return False
    reach = WINDOW * step - 1
    return all(cluster.last.get((chip, row), -1) < reach for row in (2 * pair - 1, 2 * pair, 2 * pair + 1))


def _runs(rows, pair, step):
    occupied = [
        column
        for column in range(WINDOW * step, min(WINDOW * (step + 1), COLUMNS))
        if ((rows[2 * pair] | rows[2 * pair + 1]) >> column) & 1
    ]
    runs = []
    for column in occupied:
        if runs and runs[-1][-1] == column - 1:
            runs[-1].append(column)
        else:
            runs.append([column])
    return runs


def cluster_pixels(frames, bank_entries=BANK_ENTRIES):
    neighbours = earlier_neighbours()
    label = {}
    parent = []
    clusters = []
    open_clusters = set()
    entries = []
    trace = []
    head = 0
    dropped = 0
    slots = [True] * LABEL_SLOTS

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def advance(head):
        while head < len(entries) and entries[head] is not OPEN:
            head += 1
        return head

    def close(index, where):
        cluster = clusters[index]
        open_clusters.discard(index)
        if cluster.entry is not None:
            entries[cluster.entry] = pixel_record(*cluster.first, cluster.count)
            trace.append(("close", cluster.entry, where))

    def fill_slots():
        free = LABELS - len(open_clusters) - sum(slots)
        for slot in range(LABEL_SLOTS):
            if not slots[slot] and free > 0:
                slots[slot] = True
                free -= 1
        return free

    for chip in range(CHIPS):
        rows = frames[chip].rows
        for pair in range(ROW_PAIRS):
            pair_rows = (2 * pair, 2 * pair + 1)
            if rows[pair_rows[0]] | rows[pair_rows[1]]:
                for step in range(WINDOW_STEPS):
                    runs = _runs(rows, pair, step)
                    if not runs:
                        continue
                    trace.append(("step", None, (chip, pair, step)))

                    # Every occupied column pair needs a fresh label. With none left,
                    # the finished clusters that hold labels until the end of the row
                    # pair are written at once.
                    needed = {(column - WINDOW * step) // 2 for run in runs for column in run}
                    free = fill_slots()
                    if free == 0 and not all(slots[slot] for slot in needed):
                        held = [i for i in sorted(open_clusters) if _finished(clusters[i], chip, pair, step)]
                        if not held:
                            raise AssertionError("no label and no finished cluster at %s" % ((chip, pair, step),))
                        for index in held:
                            close(index, (chip, pair, step))
                        fill_slots()
                        if not all(slots[slot] for slot in needed):
                            raise AssertionError("labels still short at %s" % ((chip, pair, step),))

                    # The bank decision of a step is taken before its own merges are
                    # written, so an entry emptied in this step still counts as open.
                    head = advance(head)
                    step_head = head
                    before = set(label)

                    for column in range(WINDOW * step, min(WINDOW * (step + 1), COLUMNS)):
                        for row in pair_rows:
                            if not (rows[row] >> column) & 1:
                                continue
                            pixel = (chip, row, column)
                            roots = set()
                            for other in neighbours[pixel]:
                                index = label.get(other)
                                if index is not None:
                                    roots.add(find(index))

                            # A pixel with no hit neighbour earlier in window order
                            # reserves an entry even when a later pixel of the same
                            # window step joins it to an older cluster. The entry
                            # sequence is then the same for every window width.
                            if not roots:
                                survivor = len(clusters)
                                parent.append(survivor)

                                # Closed entries are taken as freed at once. A slower
                                # merger only makes the clusterizer wait on a closed
                                # head, so a cluster is dropped exactly when the
                                # entries from the oldest open one fill the bank.
                                if len(entries) - step_head >= bank_entries:
                                    entry = None
                                    dropped += 1
                                    trace.append(("drop", None, pixel))
                                else:
                                    entry = len(entries)
                                    entries.append(OPEN)
                                    trace.append(("reserve", entry, pixel))
                                clusters.append(_Cluster(entry, pixel))
                                open_clusters.add(survivor)
                            else:
                                # join, and merge into the oldest
                                if not roots <= open_clusters:
                                    raise AssertionError("pixel %s touches a closed cluster" % (pixel,))
                                survivor = min(roots)
                                kept = clusters[survivor]
                                for other in sorted(roots - {survivor}):
                                    gone = clusters[other]
                                    parent[other] = survivor
                                    open_clusters.discard(other)
                                    kept.count += gone.count
                                    kept.rows |= gone.rows
                                    kept.edges |= gone.edges
                                    for key, value in gone.last.items():
                                        kept.last[key] = max(kept.last.get(key, -1), value)
                                    if gone.entry is not None:
                                        entries[gone.entry] = EMPTY
                                        trace.append(("empty", gone.entry, pixel))

                            cluster = clusters[survivor]
                            cluster.count += 1
                            cluster.rows.add((chip, row))
                            cluster.last[(chip, row)] = max(cluster.last.get((chip, row), -1), column)
                            if column == COLUMNS - 1:
                                cluster.edges.add(chip)
                            label[pixel] = survivor

                    # a run that touches no earlier label takes the fresh label of its first column pair
                    for run in runs:
                        touched = {
                            find(label[other])
                            for column in run
                            for row in pair_rows
                            if (chip, row, column) in label
                            for other in neighbours[(chip, row, column)]
                            if other in before
                        }
                        if not touched:
                            slots[(run[0] - WINDOW * step) // 2] = False

            # closing rule after the last step of the row pair
            for index in sorted(open_clusters):
                if not _kept(clusters[index], chip, pair):
                    close(index, (chip, pair))
            head = advance(head)

    if open_clusters:
        raise AssertionError("clusters still open after the last row pair")
    return PixelResult(entries, dropped, trace)


def pixel_records(result):
    return [entry for entry in result.entries if entry != EMPTY]


# output words

def header_word(number):
    return (TAG_EVENT << 62) | (KIND_HEADER << 60) | (number << 44)


def trailer_word(number, strips=0, pixels=0, dropped=0, overflow=False):
    return (
        (TAG_EVENT << 62)
        | (KIND_TRAILER << 60)
        | (number << 44)
        | (int(overflow) << 43)
        | (int(dropped > 0) << 42)
        | (strips << 32)
        | (pixels << 20)
        | (min(dropped, DROPPED_MAX) << 8)
    )


def pack_records(records):
    words = []
    for index in range(0, len(records), 2):
        second = records[index + 1] if index + 1 < len(records) else 0
        words.append((records[index] << 32) | second)
    return words


def event_words(number, strips, pixels, dropped):
    return (
        [header_word(number)]
        + pack_records(strips)
        + pack_records(pixels)
        + [trailer_word(number, len(strips), len(pixels), dropped)]
    )


def overflow_words(number):
    return [header_word(number), trailer_word(number, overflow=True)]


def build_event(trigger, number, frames):
    return Event(trigger, number, strip_records(frames), cluster_pixels(frames))


def run(triggers, delays, maps):
    if len(maps) != len(triggers):
        raise ValueError("one map is needed for each trigger")
    accepted = accepted_triggers(triggers, delays)
    if False in accepted[:-1]:
        raise ValueError("data after a refused trigger are not valid until reset")
    starts = frame_starts(triggers, delays)
    events = []
    words = []
    for index, frames in enumerate(maps):
        if not accepted[index]:
            continue
        event = build_event(index, len(events) % EVENT_NUMBERS, frames)
        events.append(event)
        words += event_words(
            event.number, event.strips, pixel_records(event.pixels), event.pixels.dropped
        )
    return CaseResult(accepted, starts, events, words)


# output stream

def decode_words(words):
    events = []
    number = None
    body = []
    for word in words:
        if word == 0:
            continue
        tag = word >> 62
        kind = (word >> 60) & 3
        if number is None:
            if tag != TAG_EVENT or kind != KIND_HEADER or word & ((1 << 44) - 1):
                raise ValueError("expected a header, got %016x" % word)
            number = (word >> 44) & 0xFFFF
            body = []
            continue
        if tag == TAG_EVENT:
            if kind != KIND_TRAILER or (word >> 44) & 0xFFFF != number or word & 0xFF:
                raise ValueError("bad trailer %016x in event %d" % (word, number))
            halves = []
            for record_word in body:
                halves += [record_word >> 32, record_word & HALF_MASK]
            records = [half for half in halves if half]
            strips = [r for r in records if r >> 30 == TAG_STRIP]
            pixels = [r for r in records if r >> 30 == TAG_PIXEL]
            if strips + pixels != records:
                raise ValueError("records of event %d out of order" % number)
            if pack_records(strips) + pack_records(pixels) != body:
                raise ValueError("records of event %d badly packed" % number)
            decoded = Decoded(
                number,
                strips,
                pixels,
                bool((word >> 43) & 1),
                bool((word >> 42) & 1),
                (word >> 32) & 0x3FF,
                (word >> 20) & 0xFFF,
                (word >> 8) & 0xFFF,
            )
            if decoded.strip_count != len(strips) or decoded.pixel_count != len(pixels):
                raise ValueError("trailer counts of event %d disagree" % number)
            if decoded.truncated != (decoded.dropped > 0):
                raise ValueError("truncated flag of event %d disagrees" % number)
            if decoded.overflow and (records or decoded.dropped):
                raise ValueError("overflow event %d carries records" % number)
            events.append(decoded)
            number = None
            continue
        body.append(word)
    if number is not None:
        raise ValueError("stream ends inside event %d" % number)
    return events


def strip_fields(record):
    return (record >> 27) & 7, (record >> 20) & 0x7F, (record >> 13) & 0x7F


def pixel_fields(record):
    return (record >> 27) & 7, (record >> 23) & 0xF, (record >> 16) & 0x7F, record & 0xFF


# DDR lines

def line_position(bit):
    return (63 - bit) // 8, 7 - (63 - bit) % 8


def bit_times(word):
    return [(word >> (56 - 8 * time)) & 0xFF for time in range(8)]


def word_from_bit_times(times):
    word = 0
    for value in times:
        word = (word << 8) | value
    return word


# case files

def _read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def _write_hex(path, values, digits):
    Path(path).write_text("".join("%0*x\n" % (digits, value) for value in values))


def write_case(directory, name, delays, triggers, maps, expect, flags):
    base = str(Path(directory) / name)
    if len(delays) != CHIPS or not all(0 <= d <= 255 for d in delays):
        raise ValueError("eight delays of 0 to 255 are needed")
    config = "".join("%02x\n" % d for d in delays)
    config += "".join("%08x\n" % v for v in (len(triggers), len(expect), flags))
    Path(base + ".cfg.hex").write_text(config)
    _write_hex(base + ".trig.hex", triggers, 8)
    words = []
    for frames in maps:
        for frame in frames:
            words += frame_words(frame)
    _write_hex(base + ".map.hex", words, 16)
    _write_hex(base + ".expect.hex", expect, 16)


def read_case(directory, name):
    base = str(Path(directory) / name)
    config = _read_hex(base + ".cfg.hex")
    if len(config) != CHIPS + 3:
        raise ValueError("%s.cfg.hex has %d lines" % (name, len(config)))
    delays = config[:CHIPS]
    count, expected, flags = config[CHIPS:]
    triggers = _read_hex(base + ".trig.hex")
    words = _read_hex(base + ".map.hex")
    expect = _read_hex(base + ".expect.hex")
    if len(triggers) != count or len(expect) != expected:
        raise ValueError("%s: line counts disagree with the cfg file" % name)
    if len(words) != count * CHIPS * FRAME_WORDS:
        raise ValueError("%s.map.hex has %d lines" % (name, len(words)))
    maps = []
    for trigger in range(count):
        frames = []
        for chip in range(CHIPS):
            first = (trigger * CHIPS + chip) * FRAME_WORDS
            frames.append(frame_from_words(words[first:first + FRAME_WORDS]))
        maps.append(frames)
    return Case(delays, triggers, maps, expect, flags)


# command line

def _describe(event):
    return "event %5d  trigger %3d  strips %3d  pixels %3d  entries %3d  dropped %d" % (
        event.number,
        event.trigger,
        len(event.strips),
        len(pixel_records(event.pixels)),
        len(event.pixels.entries),
        event.pixels.dropped,
    )


def main(argv=None):
    parser = argparse.ArgumentParser(description="run the reference model on a case")
    parser.add_argument("case", help="case path without suffix, e.g. tests/cases/smoke")
    parser.add_argument("--trace", type=int, metavar="EVENT", help="print the entry trace of one event")
    args = parser.parse_args(argv)

    path = Path(args.case)
    case = read_case(path.parent, path.name)
    result = run(case.triggers, case.delays, case.maps)
    for event in result.events:
        print(_describe(event))
    refused = [i for i, ok in enumerate(result.accepted) if not ok]
    if refused:
        print("refused triggers: %s" % refused)

    if args.trace is not None:
        event = result.events[args.trace]
        for action, entry, where in event.pixels.trace:
            print("%-7s %5s  %s" % (action, "-" if entry is None else entry, where))

    if result.words != case.expect:
        print("MISMATCH: the expect file differs from the model")
        return 1
    print("expect file agrees with the model (%d words)" % len(result.words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
