from collections import Counter

ORBIT = 3564
INDEX_WRAP = 256
TIME_WRAP = 8192
GROUPS = 13
LAYERS = 4
COLUMNS = 50
SEAM_SPOS = 6144
SPOS_MAX = 12287

# REGISTER MAP
ID_VALUE = 0x52544731
ADDR_ID = 0x000
ADDR_CONTROL = 0x004
ADDR_WIDTH = 0x008
ADDR_FIT = 0x00C
ADDR_STATUS = 0x010
ADDR_COUNTER_CLEAR = 0x014
ADDR_HITS_BLOCKED = 0x090
ADDR_SEAM_DUPLICATES = 0x094
ADDR_PAIRS = 0x098
ADDR_LATE_OVERFLOW = 0x09C
ADDR_SORTER_DROPS = 0x0A0
ADDR_SEGMENTS_SENT = 0x0A4
ADDR_BC0_ERRORS = 0x0A8
ADDR_LATE_REMOVED = 0x0AC
ADDR_REPLACE_UNMATCHED = 0x0B0

PER_PORT_COUNTERS = {
    "HITS_OFFERED": 0x020,
    "HITS_ACCEPTED": 0x030,
    "HITS_FILTERED": 0x040,
    "GUARD_ACCEPTED": 0x050,
    "TRIPLET_OVERFLOW": 0x060,
    "CAND_SUPPRESSED": 0x070,
    "CAND_EMITTED": 0x080,
}
GLOBAL_COUNTERS = {
    "HITS_BLOCKED": ADDR_HITS_BLOCKED,
    "SEAM_DUPLICATES": ADDR_SEAM_DUPLICATES,
    "PAIRS": ADDR_PAIRS,
    "LATE_OVERFLOW": ADDR_LATE_OVERFLOW,
    "SORTER_DROPS": ADDR_SORTER_DROPS,
    "SEGMENTS_SENT": ADDR_SEGMENTS_SENT,
    "BC0_ERRORS": ADDR_BC0_ERRORS,
    "LATE_REMOVED": ADDR_LATE_REMOVED,
    "REPLACE_UNMATCHED": ADDR_REPLACE_UNMATCHED,
}


def counter_address(name, port=None):
    if port is None:
        return GLOBAL_COUNTERS[name]
    return PER_PORT_COUNTERS[name] + 4 * port


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def time_distance(a, b):
    d = (a - b) % TIME_WRAP
    return min(d, TIME_WRAP - d)


# HIT WORD

def hit_word(layer, tube, width, crossing, fine):
    return ((layer & 3) << 30 | (tube & 0x7F) << 23 | (width & 0x3F) << 17
            | (crossing & 0xFFF) << 5 | (fine & 0x1F))


def hit_fields(word):
    return ((word >> 30) & 3, (word >> 23) & 0x7F, (word >> 17) & 0x3F,
            (word >> 5) & 0xFFF, word & 0x1F)


# REGISTER FILE

class Config:
    __slots__ = ("enable", "width_min", "width_max", "ivel", "spread_max", "beta_scale")

    def __init__(self, control=0x1, width=0x3F00, fit=0x104000):
        self.enable = control & 1
        self.width_min = width & 0x3F
        self.width_max = (width >> 8) & 0x3F
        self.ivel = fit & 0x3F
        self.spread_max = (fit >> 8) & 0xFF
        self.beta_scale = (fit >> 16) & 0xFF


class RegisterFile:
    def __init__(self):
        self.totals = Counter()
        self.reset()

    def reset(self):
        self.control = 0x1
        self.width = 0x3F00
        self.fit = 0x104000
        self.counts = Counter()
        self.stat = Counter()  # partition pulses in the top's register
        self.stat_pins = Counter()  # partition pulses of this cycle
        self.config = Config(self.control, self.width, self.fit)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CONTROL:
            self.control = data & 0x1
        elif address == ADDR_WIDTH:
            self.width = data & 0x3F3F
        elif address == ADDR_FIT:
            self.fit = data & 0xFFFF3F
        elif address == ADDR_COUNTER_CLEAR:
            self.counts.clear()
        self.config = Config(self.control, self.width, self.fit)

    def count(self, name, port=None, amount=1):
        self.counts[counter_address(name, port)] += amount
        self.totals[counter_address(name, port)] += amount

    def pulse(self, name, port, amount=1):
        if amount:
            self.stat_pins[counter_address(name, port)] += amount
            self.totals[counter_address(name, port)] += amount

    def clock_stat(self):
        """Counts the pulses registered at the previous edge and registers this cycle's."""
        self.counts.update(self.stat)
        self.stat, self.stat_pins = self.stat_pins, Counter()

    def read(self, address, status=0):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.control
        if address == ADDR_WIDTH:
            return self.width
        if address == ADDR_FIT:
            return self.fit
        if address == ADDR_STATUS:
            return status
        return self.counts[address] & 0xFFFFFFFF


# TRIPLET SEARCH

TYPE_LAYERS = ((0, 1, 2), (1, 2, 3))


def cell_position(layer, column):
    return 2 * column + (layer & 1)


def cell_column(layer, position):
    return (position - (layer & 1)) // 2


def relative_time(byte, parity, epoch):
    rc = sext((byte >> 3) ^ (parity << 4), 5) - (16 if parity != epoch else 0)
    return 8 * rc + (byte & 7)


def triplet_cells(typ, hit_layer, hit_position, index):
    g1, g2, sx, sy = (index >> 3) & 1, (index >> 2) & 1, (index >> 1) & 1, index & 1
    low, middle, high = TYPE_LAYERS[typ]
    if hit_layer == middle:
        return ((low, hit_position + (1 if g1 else -1), sx),
                (high, hit_position + (1 if g2 else -1), sy))
    far = high if hit_layer == low else low
    middle_position = hit_position + (1 if g1 else -1)
    return ((middle, middle_position, sx),
            (far, middle_position + (1 if g2 else -1), sy))


