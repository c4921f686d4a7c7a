# czt_recon reference model tests

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import czt_model as model
import gen_cases
from czt_model import ANODE, CATHODE, STEERING, RESERVED, encode_hit

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
IDENTITY = 0x00004000


def unity_settings():
    settings = model.Settings()
    for lane_settings in settings.lanes:
        lane_settings.gain_offset = [IDENTITY] * model.GAIN_OFFSET_WORDS
        lane_settings.pair_gain = [0x40004000] * model.PAIR_GAIN_WORDS
    return settings


def event(*words):
    return list(words[:-1]) + [model.with_end(words[-1])]


def steer(words, share_window=64):
    kept = {ANODE: [], CATHODE: [], STEERING: []}
    for word in words:
        hit = model.decode_hit(word)
        kept[hit.side].append(model.KeptHit(hit.strip, hit.energy, hit.time))
    return model.add_back(kept[ANODE], kept[CATHODE], kept[STEERING], share_window)


def run_lane(words, settings=None, lane=0):
    return model.Lane(lane, settings or unity_settings()).run(words)


# Interaction word

def test_single_pairing_word():
    settings = unity_settings()
    settings.lanes[1].pair_gain[51] = 0x40000000
    settings.lanes[1].depth_table[61] = 0x2000
    lane = run_lane(event(encode_hit(ANODE, 3, 500, 100), encode_hit(CATHODE, 7, 480, 102)),
                    settings, lane=1)
    assert lane.words() == [0x619FD00FA06401E0]
    assert model.decode_interaction(lane.words()[0]) == {
        "lane": 1, "last": 1, "reserved": 0, "x": 3, "y": 7, "depth": 61,
        "energy": 250, "time": 100, "energy_cathode": 480}


def test_pair_gain_half_selection():
    words = [0] * model.PAIR_GAIN_WORDS
    words[51] = 0x12345678
    assert model.pair_gain(words, 3, 7) == 0x1234
    assert model.pair_gain(words, 3, 6) == 0x5678


def test_largest_corrected_energy():
    assert model.corrected_energy(4095, 0xFFFF, 0xFFFF) == 65515


# Calibration

def test_calibration_clamps():
    assert model.calibrate(4095, 0x6000) == 4095
    assert model.calibrate(10, 0xFFEC4000) == 0
    assert model.calibrate(1000, 0x00052000) == 505


# Steering unit

def test_shared_cathode_keeps_both_anodes():
    steered = steer([encode_hit(ANODE, 10, 300, 100), encode_hit(ANODE, 11, 200, 100),
                     encode_hit(CATHODE, 4, 500, 100)])
    assert steered.anode_energies == [325, 237]
    assert steered.shared == [True]
    assert steered.adjacent_bits() == 0b1000001
    assert steer([encode_hit(ANODE, 10, 300, 100), encode_hit(ANODE, 11, 200, 100),
                  encode_hit(CATHODE, 4, 500, 100)], share_window=61).shared == [False]


def test_strips_do_not_wrap():
    steered = steer([encode_hit(ANODE, 31, 800, 100), encode_hit(ANODE, 0, 600, 100)])
    assert steered.anode_energies == [800, 600]


def test_steering_channel_sum():
    steered = steer([encode_hit(STEERING, 2, 400, 100), encode_hit(STEERING, 10, 404, 100),
                     encode_hit(ANODE, 9, 1000, 100), encode_hit(ANODE, 12, 1000, 100)])
    assert steered.anode_energies == [1201, 1000]


def test_steering_saturation():
    steered = steer([encode_hit(STEERING, 0, 4000, 100)] * 8 + [encode_hit(ANODE, 1, 3500, 100)])
    assert steered.anode_energies == [4095]


# Match unit

def test_equal_scores_rank_by_pair_index():
    single = steer([encode_hit(ANODE, 3, 100, 100), encode_hit(CATHODE, 10, 95, 100),
                    encode_hit(CATHODE, 20, 105, 100)])
    assert model.commit_pairings(single, 16) == [(0, 0)]
    double = steer([encode_hit(ANODE, 3, 100, 100), encode_hit(ANODE, 8, 100, 100),
                    encode_hit(CATHODE, 12, 95, 100), encode_hit(CATHODE, 20, 105, 100)])
    assert model.commit_pairings(double, 16) == [(0, 0), (1, 1)]


