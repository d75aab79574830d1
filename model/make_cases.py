import argparse
import random
import sys
from pathlib import Path

import cic_model as model
from cic_model import CHIPS, COLUMNS, ROWS, FLAG_BIST, FLAG_OVERFLOW

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = (
    "smoke", "workload", "random", "bursts", "overflow", "clusters", "edges", "bist", "labels", "readers", "bank",
)

# readout estimate, in core cycles
CORE_PER_LINK = 3
WORD_CYCLES = 12
CLUSTER_CYCLES = 64 * 15
READOUT_SLACK = 200
TRIGGER_BURST = model.TRIGGER_QUEUE + 1
SLOTS = 7
EVENT_QUEUE = 16


# map builders

def full_map():
    row = (1 << COLUMNS) - 1
    return [model.Frame((1 << model.STRIPS) - 1, (row,) * ROWS) for _ in range(CHIPS)]


def neighbours(chip, row, column):
    across = chip * COLUMNS + column
    for row_step in (-1, 0, 1):
        for column_step in (-1, 0, 1):
            other_row = row + row_step
            other = across + column_step
            if 0 <= other_row < ROWS and 0 <= other < CHIPS * COLUMNS:
                yield other // COLUMNS, other_row, other % COLUMNS


def isolated_pixels(rng, count, chips=range(CHIPS), taken=None):
    taken = set() if taken is None else taken
    placed = []
    while len(placed) < count:
        pixel = (rng.choice(chips), rng.randrange(ROWS), rng.randrange(COLUMNS))
        if any(other in taken for other in neighbours(*pixel)):
            continue
        taken.add(pixel)
        placed.append(pixel)
    return placed