def search(hit_layer, hit_column, hit_time, hit_slot, entries, lanes):
    """entries maps (layer, column, slot) to the relative time of a valid entry."""
    eligible = []
    hit_position = cell_position(hit_layer, hit_column)

    def near(layer, position, slot):
        time = entries.get((layer, cell_column(layer, position), slot))
        return time is not None and abs(time - hit_time) <= 128, time

    for typ in (0, 1):
        own = hit_layer in TYPE_LAYERS[typ]
        for index in range(16):
            # a hit in layer 0 or 3 forms the other type on the cells of its own triplet in
            # layers 1 and 2, with the first outer cell beside them that is near in time
            cells = triplet_cells(typ if own else 1 - typ, hit_layer, hit_position, index)
            times = []
            for layer, position, slot in cells:
                ok, time = near(layer, position, slot)
                if not ok:
                    break
                times.append(time)
            else:
                by_layer = {hit_layer: (hit_position, hit_time, hit_slot)}
                for (layer, position, slot), time in zip(cells, times):
                    by_layer[layer] = (position, time, slot)
                if not own:
                    outer = 3 - hit_layer
                    inner = cells[1][1]
                    for position, slot in ((inner - 1, 0), (inner - 1, 1), (inner + 1, 0),
                                           (inner + 1, 1)):
                        ok, time = near(outer, position, slot)
                        if ok:
                            by_layer[outer] = (position, time, slot)
                            break
                    else:
                        continue
                eligible.append((typ, tuple(by_layer[layer] for layer in TYPE_LAYERS[typ])))
    return eligible[:lanes], len(eligible) > lanes


# SOLVER LANE

# (sigma0, sigma1, sigma2) in solving order, which also breaks ties
LATERALITIES = ((1, -1, 1), (-1, 1, -1), (1, 1, -1), (-1, -1, 1), (-1, 1, 1), (1, -1, -1))


class LaneResult:
    __slots__ = ("typ", "t0c", "pos", "slope", "sigma", "cells", "laterality", "tied",
                 "options")

    def __init__(self, typ, t0c, pos, slope, sigma, cells, laterality=0, tied=False,
                 options=()):
        self.typ = typ
        self.t0c = t0c
        self.pos = pos
        self.slope = slope
        self.sigma = sigma
        self.cells = cells
        self.laterality = laterality
        self.tied = tied
        self.options = options  # the lateralities handed to the fitter


def lane_solutions(triplet):
    """Valid lateralities in the solving order, as (index, t0q, positions)."""
    positions = [cell[0] for cell in triplet]
    times = [cell[1] for cell in triplet]
    w = positions[0] - 2 * positions[1] + positions[2]
    solutions = []
    for index, signs in enumerate(LATERALITIES):
        sigma0, sigma1, sigma2 = signs
        l = sigma0 - 2 * sigma1 + sigma2
        numerator = 512 * w + 4 * (sigma0 * times[0] - 2 * sigma1 * times[1] + sigma2 * times[2])
        if numerator % l:
            raise ArithmeticError(f"time zero of laterality {signs} is not exact")
        t0q = numerator // l
        drifts = [4 * t - t0q for t in times]
        if all(0 <= d <= 512 for d in drifts):
            x = [512 * p + sign * d for p, sign, d in zip(positions, signs, drifts)]
            solutions.append((index, t0q, x))
    return solutions


def solve_lane(typ, triplet, ivel, without=None):
    """without leaves one laterality out, as a lane whose window test refuses it would."""
    solutions = [s for s in lane_solutions(triplet) if s[0] != without]
    if not solutions:
        return None
    cells = tuple((cell[0], cell[2]) for cell in triplet)
    options = []
    for index, t0q, x in solutions:
        m = x[2] - x[0]
        t0c = t0q - (1 + typ) * ivel
        pos = (4 * x[1] + m) >> 5 if typ == 0 else (4 * x[1] - m) >> 5
        options.append(LaneResult(typ, t0c, pos, m >> 1, LATERALITIES[index][0], cells, index))
    best = min(options, key=lambda o: abs(o.slope))
    # the fitter sees the smallest |M| and the first other valid laterality
    others = [o for o in options if o is not best][:1]
    # a tie whose lateralities differ in sigma0, the only field that the order can change
    best.tied = any(abs(o.slope) == abs(best.slope)
                    and LATERALITIES[o.laterality][0] != LATERALITIES[best.laterality][0]
                    for o in options)
    return LaneResult(typ, best.t0c, best.pos, best.slope, best.sigma, cells, best.laterality,
                      best.tied, (best, *others))


# BETA FITTER

class Candidate:
    __slots__ = ("quality", "replace", "group", "serial", "t0", "pos", "slope", "beta",
                 "layer", "laterality", "origin", "lane")

    def __init__(self, quality, group, t0, pos, slope, beta, layer, laterality, origin=None,
                 lane=None):
        self.quality = quality
        self.replace = 0
        self.group = group
        self.serial = 0
        self.t0 = t0
        self.pos = pos
        self.slope = slope
        self.beta = beta
        self.layer = layer
        self.laterality = laterality
        self.origin = origin
        self.lane = lane  # the lane result that gave the time zero, for the case summary

    def copy(self):
        other = Candidate(self.quality, self.group, self.t0, self.pos, self.slope, self.beta,
                          self.layer, self.laterality, self.origin, self.lane)
        other.replace, other.serial = self.replace, self.serial
        return other

    def word(self):
        return ((self.quality & 3) << 62 | (self.replace & 1) << 61 | (self.group & 0xF) << 57
                | (self.serial & 0xF) << 53 | (self.t0 & 0x1FFF) << 40
                | (self.pos & 0x3FFF) << 26 | (self.slope & 0xFFF) << 14
                | (self.beta & 0x7FF) << 3 | (self.layer & 3) << 1 | (self.laterality & 1))


def shared_sides(a, b):
    """A type A and a type B laterality that put the track on the same sides of the wires of
    layers 1 and 2."""
    return LATERALITIES[a.laterality][1:] == LATERALITIES[b.laterality][:2]