def test_loop_stops_after_four_pairings():
    steered = steer([encode_hit(ANODE, strip, 1000, 100) for strip in range(0, 12, 2)]
                    + [encode_hit(CATHODE, strip, 1000, 100) for strip in range(1, 13, 2)])
    pairings = model.pairings_of(steered, 16)
    assert [(pairing.x, pairing.y) for pairing in pairings] == [(0, 1), (2, 3), (4, 5), (6, 7)]
    assert [pairing.last for pairing in pairings] == [False, False, False, True]


def test_time_window_wraps():
    assert model.in_time_window(4090, 5, 11)
    assert not model.in_time_window(4090, 5, 10)
    assert model.in_time_window(5, 4090, 11)


# Correction unit

def test_depth_index():
    assert model.depth_index(0, 30) == 63
    assert model.depth_index(500, 600) == 63
    assert model.depth_index(1024, 512) == 32
    assert model.depth_index(1024, 511) == 31
    assert model.depth_index(4095, 64) == 1


# Intake and register figures

def test_seventh_anode_closes_event():
    words = [encode_hit(CATHODE, 20, 300, 100)]
    words += [encode_hit(ANODE, strip, 800, 100) for strip in range(0, 24, 4)]
    words += event(encode_hit(ANODE, 25, 300, 100))
    lane = run_lane(words)
    assert len(lane.records) == 1
    assert lane.records[0].hit_count == 8
    assert (lane.events_closed, lane.drops_strip, lane.drops_other) == (1, 1, 0)


def test_reserved_hit_closes_empty_event():
    lane = run_lane(event(encode_hit(RESERVED, 1, 10, 0), encode_hit(RESERVED, 2, 10, 0)))
    assert lane.events_closed == 1
    assert lane.words() == []
    assert lane.drops_register() == 0x00020000
    assert lane.reserved_seen


def test_reserved_hit_interrupt():
    settings = unity_settings()
    settings.irq_mask = 0b0001
    hits = [event(encode_hit(ANODE, 1, 100, 0)) for _ in range(model.LANES)]
    hits[2] = event(encode_hit(RESERVED, 1, 100, 0))
    result = model.Model(settings).run(hits)
    assert result.irq_status() == 0b0100
    assert not result.irq()
    settings.irq_mask = 0b0110
    assert result.irq()


def test_drop_counters_saturate():
    words = [encode_hit(ANODE, 1, 100, 0)] * 65545 + event(encode_hit(STEERING, 1, 100, 0))
    lane = run_lane(words)
    assert lane.drops_register() == 0x0000FFFF


# Case files

def test_rewrite_case_files_match_model():
    directory = CASES / "window_write"
    if not directory.is_dir():
        pytest.skip(f"{directory} not generated")
    settings, hits = gen_cases.read_case(directory)
    settings.write(model.REGISTER_WINDOW, gen_cases.read_lines(directory / "rewrite.hex")[0])
    result = model.Model(settings).run(hits)
    for lane in result.lanes:
        expected = gen_cases.read_lines(directory / f"rewrite_expect_{lane.index}.hex")
        assert lane.words() == expected
        events = gen_cases.read_lines(directory / f"rewrite_events_{lane.index}.hex")
        assert [record.hit_count << 16 | len(record.words) for record in lane.records] == events
        first = gen_cases.read_lines(directory / f"events_{lane.index}.hex")
        assert all(count & 0xFFFF for count in first + events)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_model(name):
    directory = CASES / name
    if not directory.is_dir():
        pytest.skip(f"{directory} not generated")
    settings, hits = gen_cases.read_case(directory)
    result = model.Model(settings).run(hits)
    for lane in result.lanes:
        expected = gen_cases.read_lines(directory / f"expect_{lane.index}.hex")
        assert lane.words() == expected
        events = gen_cases.read_lines(directory / f"events_{lane.index}.hex")
        assert [record.hit_count << 16 | len(record.words) for record in lane.records] == events
    counts = gen_cases.read_lines(directory / "counts.hex")
    assert counts == ([lane.events_closed for lane in result.lanes]
                      + [lane.drops_register() for lane in result.lanes])
