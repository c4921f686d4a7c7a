# czt_recon reference model

from dataclasses import dataclass, field

LANES = 3

ANODE = 0
CATHODE = 1
STEERING = 2
RESERVED = 3
KEEP_LIMIT = {ANODE: 6, CATHODE: 6, STEERING: 8}

ENERGY_MAX = 4095
TIME_MODULUS = 4096
COUNT_MAX = 0xFFFF
COUNT_WRAP = 1 << 32
UNITY_GAIN = 0x4000
FRACTION_BITS = 14
STEERING_CHANNELS = 8
PAIRINGS_MAX = 4
DEPTH_MAX = 63
PAIRS_PER_ROW = 6

# Register map
REGISTER_CTRL = 0x004
REGISTER_WINDOW = 0x00C
REGISTER_IRQ_MASK = 0x014
REGISTER_LANE_BASE = 0x4000
REGISTER_LANE_STRIDE = 0x1000
GAIN_OFFSET_BASE = 0x000
DEPTH_BASE = 0x400
PAIR_GAIN_BASE = 0x800
GAIN_OFFSET_WORDS = 256
DEPTH_ENTRIES = 64
PAIR_GAIN_WORDS = 512
WINDOW_RESET = 0x00400010


@dataclass(frozen=True)
class Hit:
    end: bool
    side: int
    strip: int
    energy: int
    time: int


@dataclass(frozen=True)
class KeptHit:
    strip: int
    energy: int
    time: int


@dataclass
class Pairing:
    last: bool
    x: int
    y: int
    energy_anode: int
    energy_cathode: int
    time: int
    shared: bool


@dataclass
class EventRecord:
    hit_count: int
    pairings: list
    words: list


class UnloadedWordError(ValueError):
    pass


# Hit word

def decode_hit(word):
    return Hit(end=bool(word >> 31 & 1),
               side=word >> 29 & 3,
               strip=word >> 24 & 31,
               energy=word >> 12 & 0xFFF,
               time=word & 0xFFF)


def encode_hit(side, strip, energy, time, end=False):
    assert 0 <= side <= 3 and 0 <= strip <= 31
    assert 0 <= energy <= 0xFFF and 0 <= time <= 0xFFF
    return int(end) << 31 | side << 29 | strip << 24 | energy << 12 | time


def with_end(word):
    return word | 1 << 31


# Settings and register writes

def _unloaded(count):
    return [None] * count


@dataclass
class LaneSettings:
    gain_offset: list = field(default_factory=lambda: _unloaded(GAIN_OFFSET_WORDS))
    depth_table: list = field(default_factory=lambda: [UNITY_GAIN] * DEPTH_ENTRIES)
    pair_gain: list = field(default_factory=lambda: _unloaded(PAIR_GAIN_WORDS))


@dataclass
class Settings:
    time_window: int = WINDOW_RESET & 0xFFF
    share_window: int = WINDOW_RESET >> 16 & 0xFFF
    irq_mask: int = 0
    enable: int = 0
    lanes: list = field(default_factory=lambda: [LaneSettings() for _ in range(LANES)])

    def window_word(self):
        return self.share_window << 16 | self.time_window

    def write(self, address, data):
        address &= 0xFFFC
        lane_mask = (1 << LANES) - 1
        if address == REGISTER_CTRL:
            self.enable = data & lane_mask
            return
        if address == REGISTER_WINDOW:
            self.time_window = data & 0xFFF
            self.share_window = data >> 16 & 0xFFF
            return
        if address == REGISTER_IRQ_MASK:
            self.irq_mask = data & lane_mask
            return
        lane, offset = divmod(address - REGISTER_LANE_BASE, REGISTER_LANE_STRIDE)
        if not 0 <= lane < LANES:
            raise ValueError(f"no writable register at 0x{address:04x}")
        settings = self.lanes[lane]
        if offset < DEPTH_BASE:
            settings.gain_offset[offset >> 2] = data
        elif offset < DEPTH_BASE + 4 * DEPTH_ENTRIES:
            settings.depth_table[(offset - DEPTH_BASE) >> 2] = data & 0xFFFF
        elif offset >= PAIR_GAIN_BASE:
            settings.pair_gain[(offset - PAIR_GAIN_BASE) >> 2] = data
        else:
            raise ValueError(f"no writable register at 0x{address:04x}")


def gain_offset_address(lane, index):
    return REGISTER_LANE_BASE + REGISTER_LANE_STRIDE * lane + GAIN_OFFSET_BASE + 4 * index


def depth_address(lane, index):
    return REGISTER_LANE_BASE + REGISTER_LANE_STRIDE * lane + DEPTH_BASE + 4 * index