def fit(results, epoch_index, hit_layer, config, origin=None):
    results = list(results)
    chosen = None
    for a_lane in results:
        if a_lane is None or a_lane.typ != 0:
            continue
        for b_lane in results:
            if b_lane is None or b_lane.typ != 1 or a_lane.cells[1:] != b_lane.cells[:2]:
                continue
            pairs = [(a, b) for a in a_lane.options for b in b_lane.options
                     if shared_sides(a, b) and abs(b.t0c - a.t0c) <= config.spread_max]
            if pairs:
                chosen = min(pairs, key=lambda pair: abs(pair[1].t0c - pair[0].t0c))
                break
        if chosen:
            break
    if chosen:
        a, b = chosen
        delta = b.t0c - a.t0c
        t0 = 2 * a.t0c - b.t0c
        beta = saturate((delta * config.beta_scale) >> 4, 11)
        pos = (a.pos + b.pos) >> 1
        slope = (a.slope + b.slope) >> 1
        quality, laterality, lane = 2, a.sigma, a
    else:
        first = next((r for r in results if r is not None), None)
        if first is None:
            return None
        t0, pos, slope, beta = first.t0c, first.pos, first.slope, 0
        quality, laterality, lane = first.typ, first.sigma, first
    group = max(0, min(GROUPS - 1, pos >> 9))
    t0abs = (32 * epoch_index + t0) % TIME_WRAP
    return Candidate(quality, group, t0abs, pos, slope, beta, hit_layer,
                     1 if laterality > 0 else 0, origin, lane)


# GHOST ARBITER

EMPTY, HOLDING, SENT = 0, 1, 2
HOLD_CYCLES = 3
LIFE_CYCLES = 24


class ArbiterEntry:
    __slots__ = ("state", "candidate", "serial", "hold", "life", "replace", "expired")

    def __init__(self):
        self.expired = 0
        self.state = EMPTY
        self.candidate = None
        self.serial = 0
        self.hold = 0
        self.life = 0
        self.replace = 0


class GhostArbiter:
    def __init__(self):
        self.table = [ArbiterEntry() for _ in range(GROUPS)]
        self.output = None
        self.events = Counter()

    def step(self, arrival):
        """One cycle: returns (suppressed, emitted) and loads the output register."""
        emit = next((g for g, entry in enumerate(self.table)
                     if entry.state == HOLDING and entry.hold == 0), None)

        # table read and compare, with the emitted entry seen as sent
        if arrival is not None:
            entry = self.table[arrival.group]
            seen = SENT if arrival.group == emit else entry.state
            held = entry.candidate
            related = held is not None and time_distance(arrival.t0, held.t0) <= 64
            better = held is not None and arrival.quality == 2 and held.quality != 2
            if related and ((seen == SENT and entry.life == 1) or entry.expired):
                self.events["arbiter_life_edge"] += 1

        # ageing
        for g, entry in enumerate(self.table):
            entry.expired = 0
            if g == emit:
                continue
            if entry.state == HOLDING and entry.hold > 0:
                entry.hold -= 1
            elif entry.state == SENT:
                entry.life -= 1
                if entry.life == 0:
                    entry.state, entry.expired = EMPTY, 1

        # emission
        output = None
        if emit is not None:
            entry = self.table[emit]
            output = entry.candidate.copy()
            output.serial, output.replace = entry.serial, entry.replace
            entry.state, entry.life = SENT, LIFE_CYCLES
            self._count_laterality(output.lane)

        # table write
        suppressed = 0
        if arrival is not None:
            entry = self.table[arrival.group]
            if seen == EMPTY or (seen == SENT and not related):
                entry.state, entry.candidate = HOLDING, arrival
                entry.serial = (entry.serial + 1) & 0xF
                entry.replace, entry.hold = 0, HOLD_CYCLES - 1
            elif seen == HOLDING:
                if related and better:
                    entry.candidate = arrival
                    self.events["merged_better"] += 1
                else:
                    suppressed = 1
            elif related and better:
                entry.state, entry.candidate = HOLDING, arrival
                entry.replace, entry.hold = 1, HOLD_CYCLES - 1
                self.events["replace_made"] += 1
            else:
                suppressed = 1
        self.output = output
        return suppressed, int(output is not None)

    def _count_laterality(self, lane):
        if lane is None:
            return
        self.events[f"laterality_{lane.laterality}"] += 1
        layers = TYPE_LAYERS[lane.typ]
        guard = any(cell_column(layer, position) in (0, COLUMNS - 1)
                    for layer, (position, _) in zip(layers, lane.cells))
        if guard and lane.laterality >= 2:
            self.events["laterality_mixed_guard"] += 1
        if lane.tied:
            self.events["laterality_tie"] += 1


# PARTITION

