#!/usr/bin/env python3
# czt_recon test case generator

import argparse
import copy
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import czt_model as model
from czt_model import ANODE, CATHODE, STEERING, RESERVED, LANES, encode_hit

CONFIG_END = 0xFFFF
DEFAULT_OUT = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(f"{seed}:{name}")
        self.settings = model.Settings()
        self.settings.irq_mask = (1 << LANES) - 1
        self.hits = [[] for _ in range(LANES)]
        self.full_pair_gain = False
        self.rewrite = None


# Hit and event helpers

def close_event(words):
    return words[:-1] + [model.with_end(words[-1])]


def anode(strip, energy, time=100):
    return encode_hit(ANODE, strip, energy, time % 4096)


def cathode(strip, energy, time=100):
    return encode_hit(CATHODE, strip, energy, time % 4096)


def steering(strip, energy, time=100):
    return encode_hit(STEERING, strip, energy, time % 4096)


def reserved(strip, energy, time=100):
    return encode_hit(RESERVED, strip, energy, time % 4096)


def gain_offset_word(gain, offset):
    return (offset & 0xFFFF) << 16 | gain


IDENTITY = gain_offset_word(model.UNITY_GAIN, 0)
UNITY_PAIR_GAIN = model.UNITY_GAIN << 16 | model.UNITY_GAIN


# Settings helpers

def fill_gain_offset(case, choose):
    for lane_settings in case.settings.lanes:
        lane_settings.gain_offset = [choose() for _ in range(model.GAIN_OFFSET_WORDS)]


def fill_pair_gain(case, low, high):
    rng = case.rng
    for lane_settings in case.settings.lanes:
        lane_settings.pair_gain = [rng.randint(low, high) << 16 | rng.randint(low, high)
                                   for _ in range(model.PAIR_GAIN_WORDS)]


def fill_random_depth(case):
    for lane_settings in case.settings.lanes:
        lane_settings.depth_table = [case.rng.randint(0x2000, 0x7FFF)
                                     for _ in range(model.DEPTH_ENTRIES)]


def rotate_events(case, events):
    # Rotate the event list by lane so the lanes differ in timing
    for lane in range(LANES):
        for event in events[lane:] + events[:lane]:
            case.hits[lane] += close_event(event)


def directed(case, events):
    fill_gain_offset(case, lambda: IDENTITY)
    fill_random_depth(case)
    fill_pair_gain(case, 0x3000, 0x5000)
    rotate_events(case, events)


def unity_maps(case):
    # Unity gains and depth table, so that every interaction carries E(a) as its energy
    fill_gain_offset(case, lambda: IDENTITY)
    for lane_settings in case.settings.lanes:
        lane_settings.pair_gain = [UNITY_PAIR_GAIN] * model.PAIR_GAIN_WORDS


# Paired events

def jitter(rng, time, spread):
    return (time + rng.randint(-spread, spread)) % 4096


def paired_event(rng, base_time, steering_count):
    words = []
    anode_strips = rng.sample(range(32), 6)
    cathode_strips = rng.sample(range(32), 6)
    for anode_strip, cathode_strip in zip(anode_strips, cathode_strips):
        energy = rng.randint(80, 2400)
        words.append(anode(anode_strip, energy, jitter(rng, base_time, 3)))
        words.append(cathode(cathode_strip, energy * rng.randint(85, 97) // 100,
                             jitter(rng, base_time, 3)))
    for _ in range(steering_count):
        words.append(steering(rng.randrange(8), rng.randint(10, 150), base_time))
    rng.shuffle(words)
    return close_event(words)


def paired_stream(case, events, steering_count):
    rng = case.rng
    fill_gain_offset(case, lambda: gain_offset_word(rng.randint(0x3C00, 0x4400),
                                                    rng.randint(-16, 16)))
    for lane, lane_settings in enumerate(case.settings.lanes):
        lane_settings.depth_table = [0x4000 + (63 - depth) * 64 + lane * 16
                                     for depth in range(model.DEPTH_ENTRIES)]
    fill_pair_gain(case, 0x3800, 0x4800)

    for lane in range(LANES):
        time = rng.randrange(4096)
        for _ in range(events):
            case.hits[lane] += paired_event(rng, time, steering_count)
            time = (time + rng.randint(16, 56)) % 4096


def build_workload(case):
    case.full_pair_gain = True
    paired_stream(case, events=60, steering_count=4)


def build_heavy(case):
    paired_stream(case, events=120, steering_count=0)


# Window rewrite in traffic

REWRITE_EVENTS = 220
REWRITE_WINDOWS = ((0x040, 20), (0x0A0, 52))
REWRITE_ROW_SPACING = 300