def pair_gain_address(lane, index):
    return REGISTER_LANE_BASE + REGISTER_LANE_STRIDE * lane + PAIR_GAIN_BASE + 4 * index


def _loaded(table, index, name):
    value = table[index]
    if value is None:
        raise UnloadedWordError(f"{name} word {index} used but never written")
    return value


# Calibration

def gain_offset_index(hit):
    # A steering hit is looked up with its whole strip field, strip[4:3] included,
    # because the lookup sits at intake ahead of any steering-channel decode.
    return hit.side << 5 | hit.strip


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value, low, high):
    return max(low, min(high, value))


def calibrate(raw, gain_offset_word):
    gain = gain_offset_word & 0xFFFF
    offset = signed16(gain_offset_word >> 16)
    return clamp((raw * gain >> FRACTION_BITS) + offset, 0, ENERGY_MAX)


# Intake

class OpenEvent:
    def __init__(self):
        self.hit_count = 0
        self.kept = {ANODE: [], CATHODE: [], STEERING: []}


# Steering unit

def steering_sums(steering):
    sums = [0] * STEERING_CHANNELS
    for hit in steering:
        channel = hit.strip & 7
        sums[channel] = min(ENERGY_MAX, sums[channel] + hit.energy)
    return sums


def neighbour_sum(strip, hits, energies):
    # The sum is not saturated before the shift (at most five hits of 4095).
    return sum(energy for hit, energy in zip(hits, energies) if abs(hit.strip - strip) == 1)


def neighbour_add_back(hits, energies):
    return [min(ENERGY_MAX, energy + (neighbour_sum(hit.strip, hits, energies) >> 3))
            for hit, energy in zip(hits, energies)]


def shared_flags(anodes, anode_energies, cathode_energies, share_window):
    # The anode pair sum is compared at full width (13 bits), not saturated.
    shared = [False] * len(cathode_energies)
    adjacent = [[False] * PAIRS_PER_ROW for _ in range(PAIRS_PER_ROW)]
    for low, low_hit in enumerate(anodes):
        for high, high_hit in enumerate(anodes):
            if high_hit.strip != low_hit.strip + 1:
                continue
            total = anode_energies[low] + anode_energies[high]
            for column, energy in enumerate(cathode_energies):
                if abs(energy - total) <= share_window:
                    shared[column] = True
                    adjacent[low][column] = True
                    adjacent[high][column] = True
    return shared, adjacent


@dataclass
class SteeredEvent:
    anodes: list
    cathodes: list
    anode_energies: list
    cathode_energies: list
    shared: list
    adjacent: list

    def adjacent_bits(self):
        return sum(1 << row * PAIRS_PER_ROW + column
                   for row in range(PAIRS_PER_ROW)
                   for column in range(PAIRS_PER_ROW)
                   if self.adjacent[row][column])


def add_back(anodes, cathodes, steering, share_window):
    sums = steering_sums(steering)
    anode_step2 = [min(ENERGY_MAX, hit.energy + (sums[hit.strip >> 2] >> 2)) for hit in anodes]
    cathode_step2 = [hit.energy for hit in cathodes]

    anode_energies = neighbour_add_back(anodes, anode_step2)
    cathode_energies = neighbour_add_back(cathodes, cathode_step2)

    shared, adjacent = shared_flags(anodes, anode_energies, cathode_energies, share_window)
    return SteeredEvent(anodes, cathodes, anode_energies, cathode_energies, shared, adjacent)


# Match unit

def in_time_window(anode_time, cathode_time, time_window):
    distance = (anode_time - cathode_time) % TIME_MODULUS
    return distance <= time_window or TIME_MODULUS - distance <= time_window


def pair_index(row, column):
    return row * PAIRS_PER_ROW + column