class Partition:
    def __init__(self, number, lanes):
        self.number = number
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.input = (None, None, 0, 0)
        self.decoded = (None, None, 0, 0, None)
        self.epoch_previous = 0
        self.flag = [[[0, 0] for _ in range(COLUMNS)] for _ in range(LAYERS)]
        self.parity = [[[0, 0] for _ in range(COLUMNS)] for _ in range(LAYERS)]
        self.data = [[[0, 0] for _ in range(COLUMNS)] for _ in range(LAYERS)]
        self.next_slot = [[0] * COLUMNS for _ in range(LAYERS)]
        self.fitter_pipe = {}
        self.arbiter = GhostArbiter()

    @property
    def output(self):
        return self.arbiter.output

    def busy(self):
        return (self.input[0] is not None or self.input[1] is not None
                or self.decoded[0] is not None or bool(self.fitter_pipe)
                or any(e.state == HOLDING for e in self.arbiter.table)
                or self.arbiter.output is not None)

    def _decode(self, valid, word, guard, bx_number, bx_index, config):
        if not valid:
            return None, None
        layer, tube, width, crossing, fine = hit_fields(word)
        if guard:
            if tube % 48 == 47:
                column = 0
            elif tube % 48 == 0:
                column = 49
            else:
                return None, None
        else:
            column = tube % 48 + 1
        age = (bx_number - crossing) % ORBIT
        accepted = (config.enable and config.width_min <= width <= config.width_max
                    and crossing < ORBIT and tube < 96 and age <= 15)
        if not accepted:
            return None, "filtered"
        index = (bx_index - age) % INDEX_WRAP
        byte = (index & 0x1F) << 3 | (fine >> 2)
        return (layer, column, byte), "accepted"

    def _store(self, layer, column, byte, epoch):
        flags = self.flag[layer][column]
        if not flags[0]:
            slot = 0
        elif not flags[1]:
            slot = 1
        else:
            slot = self.next_slot[layer][column]
        flags[slot] = 1
        self.parity[layer][column][slot] = epoch
        self.data[layer][column][slot] = byte
        self.next_slot[layer][column] = 1 - slot
        return slot

    def step(self, cycle, own, guard, bx_number, bx_index, config, registers):
        # arbiter, edge 13 onward
        arrival = self.fitter_pipe.pop(cycle, None)
        suppressed, emitted = self.arbiter.step(arrival)
        registers.pulse("CAND_SUPPRESSED", self.number, suppressed)
        registers.pulse("CAND_EMITTED", self.number, emitted)

        # access cycle, edge 2
        own_hit, guard_hit, epoch, index, origin = self.decoded
        if epoch != self.epoch_previous:
            for layer in range(LAYERS):
                for column in range(COLUMNS):
                    for slot in (0, 1):
                        if self.parity[layer][column][slot] == epoch:
                            self.flag[layer][column][slot] = 0
        self.epoch_previous = epoch
        if guard_hit is not None:
            self._store(guard_hit[0], guard_hit[1], guard_hit[2], epoch)
        if own_hit is not None:
            layer, column, byte = own_hit
            slot = self._store(layer, column, byte, epoch)
            result, overflow = self._search(layer, column, byte, slot, epoch, index, config,
                                            origin)
            registers.pulse("TRIPLET_OVERFLOW", self.number, overflow)
            if result is not None:
                self.fitter_pipe[cycle + 11] = result

        # decode, edge 1
        own_in, guard_in, in_number, in_index = self.input
        own_hit, status = self._decode(own_in is not None, own_in and own_in[0], False,
                                       in_number, in_index, config)
        if status == "accepted":
            registers.pulse("HITS_ACCEPTED", self.number)
        elif status == "filtered":
            registers.pulse("HITS_FILTERED", self.number)
        guard_hit, guard_status = self._decode(guard_in is not None, guard_in, True,
                                               in_number, in_index, config)
        if guard_status == "accepted":
            registers.pulse("GUARD_ACCEPTED", self.number)
        self.decoded = (own_hit, guard_hit, (in_index >> 4) & 1, in_index & 0xF0,
                        own_in[1] if own_hit is not None else None)

        # input registers, edge 0
        self.input = (own, guard, bx_number, bx_index)

    def _search(self, hit_layer, hit_column, hit_byte, hit_slot, epoch, epoch_index, config,
                origin):
        first_word = (hit_column - 1) >> 1
        entries = {}
        for layer in range(LAYERS):
            if layer == hit_layer:
                continue
            for column in range(2 * first_word, 2 * first_word + 4):
                for slot in (0, 1):
                    if self.flag[layer][column][slot]:
                        entries[(layer, column, slot)] = relative_time(
                            self.data[layer][column][slot], self.parity[layer][column][slot],
                            epoch)
        hit_time = relative_time(hit_byte, epoch, epoch)
        chosen, overflow = search(hit_layer, hit_column, hit_time, hit_slot, entries, self.lanes)
        results = [solve_lane(typ, triplet, config.ivel) for typ, triplet in chosen]
        return fit(results, epoch_index, hit_layer, config, origin), int(overflow)


# TOP: CORRELATOR, LATE HOLD AND SORTER

# A replacement arrives at most 27 cycles after its first candidate, and a pair is picked at
# the earliest in the cycle after its later part arrived: nine picks of two pairs each.
SENT_PLACES = 18

class Part:
    """A candidate converted to its superlayer, as held in a queue or the late hold."""
    __slots__ = ("superlayer", "partition", "spos", "t0", "slope", "beta", "quality",
                 "replace", "group", "serial", "origin")

    def __init__(self, candidate, partition):
        self.superlayer = partition >> 1
        self.partition = partition
        self.spos = max(0, min(SPOS_MAX, candidate.pos - 128 + 6144 * (partition & 1)))
        self.t0 = candidate.t0
        self.slope = candidate.slope >> 3
        self.beta = saturate(candidate.beta, 8)
        self.quality = candidate.quality
        self.replace = candidate.replace
        self.group = candidate.group
        self.serial = candidate.serial
        self.origin = candidate.origin

    @property
    def identifier(self):
        return (self.partition, self.group, self.serial)

    @property
    def key(self):
        return (self.t0 >> 5, self.spos >> 10)

    @property
    def address(self):
        return ((self.t0 >> 5) & 0xF) << 4 | (self.spos >> 10)

    def held_word(self):
        return (((self.t0 >> 9) & 0xF) << 44 | (self.t0 & 0x1F) << 39
                | (self.spos & 0x3FF) << 29 | (self.slope & 0x1FF) << 20
                | (self.beta & 0xFF) << 12 | (self.quality & 3) << 10
                | (self.replace & 1) << 9 | (self.partition & 1) << 8
                | (self.group & 0xF) << 4 | (self.serial & 0xF))

    @classmethod
    def from_held(cls, word, address, superlayer, origin=None):
        """The part read from a late-hold word, completed from its address."""
        part = cls.__new__(cls)
        part.superlayer = superlayer
        part.partition = 2 * superlayer + ((word >> 8) & 1)
        part.t0 = ((word >> 44) & 0xF) << 9 | (address >> 4) << 5 | ((word >> 39) & 0x1F)
        part.spos = (address & 0xF) << 10 | ((word >> 29) & 0x3FF)
        part.slope = sext(word >> 20, 9)
        part.beta = sext(word >> 12, 8)
        part.quality = (word >> 10) & 3
        part.replace = (word >> 9) & 1
        part.group = (word >> 4) & 0xF
        part.serial = word & 0xF
        part.origin = origin
        return part