def rewrite_event(rng, first_window, second_window):
    # Each anode pairs only with the cathode of its own row, since rows lie far apart in time.
    # Rows 0 and 5, and at times one more, sit between the two windows with the lowest scores,
    # so that either window gives its own interactions and a row scored with the other window
    # gives a third result.
    base_time = rng.randrange(4096)
    rows = [0, 5] + ([rng.randint(1, 4)] if rng.random() < 0.3 else [])
    anode_strips = rng.sample(range(0, 32, 4), 6)
    cathode_strips = rng.sample(range(1, 32, 4), 6)
    near_scores = rng.sample(range(20, 80), 6)
    wide_scores = rng.sample(range(0, 8), 6)
    anodes = []
    cathodes = []
    for row in range(6):
        energy = rng.randint(200, 3000)
        anode_time = (base_time + REWRITE_ROW_SPACING * row) % 4096
        if row in rows:
            distance = rng.randint(first_window + 1, second_window)
            score = wide_scores[row]
        else:
            distance = rng.randint(0, first_window)
            score = near_scores[row]
        cathode_time = (anode_time + rng.choice([-1, 1]) * distance) % 4096
        anodes.append(anode(anode_strips[row], energy, anode_time))
        cathodes.append(cathode(cathode_strips[row], energy - score, cathode_time))

    # interleave the sides, keeping the arrival order within each side
    words = []
    while anodes or cathodes:
        side = anodes if not cathodes or anodes and rng.random() < 0.5 else cathodes
        words.append(side.pop(0))
    return close_event(words)


def build_window_write(case):
    rng = case.rng
    unity_maps(case)
    (first_share, first_time), (second_share, second_time) = REWRITE_WINDOWS
    case.settings.share_window = first_share
    case.settings.time_window = first_time
    case.rewrite = copy.deepcopy(case.settings)
    case.rewrite.share_window = second_share
    case.rewrite.time_window = second_time
    for lane in range(LANES):
        for _ in range(REWRITE_EVENTS):
            case.hits[lane] += rewrite_event(rng, first_time, second_time)


# Random events

def random_gain_offset(rng, index):
    side, strip = index >> 5, index & 31
    kind = rng.random()
    if side in (ANODE, CATHODE) and strip % 2 == 0 or kind < 0.5:
        return IDENTITY
    if kind < 0.85:
        return gain_offset_word(rng.randint(0x2000, 0x6000), rng.randint(-200, 200))
    return gain_offset_word(rng.randint(0x6000, 0x8000), rng.randint(0, 100))


def random_energy(rng):
    if rng.random() < 0.08:
        return 4095
    return 25 * rng.randint(0, 80)


def random_event(rng):
    centre = rng.randrange(32)
    base_time = (4056 + rng.randint(0, 80)) % 4096
    words = []
    for _ in range(rng.randint(1, 20)):
        side = rng.choices([ANODE, CATHODE, STEERING, RESERVED], weights=[40, 40, 17, 3])[0]
        if side in (ANODE, CATHODE):
            strip = min(31, max(0, centre + rng.randint(-3, 3)))
        else:
            strip = rng.randrange(32)
        words.append(encode_hit(side, strip, random_energy(rng), jitter(rng, base_time, 20)))
    return close_event(words)


def tied_event(rng):
    # Keep to even strips with unity gain and no steering hits, so that equal
    # energies give equal scores
    centre = rng.randrange(16)
    base_time = (4056 + rng.randint(0, 80)) % 4096
    words = []
    for _ in range(rng.randint(1, 14)):
        side = rng.choice([ANODE, CATHODE])
        strip = 2 * min(15, max(0, centre + rng.randint(-3, 3)))
        words.append(encode_hit(side, strip, 25 * rng.randint(16, 24), jitter(rng, base_time, 12)))
    return close_event(words)


def build_random(case):
    rng = case.rng
    case.settings.time_window = rng.randint(8, 24)
    case.settings.share_window = rng.randint(16, 200)
    case.settings.irq_mask = 0b0101
    for lane_settings in case.settings.lanes:
        lane_settings.gain_offset = [random_gain_offset(rng, index)
                                     for index in range(model.GAIN_OFFSET_WORDS)]
    fill_random_depth(case)
    fill_pair_gain(case, 0, 0xFFFF)

    for lane in range(LANES):
        for _ in range(80):
            case.hits[lane] += tied_event(rng) if rng.random() < 0.4 else random_event(rng)


# Directed cases