def small_clusters(rng, count, chips=range(CHIPS), taken=None):
    taken = set() if taken is None else taken
    placed = []
    shapes = (
        [(0, 0)],
        [(0, 0), (0, 1)],
        [(0, 0), (1, 0)],
        [(0, 0), (1, 1)],
        [(1, 0), (0, 1)],
        [(0, 0), (1, 0), (1, 1)],
        [(0, 0), (0, 1), (0, 2), (1, 2)],
    )
    clusters = 0
    while clusters < count:
        chip = rng.choice(chips)
        row = rng.randrange(ROWS - 1)
        across = chip * COLUMNS + rng.randrange(COLUMNS)
        pixels = []
        for row_step, column_step in rng.choice(shapes):
            other = across + column_step
            if other >= CHIPS * COLUMNS:
                break
            pixels.append((other // COLUMNS, row + row_step, other % COLUMNS))
        else:
            halo = {n for p in pixels for n in neighbours(*p)}
            if halo & taken:
                continue
            taken.update(pixels)
            placed += pixels
            clusters += 1
    return placed


def random_map(rng, occupancy, strip_occupancy):
    frames = []
    for _ in range(CHIPS):
        rows = tuple(
            sum(1 << column for column in range(COLUMNS) if rng.random() < occupancy)
            for _ in range(ROWS)
        )
        strips = sum(1 << strip for strip in range(model.STRIPS) if rng.random() < strip_occupancy)
        frames.append(model.Frame(strips, rows))
    return frames


def sparse_map(rng, clusters, runs):
    pixels = small_clusters(rng, clusters)
    strips = []
    for _ in range(runs):
        chip = rng.randrange(CHIPS)
        first = rng.randrange(model.STRIPS)
        strips += [(chip, s) for s in range(first, min(first + rng.randint(1, 4), model.STRIPS))]
    return model.map_from_pixels(pixels, strips)


def edge_map(rng):
    taken = set()
    pixels = []
    for chip in range(CHIPS - 1):
        row = rng.randrange(ROWS - 1)
        pair = [(chip, row, COLUMNS - 1), (chip + 1, row + rng.choice((0, 1)), 0)]
        if not {n for p in pair for n in neighbours(*p)} & taken:
            taken.update(pair)
            pixels += pair
    pixels += small_clusters(rng, 12, taken=taken)
    strips = []
    for chip in range(CHIPS):
        strips += [(chip, 0), (chip, model.STRIPS - 1)]
        strips += [(chip, s) for s in range(60, 60 + rng.randint(1, 3))]
    return model.map_from_pixels(pixels, strips)


# directed pixel maps

def diagonal_pixels(direction, offset):
    pixels = []
    for chip in range(CHIPS - 1):
        for row in range(offset, ROWS - 1, 3):
            if direction == 0:
                pixels += [(chip, row, COLUMNS - 1), (chip + 1, row + 1, 0)]
            else:
                pixels += [(chip, row + 1, COLUMNS - 1), (chip + 1, row, 0)]
    for chip in range(CHIPS):
        shift = (chip + 3 * (2 * offset + direction)) % 12
        for pair in range(model.ROW_PAIRS - 1):
            column = 16 * pair + 4 + shift
            upper = 2 * pair + 1
            if direction == 0:
                pixels += [(chip, upper, column), (chip, upper + 1, column + 1)]
            else:
                pixels += [(chip, upper + 1, column), (chip, upper, column + 1)]
    return pixels


def merged_away_pixels():
    return [
        (0, 0, 116), (0, 1, 116), (0, 0, 119), (0, 1, 119),
        (0, 2, 117), (0, 2, 118),
        (1, 0, 0),
        (2, 4, 115), (2, 5, 115), (2, 5, 119),
        (2, 6, 116), (2, 6, 117), (2, 6, 118),
        (3, 4, 0), (3, 6, 0),
    ]


def comb_pixels():
    pixels = []
    for chip in range(3):
        for band in range(3):
            pixels += [(chip, 4 * band + 1, column) for column in range(0, COLUMNS - 1, 2)]
            pixels += [(chip, 4 * band + 2, column) for column in range(COLUMNS - 1)]
    singles = [
        (chip, row, column)
        for chip in range(3, CHIPS)
        for row in (0, 4, 8, 12)
        for column in (10, 40, 70, 100)
    ]
    return pixels + singles[:53]


def fill_grid(chip, rows, columns):
    return [(chip, row, column) for row in rows for column in columns]


def bank_fill_pixels():
    line = [(chip, 0, column) for chip in range(CHIPS) for column in range(COLUMNS)]
    grid = fill_grid(0, range(2, ROWS, 2), range(0, COLUMNS - 1, 2))
    grid += fill_grid(1, (2, 4, 6), range(0, COLUMNS - 1, 2))
    return line + grid


def dropped_merge_pixels():
    line = [(chip, 0, column) for chip in (0, 1) for column in range(COLUMNS)]
    fill = fill_grid(0, range(2, ROWS, 2), range(0, COLUMNS - 1, 2))
    fill += fill_grid(1, (2,), range(0, COLUMNS - 1, 2))
    fill += fill_grid(1, (4,), range(0, 40, 2))
    fill += fill_grid(2, (2,), range(0, 10, 2))
    fill += fill_grid(2, (4,), range(0, 40, 2))
    kept = [(2, 3, 119)]
    absorbed = [(2, 7, 119), (3, 4, 0), (3, 5, 0), (3, 6, 0)]
    taker = [(2, 13, 119)]
    taken = [(3, 10, 1), (3, 11, 1), (3, 12, 0)]
    after = [(4, 8, 60)]
    return line + fill + kept + absorbed + taker + taken + after


def head_emptied_pixels():
    # A line through chips 0 and 1 fills the bank, so the start in chip 2 row 13 column 119 is dropped
    # and stays open into chip 4. The head cluster starts in chip 3 row 0 and runs down chip 4 column 0,
    # and chip 4 row 11 column 0 joins it to the dropped one, which empties the head entry in the step
    # that also starts the two late clusters. Those are dropped, because the bank is still full for
    # that step's starts.
    line = [(chip, 0, column) for chip in (0, 1) for column in range(COLUMNS)]
    fill = fill_grid(0, range(2, ROWS, 2), range(0, COLUMNS - 1, 2))
    fill += fill_grid(1, (2,), range(0, COLUMNS - 1, 2))
    fill += fill_grid(1, (4,), range(0, 40, 2))
    fill += fill_grid(2, (2,), range(0, 10, 2))
    fill += fill_grid(2, (4,), range(0, 40, 2))
    dropped = [(2, 13, 119)] + [(3, 12, column) for column in range(COLUMNS)]
    head = [(3, 0, column) for column in range(2, COLUMNS)] + [(4, row, 0) for row in range(11)]
    fill += fill_grid(3, (2, 4, 6, 8, 10, 14), range(0, COLUMNS - 1, 2))
    fill += fill_grid(4, (0, 2), range(2, COLUMNS - 1, 2))
    fill += fill_grid(4, (4,), range(2, 70, 2))
    join = [(4, 11, 0)]
    late = [(4, 10, 4), (4, 10, 6)]
    return line + fill + dropped + head + join + late


def early_release_pixels():
    # The head cluster runs down chip 0 column 0 and along row 15 to column 119, so it stays open
    # through chip 1 and is finished at the first step of its row pair 7, with the bank full behind
    # it. Clusters kept from row 13 and new ones in row 15 use up the labels in that row pair, so the
    # finished ones, the head among them, are written before the row pair ends, and the later starts
    # of the row pair find room.
    head = [(0, row, 0) for row in range(ROWS)] + [(0, ROWS - 1, column) for column in range(1, COLUMNS)]
    fill = fill_grid(0, range(2, 13, 2), range(2, COLUMNS - 1, 2))
    fill += fill_grid(1, (0,), range(0, COLUMNS - 1, 2))
    fill += fill_grid(1, (2,), range(0, 40, 2))
    held = fill_grid(1, (13,), range(3, COLUMNS - 2, 2))
    fresh = fill_grid(1, (15,), range(3, COLUMNS - 2, 2))
    return head + fill + held + fresh


# label pressure
# Isolated pixels in every other column of rows 2p-1 and 2p+1 keep 60 clusters
# open from the last row pair while 60 new ones start, so the clusterizer runs
# out of labels and must write the held records before the row pair ends.

def label_rows(chip, rows, offset):
    return [(chip, row, column) for row in rows for column in range(offset, COLUMNS, 2)]


def label_pressure_pixels():
    return label_rows(2, (1, 3, 5), 0) + label_rows(5, (7, 9, 11), 1)


def merge_fan_pixels():
    # 60 clusters started in row 2p+1, each joined to the run in row 2p+2 as the window passes
    pixels = []
    for chip, pair in ((1, 0), (3, 3), (6, 5)):
        upper = 2 * pair + 1
        pixels += [(chip, upper, column) for column in range(0, COLUMNS, 2)]
        pixels += [(chip, upper + 1, column) for column in range(COLUMNS)]
    return pixels


# cases

def smoke_case():
    first = model.map_from_pixels(
        [(0, 0, 10), (0, 1, 10), (0, 1, 11), (2, 7, 119), (3, 8, 0), (7, 15, 119)],
        [(0, 3), (0, 4), (0, 5), (5, 119)],
    )
    second = model.map_from_pixels(
        [(1, 4, 60), (4, 2, 2), (4, 3, 3), (6, 14, 100)],
        [(2, 0), (7, 50), (7, 52)],
    )
    return [8] * CHIPS, [3, 603], [first, second], 0


def heavy_map(rng):
    strips = []
    for chip in range(CHIPS):
        for run in range(12):
            strips += [(chip, 10 * run + s) for s in range(rng.randint(1, 3))]
    return model.map_from_pixels(small_clusters(rng, 492), strips)


def comb_pixels_all(bands):
    pixels = []
    for chip in range(CHIPS):
        for band in range(bands):
            pixels += [(chip, 4 * band + 1, column) for column in range(0, COLUMNS - 1, 2)]
            pixels += [(chip, 4 * band + 2, column) for column in range(COLUMNS - 1)]
    return pixels


def comb_map(bands):
    return model.map_from_pixels(comb_pixels_all(bands), [])


def workload_case():
    # comb events start 1,440 clusters each and merge them, so the clusterizer spends its bank
    # port on empty entries while the output stays idle, and the full-hit events behind them queue
    maps = [comb_map(3) for _ in range(2)] + [full_map() for _ in range(9)]
    triggers = [4 + model.FRAME_CYCLES * index for index in range(len(maps))]
    return [8] * CHIPS, triggers, maps, 0


def random_case():
    rng = random.Random(11)
    delays = rng.sample(range(2, 41), CHIPS)
    triggers = [5]
    for _ in range(11):
        triggers.append(triggers[-1] + rng.randint(600, 900))
    maps = [random_map(rng, rng.uniform(0.05, 0.30), rng.uniform(0.05, 0.30)) for _ in triggers]
    return delays, triggers, maps, FLAG_OVERFLOW


def bursts_case():
    rng = random.Random(23)
    delays = [3, 8, 12, 2, 30, 5, 17, 9]
    triggers = []
    time = 6
    for size, spacing in ((2, (1, 1)), (3, (254, 509)), (5, (1, 3)), (8, (1, 509)), (4, (100, 300))):
        for index in range(size):
            if index:
                time += rng.randint(*spacing)
            triggers.append(time)
        starts = model.frame_starts(triggers, delays)
        time = model.last_sample(starts[-1]) + rng.randint(20, 400)
        if size == 8:
            time -= 1500
    for index in range(TRIGGER_BURST):
        if index:
            time += rng.randint(1, 25)
        triggers.append(time)
    maps = [sparse_map(rng, rng.randint(2, 10), rng.randint(1, 4)) for _ in triggers]
    return delays, triggers, maps, 0


def overflow_case():
    rng = random.Random(31)
    triggers = [7 + model.FRAME_CYCLES * index for index in range(25)]
    maps = []
    for _ in triggers:
        strips = []
        for chip in range(CHIPS):
            for run in range(30):
                strips += [(chip, 4 * run + s) for s in range(rng.randint(1, 2))]
        pixels = small_clusters(rng, 360)
        maps.append(model.map_from_pixels(pixels, strips))
    return [8] * CHIPS, triggers, maps, FLAG_OVERFLOW


def clusters_case():
    rng = random.Random(47)
    maps = []
    for direction in (0, 1):
        for offset in range(3):
            strips = [(chip, 119 * direction) for chip in range(CHIPS)]
            strips += [(chip, 118 - 118 * direction) for chip in range(CHIPS)]
            maps.append(model.map_from_pixels(diagonal_pixels(direction, offset), strips))
    edge_strips = [(chip, 119) for chip in range(7)] + [(chip + 1, 0) for chip in range(7)]
    maps.append(model.map_from_pixels(merged_away_pixels(), edge_strips))
    maps.append(model.map_from_pixels(comb_pixels()))
    maps.append(model.map_from_pixels(bank_fill_pixels()))
    maps.append(model.map_from_pixels(dropped_merge_pixels()))
    maps.append(model.map_from_pixels(head_emptied_pixels()))
    maps.append(model.map_from_pixels(early_release_pixels()))
    maps.append(model.map_from_pixels(isolated_pixels(rng, 800)))
    triggers = [9 + 2000 * index for index in range(len(maps))]
    return [8] * CHIPS, triggers, maps, 0


def labels_case():
    rng = random.Random(67)
    maps = [model.map_from_pixels(label_pressure_pixels())]
    maps.append(model.map_from_pixels(merge_fan_pixels()))
    dense = random_map(rng, 0.35, 0.1)
    maps.append([frame if chip < 4 else model.empty_frame() for chip, frame in enumerate(dense)])
    triggers = [5 + 600 * index for index in range(len(maps))]
    return [8] * CHIPS, triggers, maps, 0


# Comb events hold the pixel clusterizer back. The events after them come every
# two of its event periods (641 or 642 link cycles), so the strip clusterizer
# asks for each new event's chip 2 words at one phase of the pixel
# clusterizer's work on an older event. The first spacing sets that phase to
# the pixel clusterizer's chip 2 reads, and extra strip runs make up the drift.
# These values hold for the window of 8 columns and the present pipelines.
READER_COMBS = 3
READER_SPACING = (715, 642, 641, 642, 642, 641, 641, 642, 640)
READER_EXTRA = (0, 0, 0, 0, 0, 0, 2, 1, 2)

# After more comb events, 15 events come every 641 link cycles, each with one more strip run in chip
# 0 than the last. That delays the strip clusterizer's reads of the later chips by one cycle an event,
# so the reads step through every cycle of the pixel clusterizer's 15-cycle row pair, and a change of
# either pipeline moves which of these events meet, not whether any does.
READER_SWEEP_EVENTS = 15
READER_SWEEP_SPACING = 641


def readers_case():
    rng = random.Random(71)
    strips = [(chip, strip) for chip in range(CHIPS) for strip in range(chip % 3, model.STRIPS, 9) if chip != 1]
    # 15 runs in chip 1's upper word put the two chip 2 requests one pixel read burst apart
    strips += [(1, strip) for strip in range(1, 64, 9)] + [(1, strip) for strip in range(64, 107, 3)]
    combs = [model.map_from_pixels(comb_pixels_all(3), strips) for _ in range(READER_COMBS)]
    maps = list(combs)
    for extra in READER_EXTRA:
        # each extra strip run in chip 0 delays the strip clusterizer's chip 2 reads by a cycle
        delay = [(0, strip) for strip in range(2, 2 + 2 * extra, 2)]
        maps.append(model.map_from_pixels(small_clusters(rng, 40), strips + delay))
    triggers = [4 + model.FRAME_CYCLES * index for index in range(READER_COMBS)]
    for spacing in READER_SPACING:
        triggers.append(triggers[-1] + spacing)

    maps += combs
    for _ in range(READER_COMBS):
        triggers.append(triggers[-1] + model.FRAME_CYCLES)
    for extra in range(READER_SWEEP_EVENTS):
        delay = [(0, strip) for strip in range(2, 2 + 2 * extra, 2)]
        maps.append(model.map_from_pixels(small_clusters(rng, 40), strips + delay))
        triggers.append(triggers[-1] + (READER_SPACING[0] if extra == 0 else READER_SWEEP_SPACING))
    return [8] * CHIPS, triggers, maps, 0


def edges_case():
    rng = random.Random(53)
    delays = [10, 1, 6, 40, 12, 2, 8, 14]
    spacings = [510, 511, 512, 513, 514, 509, 300, 2, 700, 1020, 515, 520]
    triggers = [4]
    for spacing in spacings:
        triggers.append(triggers[-1] + spacing)
    maps = [edge_map(rng) for _ in triggers]
    return delays, triggers, maps, 0


# full bank behind a backed-up output
# The backlog event's words fill the output buffer, so the merger is still sending the strip records
# of the full event behind it when the clusterizer has finished that event, with its 511 clusters
# closed and one bank entry free. The late event arrives then, into an idle window that still holds
# the first step of the full event's last row pair. In the first group that step is empty and the
# late event starts a cluster in its own first step. In the second group it is the other way round.
# These spacings hold for the window of 8 columns and the present pipelines.
BANK_BACKLOG_CLUSTERS = 500
BANK_LATE_SPACING = 1040
BANK_GROUP_SPACING = 4200


def bank_case():
    rng = random.Random(79)
    strips = [(chip, strip) for chip in range(CHIPS) for strip in range(0, model.STRIPS, 2)]
    late_strips = [(chip, 60) for chip in range(CHIPS)]
    grid = [pixel for chip in range(CHIPS) for pixel in fill_grid(chip, range(0, ROWS, 2), range(0, COLUMNS, 2))]
    last_step = [(chip, row, column) for chip, row, column in grid
                 if chip == CHIPS - 1 and row >= ROWS - 2 and column < model.WINDOW]
    away = [pixel for pixel in grid if pixel not in last_step]
    maps = []
    triggers = []
    for group in range(2):
        kept = last_step[:1] if group else []
        first = [] if group else [(0, 0, 2)]
        full = rng.sample(away, model.BANK_ENTRIES - 1 - len(kept)) + kept
        late = first + small_clusters(rng, 12, chips=range(1, CHIPS), taken=set(first))
        maps.append(model.map_from_pixels(rng.sample(grid, BANK_BACKLOG_CLUSTERS), strips))
        maps.append(model.map_from_pixels(full, strips))
        maps.append(model.map_from_pixels(late, late_strips))
        time = 5 + BANK_GROUP_SPACING * group
        triggers += [time, time + model.FRAME_CYCLES, time + model.FRAME_CYCLES + BANK_LATE_SPACING]
    return [8] * CHIPS, triggers, maps, 0


def bist_case():
    rng = random.Random(61)
    triggers = [5]
    for _ in range(5):
        triggers.append(triggers[-1] + rng.randint(1500, 2500))
    maps = [sparse_map(rng, rng.randint(3, 12), rng.randint(1, 5)) for _ in triggers]
    return [8] * CHIPS, triggers, maps, FLAG_BIST


BUILDERS = {
    "smoke": smoke_case,
    "workload": workload_case,
    "random": random_case,
    "bursts": bursts_case,
    "overflow": overflow_case,
    "clusters": clusters_case,
    "edges": edges_case,
    "bist": bist_case,
    "labels": labels_case,
    "readers": readers_case,
    "bank": bank_case,
}


# readout estimate

def readout_estimate(result):
    accepted = [i for i, ok in enumerate(result.accepted) if ok]
    slotted = []
    taken_times = []
    previous_done = 0
    most_held = 0
    most_queued = 0
    overflows = 0
    for index, event in zip(accepted, result.events):
        starts = result.starts[index]
        chosen = CORE_PER_LINK * model.slot_choice(starts)
        complete = CORE_PER_LINK * (max(starts) + model.FRAME_CYCLES)
        held = sum(1 for done in slotted if done > chosen)
        most_held = max(most_held, held + 1)
        queued = sum(1 for taken in taken_times if taken > complete)
        most_queued = max(most_queued, queued + 1)

        # an event without a slot passes as a header and a trailer
        if held >= SLOTS:
            overflows += 1
            words = 2
            cycles = 0
        else:
            words = len(model.event_words(event.number, event.strips, model.pixel_records(event.pixels), 0))
            cycles = CLUSTER_CYCLES
        taken_times.append(max(complete, previous_done))
        done = max(complete + cycles, previous_done) + WORD_CYCLES * words + READOUT_SLACK
        if held < SLOTS:
            slotted.append(done)
        previous_done = done
    return most_held, most_queued, overflows


# writing

def build(name):
    delays, triggers, maps, flags = BUILDERS[name]()
    if not model.refusals_certain(triggers, delays):
        raise SystemExit("%s: a trigger is too close to a queue entry being freed" % name)
    result = model.run(triggers, delays, maps)
    held, queued, overflows = readout_estimate(result)
    if queued > EVENT_QUEUE:
        raise SystemExit("%s: the event queue may fill (%d)" % (name, queued))
    if held > SLOTS and not flags & (FLAG_OVERFLOW | FLAG_BIST):
        raise SystemExit("%s: events may overflow (%d slots) but the flag is clear" % (name, held))
    return delays, triggers, maps, result, flags, held, queued, overflows


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the case files of the testbench")
    parser.add_argument("directory", nargs="?", default=str(CASES_DIRECTORY))
    parser.add_argument("--case", action="append", choices=CASE_NAMES, help="write only this case")
    args = parser.parse_args(argv)

    directory = Path(args.directory)
    directory.mkdir(parents=True, exist_ok=True)
    print("%-9s %5s %6s %6s %6s %7s %6s %5s %5s %5s %5s" % (
        "case", "trig", "events", "strip", "pixel", "dropped", "words", "flags", "slots", "queue", "over"))
    for name in args.case or CASE_NAMES:
        delays, triggers, maps, result, flags, held, queued, overflows = build(name)
        model.write_case(directory, name, delays, triggers, maps, result.words, flags)
        print("%-9s %5d %6d %6d %6d %7d %6d %5d %5d %5d %5d" % (
            name,
            len(triggers),
            len(result.events),
            sum(len(e.strips) for e in result.events),
            sum(len(model.pixel_records(e.pixels)) for e in result.events),
            sum(e.pixels.dropped for e in result.events),
            len(result.words),
            flags,
            held,
            queued,
            overflows,
        ))
    return 0


if __name__ == "__main__":
    sys.exit(main())