class Segment:
    __slots__ = ("first", "second", "number", "since", "losses", "how", "resent")

    def __init__(self, first, second, how):
        # first is the SL1 part of a pair or the single
        self.first = first
        self.second = second
        self.how = how
        self.number = 0
        self.since = 0
        self.losses = 0
        self.resent = 0  # a sent pair taken back with a replaced part

    @property
    def is_pair(self):
        return self.second is not None

    @property
    def quality_sum(self):
        return self.first.quality + (self.second.quality if self.second else 0)

    @property
    def identifier(self):
        return self.first.identifier

    @property
    def beta(self):
        a, b = self.first, self.second
        if b is None:
            return a.beta >> 2
        if a.quality == 2 and b.quality == 2:
            return (a.beta + b.beta) >> 3
        return (a.beta + b.beta) >> 2

    def word(self):
        a, b = self.first, self.second
        if b is not None:
            kind = 3
            field = saturate(b.spos - a.spos, 10)
            quality_sl3 = b.quality
        else:
            kind = 1 if a.superlayer == 0 else 2
            field = a.slope
            quality_sl3 = 0
        return (kind << 62 | (a.replace | self.resent) << 61 | (a.partition & 3) << 59
                | (a.group & 0xF) << 55 | (a.serial & 0xF) << 51
                | (self.number & 0xFFF) << 39 | (a.t0 & 0x1F) << 34
                | (a.spos & 0x3FFF) << 20 | (field & 0x3FF) << 10 | (a.quality & 3) << 8
                | (quality_sl3 & 3) << 6 | (self.beta & 0x3F))


class ListSlot:
    """A write-list slot, which names its late-hold entry by address."""
    __slots__ = ("identifier", "address", "flag")

    def __init__(self, identifier, address):
        self.identifier = identifier
        self.address = address
        self.flag = 1


def crossing_number(part, number, index):
    return (number - ((index - (part.t0 >> 5)) % INDEX_WRAP)) % ORBIT


def make_pair(x, y, how):
    first, second = (x, y) if x.superlayer == 0 else (y, x)
    return Segment(first, second, how)