def build_ties(case):
    directed(case, [
        [anode(3, 100), cathode(10, 95), cathode(20, 105)],
        [anode(3, 100), anode(8, 100), cathode(12, 95), cathode(20, 105)],
        [anode(strip, 1000) for strip in range(0, 12, 2)]
        + [cathode(strip, 1000) for strip in range(1, 13, 2)],
        [anode(strip, 800) for strip in range(4, 10)]
        + [cathode(strip, 800) for strip in range(4, 10)],
        [anode(3, 100), cathode(10, 95, 130), cathode(20, 105)],
        [anode(3, 100), anode(8, 200), cathode(15, 205)],
        [anode(3, 100), anode(8, 110), cathode(15, 105), cathode(20, 100)],
        [anode(3, 500), anode(8, 500), anode(13, 500), cathode(20, 500)],
        [anode(3, 100, 4094), cathode(10, 95, 2), cathode(20, 105, 4090)],
    ])


def build_limits(case):
    seven_anodes = ([cathode(2, 500), cathode(9, 700), cathode(20, 300)]
                    + [anode(strip, 510 + 40 * strip) for strip in range(1, 22, 4)]
                    + [anode(25, 300)])

    twenty = []
    for number in range(8):
        twenty.append(steering(number, 40 + 10 * number))
        if number < 6:
            twenty += [anode(5 * number, 900 - 50 * number), cathode(5 * number + 1, 850 - 50 * number)]

    over_twenty = []
    for number in range(9):
        over_twenty.append(steering(number % 8, 100))
        if number < 7:
            over_twenty += [anode(4 * number, 300 + 100 * number), cathode(4 * number, 290 + 100 * number)]

    long_event = []
    for number in range(300):
        side = (ANODE, CATHODE, STEERING)[number % 3]
        long_event.append(encode_hit(side, number % 32, number * 37 % 4096, 100 + number % 7))
    long_event.append(cathode(17, 1500))

    directed(case, [
        seven_anodes,
        twenty,
        over_twenty,
        long_event,
        [anode(4, 600), reserved(7, 1234), cathode(9, 590)],
        [anode(4, 600), cathode(9, 590), reserved(7, 99)],
        [steering(5, 10)] * 8 + [anode(5, 1000), steering(1, 4000), cathode(12, 1200)],
        [reserved(1, 10), reserved(2, 20), reserved(3, 30)],
        [anode(3, 500)],
        [cathode(3, 500)],
        [steering(0, 100)],
        [anode(3, 500, 100), cathode(9, 500, 200)],
        [anode(3, 500, 100), cathode(9, 500, 116), cathode(20, 500, 117)],
        [anode(3, 500, 8), cathode(9, 500, 4087), cathode(20, 500, 4088)],
    ])


def build_addback(case):
    directed(case, [
        [anode(10, 300), anode(11, 200), cathode(4, 500), cathode(20, 240)],
        [anode(31, 800), anode(0, 600), cathode(31, 700), cathode(0, 500)],
        [anode(30, 800), anode(31, 400), cathode(30, 1100), cathode(31, 500)],
        [anode(14, 400), anode(15, 800), anode(16, 400),
         cathode(14, 480), cathode(15, 900), cathode(16, 470)],
        [steering(3, 100), steering(11, 200), steering(19, 300),
         anode(13, 1000), anode(16, 1000), cathode(2, 1150), cathode(25, 1000)],
        [steering(0, 4000)] * 8 + [anode(1, 3500), cathode(6, 4095)],
        [anode(20, 4000), anode(21, 4000), cathode(5, 4095), cathode(9, 4095)],
        [anode(3, 4095), anode(25, 4095), cathode(14, 4000), cathode(15, 4000)],
        [anode(8, 400), anode(8, 240), anode(9, 1000), cathode(8, 500), cathode(9, 1100)],
        [steering(7, 500), anode(0, 100), cathode(0, 100)],
    ])


def build_depth(case):
    pairs = [(0, 30), (0, 0), (500, 600), (1024, 512), (1024, 511), (1000, 1000),
             (1000, 984), (4095, 64), (4095, 63), (100, 0), (640, 10), (640, 9), (3, 3)]
    events = [[anode(number, energy_anode), cathode((7 * number + 3) % 32, energy_cathode)]
              for number, (energy_anode, energy_cathode) in enumerate(pairs)]
    events.append([anode(31, 4095), cathode(31, 4095)])
    directed(case, events)

    # Set the largest gains so the corrected energy reaches its 16-bit limit
    for lane_settings in case.settings.lanes:
        lane_settings.pair_gain[model.pair_gain_word_index(31, 31)] = 0xFFFFFFFF
        lane_settings.depth_table[model.DEPTH_MAX] = 0xFFFF