def commit_pairings(steered, time_window):
    scores = {}
    for row, anode in enumerate(steered.anodes):
        for column, cathode in enumerate(steered.cathodes):
            if in_time_window(anode.time, cathode.time, time_window):
                score = abs(steered.anode_energies[row] - steered.cathode_energies[column])
                scores[pair_index(row, column)] = score

    candidates = set(scores)
    picks = []
    while candidates and len(picks) < PAIRINGS_MAX:
        pick = min(candidates, key=lambda index: (scores[index], index))
        row, column = divmod(pick, PAIRS_PER_ROW)
        picks.append((row, column))
        candidates = {index for index in candidates
                      if index // PAIRS_PER_ROW != row and index % PAIRS_PER_ROW != column}
    return picks


def pairings_of(steered, time_window):
    picks = commit_pairings(steered, time_window)
    pairings = []
    for number, (row, column) in enumerate(picks):
        anode = steered.anodes[row]
        cathode = steered.cathodes[column]
        pairings.append(Pairing(last=number == len(picks) - 1,
                                x=anode.strip,
                                y=cathode.strip,
                                energy_anode=steered.anode_energies[row],
                                energy_cathode=steered.cathode_energies[column],
                                time=anode.time,
                                shared=steered.shared[column]))
    return pairings


# Correction unit

def pair_gain_word_index(x, y):
    return x * 16 + (y >> 1)


def pair_gain(words, x, y):
    word = _loaded(words, pair_gain_word_index(x, y), "gain map")
    return word >> 16 & 0xFFFF if y & 1 else word & 0xFFFF


def depth_index(energy_anode, energy_cathode):
    if energy_anode == 0:
        return DEPTH_MAX
    return min(DEPTH_MAX, 64 * energy_cathode // energy_anode)


def corrected_energy(energy_anode, gain, depth_gain):
    energy = (energy_anode * gain >> FRACTION_BITS) * depth_gain >> FRACTION_BITS
    assert energy <= 0xFFFF
    return energy


# Interaction word

def interaction_word(lane, last, x, y, depth, energy, time, energy_cathode):
    assert 0 <= lane < 4 and 0 <= x < 32 and 0 <= y < 32 and 0 <= depth <= DEPTH_MAX
    assert 0 <= energy <= 0xFFFF and 0 <= time <= 0xFFF and 0 <= energy_cathode <= ENERGY_MAX
    return (lane << 62 | int(last) << 61 | x << 55 | y << 50 | depth << 44
            | energy << 28 | time << 16 | energy_cathode)


def decode_interaction(word):
    return {"lane": word >> 62 & 3,
            "last": word >> 61 & 1,
            "reserved": (word >> 60 & 1) | (word >> 12 & 0xF),
            "x": word >> 55 & 31,
            "y": word >> 50 & 31,
            "depth": word >> 44 & 63,
            "energy": word >> 28 & 0xFFFF,
            "time": word >> 16 & 0xFFF,
            "energy_cathode": word & 0xFFF}


def correct(lane, pairing, lane_settings):
    gain = pair_gain(lane_settings.pair_gain, pairing.x, pairing.y)
    depth = depth_index(pairing.energy_anode, pairing.energy_cathode)
    energy = corrected_energy(pairing.energy_anode, gain, lane_settings.depth_table[depth])
    return interaction_word(lane, pairing.last, pairing.x, pairing.y, depth, energy,
                            pairing.time, pairing.energy_cathode)


# Lane

class Lane:
    def __init__(self, index, settings):
        self.index = index
        self.settings = settings
        self.events_closed = 0
        self.drops_strip = 0
        self.drops_other = 0
        self.reserved_seen = False
        self.records = []
        self.open_event = OpenEvent()

    def lane_settings(self):
        return self.settings.lanes[self.index]

    def accept(self, word):
        hit = decode_hit(word)
        event = self.open_event
        event.hit_count += 1

        if hit.side == RESERVED:
            self.reserved_seen = True
            self.drops_other = min(COUNT_MAX, self.drops_other + 1)
        elif len(event.kept[hit.side]) < KEEP_LIMIT[hit.side]:
            word = _loaded(self.lane_settings().gain_offset, gain_offset_index(hit), "gain/offset")
            event.kept[hit.side].append(KeptHit(hit.strip, calibrate(hit.energy, word), hit.time))
        elif hit.side == STEERING:
            self.drops_other = min(COUNT_MAX, self.drops_other + 1)
        else:
            self.drops_strip = min(COUNT_MAX, self.drops_strip + 1)

        if hit.end:
            self.close_event()

    def close_event(self):
        event = self.open_event
        self.open_event = OpenEvent()
        self.events_closed = (self.events_closed + 1) % COUNT_WRAP

        steered = add_back(event.kept[ANODE], event.kept[CATHODE], event.kept[STEERING],
                           self.settings.share_window)
        pairings = pairings_of(steered, self.settings.time_window)
        words = [correct(self.index, pairing, self.lane_settings()) for pairing in pairings]
        self.records.append(EventRecord(event.hit_count, pairings, words))

    def run(self, words):
        for word in words:
            self.accept(word)
        return self

    def words(self):
        return [word for record in self.records for word in record.words]

    def drops_register(self):
        return self.drops_other << 16 | self.drops_strip


class Model:
    def __init__(self, settings):
        self.settings = settings
        self.lanes = [Lane(index, settings) for index in range(LANES)]

    def run(self, hits_by_lane):
        for lane, words in zip(self.lanes, hits_by_lane):
            lane.run(words)
        return self

    def irq_status(self):
        return sum(int(lane.reserved_seen) << lane.index for lane in self.lanes)

    def irq(self):
        return self.irq_status() & self.settings.irq_mask != 0