class Backend:
    def __init__(self, registers):
        self.registers = registers
        self.boundary_near = [None] * 4  # beside the partitions
        self.boundary = [None] * 4  # beside the correlator
        self.stage = [None] * 4
        self.keep = [[None] * 4 for _ in range(2)]
        self.keep_pointer = [0, 0]
        self.queue = [[], []]
        self.lookup = [None, None]
        self.last_phase = 2  # registered phase of the previous cycle
        self.late_valid = [[0] * 256 for _ in range(2)]
        self.late_old = [[0] * 256 for _ in range(2)]
        self.late_word = [[0] * 256 for _ in range(2)]
        self.late_origin = [[None] * 256 for _ in range(2)]
        self.late_slot = [[None] * 256 for _ in range(2)]  # write-list slot of each entry
        self.late_written = [[None] * 256 for _ in range(2)]  # age and index at the write
        self.write_list = [[None] * 8 for _ in range(2)]
        self.release = []
        self.sorter = [None] * 8
        self.sent_list = [None] * SENT_PLACES  # sent pairs with a triplet, newest first
        self.pair_replacements = []  # arrival cycle, origin and whether the pair was sent
        self.second = None
        self.seg_valid = 0
        self.seg_first = 0
        self.seg_data = 0
        self.events = Counter()
        self.sent = []

    def busy(self):
        return (any(self.boundary_near) or any(self.boundary) or any(self.stage)
                or any(self.queue) or any(self.lookup)
                or any(any(f) for f in self.late_valid) or bool(self.release)
                or any(self.sorter) or self.second is not None or self.seg_valid)

    def _count(self, name, amount=1):
        self.registers.count(name, None, amount)

    def step(self, cycle, candidates, bx, counter_phase, counter_aligned):
        number, index, phase, _ = bx
        entering = {"inflight": [], "lookup": [], "full": [], "write": [], "release": []}

        # correlator on the input stage: seam duplicates
        arrivals = [[p for p in self.stage[0:2] if p is not None],
                    [p for p in self.stage[2:4] if p is not None]]
        survivors = [self._seam(s, arrivals[s]) for s in (0, 1)]

        # replacements of a pair's part, SL1 arrivals first
        updates, taken = self._replace_in_pairs(survivors, cycle, number, index)
        if phase == 2:
            self.events["replace_in_pair_at_pick"] += len(updates)

        # held singles whose replacements arrive now
        searched = {part.identifier for s in (0, 1) for part in survivors[s] if part.replace}
        replaced = {i for i, segment in enumerate(self.sorter) if segment is not None
                    and not segment.is_pair and segment.identifier in searched}

        # sorter pick, without the pairs updated and the singles replaced in this cycle
        picked = []
        removed = set()
        if phase == 2:
            def rank(i):
                return (0 if self.sorter[i].is_pair else 1, -self.sorter[i].quality_sum,
                        self.sorter[i].since, i)

            held = [i for i, s in enumerate(self.sorter)
                    if s is not None and i not in updates and i not in replaced]
            ranked = sorted(held, key=rank)
            picked = ranked[:2]
            if replaced:
                self.events["replace_single_at_pick"] += len(replaced)
                unchanged = sorted(held + list(replaced), key=rank)[:2]
                self.events["replace_single_instead_of_pick"] += len(replaced & set(unchanged))

            # sent list: both picks, each where it is a pair with a triplet part; the places
            # move on by one pick
            kept = [self.sorter[i] if self.sorter[i].is_pair and self.sorter[i].quality_sum < 4
                    else None for i in picked]
            kept += [None] * (2 - len(kept))
            self.sent_list = kept + self.sent_list[:SENT_PLACES - 2]
            by_losses = sorted(held, key=lambda i: (0 if self.sorter[i].is_pair else 1,
                                                    -self.sorter[i].quality_sum,
                                                    -self.sorter[i].losses, i))
            if by_losses[:2] != picked:
                self.events["sorter_wait_reading"] += 1
            for i in ranked[2:]:
                self.sorter[i].losses += 1
                if self.sorter[i].losses >= 4:
                    removed.add(i)
                    self._count("SORTER_DROPS")
                    self.events["sorter_drop_lost"] += 1
        picked_segments = [self.sorter[i] for i in picked]
        removed.update(picked)

        # late hold: look-up start at phase 0 with the head as it stands
        starting = [self.queue[s][0] if phase == 0 and self.queue[s] else None for s in (0, 1)]

        inflight_partitions = []
        for s in (0, 1):
            for part in survivors[s]:
                if part.replace:
                    self._replace(part, removed, cycle, phase, index)
        inflight = list(taken)
        for s in (0, 1):
            for part in survivors[s]:
                if s == 1 and part.replace:
                    # an unmatched SL3 replacement never pairs, since a pair would lose its flag
                    entering["full"].append(Segment(part, None, "unmatched"))
                    self.events["single_unmatched_sl3"] += 1
                    continue
                other = self.queue[1 - s]
                match = next((q for q in other if q.key == part.key), None)
                if match is not None:
                    other.remove(match)
                    inflight.append((part.partition, make_pair(part, match, "inflight")))
                    inflight_partitions.append(part.partition)
                    self._count("PAIRS")
                    self.events["pair_inflight"] += 1
                elif len(self.queue[s]) >= 4:
                    look = self.lookup[s]
                    if look is not None and look["compare"] == cycle:
                        self.events["full_queue_head_leaving"] += 1
                    entering["full"].append(Segment(part, None, "full"))
                    self._count("LATE_OVERFLOW")
                    self.events["single_full_queue"] += 1
                else:
                    self.queue[s].append(part)
        entering["inflight"] = [segment for _, segment in sorted(inflight, key=lambda p: p[0])]

        # late hold: compare and write slot, phase 2
        decisions = []
        for s in (0, 1):
            head = self.lookup[s]
            if head is None or head.get("compare") != cycle:
                continue
            self.lookup[s] = None
            if phase != 2:
                # a hit_bc0 out of step took the phase-2 cycle, and the look-up is dropped
                self.events["lookup_dropped"] += 1
                self.events[f"lookup_dropped_after_{self.last_phase}"] += 1
                continue
            part = head["part"]
            if not self.queue[s] or self.queue[s][0] is not part:
                self.events["lookup_discarded"] += 1
                continue
            other = 1 - s
            address = part.address
            word = self.late_word[other][address]
            hit = self.late_valid[other][address] and \
                ((word >> 44) & 0xF) == ((part.t0 >> 9) & 0xF)
            if self.late_valid[other][address] and not hit:
                self.events["lookup_index_mismatch"] += 1
            own_valid = self.late_valid[s][address]
            decisions.append((s, part, hit, address, own_valid))
        committed = [None, None]
        for s, part, hit, address, own_valid in decisions:
            self.queue[s].pop(0)
            age = (index - (part.t0 >> 5)) % INDEX_WRAP
            if hit:
                held = Part.from_held(self.late_word[1 - s][address], address, 1 - s,
                                      self.late_origin[1 - s][address])
                self.late_valid[1 - s][address] = 0
                self.late_slot[1 - s][address].flag = 0
                entering["lookup"].append(make_pair(part, held, "lookup"))
                self._count("PAIRS")
                self.events["pair_lookup"] += 1
                written_age, written_index = self.late_written[1 - s][address]
                self.events["pair_lookup_written_old" if written_age >= 16
                            else "pair_lookup_written_young"] += 1
                if (index - written_index) % INDEX_WRAP >= 10:
                    self.events["pair_lookup_late_partner"] += 1
            elif own_valid:
                entering["write"].append(Segment(part, None, "overflow"))
                self._count("LATE_OVERFLOW")
                self.events["single_late_overflow"] += 1
                if age >= 32:
                    self.events["overflow_too_old"] += 1
            elif age >= 32:
                entering["write"].append(Segment(part, None, "old"))
                self.events["single_too_old"] += 1
            else:
                # set now, since the SRAM write in the next phase 0 comes before any visit
                self.late_word[s][address] = part.held_word()
                self.late_origin[s][address] = part.origin
                self.late_valid[s][address] = 1
                self.late_old[s][address] = int(age >= 16)
                self.late_written[s][address] = (age, index)
                committed[s] = self.late_slot[s][address] = ListSlot(part.identifier, address)
                self.events["late_written_old" if age >= 16 else "late_written_young"] += 1

        # write list: shift at the end of every phase-2 cycle
        if phase == 2:
            for s in (0, 1):
                self.write_list[s] = [committed[s]] + self.write_list[s][:7]

        # late hold: look-up read, phase 0
        for s in (0, 1):
            if starting[s] is not None:
                if self.lookup[s] is not None:
                    # phase 0 again after phase 0: the look-up starts over with the head
                    self.events["lookup_dropped"] += 1
                    self.events["lookup_dropped_after_0"] += 1
                self.lookup[s] = {"part": starting[s], "compare": cycle + 2}

        # late hold: release choice and old flags, phase 1
        if phase == 0 and self.last_phase == 0:
            self.events["visit_skipped"] += 1
        if phase == 1:
            row = index & 0xF
            for s in (0, 1):
                chosen = None
                for position in range(16):
                    address = row << 4 | position
                    if not self.late_valid[s][address]:
                        continue
                    if chosen is None and self.late_old[s][address]:
                        chosen = address
                    else:
                        self.late_old[s][address] = 1
                if chosen is None:
                    continue
                self.late_valid[s][chosen] = 0
                part = Part.from_held(self.late_word[s][chosen], chosen, s,
                                      self.late_origin[s][chosen])
                self.release.append((cycle + 2, s, part, self.late_slot[s][chosen]))
                self.events["release_written_old" if self.late_written[s][chosen][0] >= 16
                            else "release_written_young"] += 1
                if (index - (part.t0 >> 5)) % INDEX_WRAP != 32:
                    self.events["release_delayed"] += 1
                for t in (0, 1):
                    look = self.lookup[t]
                    if look is not None and 1 - t == s and look["part"].address == chosen:
                        self.events["lookup_release_same_entry"] += 1
        still = []
        for due, s, part, slot in self.release:
            if due == cycle:
                slot.flag = 0
                entering["release"].append(Segment(part, None, "release"))
                self.events["single_release"] += 1
                if self.last_phase != 2:
                    self.events["release_across_step"] += 1
            else:
                still.append((due, s, part, slot))
        self.release = sorted(still, key=lambda r: (r[0], r[1]))

        # sorter entry
        if entering["lookup"]:
            for partition in inflight_partitions:
                self.events[f"inflight_{partition}_with_lookup"] += 1
        free = [i for i, s in enumerate(self.sorter) if s is None]
        for i in removed:
            self.sorter[i] = None
        if sum(len(v) for v in entering.values()) > len(free) and removed:
            self.events["sorter_full_while_freeing"] += 1
        for i, parts in updates.items():
            segment = self.sorter[i]
            for part in parts:
                if part.superlayer == 0:
                    # the pair keeps a replace flag that a take-back set
                    part.replace |= segment.first.replace
                    segment.first = part
                    segment.number = crossing_number(part, number, index)
                else:
                    segment.second = part
        for kind in ("inflight", "lookup", "full", "write", "release"):
            for segment in entering[kind]:
                if segment.is_pair and segment.first.t0 != segment.second.t0:
                    self.events["pair_time_zeros_differ"] += 1
                if not segment.resent:
                    segment.number = crossing_number(segment.first, number, index)
                segment.since = cycle
                if free:
                    self.sorter[free.pop(0)] = segment
                else:
                    self._count("SORTER_DROPS")
                    self.events["sorter_drop_full"] += 1

        # output register
        if picked_segments:
            load = picked_segments[0]
            self.second = picked_segments[1] if len(picked_segments) > 1 else None
        else:
            load, self.second = self.second, None
        self.seg_first = int(counter_phase == 0 and counter_aligned)
        if load is not None:
            self.seg_valid, self.seg_data = 1, load.word()
            self._count("SEGMENTS_SENT")
            self.sent.append((cycle + 1, load))
            if load.first.replace or load.resent:
                self.events["replace_flag_sent"] += 1
        else:
            self.seg_valid, self.seg_data = 0, 0

        # input stage and boundary registers
        self.stage = [Part(c, p) if c is not None else None
                      for p, c in enumerate(self.boundary)]
        self.boundary = self.boundary_near
        self.boundary_near = list(candidates)
        self.last_phase = phase

    def _seam(self, s, arrivals):
        survivors, kept = [], []
        keep = self.keep[s]
        for part in arrivals:
            duplicate = False
            for entry in keep:
                if entry is None or entry[1] == 0:
                    continue
                held = entry[0]
                if held.partition != part.partition and abs(part.spos - held.spos) <= 64 \
                        and time_distance(part.t0, held.t0) <= 16:
                    duplicate = True
            for held in kept:
                if held.partition != part.partition and abs(part.spos - held.spos) <= 64 \
                        and time_distance(part.t0, held.t0) <= 16:
                    duplicate = True
            if duplicate:
                self._count("SEAM_DUPLICATES")
                self.events["seam_duplicate"] += 1
                continue
            survivors.append(part)
            if abs(part.spos - SEAM_SPOS) <= 512:
                kept.append(part)
        for entry in keep:
            if entry is not None and entry[1] > 0:
                entry[1] -= 1
        for part in kept:
            keep[self.keep_pointer[s]] = [part, 64]
            self.keep_pointer[s] = (self.keep_pointer[s] + 1) % 4
        return survivors

    def _replace_in_pairs(self, survivors, cycle, number, index):
        """Replacements whose first candidate is a part of a held pair take its place there,
        and those of a part of a pair in the sent list take that pair back; either way they
        leave the arrivals. Returns the new parts by sorter entry, and the pairs taken back,
        each with the port of its first replacement."""
        updates, claims = {}, []
        for s in (0, 1):
            for part in list(survivors[s]):
                if not part.replace:
                    continue
                entry = next((i for i, segment in enumerate(self.sorter)
                              if segment is not None and segment.is_pair
                              and (segment.first, segment.second)[s].identifier
                              == part.identifier), None)
                place = next((k for k, segment in enumerate(self.sent_list) if segment is not None
                              and (segment.first, segment.second)[s].identifier
                              == part.identifier), None)
                if entry is None and place is None:
                    continue
                survivors[s].remove(part)
                part.replace = 0
                if entry is not None:
                    updates.setdefault(entry, []).append(part)
                    segment = self.sorter[entry]
                else:
                    claims.append((place, part))
                    segment = self.sent_list[place]
                    self.events["replace_in_sent_pair"] += 1
                self.events[f"replace_in_pair_sl{2 * s + 1}"] += 1
                self.pair_replacements.append((cycle, part.origin, entry is None))
                if (segment.first if s == 1 else segment.second).quality == 2:
                    self.events["replace_in_pair_beside_quadruplet"] += 1
        both = any(len(parts) > 1 for parts in updates.values())
        taken = []
        places = []
        for k, _ in claims:
            if k not in places:
                places.append(k)
        if len(places) > 1:
            self.events["sent_pairs_taken_together"] += 1
        for k in places:
            # taken back on the port of its first replacement, as a new segment
            held = self.sent_list[k]
            self.sent_list[k] = None
            mine = [part for place, part in claims if place == k]
            parts = {part.superlayer: part for part in mine}
            segment = Segment(parts.get(0, held.first), parts.get(1, held.second), held.how)
            segment.resent = 1
            segment.number = crossing_number(parts[0], number, index) if 0 in parts \
                else held.number
            taken.append((mine[0].partition, segment))
            both = both or len(parts) > 1
        if both:
            self.events["replace_both_parts"] += 1
        return updates, taken

    def _replace(self, part, removed, cycle, phase, index):
        found = False
        for queue in self.queue:
            for held in list(queue):
                if held.identifier == part.identifier:
                    queue.remove(held)
                    found = True
                    self.events["replace_found_queue"] += 1
        for i, segment in enumerate(self.sorter):
            if segment is None or segment.is_pair:
                continue
            if segment.identifier == part.identifier:
                removed.add(i)
                found = True
                self.events["replace_found_sorter"] += 1

        # write list, ahead of every other use of the late-hold flags in this cycle
        s = part.superlayer
        for slot in self.write_list[s]:
            if slot is None or not slot.flag or slot.identifier != part.identifier:
                continue
            found = True
            slot.flag = 0
            self._count("LATE_REMOVED")
            address = slot.address
            chosen = next((r for r in self.release if r[3] is slot), None)
            if chosen is not None:
                self.release.remove(chosen)
                self.events["replace_found_release"] += 1
                if (chosen[0] == cycle and self.last_phase != 2) or \
                        (chosen[0] == cycle + 1 and phase != 2):
                    self.events["release_discarded_across_step"] += 1
                continue
            if not self.late_valid[s][address] or self.late_slot[s][address] is not slot:
                raise RuntimeError(f"write-list slot {address:02x} of SL{2 * s + 1} names no entry")
            self.late_valid[s][address] = 0
            self.events["replace_found_late"] += 1
            if phase == 1 and address >> 4 == index & 0xF:
                self.events["late_removed_at_visit"] += 1
            for t, name in ((1 - s, "late_removed_at_lookup"), (s, "late_removed_at_write")):
                look = self.lookup[t]
                if look is not None and look["compare"] == cycle \
                        and look["part"].address == address:
                    self.events[name] += 1

        if found:
            part.replace = 0
        else:
            self._count("REPLACE_UNMATCHED")
            self.events["replace_not_found"] += 1
            if any(self.late_valid[s][a] and self.late_slot[s][a].identifier == part.identifier
                   for a in range(256)):
                self.events["replace_late_unlisted"] += 1