# Neighbour add-back in every pair of slots

NEIGHBOUR_REPEATS = 5
SPREAD_STRIPS = [0, 6, 12, 18, 24, 30]
FAR_SCORE = 900


def neighbour_event(rng, tested_side, first, second):
    # Six hits of the tested side on four neighbouring strips at most, with the hits in slots
    # first and second on neighbouring strips. The other side sits on strips two or more apart
    # and mirrors the energies after add-back, near for four shown slots (first and second among
    # them) and far for two hidden ones. Each slot has its own time, so only pairs of equal slot
    # lie in the time window.
    base = rng.randrange(1, 28)
    strips = [base + rng.randrange(4) for _ in range(6)]
    strips[second] = strips[first] + rng.choice([-1, 1])
    energies = [rng.randint(64, 2400) for _ in range(6)]
    base_time = rng.randrange(4096)
    times = [(base_time + 40 * slot) % 4096 for slot in range(6)]
    others = [slot for slot in range(6) if slot not in (first, second)]
    shown = {first, second, *rng.sample(others, 2)}

    tested = [model.KeptHit(strip, energy, time) for strip, energy, time in zip(strips, energies, times)]
    final = model.neighbour_add_back(tested, energies)
    mirror = []
    for slot in range(6):
        if slot in shown:
            energy = final[slot] + rng.randint(-20, 20)
        else:
            energy = final[slot] + FAR_SCORE if final[slot] < 2048 else final[slot] - FAR_SCORE
        mirror.append(min(4095, max(0, energy)))
    other_strips = rng.sample(SPREAD_STRIPS, 6)
    other_side = CATHODE if tested_side == ANODE else ANODE

    words = []
    for slot in range(6):
        words.append(encode_hit(tested_side, strips[slot], energies[slot], times[slot]))
        words.append(encode_hit(other_side, other_strips[slot], mirror[slot], times[slot]))
    return words, strips, shown


def build_neighbours(case):
    rng = case.rng
    unity_maps(case)
    events = []
    covered = {}
    for side in (ANODE, CATHODE):
        for first in range(6):
            for second in range(first + 1, 6):
                for _ in range(NEIGHBOUR_REPEATS):
                    words, strips, shown = neighbour_event(rng, side, first, second)
                    events.append(words)
                    for receiver in shown:
                        for source in range(6):
                            key = (side, receiver, source, abs(strips[receiver] - strips[source]) == 1)
                            covered[key] = covered.get(key, 0) + 1
    for side in (ANODE, CATHODE):
        for receiver in range(6):
            for source in range(6):
                for adjacent in (False, True):
                    assert source == receiver or covered.get((side, receiver, source, adjacent), 0) >= 5, \
                        f"slot pair {receiver} {source} of side {side} not covered"
    rng.shuffle(events)
    rotate_events(case, events)


# Time window edges in every slot

WINDOW_EDGE_WINDOW = 37
FAR_TIME = 2048


def window_event(rng, tested_side, slot, distance, variant):
    # One hit of the other side and six of the tested side, of which only the one in the tested
    # slot lies near the other hit in time
    if variant == "wrap":
        tested_time = rng.choice([rng.randint(4090, 4095), rng.randint(0, 5)])
    else:
        tested_time = rng.randrange(4096) & ~2 | (2 if variant == "bit_set" else 0)
    other_time = (tested_time + distance) % 4096
    energy = rng.randint(200, 3000)
    tested_strips = rng.sample(SPREAD_STRIPS, 6)
    other_side = CATHODE if tested_side == ANODE else ANODE

    words = [encode_hit(other_side, rng.randrange(32), energy, other_time)]
    for position in range(6):
        time = tested_time if position == slot else (tested_time + FAR_TIME) % 4096
        words.append(encode_hit(tested_side, tested_strips[position], energy + rng.randint(-30, 30), time))
    return words


def build_window(case):
    rng = case.rng
    unity_maps(case)
    case.settings.time_window = WINDOW_EDGE_WINDOW
    events = []
    for side in (CATHODE, ANODE):
        for slot in range(6):
            for offset in range(-2, 3):
                for sign in (1, -1):
                    for variant in ("bit_clear", "bit_set", "wrap"):
                        distance = sign * (WINDOW_EDGE_WINDOW + offset)
                        events.append(window_event(rng, side, slot, distance, variant))
    rotate_events(case, events)


CASES = {
    "workload": build_workload,
    "random": build_random,
    "heavy": build_heavy,
    "window_write": build_window_write,
    "ties": build_ties,
    "limits": build_limits,
    "addback": build_addback,
    "depth": build_depth,
    "neighbours": build_neighbours,
    "window": build_window,
}


