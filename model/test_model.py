import random
from pathlib import Path

import pytest

import cic_model as model
import make_cases
from cic_model import CHIPS, COLUMNS, ROWS, EMPTY


def clusters_of(pixels):
    return model.cluster_pixels(model.map_from_pixels(pixels))


def records_of(pixels):
    return model.pixel_records(clusters_of(pixels))


def whole_map_records(frames):
    hits = set()
    for chip, frame in enumerate(frames):
        for row, bits in enumerate(frame.rows):
            for column in range(COLUMNS):
                if (bits >> column) & 1:
                    hits.add((row, chip * COLUMNS + column))
    seen = set()
    found = []
    for start in sorted(hits):
        if start in seen:
            continue
        seen.add(start)
        stack = [start]
        component = []
        while stack:
            row, across = stack.pop()
            component.append((across // COLUMNS, row, across % COLUMNS))
            for row_step in (-1, 0, 1):
                for column_step in (-1, 0, 1):
                    other = (row + row_step, across + column_step)
                    if other in hits and other not in seen:
                        seen.add(other)
                        stack.append(other)
        first = min(component, key=lambda p: model.window_key(*p))
        found.append((model.window_key(*first), model.pixel_record(*first, len(component))))
    return [record for _, record in sorted(found)]


def replay_with_slow_merger(result, seed):
    # entries are freed only when a random merger gets to them, and a full bank
    # with a closed head waits for it
    rng = random.Random(seed)
    state = {}
    head = 0
    tail = 0
    for action, entry, _ in result.trace:
        while head < tail and state[head] == "closed" and rng.random() < 0.3:
            head += 1
        if action in ("reserve", "drop"):
            while tail - head == model.BANK_ENTRIES and state[head] == "closed":
                head += 1
            full = tail - head == model.BANK_ENTRIES
            if full != (action == "drop"):
                return False
            if action == "reserve":
                if entry != tail:
                    return False
                state[tail] = "open"
                tail += 1
        else:
            state[entry] = "closed"
    return True


# strip clusters

def test_strip_runs():
    strips = sum(1 << s for s in (0, 1, 2, 5, 7, 8, 119))
    assert model.strip_runs(strips) == [(0, 3), (5, 1), (7, 2), (119, 1)]
    assert model.strip_runs((1 << 120) - 1) == [(0, 120)]
    assert model.strip_runs(0) == []


def test_strip_runs_stop_at_chip_edge():
    frames = model.map_from_pixels([], [(0, 118), (0, 119), (1, 0), (1, 1), (1, 2)])
    records = model.strip_records(frames)
    assert [model.strip_fields(r) for r in records] == [(0, 118, 2), (1, 0, 3)]
    assert records[0] == (0b01 << 30) | (0 << 27) | (118 << 20) | (2 << 13)


# frames and timing

def test_frame_words_and_samples():
    frame = model.frame_from_pixels([(0, 0), (0, 119), (15, 64), (3, 63)], [0, 63, 64, 119])
    words = model.frame_words(frame)
    assert len(words) == model.FRAME_WORDS
    assert words[0] == 1 | (1 << 63)
    assert words[1] == 1 | (1 << 55)
    assert words[2] == 1 and words[3] == 1 << 55
    assert words[2 + 2 * 3] == 1 << 63
    assert words[3 + 2 * 15] == 1
    assert model.frame_from_words(words) == frame

    samples = model.frame_samples(frame)
    assert len(samples) == model.FRAME_CYCLES
    bit = 120 + 120 * 15 + 64
    assert (samples[bit // 4] >> (bit % 4)) & 1
    assert samples[0] == 1
    assert sum(bin(s).count("1") for s in samples) == 8


def test_frame_start_with_unequal_delays():
    delays = [10, 1, 6, 40, 12, 2, 0, 14]
    starts = model.frame_starts([0, 100, 2000, 2509], delays)
    assert starts[0] == [10, 2, 6, 40, 12, 2, 2, 14]
    assert starts[1] == [520, 512, 516, 550, 522, 512, 512, 524]
    assert starts[2] == [2010, 2002, 2006, 2040, 2012, 2002, 2002, 2014]
    assert starts[3] == [2520, 2512, 2516, 2550, 2522, 2512, 2512, 2524]
    assert model.last_sample(starts[1]) == 550 + 509


def test_seventeenth_pending_trigger_is_refused():
    triggers = list(range(17))
    accepted = model.accepted_triggers(triggers, [8] * CHIPS)
    assert accepted == [True] * 16 + [False]
    maps = [[model.empty_frame()] * CHIPS for _ in triggers]
    result = model.run(triggers, [8] * CHIPS, maps)
    assert [event.number for event in result.events] == list(range(16))
    with pytest.raises(ValueError):
        model.run(triggers + [5000], [8] * CHIPS, maps + [maps[0]])


def test_pending_ends_at_last_sample():
    delays = [8] * CHIPS
    first_end = 8 + model.FRAME_CYCLES - 1
    triggers = list(range(16))
    assert model.accepted_triggers(triggers + [first_end], delays)[-1] is False
    assert model.accepted_triggers(triggers + [first_end + 1], delays)[-1] is True
    assert not model.refusals_certain(triggers + [first_end + 1], delays)
    assert model.refusals_certain(triggers + [first_end + 1 + model.HANDOFF_LINK_CYCLES], delays)


# pixel clusters

@pytest.mark.parametrize("edge", range(CHIPS - 1))
def test_diagonals_across_chip_edge(edge):
    for row in range(ROWS - 1):
        down = [(edge, row, COLUMNS - 1), (edge + 1, row + 1, 0)]
        up = [(edge, row + 1, COLUMNS - 1), (edge + 1, row, 0)]
        assert records_of(down) == [model.pixel_record(edge, row, COLUMNS - 1, 2)]
        assert records_of(up) == [model.pixel_record(edge, row + 1, COLUMNS - 1, 2)]


@pytest.mark.parametrize("chip", range(CHIPS))
def test_diagonals_across_row_pairs(chip):
    for pair in range(model.ROW_PAIRS - 1):
        upper = 2 * pair + 1
        for column in (0, 7, 11, 14, 15, 23, 47, 118):
            down = [(chip, upper, column), (chip, upper + 1, column + 1)]
            up = [(chip, upper + 1, column), (chip, upper, column + 1)]
            assert records_of(down) == [model.pixel_record(chip, upper, column, 2)]
            assert records_of(up) == [model.pixel_record(chip, upper, column + 1, 2)]


def test_directed_diagonal_events():
    _, _, maps, _ = make_cases.clusters_case()
    covered = set()
    for frames in maps[:6]:
        records = model.pixel_records(model.cluster_pixels(frames))
        assert len(records) == 35 + 56
        assert all(model.pixel_fields(r)[3] == 2 for r in records)
        for record in records:
            chip, row, column, _ = model.pixel_fields(record)
            if column == COLUMNS - 1:
                down = row + 1 < ROWS and frames[chip + 1].rows[row + 1] & 1
                covered.add((chip, row, bool(down)))
    assert len(covered) == (CHIPS - 1) * (ROWS - 1) * 2


def test_diagonal_at_chip_edge_and_row_pair_boundary():
    result = clusters_of([(3, 5, 119), (4, 6, 0), (4, 7, 1), (4, 8, 0)])
    assert model.pixel_records(result) == [model.pixel_record(3, 5, 119, 4)]


def test_merged_away_label_in_kept_column():
    result = clusters_of(make_cases.merged_away_pixels())
    assert result.entries == [
        model.pixel_record(0, 0, 116, 7),
        EMPTY,
        model.pixel_record(2, 4, 115, 8),
        EMPTY,
    ]
    assert result.dropped == 0


def close_points(pixels):
    return {entry: where for action, entry, where in clusters_of(pixels).trace if action == "close"}


def test_closing_points():
    # row 2p+1 keeps a cluster open for one more row pair
    assert close_points([(2, 4, 50), (2, 7, 50)]) == {0: (2, 2), 1: (2, 4)}
    assert close_points([(2, 15, 50)]) == {0: (2, 7)}
    # column 119 keeps it open until the next chip has been labelled
    assert close_points([(2, 4, 119)]) == {0: (3, 7)}
    assert close_points([(2, 4, 119), (3, 5, 0)]) == {0: (3, 7)}
    line = [(3, 5, column) for column in range(COLUMNS)]
    assert close_points([(2, 4, 119)] + line) == {0: (4, 7)}
    assert close_points([(7, 0, 119)]) == {0: (7, 0)}
    assert close_points(make_cases.merged_away_pixels()) == {0: (1, 7), 2: (3, 7)}


def test_address_is_first_pixel_in_window_order():
    # row 1 column 3 comes before row 0 column 4 in window order
    assert records_of([(0, 0, 4), (0, 1, 3)]) == [model.pixel_record(0, 1, 3, 2)]
    # chip order comes before row order
    assert records_of([(0, 15, 119), (1, 14, 0)]) == [model.pixel_record(0, 15, 119, 2)]


def test_pixel_count_saturates():
    frames = make_cases.full_map()
    result = model.cluster_pixels(frames)
    assert result.entries == [model.pixel_record(0, 0, 0, 255)]


def test_comb_gives_62_records_without_truncation():
    result = clusters_of(make_cases.comb_pixels())
    records = model.pixel_records(result)
    assert len(records) == 62
    assert result.dropped == 0
    assert len(result.entries) == 9 * 60 + 53
    combs = [model.pixel_fields(r) for r in records[:9]]
    assert all(count == 60 + 119 for _, _, _, count in combs)
    words = model.event_words(0, [], records, result.dropped)
    trailer = model.decode_words(words)[0]
    assert not trailer.truncated and trailer.pixel_count == 62


def test_bank_fill_truncates_and_counts():
    result = clusters_of(make_cases.bank_fill_pixels())
    records = model.pixel_records(result)
    assert len(result.entries) == model.BANK_ENTRIES
    assert len(records) == model.BANK_ENTRIES
    assert result.dropped == 600 - 511
    assert records[0] == model.pixel_record(0, 0, 0, 255)
    decoded = model.decode_words(model.event_words(4, [], records, result.dropped))[0]
    assert decoded.truncated and decoded.dropped == 89


def test_dropped_cluster_merges():
    result = clusters_of(make_cases.dropped_merge_pixels())
    records = model.pixel_records(result)
    assert result.dropped == 15 + 2
    assert model.pixel_record(2, 3, 119, 5) in records
    assert not [r for r in records if model.pixel_fields(r)[0] == 3]
    assert result.entries[model.BANK_ENTRIES] == EMPTY
    assert result.entries[-1] == model.pixel_record(4, 8, 60, 1)
    assert len(records) == 513


def test_dropped_count_saturates():
    word = model.trailer_word(7, dropped=5000)
    assert (word >> 8) & 0xFFF == 4095 and (word >> 42) & 1


def test_isolated_hits_do_not_depend_on_merger():
    rng = random.Random(47)
    frames = model.map_from_pixels(make_cases.isolated_pixels(rng, 800))
    result = model.cluster_pixels(frames)
    assert len(model.pixel_records(result)) == 800
    assert result.dropped == 0
    assert model.pixel_records(result) == whole_map_records(frames)
    for seed in range(5):
        assert replay_with_slow_merger(result, seed)


@pytest.mark.parametrize(
    "pixels", [make_cases.bank_fill_pixels(), make_cases.dropped_merge_pixels()], ids=["fill", "merge"]
)
def test_drops_do_not_depend_on_merger(pixels):
    result = clusters_of(pixels)
    for seed in range(5):
        assert replay_with_slow_merger(result, seed)


@pytest.mark.parametrize("seed", range(6))
def test_random_maps_match_whole_map_labelling(seed):
    rng = random.Random(seed)
    frames = make_cases.random_map(rng, 0.05 + 0.05 * seed, 0.1)
    result = model.cluster_pixels(frames)
    assert result.dropped == 0
    assert model.pixel_records(result) == whole_map_records(frames)


# output words

def test_event_words():
    strips = [model.strip_record(0, 3, 3), model.strip_record(5, 119, 1), model.strip_record(6, 0, 120)]
    pixels = [model.pixel_record(0, 0, 10, 3)]
    words = model.event_words(0x1234, strips, pixels, 0)
    assert words[0] == 0xC123400000000000
    assert words[1] == (strips[0] << 32) | strips[1]
    assert words[2] == strips[2] << 32
    assert words[3] == pixels[0] << 32
    assert words[4] == 0xD123400000000000 | (3 << 32) | (1 << 20)
    assert model.overflow_words(9) == [0xC000900000000000, 0xD000980000000000]


def test_decode_round_trip_and_errors():
    strips = [model.strip_record(1, 0, 2)]
    pixels = [model.pixel_record(7, 15, 119, 1), model.pixel_record(7, 15, 117, 1)]
    stream = [0, 0] + model.event_words(3, strips, pixels, 2) + [0] + model.overflow_words(4)
    first, second = model.decode_words(stream)
    assert (first.number, first.strips, first.pixels, first.dropped) == (3, strips, pixels, 2)
    assert first.truncated and not first.overflow
    assert second.overflow and second.pixels == []
    with pytest.raises(ValueError):
        model.decode_words(stream[:-1])
    bad = list(stream)
    bad[-4] ^= 1 << 20
    with pytest.raises(ValueError):
        model.decode_words(bad)


def test_line_order():
    assert model.line_position(63) == (0, 7)
    assert model.line_position(56) == (0, 0)
    assert model.line_position(55) == (1, 7)
    assert model.line_position(0) == (7, 0)
    word = 0xC123400000000000 | 0x0123456789
    times = model.bit_times(word)
    for bit in range(64):
        time, line = model.line_position(bit)
        assert bit == 63 - 8 * time - (7 - line)
        assert (times[time] >> line) & 1 == (word >> bit) & 1
    assert model.word_from_bit_times(times) == word


# case files

CASES = make_cases.CASES_DIRECTORY


@pytest.mark.parametrize("name", make_cases.CASE_NAMES)
def test_case_agrees_with_model(name):
    case = model.read_case(CASES, name)
    assert model.refusals_certain(case.triggers, case.delays)
    result = model.run(case.triggers, case.delays, case.maps)
    assert result.words == case.expect
    decoded = model.decode_words(case.expect)
    assert [d.number for d in decoded] == [e.number for e in result.events]
    assert case.flags >> 16 == 0


@pytest.mark.parametrize("name", make_cases.CASE_NAMES)
def test_case_file_format(name):
    widths = {"cfg": None, "trig": 8, "map": 16, "expect": 16}
    for kind, width in widths.items():
        text = (CASES / ("%s.%s.hex" % (name, kind))).read_text()
        assert text.endswith("\n")
        lines = text[:-1].split("\n")
        assert all(line and all(c in "0123456789abcdef" for c in line) for line in lines)
        if kind == "cfg":
            assert [len(line) for line in lines] == [2] * CHIPS + [8] * 3
        else:
            assert all(len(line) == width for line in lines)


def test_case_flags():
    flags = {name: model.read_case(CASES, name).flags for name in make_cases.CASE_NAMES}
    assert flags["overflow"] & model.FLAG_OVERFLOW
    assert flags["bist"] & model.FLAG_BIST
    assert flags["smoke"] == 0 and flags["clusters"] == 0 and flags["workload"] == 0
    assert flags["labels"] == 0 and flags["readers"] == 0


def test_workload_queues_full_hit_events_behind_combs():
    case = model.read_case(CASES, "workload")
    full = make_cases.full_map()
    assert [frames == full for frames in case.maps] == [False] * 2 + [True] * 9
    gaps = [b - a for a, b in zip(case.triggers, case.triggers[1:])]
    assert gaps == [model.FRAME_CYCLES] * 10
    result = model.run(case.triggers, case.delays, case.maps)
    assert all(event.pixels.dropped == 0 for event in result.events)
    assert [len(model.pixel_records(event.pixels)) for event in result.events[:2]] == [24, 24]
    assert [len(event.pixels.entries) for event in result.events[:2]] == [1440, 1440]


def test_label_pressure_keeps_120_clusters_open():
    case = model.read_case(CASES, "labels")
    result = model.run(case.triggers, case.delays, case.maps)
    assert all(event.pixels.dropped == 0 for event in result.events)
    records = model.pixel_records(result.events[0].pixels)
    assert len(records) == 360 and all(record & 0xFF == 1 for record in records)
    rows = case.maps[0][2].rows
    assert [bin(rows[row]).count("1") for row in (1, 3, 5)] == [60, 60, 60]


def test_reader_strip_words_differ_from_chip_2_pixel_words():
    case = model.read_case(CASES, "readers")
    pixel_words = {word for frames in case.maps for word in model.frame_words(frames[2])[2:]}
    for frames in case.maps:
        strip_words = model.frame_words(frames[2])[:2]
        assert all(word != 0 and word not in pixel_words for word in strip_words)


def test_bursts_refuse_only_the_last_trigger():
    case = model.read_case(CASES, "bursts")
    accepted = model.accepted_triggers(case.triggers, case.delays)
    assert accepted == [True] * (len(case.triggers) - 1) + [False]
    gaps = [b - a for a, b in zip(case.triggers, case.triggers[1:])]
    assert min(gaps) == 1


def test_cases_are_small():
    total = sum(path.stat().st_size for path in CASES.glob("*.hex"))
    assert total < 3_000_000


def test_cases_are_up_to_date(tmp_path):
    make_cases.main([str(tmp_path)])
    for name in make_cases.CASE_NAMES:
        for kind in ("cfg", "trig", "map", "expect"):
            file = "%s.%s.hex" % (name, kind)
            assert (tmp_path / file).read_text() == (CASES / file).read_text(), file


# full bank in one window step

def test_entry_emptied_in_step_still_blocks_its_starts():
    result = clusters_of(make_cases.head_emptied_pixels())
    drops = [where for action, _, where in result.trace if action == "drop"]
    assert (4, 10, 4) in drops and (4, 10, 6) in drops
    emptied = [entry for action, entry, where in result.trace if action == "empty" and where == (4, 11, 0)]
    assert emptied and result.entries[emptied[0]] == EMPTY


def test_finished_records_written_when_labels_run_out():
    result = clusters_of(make_cases.label_pressure_pixels())
    early = [where for action, _, where in result.trace if action == "close" and len(where) == 3]
    assert early and early[0] == (2, 1, 8)

    # a cluster held in the kept column is written at the end of the row pair, so the head stays open
    result = clusters_of(make_cases.early_release_pixels())
    early = [(entry, where) for action, entry, where in result.trace if action == "close" and len(where) == 3]
    assert early and all(where == (1, 7, 9) for _, where in early)
    assert 0 not in [entry for entry, _ in early]