# CHIP

class Chip:
    def __init__(self, lanes=3, config_writes=()):
        self.lanes = lanes
        self.config_writes = list(config_writes)
        self.configured = False
        self.registers = RegisterFile()
        self.partitions = [Partition(n, lanes) for n in range(4)]
        self.events = Counter()
        self.cycle = 0
        self.sync = [0, 0]
        self.backend = None
        self.sent_before_reset = []
        self._reset()

    def _reset(self):
        self.registers.reset()
        for partition in self.partitions:
            self.events.update(partition.arbiter.events)
            partition.reset()
        if self.backend is not None:
            self.events.update(self.backend.events)
            self.sent_before_reset += self.backend.sent
        self.backend = Backend(self.registers)
        self.bc0_pin = 0
        self.pins = [None] * 4
        self.number = self.phase = self.index = 0
        self.aligned = 0
        self.bx = (0, 0, 0, 0)
        self.aligned_late = 0
        self.released_cycles = 0
        self.hit_enable = 0
        self.forward = [None] * 4
        self.guard_forward = [None] * 4

    @property
    def sent(self):
        return self.sent_before_reset + self.backend.sent

    def all_events(self):
        events = Counter(self.events)
        events.update(self.backend.events)
        for partition in self.partitions:
            events.update(partition.arbiter.events)
        return events

    def outputs(self):
        b = self.backend
        return b.seg_valid, b.seg_first, b.seg_data

    def status(self):
        return self.aligned | self.hit_enable << 1

    def read(self, address):
        return self.registers.read(address, self.status())

    def busy(self):
        return (any(self.pins) or any(self.forward) or any(self.guard_forward)
                or any(p.busy() for p in self.partitions) or self.backend.busy()
                or bool(self.registers.stat))

    def step(self, rst_n, hit_bc0, hits, write=None):
        """hits: four (valid, word, tag) tuples for the cycle; returns the cycle's outputs.
        write is an (address, data) register write that the core executes in the cycle, after
        the cycle's counts, so that a counter clear wins over them."""
        if not rst_n:
            self._reset()
            self.sync = [0, 0]
            out = self.outputs()
        else:
            out = self.outputs()
            if self.sync[1]:
                self._clock(hit_bc0, hits)
                if write is not None:
                    self.registers.write(*write)
            else:
                self.sync = [1, self.sync[0]]
                if self.sync[1] and not self.configured:
                    for address, data in self.config_writes:
                        self.registers.write(address, data)
                    self.configured = True
        self.cycle += 1
        return out

    def _clock(self, hit_bc0, hits):
        cycle = self.cycle
        config = self.registers.config

        # back end
        candidates = [p.output for p in self.partitions]
        self.backend.step(cycle, candidates, self.bx, self.phase, self.aligned)

        # partitions
        bx_number, bx_index = self.bx[0], self.bx[1]
        for n, partition in enumerate(self.partitions):
            partition.step(cycle, self.forward[n], self.guard_forward[n], bx_number, bx_index,
                           config, self.registers)

        # hit ports: forwarding registers
        forward, guard_forward = [None] * 4, [None] * 4
        for n, pin in enumerate(self.pins):
            if pin is None:
                continue
            word, tag = pin
            tube = (word >> 23) & 0x7F
            if not self.hit_enable:
                self.registers.count("HITS_BLOCKED")
                continue
            low = 48 * (n & 1)
            if not low <= tube <= low + 47:
                self.registers.count("HITS_FILTERED", n)
                continue
            forward[n] = (word, tag)
            if (n in (0, 2) and tube == 47) or (n in (1, 3) and tube == 48):
                guard_forward[n ^ 1] = word
        self.forward, self.guard_forward = forward, guard_forward

        # hit ports: pin registers
        pins = [None] * 4
        for n, (valid, word, tag) in enumerate(hits):
            if valid:
                pins[n] = (word, tag)
                self.registers.count("HITS_OFFERED", n)
        self.pins = pins

        # hit enable
        if self.aligned_late and self.released_cycles >= 8:
            self.hit_enable = 1
        self.aligned_late = self.bx[3]
        self.released_cycles = min(self.released_cycles + 1, 255)

        # crossing counter and the register to the partitions
        self.bx = (self.number, self.index, self.phase, self.aligned)
        if self.bc0_pin:
            if self.aligned and not (self.number == ORBIT - 1 and self.phase == 2):
                self.registers.count("BC0_ERRORS")
            self.number, self.phase = 0, 0
            self.index = (self.index + 1) % INDEX_WRAP
            self.aligned = 1
        elif self.phase == 2:
            self.phase = 0
            self.number = (self.number + 1) % ORBIT
            self.index = (self.index + 1) % INDEX_WRAP
        else:
            self.phase += 1
        self.bc0_pin = int(bool(hit_bc0))

        # partition pulses through the top's register
        self.registers.clock_stat()