# Case files

def config_writes(case, results):
    settings = case.settings
    writes = [(model.REGISTER_WINDOW, settings.window_word()),
              (model.REGISTER_IRQ_MASK, settings.irq_mask)]

    for lane, lane_settings in enumerate(settings.lanes):
        used = sorted({model.gain_offset_index(model.decode_hit(word)) for word in case.hits[lane]})
        writes += [(model.gain_offset_address(lane, index), lane_settings.gain_offset[index])
                   for index in used]

        writes += [(model.depth_address(lane, index), lane_settings.depth_table[index])
                   for index in range(model.DEPTH_ENTRIES)]

        if case.full_pair_gain:
            used = range(model.PAIR_GAIN_WORDS)
        else:
            used = sorted({model.pair_gain_word_index(pairing.x, pairing.y)
                           for result in results
                           for record in result.lanes[lane].records
                           for pairing in record.pairings})
        writes += [(model.pair_gain_address(lane, index), lane_settings.pair_gain[index])
                   for index in used]

    writes.append((model.REGISTER_CTRL, (1 << LANES) - 1))
    return writes


def check_rewrite(result, rewritten):
    # The bench tells the two windows apart by the words of each event, so every event must give
    # words under both and different words under each
    for lane, other in zip(result.lanes, rewritten.lanes):
        for number, (first, second) in enumerate(zip(lane.records, other.records)):
            assert first.words and second.words, f"lane {lane.index} event {number} gives no interaction"
            assert first.words != second.words, f"lane {lane.index} event {number} is alike in both windows"


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, case):
    for lane, words in enumerate(case.hits):
        assert words and model.decode_hit(words[-1]).end, f"lane {lane} stream must end an event"

    result = model.Model(case.settings).run(case.hits)
    results = [result]
    if case.rewrite:
        rewritten = model.Model(case.rewrite).run(case.hits)
        check_rewrite(result, rewritten)
        results.append(rewritten)
    writes = config_writes(case, results)
    directory.mkdir(parents=True, exist_ok=True)

    write_lines(directory / "config.hex",
                [f"{address:04x}{data:08x}" for address, data in writes] + [f"{CONFIG_END:04x}00000000"])
    for lane in result.lanes:
        write_lines(directory / f"hits_{lane.index}.hex", [f"{word:08x}" for word in case.hits[lane.index]])
        write_lines(directory / f"events_{lane.index}.hex",
                    [f"{record.hit_count:04x}{len(record.words):04x}" for record in lane.records])
        write_lines(directory / f"expect_{lane.index}.hex", [f"{word:016x}" for word in lane.words()])
    write_lines(directory / "counts.hex",
                [f"{lane.events_closed:08x}" for lane in result.lanes]
                + [f"{lane.drops_register():08x}" for lane in result.lanes])
    if case.rewrite:
        write_lines(directory / "rewrite.hex", [f"{case.rewrite.window_word():08x}"])
        for lane in rewritten.lanes:
            write_lines(directory / f"rewrite_events_{lane.index}.hex",
                        [f"{record.hit_count:04x}{len(record.words):04x}" for record in lane.records])
            write_lines(directory / f"rewrite_expect_{lane.index}.hex", [f"{word:016x}" for word in lane.words()])

    return {"hits": sum(len(words) for words in case.hits),
            "events": sum(len(lane.records) for lane in result.lanes),
            "words": sum(len(lane.words()) for lane in result.lanes),
            "config": len(writes) + 1}


def read_lines(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(directory):
    settings = model.Settings()
    for line in read_lines(directory / "config.hex"):
        address, data = line >> 32, line & 0xFFFFFFFF
        if address == CONFIG_END:
            break
        settings.write(address, data)
    hits = [read_lines(directory / f"hits_{lane}.hex") for lane in range(LANES)]
    return settings, hits


def main():
    parser = argparse.ArgumentParser(description="Write the czt_recon test cases.")
    parser.add_argument("--out", type=pathlib.Path, default=DEFAULT_OUT)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", help="case names (default: every case)")
    arguments = parser.parse_args()
    unknown = set(arguments.cases) - set(CASES)
    if unknown:
        parser.error(f"unknown case: {', '.join(sorted(unknown))}")

    for name in arguments.cases or CASES:
        case = Case(name, arguments.seed)
        CASES[name](case)
        sizes = write_case(arguments.out / name, case)
        print(f"case {name}: {sizes['hits']} hits, {sizes['events']} events, "
              f"{sizes['words']} words, {sizes['config']} config lines", flush=True)


if __name__ == "__main__":
    main()
