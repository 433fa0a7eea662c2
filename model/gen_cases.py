import argparse
import itertools
import os
import random
import sys
import time
from collections import Counter, namedtuple

from .tpg_model import (ADDR_CONTROL, ADDR_COUNTER_CLEAR, ADDR_FIT, ADDR_ID, ADDR_STATUS,
                        ADDR_WIDTH, GLOBAL_COUNTERS, GROUPS, ORBIT, PER_PORT_COUNTERS, Chip,
                        Config, Part, counter_address, fit, hit_fields, hit_word, saturate,
                        solve_lane, time_distance)
from .tracks import Hit, track_hits

RESET_CYCLES = 40
FIRST_BC0 = 400
ORBIT_CYCLES = 3 * ORBIT
MIN_RESET = 37
MAX_AGE = 14
STORE_WIDTH = 24  # pulse width of the hits placed for the history store and guard tests
CORNER_EVENTS = ("arbiter_life_edge", "lookup_release_same_entry",
                 "replace_single_instead_of_pick", "full_queue_head_leaving",
                 "sorter_full_while_freeing", "sorter_wait_reading", "pair_time_zeros_differ",
                 "overflow_too_old")


# CASE BUILDER

class Case:
    def __init__(self, name, seed, config=()):
        self.name = name
        self.rng = random.Random(seed)
        self.config = list(config)
        self.reset_low = set(range(RESET_CYCLES))
        self.bc0 = set()
        self.origin = None
        self.ports = [dict() for _ in range(4)]
        self.hit_cycles = {}
        self.probe_tags = {}  # last hit of each probe track, with its kind
        self.quiet_zones = []
        self.window = None  # sustained load, every port every cycle
        self.next_tag = 1
        self.goals = []
        self.outcomes = []
        self.increments = []

    # timeline

    def add_bc0(self, cycle, realign=True):
        self.bc0.add(cycle)
        if realign:
            self.origin = cycle + 2

    def reset_pulse(self, start, length=MIN_RESET):
        self.reset_low.update(range(start, start + length))
        return start + length

    def pin_crossing(self, cycle):
        return (cycle + 1 - self.origin) // 3

    def pin_cycle(self, crossing):
        return self.origin + 3 * crossing - 1

    def crossing_of(self, cycle):
        return (cycle - self.origin) // 3

    # hits

    def free(self, port, cycle):
        return cycle not in self.ports[port] and cycle not in self.reset_low

    def place(self, hit, cycle, search=30, age_limit=MAX_AGE):
        for candidate in range(cycle, cycle + search):
            age = self.pin_crossing(candidate) - hit.crossing
            if age > age_limit:
                break
            if age >= 0 and self.free(hit.port, candidate):
                hit.tag = self.next_tag
                self.next_tag += 1
                self.ports[hit.port][candidate] = hit
                self.hit_cycles[hit.tag] = candidate
                return candidate
        raise RuntimeError(f"{self.name}: no pin slot for a hit at crossing {hit.crossing}")

    def track(self, superlayer, x, slope, t0, layers=(0, 1, 2, 3), delay=2, order=None,
              cycles=None, gap=2, delay_per_layer=0, width=None):
        """Places the hits of one track; returns them in arrival order."""
        hits = track_hits(superlayer, x, slope, t0, layers, delay_per_layer,
                          width if width is not None else self.rng.randint(8, 40))
        if cycles is not None:
            for hit in hits:
                self.place(hit, cycles[hit.layer], search=8, age_limit=15)
            return sorted(hits, key=lambda h: self.hit_cycles[h.tag])
        if order is not None:
            by_layer = {h.layer: h for h in hits}
            cycle = 0
            placed = []
            for layer in order:
                if layer in by_layer:
                    hit = by_layer[layer]
                    cycle = self.place(hit, max(cycle, self.pin_cycle(hit.crossing + delay)),
                                       search=45, age_limit=15) + gap
                    placed.append(hit)
            return placed
        for hit in hits:
            self.place(hit, self.pin_cycle(hit.crossing + delay) + self.rng.randint(0, 2))
        return sorted(hits, key=lambda h: self.hit_cycles[h.tag])

    def quiet(self, superlayer, tube, crossing, tubes=4, before=18, after=24):
        """Keeps noise away from a track, so that its candidate meets no other."""
        self.quiet_zones.append((superlayer, tube - tubes, tube + tubes, crossing - before,
                                 crossing + after))

    def noisy(self, superlayer, tube, crossing):
        return not any(z[0] == superlayer and z[1] <= tube <= z[2] and z[3] <= crossing <= z[4]
                       for z in self.quiet_zones)

    def noise(self, start, end, ports=(0, 1, 2, 3), fraction=1.0, ages=(1, 4), widths=(8, 40)):
        for cycle in range(start, end):
            for port in ports:
                if not self.free(port, cycle) or self.rng.random() >= fraction:
                    continue
                crossing = self.pin_crossing(cycle) - self.rng.randint(*ages)
                if crossing < 0:
                    continue
                tube = 48 * (port & 1) + self.rng.randrange(48)
                while not self.noisy(port >> 1, tube, crossing):
                    tube = 48 * (port & 1) + self.rng.randrange(48)
                hit = Hit(port >> 1, self.rng.randrange(4), tube,
                          crossing * 32 + self.rng.randrange(32), self.rng.randint(*widths))
                self.place(hit, cycle, search=1, age_limit=15)

    def raw_hit(self, port, cycle, word):
        """A hit word placed as given, for range and format checks."""
        hit = RawHit(port, word)
        hit.tag = self.next_tag
        self.next_tag += 1
        self.ports[port][cycle] = hit
        self.hit_cycles[hit.tag] = cycle
        return hit

    def last_hit_cycle(self):
        return max((c for port in self.ports for c in port), default=FIRST_BC0)

    # model run

    def run(self, lanes, drain=4000):
        chip = Chip(lanes, self.config)
        self._log_stores(chip)
        self._log_counts(chip)
        self._log_wrapped_guards(chip)
        self.emitted, self.replacements = {}, []
        watched = None
        horizon = max(self.last_hit_cycle(), max(self.bc0), max(self.reset_low)) + drain
        outputs, last_busy = [], 0
        for cycle in range(horizon):
            if chip.backend is not watched:
                watched = chip.backend
                self._log_replacements(watched)
            hits = []
            for port in range(4):
                hit = self.ports[port].get(cycle)
                hits.append((1, hit.word(), hit.tag) if hit is not None else (0, 0, None))
            outputs.append(chip.step(0 if cycle in self.reset_low else 1, cycle in self.bc0,
                                     hits))
            for number, partition in enumerate(chip.partitions):
                if partition.output is not None:
                    self.emitted[partition.output.origin] = (number, partition.output)
            if chip.busy():
                last_busy = cycle
        if last_busy >= horizon - 50:
            raise RuntimeError(f"{self.name}: the model is still busy at the end of the run")
        length = max(self.last_hit_cycle() + 200, last_busy + 20, max(self.bc0) + 30,
                     max(self.reset_low) + 30)
        self.chip = chip
        self.length = length
        self.outputs = outputs[:length]
        self.counters = self._counters(chip)
        self.probes = self._probes(chip)
        return self

    def _log_stores(self, chip):
        """Records every write into the history store with both slots as they stood before it.
        The model's write itself is unchanged."""
        self.stores = []
        for partition in chip.partitions:
            def logged(layer, column, byte, epoch, partition=partition, write=partition._store):
                flags = tuple(partition.flag[layer][column])
                parities = tuple(partition.parity[layer][column])
                slot = write(layer, column, byte, epoch)
                self.stores.append(StoreWrite(chip.cycle, partition.number, layer, column, slot,
                                              flags, parities, epoch))
                return slot
            partition._store = logged

    def _log_wrapped_guards(self, chip):
        """Records each partition that accepts a guard copy whose crossing lies before the orbit
        wrap and the current crossing after it. The model's decode is unchanged."""
        self.wrapped_guards = set()
        for partition in chip.partitions:
            def logged(valid, word, guard, bx_number, bx_index, config, partition=partition,
                       decode=partition._decode):
                result = decode(valid, word, guard, bx_number, bx_index, config)
                if guard and result[1] == "accepted" and hit_fields(word)[3] > bx_number:
                    self.wrapped_guards.add(partition.number)
                return result
            partition._decode = logged

    def _log_counts(self, chip):
        """Records every counter increment with the cycle in which the counter takes it, from
        the top's own events and from the partitions' registered pulses. The model's counting
        is unchanged."""
        registers = chip.registers
        count, clock_stat = registers.count, registers.clock_stat

        def logged_count(name, port=None, amount=1):
            if amount:
                self.increments.append(Increment(chip.cycle, counter_address(name, port),
                                                 amount, "top"))
            count(name, port, amount)

        def logged_clock_stat():
            for address, amount in registers.stat.items():
                if amount:
                    self.increments.append(Increment(chip.cycle, address, amount, "partition"))
            clock_stat()

        registers.count = logged_count
        registers.clock_stat = logged_clock_stat

    def _log_replacements(self, backend):
        """Records every replacement that reaches the correlator, with the write-list slot of
        its first candidate as it stood before the search. The model's search is unchanged."""
        search = backend._replace

        def logged(part, removed, cycle, phase, index):
            s = part.superlayer
            listed = next(((k, slot) for k, slot in enumerate(backend.write_list[s])
                           if slot is not None and slot.flag
                           and slot.identifier == part.identifier), None)
            position = address = old = entering = None
            if listed is not None:
                position, slot = listed
                address, old = slot.address, backend.late_old[s][slot.address]
                entering = next((r[0] - cycle for r in backend.release if r[3] is slot), None)
            before = Counter(backend.events)
            search(part, removed, cycle, phase, index)
            events = Counter(backend.events)
            events.subtract(before)
            self.replacements.append(Replacement(
                cycle, phase, part.identifier, part.origin, position, address, old, entering,
                {name: count for name, count in events.items() if count}, part.replace))

        backend._replace = logged

    def _counters(self, chip):
        checks = [(ADDR_ID, chip.read(ADDR_ID)), (ADDR_STATUS, chip.read(ADDR_STATUS))]
        for address in (ADDR_CONTROL, ADDR_WIDTH, ADDR_FIT):
            checks.append((address, chip.read(address)))
        for name in PER_PORT_COUNTERS:
            for port in range(4):
                address = counter_address(name, port)
                checks.append((address, chip.read(address)))
        for name in GLOBAL_COUNTERS:
            address = counter_address(name)
            checks.append((address, chip.read(address)))
        return checks

    def _probes(self, chip):
        """Probes whose tracks did not pair, in a full queue say, measure nothing and are left
        out of probes.hex."""
        probes = []
        for tag, kind in self.probe_tags.items():
            pin = self.hit_cycles[tag]
            segment = next((s for cycle, s in chip.sent
                            if s.is_pair and tag in (s.first.origin, s.second.origin)), None)
            if segment is None:
                continue
            word = segment.word()
            seen = next((m for m in range(pin + 1, self.length)
                         if self.outputs[m][0] and self.outputs[m][2] == word), None)
            if seen is None:
                raise RuntimeError(f"{self.name}: probe word {word:016x} never sent")
            probes.append((pin, word, seen - pin - 1, segment.how, kind))
        return probes

    # output files

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "length.hex"), "w") as f:
            for value in (self.length, len(self.config), len(self.counters), len(self.probes)):
                f.write(f"{value:08x}\n")
        with open(os.path.join(folder, "stim.hex"), "w") as f:
            for cycle in range(self.length):
                word = (0 if cycle in self.reset_low else 1) << 133 | \
                    (1 if cycle in self.bc0 else 0) << 132
                for port in range(4):
                    hit = self.ports[port].get(cycle)
                    if hit is not None:
                        word |= (1 << 32 | hit.word()) << (33 * port)
                f.write(f"{word:034x}\n")
        with open(os.path.join(folder, "expect.hex"), "w") as f:
            for valid, first, data in self.outputs:
                f.write(f"{valid << 65 | first << 64 | data:017x}\n")
        with open(os.path.join(folder, "config.hex"), "w") as f:
            for address, data in self.config:
                f.write(f"{address << 32 | data:011x}\n")
        with open(os.path.join(folder, "counters.hex"), "w") as f:
            for address, value in self.counters:
                f.write(f"{address << 32 | value:011x}\n")
        with open(os.path.join(folder, "probes.hex"), "w") as f:
            for pin, word, *_ in self.probes:
                f.write(f"{pin << 64 | word:024x}\n")

    # summary

    def counter(self, name, port=None):
        address = counter_address(name, port)
        return next(v for a, v in self.counters if a == address)

    def total(self, name, port=None):
        if port is None and name in PER_PORT_COUNTERS:
            return sum(self.total(name, p) for p in range(4))
        return self.chip.registers.totals[counter_address(name, port)]

    def summary(self):
        events = self.chip.all_events()
        total = self.total
        singles = (events["single_full_queue"] + events["single_too_old"]
                   + events["single_late_overflow"] + events["single_release"])
        resets = sum(1 for c in self.reset_low if c >= RESET_CYCLES and c - 1 not in self.reset_low)
        together = sum(len(filtered_together(self, p)) for p in range(4))
        lines = [
            f"case {self.name}: {self.length} cycles"
            + (f", {resets} core resets in the stream" if resets else ""),
            f"  hits: offered {total('HITS_OFFERED')}, accepted {total('HITS_ACCEPTED')}, "
            f"filtered {total('HITS_FILTERED')}"
            + (f" ({together} times two in one cycle)" if together else "")
            + f", blocked {total('HITS_BLOCKED')}, "
            f"guard {total('GUARD_ACCEPTED')}",
            f"  candidates: emitted {total('CAND_EMITTED')}, suppressed "
            f"{total('CAND_SUPPRESSED')}, triplet overflow {total('TRIPLET_OVERFLOW')}, "
            f"replacements made {events['replace_made']}",
            f"  pairs: {total('PAIRS')} (in flight {events['pair_inflight']}, look-up "
            f"{events['pair_lookup']}, of which {events['pair_lookup_written_old']} with an entry "
            f"written old and {events['pair_lookup_late_partner']} 10 or more crossings after "
            f"the write)",
            f"  late hold: written {events['late_written_young']} young and "
            f"{events['late_written_old']} old, released {events['release_written_young']} "
            f"after two visits and {events['release_written_old']} after one, "
            f"{events['release_delayed']} a visit late, look-ups on another crossing's entry "
            f"{events['lookup_index_mismatch']}",
            f"  singles: {singles} (full queue {events['single_full_queue']}, too old "
            f"{events['single_too_old']}, late-hold overflow {events['single_late_overflow']}, "
            f"expired {events['single_release']})",
            f"  drops: seam duplicates {total('SEAM_DUPLICATES')}, sorter "
            f"{total('SORTER_DROPS')} (full {events['sorter_drop_full']}, lost "
            f"{events['sorter_drop_lost']})",
            f"  segments sent {total('SEGMENTS_SENT')}, with replace flag "
            f"{events['replace_flag_sent']}, late overflow {total('LATE_OVERFLOW')}, "
            f"bc0 errors {total('BC0_ERRORS')}",
            f"  replacements at the top: found in a queue {events['replace_found_queue']}, in "
            f"the sorter {events['replace_found_sorter']}, in a held pair "
            f"{events['replace_in_pair_sl1']} SL1 and {events['replace_in_pair_sl3']} SL3 "
            f"({events['replace_in_sent_pair']} after sending, {events['replace_in_pair_at_pick']} "
            f"in a pick, {events['replace_both_parts']} of both parts in one cycle, "
            f"{events['sent_pairs_taken_together']} cycles with more than one pair taken back), "
            f"in the late hold "
            f"{events['replace_found_late']}, as a chosen release "
            f"{events['replace_found_release']}, not found {events['replace_not_found']} (SL3 "
            f"sent at once {events['single_unmatched_sl3']}, first candidate still held "
            f"{events['replace_late_unlisted']})",
            f"  late-hold removals: {total('LATE_REMOVED')}, in the cycle of a visit of the row "
            f"{events['late_removed_at_visit']}, of a look-up of the entry "
            f"{events['late_removed_at_lookup']}, of a write to its address "
            f"{events['late_removed_at_write']}",
            "  lateralities of emitted candidates: "
            + ", ".join(f"{k} {events[f'laterality_{k}']}" for k in range(6))
            + f"; mixed with a guard cell {events['laterality_mixed_guard']}, tied on sigma0 "
            f"{events['laterality_tie']}",
        ]
        if events["lookup_dropped"] or events["release_across_step"]:
            lines.append(f"  hit_bc0 out of step: look-ups dropped {events['lookup_dropped']} "
                         f"({events['lookup_dropped_after_0']} after phase 0, "
                         f"{events['lookup_dropped_after_1']} after phase 1), singles released "
                         f"across a step {events['release_across_step']} and discarded "
                         f"across one {events['release_discarded_across_step']}, visits cut "
                         f"{events['visit_skipped']}")
        if self.probe_tags:
            latencies = [p[2] for p in self.probes] or [0]
            paths = Counter(p[3] for p in self.probes)
            kinds = Counter(p[4] for p in self.probes)
            lines.append(f"  probes: {len(self.probes)} of {len(self.probe_tags)} paired "
                         f"({kinds['wire']} through the wires, {kinds['drift']} with drift; "
                         f"{paths['lookup']} by look-up, {paths['inflight']} in flight), "
                         f"latency {min(latencies)} to {max(latencies)} cycles")
        corners = {k: events[k] for k in CORNER_EVENTS if events[k]}
        if corners:
            lines.append(f"  boundary events: {corners}")
        return "\n".join(lines)

    def expect(self, label, how, first, second=None):
        """Names the outcome that a planned track or pair of tracks must have: "inflight" or
        "lookup" for a pair, or the way in which each track leaves as a single."""
        self.outcomes.append((label, how, first, second))

    def outcome(self, first, second):
        tracks = [{h.tag for h in hits} for hits in (first, second) if hits is not None]
        for _, segment in self.chip.sent:
            if segment.is_pair and len(tracks) == 2:
                origins = {segment.first.origin, segment.second.origin}
                if len(origins & tracks[0]) == 1 and len(origins & tracks[1]) == 1:
                    return segment.how
        ways = []
        for track in tracks:
            segment = next((s for _, s in self.chip.sent if track & {
                s.first.origin, s.second.origin if s.second else None}), None)
            ways.append("lost" if segment is None else "pair" if segment.is_pair
                        else segment.how)
        return "+".join(ways)

    def check_goals(self):
        events = self.chip.all_events()
        failed = []
        for label, test in self.goals:
            if not test(self, events):
                failed.append(label)
        for label, how, first, second in self.outcomes:
            got = self.outcome(first, second)
            if got != how:
                failed.append(f"{label}: {got} instead of {how}")
        return failed


StoreWrite = namedtuple("StoreWrite", "cycle partition layer column slot flags parities epoch")
Increment = namedtuple("Increment", "cycle address amount source")
Replacement = namedtuple("Replacement", "cycle phase identifier origin position address old "
                         "entering events replace")


class RawHit:
    def __init__(self, port, word):
        self.port = port
        self._word = word
        self.tag = None

    def word(self):
        return self._word


# GEOMETRY HELPERS

def bin_centre(position_bin):
    return 16 * position_bin + 8


def wire_track(tube, direction):
    """Centre position and slope of a track through the wires of four consecutive layers,
    starting at the layer-0 wire of tube."""
    return 2 * tube + 1.5 * direction, float(direction)


SEAM_CENTRE = 95.5


def off_seam(rng, low, high, margin=10):
    while True:
        x = rng.uniform(low, high)
        if abs(x - SEAM_CENTRE) >= margin:
            return x


def seam_step_track(rng, slope, t0):
    """Centre position of a three-layer track whose cells step across the seam (tubes 47
    and 48) and that a mixed laterality solves."""
    cells = [94, 95, 96] if slope > 0 else [96, 95, 94]
    found = []
    for step in range(1201):
        x = SEAM_CENTRE - 6 + step * 0.01
        hits = track_hits(0, x, slope, t0, layers=(0, 1, 2))
        if [2 * h.tube + (h.layer & 1) for h in hits] != cells:
            continue
        lane = solve_lane(0, tuple((p, h.time // 4, 0) for p, h in zip(cells, hits)), 0)
        if lane is not None and lane.laterality >= 2:
            found.append(x)
    if not found:
        raise RuntimeError(f"no seam track of slope {slope} at time {t0}")
    return rng.choice(found)


def index_base(case):
    """Crossing index minus pin crossing once the counter is aligned, before any wrap."""
    chip = Chip()
    for cycle in range(case.origin + 1):
        chip.step(0 if cycle in case.reset_low else 1, cycle in case.bc0, [(0, 0, None)] * 4)
    return chip.bx[1] - chip.bx[0]


def epoch_start(case, epoch):
    """First pin crossing whose hits are stored with crossing index 16 * epoch."""
    return 16 * epoch - index_base(case)


# GOAL HELPERS

OWN_CELLS = frozenset((p, l, c) for p in range(4) for l in range(4) for c in range(1, 49))


def cells_written(case, test):
    """Own cells of every partition with a write into the history store that passes test."""
    return {(w.partition, w.layer, w.column) for w in case.stores
            if 1 <= w.column <= 48 and test(w)}


def candidate_origins(case, quality=None):
    """Tags of the hits whose searches gave the candidates of the sent segments."""
    parts = [part for _, s in case.chip.sent for part in (s.first, s.second) if part is not None]
    return {part.origin for part in parts if quality is None or part.quality == quality}


# CASES

WORKLOAD_WIDTHS = (1, 62)


def window_loaded(case, events):
    start, end = case.window
    return all(cycle in case.ports[port] for port in range(4) for cycle in range(start, end))


def no_hit_rejected(case, events):
    return all(case.total(name) == 0 for name in ("HITS_FILTERED", "HITS_BLOCKED"))


def every_hit_accepted(case, events):
    return all(case.counter("HITS_ACCEPTED", port) == len(case.ports[port]) for port in range(4))


def case_workload():
    width = WORKLOAD_WIDTHS[1] << 8 | WORKLOAD_WIDTHS[0]
    case = Case("workload", seed=39, config=[(ADDR_WIDTH, width), (ADDR_COUNTER_CLEAR, 0)])
    case.add_bc0(FIRST_BC0)
    rng = case.rng
    start, end = FIRST_BC0 + 30, FIRST_BC0 + 30 + 3300
    case.window = (start, end)
    first, last = case.crossing_of(start) + 2, case.crossing_of(end) - 16

    # probes: SL1 track first, SL3 track a few crossings later, through the wires or with
    # the longer drift in layers 0 and 2, so that the last hit, in layer 2, makes the quadruplet
    for n, crossing in enumerate(range(first + 4, last - 20, 45)):
        position_bin = rng.choice([1, 2, 3, 4, 7, 8, 9, 10])
        if n % 2:
            x, slope = bin_centre(position_bin) + rng.uniform(0.55, 0.8), rng.uniform(-0.1, 0.1)
            orders = ((1, 3, 0, 2), (3, 1, 0, 2))
        else:
            direction = rng.choice([1, -1])
            x, slope = wire_track(8 * position_bin + 4 - direction, direction)
            orders = ((0, 3, 1, 2), (3, 0, 2, 1))
        t0 = crossing * 32 + rng.randrange(32)
        case.track(0, x, slope, t0, delay=0, order=orders[0], gap=1)
        hits = case.track(1, x, slope, t0, delay=rng.randint(2, 4), order=orders[1], gap=1)
        case.probe_tags[hits[-1].tag] = "drift" if n % 2 else "wire"
        for superlayer in (0, 1):
            case.quiet(superlayer, 8 * position_bin + 4, crossing, tubes=6, before=50, after=30)

    # tracks through both superlayers and along the seams
    for crossing in range(first + 20, last, 9):
        slope = rng.uniform(-1.9, 1.9)
        x = rng.uniform(4, 188) if rng.random() < 0.7 else rng.uniform(93, 99)
        t0 = crossing * 32 + rng.randrange(32)
        if not case.noisy(0, int(x / 2), crossing) or not case.noisy(1, int(x / 2), crossing):
            continue
        for superlayer in (0, 1):
            case.track(superlayer, x + superlayer * rng.uniform(-1, 1), slope, t0,
                       delay=rng.randint(1, 3))

    # noise within the pulse-width window, so that hits_per_cycle is exactly 1
    case.noise(start, end, fraction=1.0, ages=(0, 5), widths=WORKLOAD_WIDTHS)
    case.goals = [
        ("a hit on every port in every cycle of the window", window_loaded),
        ("no hit filtered or blocked", no_hit_rejected),
        ("every offered hit accepted", every_hit_accepted),
        ("pairs formed", lambda c, e: e["pair_lookup"] > 0 and e["pair_inflight"] > 0),
        ("seam duplicates", lambda c, e: c.counter("SEAM_DUPLICATES") > 0),
        ("probes of both kinds", lambda c, e: len(c.probes) >= 20 and {
            p[4] for p in c.probes} == {"wire", "drift"}),
    ]
    return case


def opposite_order_cycles(case, hits, order, gap):
    """Explicit pin cycles: first two hits two cycles apart, the last two gap cycles apart."""
    start = max(case.pin_cycle(h.crossing + 1) for h in hits)
    offsets = (0, 2, 4, 4 + gap)
    return {layer: start + offset for layer, offset in zip(order, offsets)}


# per seam geometry: track position, guard layers and their tube, own layers with the long
# drift and their tube, the searching layer
SEAM_GUARD_TESTS = ((95.94, (0, 2), 48, (3,), 1), (95.06, (1, 3), 47, (0,), 2))


def guard_overwrite(case, superlayer, geometry, swap, crossing):
    """A track across the seam with its time zero at crossing. Its hits near the wires of two
    layers are copied into the neighbour's guard column after an older copy and before a
    third one, two crossings older than the track. The searching hit drifts 14 crossings
    longer and sees only the track's copy, so the third copy must replace the oldest. Each
    third copy is written in the cycle of an own hit in the other tested layer. Returns the
    searching hit."""
    x, layers, copy_tube, long_layers, last = SEAM_GUARD_TESTS[geometry]
    hits = {h.layer: h for h in track_hits(superlayer, x, 0.0, 32 * crossing)}
    copy_port = 2 * superlayer + copy_tube // 48
    own_port = copy_port ^ 1
    far_tube = 20 if own_port % 2 == 0 else 70

    def copy(layer, time):
        return Hit(superlayer, layer, copy_tube, time, STORE_WIDTH)

    for k, layer in enumerate(layers):
        case.place(copy(layer, 32 * (crossing - 10)), case.pin_cycle(crossing - 9) + k, search=1)
        case.place(hits[layer], case.pin_cycle(crossing) + k, search=1)
    cycle = case.pin_cycle(crossing + 2)
    for k, layer in enumerate(layers[::-1] if swap else layers):
        other = layers[0] if layer == layers[1] else layers[1]
        case.place(copy(layer, 32 * (crossing - 2)), cycle + 2 * k, search=1)
        case.place(Hit(superlayer, other, far_tube, 32 * case.pin_crossing(cycle), STORE_WIDTH),
                   cycle + 2 * k, search=1)
    cycle = case.pin_cycle(crossing + 15)
    for k, layer in enumerate(long_layers + (last,)):
        case.place(hits[layer], cycle + k, search=1)
    assert {h.port for h in hits.values()} == {copy_port, own_port}
    return hits[last]


def case_seam():
    case = Case("seam", seed=26, config=[(ADDR_CONTROL, 1)])
    case.add_bc0(FIRST_BC0)
    rng = case.rng
    crossing = case.crossing_of(FIRST_BC0 + 40)
    orders = list(itertools.permutations(range(4)))

    # every arrival order on both seams
    for i, order in enumerate(orders):
        for superlayer in (0, 1):
            x = 95.5 + rng.uniform(-0.3, 0.3)
            slope = rng.uniform(-0.12, 0.12)
            t0 = crossing * 32 + rng.randrange(4, 28)
            case.track(superlayer, x, slope, t0, delay=1, gap=2,
                       order=order if superlayer == 0 else orders[(i + 7) % 24])
        crossing += 9

    # last two hits on opposite sides, 0 to 4 cycles apart
    for gap in range(5):
        for order in ((0, 1, 2, 3), (1, 0, 3, 2)):
            for superlayer in (0, 1):
                x = 95.5 + rng.uniform(-0.3, 0.3)
                t0 = crossing * 32 + rng.randrange(4, 28)
                hits = track_hits(superlayer, x, 0.0, t0)
                case.track(superlayer, x, 0.0, t0,
                           cycles=opposite_order_cycles(case, hits, order, gap))
            crossing += 9

    # third copies into the guard columns, each beside an own hit in the other tested layer
    tests = []
    epoch = (index_base(case) + crossing) // 16 + 2
    for turn in range(4):
        start = epoch_start(case, epoch + 3 * turn)
        for superlayer in (0, 1):
            geometry = (turn // 2 + superlayer) % 2
            tests.append(guard_overwrite(case, superlayer, geometry, turn % 2, start + 10))

    case.goals = [
        ("guard columns rewritten over their older copy with the search on the newer",
         lambda c, e: {t.tag for t in tests} <= candidate_origins(c, 2)),
        ("guard copies stored", lambda c, e: sum(c.counter("GUARD_ACCEPTED", p)
                                                 for p in range(4)) > 0),
        ("candidates from both sides of a seam", lambda c, e: all(
            c.counter("CAND_EMITTED", p) > 0 for p in range(4))),
        ("seam duplicates dropped", lambda c, e: c.counter("SEAM_DUPLICATES") > 0),
    ]
    return case


def pair_at(case, crossing, position_bin, offset, first_superlayer, delay_crossings=0,
            drift=None):
    """An SL1 and an SL3 track with one key, through four wires or, with drift given,
    vertical at that distance from the bin centre. The second track's hits start offset
    cycles plus delay_crossings after the first one's. Returns the hits by superlayer."""
    if drift is None:
        direction = 1 if position_bin % 2 else -1
        x, slope = wire_track(8 * position_bin + 4 - direction, direction)
    else:
        x, slope = bin_centre(position_bin) + drift, 0.0
    t0 = crossing * 32 + 12
    hits = {s: track_hits(s, x, slope, t0) for s in (0, 1)}
    # last cycle of the crossing, so that the first candidate reaches the correlator in a
    # phase-1 cycle and a partner up to four cycles behind it still pairs in flight
    start = max(case.pin_cycle(h.crossing + (0 if drift is None else 1))
                for h in hits[0] + hits[1]) + 2
    order = (0, 3, 1, 2)
    placed = {}
    for s, begin in ((first_superlayer, start),
                     (1 - first_superlayer, start + offset + 3 * delay_crossings)):
        cycles = {layer: begin + i for i, layer in enumerate(order)}
        placed[s] = case.track(s, x, slope, t0, cycles=cycles)
    return placed


def single_at(case, crossing, position_bin, superlayer, drift=None, lag=0):
    """One track with its key in position_bin, through four wires or vertical at drift from
    the bin centre, with its hits reaching the pins lag crossings after their times."""
    t0 = crossing * 32 + 12
    if drift is None:
        x, slope = wire_track(8 * position_bin + 3, 1)
        return case.track(superlayer, x, slope, t0, delay=lag, order=(0, 3, 1, 2), gap=1)
    return case.track(superlayer, bin_centre(position_bin) + drift, 0.0, t0, delay=lag,
                      order=(0, 2, 1, 3), gap=1)


LOAD_MUONS = 90
LOAD_PLACES = (2.5, 9.5, 5.5, 12.5)  # half-cells into a bin, the two groups in turn
LOAD_REPLACED = {45: 1, 47: 0}  # muon and the superlayer of its triplet completed later
LOAD_BESIDE = 50  # muon whose pair enters the sorter with the pairs taken back


def sent_pair_load(case, crossing):
    """One muon a crossing from crossing on, through both superlayers at one position, with
    its time zero in the middle of the crossing 15 before the one in which the three hits of
    each superlayer reach the pins, one a cycle. Both triplets arrive in one cycle and pair in
    flight. The muons take the chamber's halves in turn and rotate over the six bins of a half
    and four places a bin, so that a group sees a new muon every twelve turns of its half.
    Muons 45 and 47 get the missing hit of their SL3 and SL1 triplet in the last cycle of
    crossing LOAD_BESIDE, so that both quadruplets take their sent pairs back, on ports 3 and
    1, in the cycle in which the pair of two type B triplets of that crossing enters on port
    2. Returns the hits of each muon by superlayer and the later hits by muon."""
    muons, repeats = [], {}
    for k in range(LOAD_MUONS):
        half, turn = k % 2, k // 2
        x = 16 * (6 * half + turn % 6) + LOAD_PLACES[turn // 6 % 4]
        t0 = (crossing + k - 15) * 32 + 16
        layers = (0, 1, 2) if turn % 2 == 0 else (3, 2, 1)
        width = case.rng.randint(8, 40)
        placed = []
        for superlayer in (0, 1):
            hits = {h.layer: h for h in track_hits(superlayer, x, 0.0, t0, width=width)}
            for offset, layer in enumerate(layers):
                case.place(hits[layer], case.pin_cycle(crossing + k) + offset, search=1)
            placed.append([hits[layer] for layer in layers])
            if LOAD_REPLACED.get(k) == superlayer:
                repeats[k] = hits[3 - layers[0]]
                case.place(repeats[k], case.pin_cycle(crossing + LOAD_BESIDE) + 2, search=1)
        muons.append(placed)
    return muons, repeats


def load_sent(case, muons, repeats):
    """Every muon's pair sent once as it was formed, and each replaced one again, taken back
    with its quadruplet. The two pairs taken back and the pair that entered beside them are
    sent by rank: the one taken back by its SL1 part, beside a type B triplet, first, then
    the two of quality sum 2 in port order."""
    tags = {h.tag for placed in muons for hits in placed for h in hits}
    tags |= {h.tag for h in repeats.values()}
    sent = [s for _, s in case.chip.sent if s.first.origin in tags]
    first = [s for s in sent if not s.resent]
    if len(sent) != LOAD_MUONS + len(repeats) or len(first) != LOAD_MUONS:
        return False
    for k, repeat in repeats.items():
        replaced = muons[k][LOAD_REPLACED[k]]
        if not taken_back(case, muons[k][1 - LOAD_REPLACED[k]], replaced, repeat):
            return False
    beside = {h.tag for hits in muons[LOAD_BESIDE] for h in hits}
    entering = [s for s in sent if s.resent or s.first.origin in beside]
    origins = [{s.first.origin, s.second.origin} for s in entering]
    sl1_repeat, sl3_repeat = (repeats[k] for k in sorted(LOAD_REPLACED, key=LOAD_REPLACED.get))
    return (all(s.is_pair and s.how == "inflight" for s in first) and len(entering) == 3
            and len({s.since for s in entering}) == 1 and sl1_repeat.tag in origins[0]
            and origins[1] <= beside and sl3_repeat.tag in origins[2])


def case_pairs():
    case = Case("pairs", seed=31, config=[(ADDR_COUNTER_CLEAR, 0)])
    case.add_bc0(FIRST_BC0)
    crossing = case.crossing_of(FIRST_BC0 + 40)
    bins = [1, 7, 2, 8, 3, 9, 4, 10]
    step = 0

    # partners 0 to 6 cycles apart, both orders: in flight up to 4 cycles, later the first
    # one has already left the queue
    for drift in (None, 0.5):
        for offset in range(7):
            for first in ((0, 1) if drift is None else (offset % 2,)):
                tracks = pair_at(case, crossing, bins[step % 8], offset, first, drift=drift)
                case.expect(f"{offset} cycles apart, drift {drift}",
                            "inflight" if offset < 5 else "lookup", tracks[0], tracks[1])
                crossing += 8
                step += 1

    # partners after the first was written into the late hold
    for drift in (None, 0.5):
        for delay in ((3, 6, 10, 13) if drift is None else (3, 7, 10, 13)):
            for first in (0, 1):
                tracks = pair_at(case, crossing, bins[step % 8], 0, first,
                                 delay_crossings=delay, drift=drift)
                case.expect(f"partner {delay} crossings late, drift {drift}", "lookup",
                            tracks[0], tracks[1])
                crossing += 5
                step += 1

    # partners with a drift of 0.9 half-cell in layers 1 and 3
    for drift, lag in ((None, 0), (None, 3), (None, 6), (0.5, 0), (0.5, 3)):
        for first in (0, 1):
            held = single_at(case, crossing, bins[step % 8], first, drift=drift)
            partner = single_at(case, crossing, bins[step % 8], 1 - first, drift=0.1, lag=lag)
            case.expect(f"long-drift partner {lag} crossings late, drift {drift}", "lookup",
                        held, partner)
            crossing += 5
            step += 1

    # partners that come after the first has left the late hold
    for drift in (None, 0.5):
        first = step % 2
        held = single_at(case, crossing, bins[step % 8], first, drift=drift)
        partner = single_at(case, crossing, bins[step % 8], 1 - first, drift=0.1, lag=12)
        case.expect(f"expired first, drift {drift}", "release", held)
        case.expect("partner too old to hold", "old", partner)
        crossing += 5
        step += 1

    # an in-flight pair from each partition in the cycle of a look-up pair, so that both
    # take their sorter places at once
    crossing += 20
    halves = ((1, 2, 3, 4), (7, 8, 9, 10))
    for partition in range(4):
        odd = partition & 1
        for shift in (0, 1, 2):
            lookup_bin = halves[1 - odd][step % 4]
            inflight_bin = halves[odd][(step + 2) % 4]
            lookup = pair_at(case, crossing, lookup_bin, 0, step % 2, delay_crossings=3)
            inflight = pair_at(case, crossing + 3 + shift, inflight_bin, 1, 1 - (partition >> 1))
            case.expect(f"look-up pair beside partition {partition}", "lookup", lookup[0],
                        lookup[1])
            case.expect(f"in-flight pair from partition {partition}", "inflight", inflight[0],
                        inflight[1])
            crossing += 12
            step += 1

    # a pair a crossing, each sent as soon as it is formed
    muons, repeats = sent_pair_load(case, crossing + 60)
    for k, (sl1, sl3) in enumerate(muons):
        case.expect(f"muon {k} of the load", "inflight", sl1, sl3)

    case.goals = [
        ("a pair sent every crossing for 90 crossings, two taken back in one cycle beside a "
         "new pair", lambda c, e: load_sent(c, muons, repeats)),
        ("no sorter drop", lambda c, e: c.counter("SORTER_DROPS") == 0),
        ("in-flight pair from each partition beside a look-up pair", lambda c, e:
         all(e[f"inflight_{partition}_with_lookup"] >= 1 for partition in range(4))),
        ("pairs in flight", lambda c, e: e["pair_inflight"] >= 15),
        ("look-up pairs with entries written young and old", lambda c, e:
         e["pair_lookup_written_young"] >= 10 and e["pair_lookup_written_old"] >= 10),
        ("partners 10 or more crossings after the write", lambda c, e:
         e["pair_lookup_late_partner"] >= 12),
        ("expired singles written young and old", lambda c, e:
         e["release_written_young"] >= 1 and e["release_written_old"] >= 1),
        ("too-old singles", lambda c, e: e["single_too_old"] >= 2),
    ]
    return case


# pairs of SL1 and SL3 slopes, in half-cells per layer
STEEP_SLOPES = ((0.55, 1.02), (0.62, 1.1), (0.7, 1.2), (0.78, 1.3), (0.86, 1.4), (0.94, 1.5),
                (1.6, 1.95), (1.7, 1.9), (1.8, 1.98))


# HITS_FILTERED FROM BOTH SOURCES

PULSE_LEAD = 3  # pin cycles from a hit that the partition filters to a range drop counted with it
FILTER_REASONS = {"narrow": (1, 1), "wide": (61, 1), "old": (20, 16), "orbit": (20, None),
                  "future": (20, -1)}  # width and age against WIDTH 0x3C02
# per round, for ports 0 to 3: why the partition filters the first hit, and the tube of the
# second, outside the port's half
DROPS_WITH_PULSES = ((("narrow", 60), ("old", 20), ("orbit", 100), ("wide", 110)),
                     (("old", 100), ("future", 120), ("wide", 60), ("orbit", 20)))


def drops_with_pulses(case, cycle):
    """In each round, every port takes a hit in its own half that the partition filters and,
    PULSE_LEAD cycles later, a hit outside its half that the top drops, so that both reach
    HITS_FILTERED[N] in one cycle."""
    for round_number, plan in enumerate(DROPS_WITH_PULSES):
        first = cycle + 8 * round_number
        for port, (reason, drop_tube) in enumerate(plan):
            width, age = FILTER_REASONS[reason]
            now = case.pin_crossing(first)
            number = 4000 if age is None else (now - age) % ORBIT
            own_tube = 48 * (port & 1) + 12 + 5 * port
            for pin_cycle in (first, first + PULSE_LEAD):
                if not case.free(port, pin_cycle):
                    raise RuntimeError(f"{case.name}: pin cycle {pin_cycle} of port {port} taken")
            case.raw_hit(port, first, hit_word(port, own_tube, width, number, 7))
            case.raw_hit(port, first + PULSE_LEAD, hit_word(port, drop_tube, 20, now - 1, 7))


def filtered_together(case, port):
    """Cycles after the last core reset in which HITS_FILTERED[port] takes a range drop at the
    top and a partition's registered pulse together."""
    address = counter_address("HITS_FILTERED", port)
    sources = {}
    for increment in case.increments:
        if increment.address == address and increment.cycle > max(case.reset_low):
            sources.setdefault(increment.cycle, set()).add(increment.source)
    return sorted(cycle for cycle, found in sources.items() if found == {"top", "partition"})


def case_acceptance():
    fit = 2 | 48 << 8 | 24 << 16
    case = Case("acceptance", seed=51, config=[(ADDR_FIT, fit), (ADDR_WIDTH, 0x3C02)])
    case.add_bc0(FIRST_BC0)
    rng = case.rng
    crossing = case.crossing_of(FIRST_BC0 + 40)

    # inclined tracks of layers 0, 1 and 2 across the seam, 33 crossings apart so that no
    # search sees the hits of the track before
    steep = []
    seam_crossing = crossing
    for n, slopes in enumerate(STEEP_SLOPES):
        for superlayer, slope in enumerate(slopes):
            signed = slope if (n + superlayer) % 2 == 0 else -slope
            t0 = seam_crossing * 32 + rng.randrange(32)
            x = seam_step_track(rng, signed, t0)
            steep.append(case.track(superlayer, x, signed, t0, layers=(0, 1, 2), delay=1))
        seam_crossing += 33

    # angular acceptance, both superlayers, away from the seam
    for slope in (0.3, 0.4, 0.45, 0.48, 0.5, 0.52, 0.55, 0.7, 0.9, 1.3, 1.7):
        for sign in (1, -1):
            for superlayer in (0, 1):
                x = off_seam(rng, 10, 180)
                case.track(superlayer, x, sign * slope, crossing * 32 + rng.randrange(32),
                           delay_per_layer=2, delay=1)
            crossing += 8

    # tracks through the wires, on and just off them
    for offset in (0.0, 0.02, 0.1):
        for direction in (1, -1):
            for superlayer in (0, 1):
                x, slope = wire_track(rng.choice([t for t in range(4, 90)
                                                  if abs(t - 47.5) > 6]), direction)
                case.track(superlayer, x + offset, slope, crossing * 32 + 12, delay=1,
                           order=(0, 3, 1, 2))
            crossing += 8

    # layers 0, 1 and 2 only
    for slope in (-0.45, -0.3, -0.15, 0.15, 0.3, 0.45):
        for superlayer in (0, 1):
            case.track(superlayer, off_seam(rng, 10, 180), slope,
                       crossing * 32 + rng.randrange(32), layers=(0, 1, 2), delay_per_layer=2)
        crossing += 8
    crossing = max(crossing, seam_crossing)

    # guard columns on both seams and the chamber edges
    for x, slope in ((95.2, 0.4), (96.8, -0.4), (94.6, 0.45), (97.3, -0.3), (96.0, 0.2),
                     (1.5, 0.2), (0.6, -0.3), (190.4, 0.3), (191.2, -0.1)):
        for superlayer in (0, 1):
            case.track(superlayer, x, slope, crossing * 32 + rng.randrange(32), delay=2)
        crossing += 8

    # slow particles, corrected by the configured delay or not
    for delay_per_layer in (0, 2, 4, 6):
        for superlayer in (0, 1):
            case.track(superlayer, rng.uniform(10, 180), rng.uniform(-0.3, 0.3),
                       crossing * 32 + rng.randrange(32), delay_per_layer=delay_per_layer,
                       order=(0, 3, 1, 2))
        crossing += 8

    # vertical tracks on a cell boundary: the hits of layers 0 and 2 drift a whole half-cell,
    # 128 ticks after those of layers 1 and 3, the edge of the search window. The early hits
    # lie left or right of the last hit, in slot 0, or in slot 1 behind a hit three crossings
    # older, which is outside the window.
    boundary = []
    for last, side, older in itertools.product((0, 2), (0.0, -0.0005), (False, True)):
        for port in range(4):
            x = 96 * (port & 1) + 2 * rng.randrange(6, 42) + 1 + side
            t0 = crossing * 32 + rng.randrange(32)
            if older:
                for hit in track_hits(port >> 1, x, 0.0, t0 - 96, layers=(1, 3)):
                    case.place(hit, case.pin_cycle(hit.crossing + 1))
            order = tuple(layer for layer in (1, 3, 0, 2) if layer != last) + (last,)
            boundary.append(case.track(port >> 1, x, 0.0, t0, delay=1, order=order))
        crossing += 24

    # hits outside the acceptance of the ports and the partitions
    cycle = case.pin_cycle(crossing)
    raw = [
        (0, 0, 60, 20, 1),          # tube of the other partition
        (1, 1, 20, 20, 1),
        (2, 2, 100, 20, 1),         # tube beyond 95
        (3, 3, 70, 1, 1),           # narrow pulse
        (0, 1, 10, 61, 1),          # wide pulse
        (1, 2, 60, 20, 16),         # sixteen crossings old
        (2, 0, 30, 20, 15),         # fifteen crossings old
        (3, 1, 80, 20, None),       # crossing beyond the orbit
        (0, 3, 5, 20, -1),          # crossing in the future
    ]
    for i, (port, layer, tube, width, age) in enumerate(raw):
        now = case.pin_crossing(cycle + 2 * i)
        number = 4000 if age is None else (now - age) % ORBIT
        case.raw_hit(port, cycle + 2 * i, hit_word(layer, tube, width, number, 3))
    drops_with_pulses(case, cycle + 2 * len(raw) + 8)

    case.goals = [
        ("quadruplets with beta", lambda c, e: any(
            s.first.quality == 2 for _, s in c.chip.sent)),
        ("triplets of layers 0-1-2 only", lambda c, e: any(
            s.first.quality == 0 for _, s in c.chip.sent)),
        ("guard copies", lambda c, e: sum(c.counter("GUARD_ACCEPTED", p) for p in range(4)) > 0),
        ("hits filtered", lambda c, e: sum(c.counter("HITS_FILTERED", p)
                                           for p in range(4)) >= 8),
        ("HITS_FILTERED of every port taking a range drop and a partition pulse in one cycle, "
         "for two filter reasons", lambda c, e: all(
             len(filtered_together(c, p)) >= len(DROPS_WITH_PULSES) for p in range(4))),
        ("every laterality", lambda c, e: all(e[f"laterality_{k}"] for k in range(6))),
        ("mixed lateralities on guard cells", lambda c, e: e["laterality_mixed_guard"] >= 10),
        ("a segment from every track across the seam", lambda c, e: all(
            c.outcome(track, None) != "lost" for track in steep)),
        ("quadruplets from the last hits of tracks on a cell boundary", lambda c, e: all(
            c.emitted.get(track[-1].tag, (None, None))[1] is not None
            and c.emitted[track[-1].tag][1].quality == 2 for track in boundary)),
    ]
    return case


# HISTORY STORE SWEEP

SWEEP_SPACING = 8        # tubes between the tracks of one batch
SWEEP_LAG = 17           # crossings between the tracks through one tube
SWEEP_FINE = 12
# first three layers of each track through a tube, then the layer whose search makes the
# quadruplet; the four tracks store into slots 0, 1, 0 and 1
SWEEP_ORDERS = ((0, 3, 2, 1), (3, 0, 1, 2), (3, 0, 1, 2), (0, 3, 2, 1))


def store_sweep(case, first_epoch):
    """Four vertical tracks through every tube of every partition, SWEEP_LAG crossings apart,
    so that each cell is written into slot 0, then into slot 1 in the next epoch while slot 0
    holds, then into slot 0 again after the epoch clear and into slot 1 once more. Every
    stored hit sees another write into its layer before the search that needs it, from the
    next round or, after the last round, from three fillers four tubes away. A batch of six
    tubes takes four epochs and leaves the fifth idle, so that its hits are cleared before the
    next batch starts. Returns the searching hits, the fillers and the epoch after the sweep."""
    searching, fillers = [], []
    epoch = first_epoch
    for offset in range(SWEEP_SPACING):
        tubes = list(range(offset, 48, SWEEP_SPACING))
        filler_tube = (tubes[-1] + SWEEP_SPACING // 2) % 48
        first_cycle = case.pin_cycle(epoch_start(case, epoch) + 1)
        for track, order in enumerate(SWEEP_ORDERS):
            start = first_cycle + 48 * track

            # each round's first three hits, then the search of the round before; fillers
            # (round None) follow the last round
            plan = []
            for r in range(len(tubes)):
                plan += [(r, layer) for layer in order[:3]]
                if r:
                    plan.append((r - 1, order[3]))
            plan += [(None, layer) for layer in order[:3]]
            plan.append((len(tubes) - 1, order[3]))
            first_hit = {}
            for k, (r, _) in enumerate(plan):
                first_hit.setdefault(r, k)

            for port in range(4):
                superlayer, odd = port >> 1, port & 1
                rounds = {}
                for r, tube in enumerate(tubes):
                    # four crossings old in the first epoch, one in the last
                    crossing = case.pin_crossing(first_cycle + first_hit[r]) - 4
                    t0 = 32 * (crossing + SWEEP_LAG * track) + SWEEP_FINE - 256
                    hits = track_hits(superlayer, 2 * tube + 0.5 + 96 * odd, 0.0, t0,
                                      width=STORE_WIDTH)
                    rounds[r] = {h.layer: h for h in hits}
                for k, (r, layer) in enumerate(plan):
                    if r is None:
                        hit = Hit(superlayer, layer, filler_tube + 48 * odd,
                                  32 * (case.pin_crossing(start + k) - 2) + SWEEP_FINE,
                                  STORE_WIDTH)
                        fillers.append(hit)
                    else:
                        hit = rounds[r][layer]
                        if layer == order[3]:
                            searching.append(hit)
                    case.place(hit, start + k, search=1, age_limit=15)
        epoch += 5
    return searching, fillers, epoch


# (offset from the layer-0 wire, layers with the short drift, layer whose search makes the
# quadruplet); the other middle or outer layer has the long drift
KEEP_GEOMETRIES = ((0.06, (0, 2), 1), (0.94, (1, 3), 2))


def keep_sweep(case, first_epoch):
    """Every cell of every partition holds a track's hit in slot 1 when the epoch clear empties
    slot 0, takes a new hit into slot 0, and is then read by the track's last search. The
    track passes close to the wires of two layers, so its hits there are 14 crossings earlier
    than the searching one, and the new hit, two crossings before the track's time zero, stays
    out of the search window. A batch takes three epochs and leaves the fourth idle. Returns
    the searching hits and the epoch after the sweep."""
    searching = []
    epoch = first_epoch
    for offset, short, last in KEEP_GEOMETRIES:
        for first_tube in range(SWEEP_SPACING):
            tubes = list(range(first_tube, 48, SWEEP_SPACING))
            starts = [epoch_start(case, epoch + k) for k in range(3)]
            for port in range(4):
                superlayer, odd = port >> 1, port & 1

                def short_hit(tube, layer, crossing):
                    return Hit(superlayer, layer, tube + 48 * odd, 32 * crossing,
                               STORE_WIDTH)

                for r, tube in enumerate(tubes):
                    crossing = starts[1] + 8 + r
                    hits = {h.layer: h for h in track_hits(
                        superlayer, 2 * tube + offset + 96 * odd, 0.0, 32 * crossing,
                        width=STORE_WIDTH)}
                    assert {h.tube for h in hits.values()} == {tube + 48 * odd}
                    long_layers = [layer for layer in range(4)
                                   if layer not in short and layer != last]

                    # slot 0 in the first epoch, slot 1 in the second
                    for k, layer in enumerate(short):
                        case.place(short_hit(tube, layer, starts[0] + 2 * r),
                                   case.pin_cycle(starts[0] + 2 * r) + k, search=1)
                        case.place(hits[layer], case.pin_cycle(crossing) + k, search=1)

                    # after the clear: a new hit into slot 0, then the long drifts
                    for k, layer in enumerate(short):
                        case.place(short_hit(tube, layer, crossing - 2),
                                   case.pin_cycle(starts[2]) + 2 * r + k, search=1)
                    for k, layer in enumerate(long_layers + [last]):
                        case.place(hits[layer], case.pin_cycle(crossing + 15) + k, search=1)
                    searching.append(hits[last])
            epoch += 4
    return searching, epoch


def keep_targets(case, searching):
    return [
        ("every cell written into slot 0 while slot 1 holds a hit of the epoch before",
         lambda c, e: cells_written(c, lambda w: w.slot == 0 and w.flags[1]
                                    and w.parities[1] != w.epoch) == OWN_CELLS),
        ("a quadruplet from every track over a cell rewritten after the clear",
         lambda c, e: {h.tag for h in searching} <= candidate_origins(c, 2)),
    ]


def next_sweep(case, first_epoch):
    """Every cell of every partition takes a hit while both its slots are valid, so that next
    names the slot. In one short layer of a track the track's hit is the cell's second write,
    into slot 1, and a third write replaces the older hit in slot 0. In the other it is the
    third write, into slot 0 over the older of two hits, and a fourth write replaces the newer
    one in slot 1. The layers swap roles from one batch to the next. The other hits of the
    track's cells are two or more crossings older than its time zero and stay out of the
    window of the last search, which makes a quadruplet only where the right slot was
    replaced. Each write that takes its slot from next follows, in the cycle before, a write
    into an empty cell four or five tubes away in the same layer. A batch takes three epochs
    and leaves the fourth idle. Returns the searching hits, all other hits and the epoch after
    the sweep."""
    searching, others = [], []
    epoch = first_epoch
    for offset, short, last in KEEP_GEOMETRIES:
        for first_tube in range(SWEEP_SPACING):
            tubes = list(range(first_tube, 48, SWEEP_SPACING))
            starts = [epoch_start(case, epoch + k) for k in range(2)]
            second_layer, third_layer = short if first_tube % 2 == 0 else short[::-1]

            # first epoch: hits that the track's hits find in place
            early = [(second_layer, "early"), (third_layer, "early"), (third_layer, "early")]

            # second epoch: the track's hits, fillers by tube offset, then old hits
            writes = [(second_layer, "track"), (third_layer, 4), (third_layer, "track"),
                      (second_layer, 4), (second_layer, "old"), (third_layer, 5),
                      (third_layer, "old")]

            cursor = 0
            plan = []
            for r, tube in enumerate(tubes):
                crossing = starts[1] + 2 * r
                first_cycle = case.pin_cycle(starts[0] + 2 * r)
                cycles = [first_cycle + k for k in range(len(early))]
                cursor = max(cursor, case.pin_cycle(crossing))
                cycles += [cursor + k for k in range(len(writes))]
                cursor += len(writes)
                plan.append((tube, crossing, cycles))

            for port in range(4):
                superlayer, odd = port >> 1, port & 1
                for tube, crossing, cycles in plan:
                    hits = {h.layer: h for h in track_hits(
                        superlayer, 2 * tube + offset + 96 * odd, 0.0, 32 * crossing,
                        width=STORE_WIDTH)}
                    assert {h.tube for h in hits.values()} == {tube + 48 * odd}
                    for (layer, kind), cycle in zip(early + writes, cycles):
                        if kind == "track":
                            case.place(hits[layer], cycle, search=1)
                            continue
                        if kind == "early":
                            hit = Hit(superlayer, layer, tube + 48 * odd,
                                      32 * case.pin_crossing(cycle), STORE_WIDTH)
                        elif kind == "old":
                            hit = Hit(superlayer, layer, tube + 48 * odd, 32 * (crossing - 2),
                                      STORE_WIDTH)
                        else:
                            hit = Hit(superlayer, layer, (tube + kind) % 48 + 48 * odd,
                                      32 * case.pin_crossing(cycle), STORE_WIDTH)
                        others.append(hit)
                        case.place(hit, cycle, search=1)

                    long_layers = [layer for layer in range(4)
                                   if layer not in short and layer != last]
                    for k, layer in enumerate(long_layers + [last]):
                        case.place(hits[layer], case.pin_cycle(crossing + 15) + k, search=1)
                    searching.append(hits[last])
            epoch += 4
    return searching, others, epoch


def next_writes(case):
    """Own writes over two valid hits that follow, in the cycle before, a write into an empty
    cell of the same layer."""
    own = {(w.partition, w.cycle): w for w in case.stores if 1 <= w.column <= 48}
    found = []
    for write in own.values():
        before = own.get((write.partition, write.cycle - 1))
        if (write.flags == (1, 1) and before is not None and before.layer == write.layer
                and before.column != write.column and before.flags == (0, 0)):
            found.append(write)
    return found


def next_targets(case, searching, others):
    return [
        ("every cell written over two valid hits right after a write into an empty cell",
         lambda c, e: {(w.partition, w.layer, w.column) for w in next_writes(c)}
         == OWN_CELLS),
        ("both slots taken from next in every layer of every partition",
         lambda c, e: {(w.partition, w.layer, w.slot) for w in next_writes(c)}
         == set(itertools.product(range(4), range(4), range(2)))),
        ("a quadruplet from every track over a cell whose slot came from next",
         lambda c, e: {h.tag for h in searching} <= candidate_origins(c, 2)),
        ("no candidate from a hit beside the next tracks",
         lambda c, e: not {h.tag for h in others} & candidate_origins(c)),
    ]


def sweep_targets(case, searching, fillers):
    return [
        ("every cell written into slot 1 over a slot 0 of the epoch before",
         lambda c, e: cells_written(c, lambda w: w.slot == 1 and w.flags[0]
                                    and w.parities[0] != w.epoch) == OWN_CELLS),
        ("every cell written into slot 0 while slot 1 holds",
         lambda c, e: cells_written(c, lambda w: w.slot == 0 and w.flags[1]) == OWN_CELLS),
        ("a quadruplet from every sweep track",
         lambda c, e: {h.tag for h in searching} <= candidate_origins(c, 2)),
        ("no candidate from a filler",
         lambda c, e: not {h.tag for h in fillers} & candidate_origins(c)),
    ]


def case_orbit():
    case = Case("orbit", seed=61)
    case.add_bc0(FIRST_BC0)
    case.add_bc0(FIRST_BC0 + ORBIT_CYCLES, realign=False)
    rng = case.rng

    def traffic(first, last):
        crossing = first
        step = 0
        recent = []
        while crossing < last:
            kind = step % 7
            position_bin = rng.choice([b for b in (1, 2, 3, 4, 7, 8, 9, 10) if b not in recent])
            recent = (recent + [position_bin])[-4:]
            first_superlayer = step % 2
            if kind in (0, 1, 4):
                offset = rng.randint(0, 4) if kind == 0 else 0
                delay = {0: 0, 1: 6, 4: 5}[kind]
                tracks = pair_at(case, crossing, position_bin, offset, first_superlayer,
                                 delay_crossings=delay, drift=0.5 if kind == 4 else None)
                case.expect(f"pair at crossing {crossing}", "lookup" if delay else "inflight",
                            tracks[0], tracks[1])
            elif kind in (2, 5):
                track = single_at(case, crossing, position_bin, first_superlayer,
                                  drift=0.5 if kind == 5 else None)
                case.expect(f"single at crossing {crossing}", "release", track)
            elif kind == 6:
                held = single_at(case, crossing, position_bin, first_superlayer)
                partner = single_at(case, crossing, position_bin, 1 - first_superlayer,
                                    drift=0.1, lag=4)
                case.expect(f"long-drift partner at crossing {crossing}", "lookup", held,
                            partner)
            else:
                x = rng.uniform(10, 180)
                for superlayer in (0, 1):
                    case.track(superlayer, x, rng.uniform(-0.3, 0.3),
                               crossing * 32 + rng.randrange(32), delay=rng.randint(1, 3))
            if kind != 3:
                for superlayer in (0, 1):
                    case.quiet(superlayer, 8 * position_bin + 4, crossing, after=36)
            crossing += 5
            step += 1

    traffic(10, 40)

    # history store sweep in the quiet middle of the orbit
    searching, fillers, epoch = store_sweep(case, (index_base(case) + 80) // 16 + 1)
    keeping, epoch = keep_sweep(case, epoch)
    choosing, beside, _ = next_sweep(case, epoch)

    traffic(ORBIT - 40, ORBIT + 25)
    start = case.pin_cycle(ORBIT - 40)
    case.noise(start, start + 3 * 70, fraction=0.15, ages=(0, 6))

    # hits of the last crossing that arrive after the wrap
    for i, port in enumerate(range(4)):
        tube = 48 * (port & 1) + 10 + 3 * i
        case.place(Hit(port >> 1, i, tube, (ORBIT - 1) * 32 + 7), case.pin_cycle(ORBIT + 4))
    x, slope = wire_track(21, 1)
    case.track(0, x, slope, (ORBIT - 1) * 32 + 25, delay=5, order=(0, 3, 1, 2))

    # seam hits of the last crossing after the wrap, so that each guard input ages a copy
    # across it too
    for superlayer in (0, 1):
        for layer, tube in ((1, 47), (2, 48)):
            case.place(Hit(superlayer, layer, tube, (ORBIT - 1) * 32 + 11), case.pin_cycle(ORBIT + 4))

    # one hit_bc0 out of step, once the chip is idle
    case.add_bc0(case.pin_cycle(ORBIT + 25) + 900 + 7, realign=False)

    case.goals = [
        ("pairs across the wrap", lambda c, e: e["pair_lookup"] > 0 and e["pair_inflight"] > 0),
        ("look-up pairs with entries written young and old", lambda c, e:
         e["pair_lookup_written_young"] > 0 and e["pair_lookup_written_old"] > 0),
        ("expired singles written young and old", lambda c, e:
         e["release_written_young"] > 0 and e["release_written_old"] > 0),
        ("segments at both ends of the orbit", lambda c, e: {
            s.number >= ORBIT - 30 for _, s in c.chip.sent} == {True, False}),
        ("bc0 error", lambda c, e: c.counter("BC0_ERRORS") == 1),
        ("guard copies aged across the wrap in every partition",
         lambda c, e: c.wrapped_guards == {0, 1, 2, 3}),
    ]
    case.goals += sweep_targets(case, searching, fillers) + keep_targets(case, keeping)
    case.goals += next_targets(case, choosing, beside)
    return case


def case_late():
    case = Case("late", seed=71, config=[(ADDR_FIT, 0x104000)])
    case.add_bc0(FIRST_BC0)
    crossing = case.crossing_of(FIRST_BC0 + 40)

    # expiry: written young and released at the second visit, or written old at the first
    for position_bin, superlayer, drift in ((2, 0, None), (9, 1, None), (4, 1, 0.5),
                                            (7, 0, 0.5)):
        track = single_at(case, crossing, position_bin, superlayer, drift=drift)
        case.expect(f"single in bin {position_bin}, drift {drift}", "release", track)
        crossing += 6

    # too old to hold at the write
    for position_bin, superlayer in ((3, 0), (10, 1)):
        track = single_at(case, crossing, position_bin, superlayer, drift=0.1, lag=12)
        case.expect(f"long-drift single in bin {position_bin}", "old", track)
        crossing += 6

    # writes onto a valid entry: two candidates of one superlayer with one key, one group apart
    for position_bin, geometry in ((3, (wire_track(25, 1), wire_track(29, 1))),
                                   (8, ((132.5, 0.0), (140.5, 0.0)))):
        tracks = [case.track(0, x, slope, crossing * 32 + 12, delay=0, order=(0, 2, 1, 3),
                             gap=1) for x, slope in geometry]
        case.expect(f"first of one key in bin {position_bin}", "release", tracks[0])
        case.expect(f"second of one key in bin {position_bin}", "overflow", tracks[1])
        crossing += 6

    # two due entries in one row, and a look-up on the entry of a crossing 16 earlier
    for position_bin in (1, 4):
        track = single_at(case, crossing, position_bin, 1, drift=0.5)
        case.expect(f"one row, bin {position_bin}", "release", track)
    track = single_at(case, crossing + 16, 4, 0)
    case.expect("same address 16 crossings later", "release", track)
    crossing += 22

    # full pending queue: a burst in one superlayer
    for n, tube in enumerate(range(2, 94, 8)):
        x, slope = wire_track(tube, 1)
        case.track(1, x, slope, crossing * 32 + 8, delay=0, order=(0, 3, 1, 2))
    crossing += 30

    # sorter overflow: one candidate a cycle from every partition
    start = case.pin_cycle(crossing)
    for port in range(4):
        for group in range(12):
            tube = 48 * (port & 1) + 4 * group
            x, slope = wire_track(tube, 1)
            t0 = (case.pin_crossing(start + 3 * group) - (1 if port == 3 else 0)) * 32 + 10
            cycles = {0: start + 3 * group, 3: start + 3 * group + 1,
                      1: start + 3 * group + 2, 2: start + 40 + group}
            case.track(port >> 1, x, slope, t0, cycles=cycles)
    crossing += 50

    # a better candidate after the first was sent: the layer-3 hit comes last
    for position_bin, superlayer, wire, later in ((2, 0, True, 12), (9, 1, True, 15),
                                                  (4, 0, False, 9), (8, 1, False, 14)):
        if wire:
            x, slope = wire_track(8 * position_bin + 3, 1)
        else:
            x, slope = bin_centre(position_bin) + 0.4, 0.1
        hits = case.track(superlayer, x, slope, crossing * 32 + 12, delay=0, order=(0, 1, 2, 3),
                          gap=1, layers=(0, 1, 2))
        fourth = track_hits(superlayer, x, slope, crossing * 32 + 12, layers=(3,),
                            width=hits[-1].width)[0]
        case.place(fourth, case.hit_cycles[hits[-1].tag] + later)
        crossing += 25

    # a better candidate while the first is held: the layer-3 hit makes the quadruplet two
    # cycles after a triplet, in every group, with the triplet written in each of the three
    # cycles of the arbiter's slot rotation
    start = case.pin_cycle(crossing)
    takes = []
    for k in range(3 * GROUPS):
        group = k % GROUPS
        cycle = start + 7 * k
        hit_crossing = case.pin_crossing(cycle) - 1
        local = min(8 * group + 4.5, 96.5)
        for port in range(4):
            x = local - 2 + 96 * (port & 1)
            hits = case.track(port >> 1, x, 0.0, 32 * hit_crossing + 12 - 256, layers=(0, 1, 2),
                              cycles={layer: cycle + layer for layer in range(3)})
            by_layer = {h.layer: h for h in hits}
            fourth = track_hits(port >> 1, x, 0.0, 32 * hit_crossing + 12 - 256, layers=(3,),
                                width=by_layer[2].width)[0]
            case.place(fourth, cycle + 4, search=1)
            takes.append((by_layer[2], fourth))

    case.goals = [
        ("quadruplets in place of held triplets", lambda c, e:
         {r.tag for _, r in takes} <= candidate_origins(c, 2)
         and not {t.tag for t, _ in takes} & candidate_origins(c)),
        ("expired singles written young and old", lambda c, e:
         e["release_written_young"] >= 2 and e["release_written_old"] >= 2),
        ("too old to hold", lambda c, e: e["single_too_old"] >= 2),
        ("late-hold overflow", lambda c, e: e["single_late_overflow"] >= 2),
        ("release a visit late", lambda c, e: e["release_delayed"] >= 1),
        ("look-up on another crossing's entry", lambda c, e: e["lookup_index_mismatch"] >= 1),
        ("full queue", lambda c, e: e["single_full_queue"] >= 1),
        ("sorter overflow", lambda c, e: c.counter("SORTER_DROPS") >= 1),
        ("first candidates removed from the late hold",
         lambda c, e: c.counter("LATE_REMOVED") >= 1),
    ]
    return case


# REPLACEMENTS AND BETA AT THE TOP

TOP_ARRIVAL = 22  # pin cycle of a candidate's last hit to its arrival cycle at the correlator
LATE_OFFSET = 0.1  # from the bin centre: drifts of 0.9 half-cell in layers 1 and 3
SLOW_DELAY = 8  # quarter ticks a layer: the triplet's time zero lies 8 later than the quadruplet's
SLOW_FINE = 28
REPLACE_FIT = 64 << 16 | 64 << 8  # beta_scale 64, four times the reset value


def top_cycle(case, crossing, phase):
    """Cycle in which the top's registered counter shows the pin crossing and phase."""
    return case.origin + 1 + 3 * crossing + phase


def late_hits(superlayer, position_bin, t0, delay_per_layer=0, offset=0.0):
    hits = track_hits(superlayer, bin_centre(position_bin) + LATE_OFFSET + offset, 0.0, t0,
                      delay_per_layer=delay_per_layer, width=STORE_WIDTH)
    return {h.layer: h for h in hits}


def place_before(case, hits, last):
    for k, hit in enumerate(hits):
        case.place(hit, min(last - 12, case.pin_cycle(hit.crossing + 8)) + k, search=10)
        if case.hit_cycles[hit.tag] >= last:
            raise RuntimeError(f"{case.name}: no pin slot before cycle {last}")


def held_track(case, superlayer, position_bin, t0, arrival, layers=(0, 1, 2, 3),
               delay_per_layer=0):
    """A vertical track whose layer-1 hit comes last, so that its candidate (a quadruplet, or
    a triplet of layers 0 to 2) arrives at the correlator in the given cycle."""
    hits = late_hits(superlayer, position_bin, t0, delay_per_layer)
    last = arrival - TOP_ARRIVAL
    case.place(hits[1], last, search=1)
    place_before(case, [hits[layer] for layer in layers if layer != 1], last)
    return [hits[layer] for layer in layers]


def replaced_track(case, superlayer, position_bin, t0, arrival, gap, delay_per_layer=0,
                   offset=0.0):
    """A vertical track whose layer-1 search makes a triplet that arrives at the correlator in
    the given cycle. The layer-3 hit follows gap cycles later and makes the quadruplet that
    the arbiter sends as its replacement, gap cycles after it (3 to 27). Returns the track's
    first three hits and the layer-3 hit."""
    hits = late_hits(superlayer, position_bin, t0, delay_per_layer, offset)
    last = arrival - TOP_ARRIVAL
    case.place(hits[1], last, search=1)
    place_before(case, [hits[0], hits[2]], last)
    case.place(hits[3], last + gap, search=1)
    return [hits[0], hits[1], hits[2]], hits[3]


def replacement_of(case, repeat):
    return next((r for r in case.replacements if r.origin == repeat.tag), None)


def segment_of(case, hits):
    """The first sent segment with a part from hits, and the cycle in which it is sent."""
    tags = {h.tag for h in hits}
    return next(((cycle, s) for cycle, s in case.chip.sent
                 if tags & {s.first.origin, s.second.origin if s.second else None}),
                (None, None))


def removed_at_visit(case, crossing, superlayer):
    """The first candidate is written old 29 crossings after its time zero, in bin 1, and its
    replacement arrives in the phase-1 cycle of the visit of its row, 32 crossings after. The
    visit must release the row's other due entry, in bin 8, in its place."""
    visit = top_cycle(case, crossing + 32, 1)
    t0 = crossing * 32 + 12
    first, repeat = replaced_track(case, superlayer, 1, t0, top_cycle(case, crossing + 28, 1), 12)
    due = held_track(case, superlayer, 8, t0, top_cycle(case, crossing + 24, 1))
    name = f"SL{2 * superlayer + 1}"
    case.expect(f"{name} first candidate removed at the visit of its row", "lost", first)
    case.expect(f"{name} next due entry released at that visit", "release", due)

    def happened(c, e):
        r = replacement_of(c, repeat)
        _, segment = segment_of(c, due)
        return (r is not None and r.cycle == visit and r.old == 1 and segment is not None
                and segment.since == visit + 2)
    return happened


def discarded_release(case, crossing, superlayer, after):
    """The first candidate is chosen at the visit 32 crossings after its time zero, and its
    replacement arrives after cycles later, before the released word enters the sorter."""
    visit = top_cycle(case, crossing + 32, 1)
    first, repeat = replaced_track(case, superlayer, 2, crossing * 32 + 12,
                                   top_cycle(case, crossing + 28, 1), 12 + after)
    case.expect(f"SL{2 * superlayer + 1} release discarded {after} cycles after the choice",
                "lost", first)

    def happened(c, e):
        r = replacement_of(c, repeat)
        return (r is not None and r.cycle == visit + after and r.entering == 2 - after
                and r.events.get("replace_found_release") == 1)
    return happened


def single_replaced_in_sorter(case, crossing, superlayer, gap):
    """A triplet one group higher holds the late-hold entry of the first candidate's key, so
    the first candidate's write overflows and it enters the sorter as a single in its phase-2
    cycle. Its quadruplet arrives gap cycles after it, in the next cycle (gap 4) or the one
    after (gap 5), before the sorter's next pick, or in that pick (gap 6), which the single
    then sits out, and removes it there."""
    t0 = crossing * 32 + 12
    position_bin = 3 + 4 * superlayer
    arrival = top_cycle(case, crossing + 26, 2)
    blocker = held_track(case, superlayer, position_bin, t0, top_cycle(case, crossing + 22, 1),
                         (0, 1, 2))
    first, repeat = replaced_track(case, superlayer, position_bin, t0, arrival, gap, offset=-4.0)
    name = f"SL{2 * superlayer + 1}"
    case.expect(f"{name} triplet holding the first candidate's entry", "release", blocker)
    case.expect(f"{name} single removed from the sorter {gap - 3} cycles after it entered",
                "lost", first)

    def happened(c, e):
        r = replacement_of(c, repeat)
        return (r is not None and r.cycle == arrival + gap
                and r.events.get("replace_found_sorter") == 1)
    return happened


def release_replaced_in_sorter(case, crossing, superlayer):
    """The first candidate is released at the visit 32 crossings after its time zero, and its
    replacement arrives in the cycle after the released word entered the sorter. The repeat
    searches 33 crossings after the time zero, which reaches the track's first hits only with
    the time zero early in an epoch, so the crossing is moved to two crossings into one."""
    crossing += (2 - crossing) % 16
    visit = top_cycle(case, crossing + 32, 1)
    first, repeat = replaced_track(case, superlayer, 2, crossing * 32 + 12,
                                   top_cycle(case, crossing + 29, 1), 12)
    case.expect(f"SL{2 * superlayer + 1} release removed from the sorter", "lost", first)

    def happened(c, e):
        r = replacement_of(c, repeat)
        return (r is not None and r.cycle == visit + 3
                and r.events.get("replace_found_sorter") == 1)
    return happened


def removed_at_lookup(case, crossing, superlayer, position_bin):
    """The first candidate is a slow particle's triplet with its time zero in crossing + 1,
    and its replacement has its time zero in crossing, so the two do not share a key. A
    candidate of the other superlayer with the triplet's key looks up the entry and compares
    in the cycle of the removal, so it must miss and be written."""
    compare = top_cycle(case, crossing + 26, 2)
    first, repeat = replaced_track(case, superlayer, position_bin, crossing * 32 + SLOW_FINE,
                                   compare - 12, 12, delay_per_layer=SLOW_DELAY)
    head = held_track(case, 1 - superlayer, position_bin, (crossing + 1) * 32 + 12,
                      compare - 4)
    name = f"SL{2 * superlayer + 1}"
    case.expect(f"{name} first candidate removed at a look-up of its entry", "lost", first)
    case.expect(f"SL{3 - 2 * superlayer} look-up on a removed entry", "release", head)
    case.expect(f"{name} replacement of an entry that a look-up missed", "release", [repeat])

    def happened(c, e):
        r = replacement_of(c, repeat)
        return (r is not None and r.cycle == compare
                and r.events.get("late_removed_at_lookup") == 1)
    return happened


def removed_at_write(case, crossing, superlayer):
    """As for the look-up, but the head that compares in the cycle of the removal is of the
    same superlayer and bin, one group lower, and writes onto the removed entry's address.
    It is a first candidate too, and its replacement must find it through slot 0."""
    compare = top_cycle(case, crossing + 26, 2)
    first, repeat = replaced_track(case, superlayer, 4, crossing * 32 + SLOW_FINE,
                                   compare - 12, 12, delay_per_layer=SLOW_DELAY)
    writer, writer_repeat = replaced_track(case, superlayer, 4, (crossing + 1) * 32 + 12,
                                           compare - 4, 12, offset=-4.0)
    name = f"SL{2 * superlayer + 1}"
    case.expect(f"{name} first candidate removed at a write to its address", "lost", first)
    case.expect(f"{name} head written in the cycle of the removal, then removed", "lost",
                writer)

    def happened(c, e):
        r = replacement_of(c, repeat)
        w = replacement_of(c, writer_repeat)
        return (r is not None and r.cycle == compare
                and r.events.get("late_removed_at_write") == 1 and w is not None
                and w.address == r.address and w.events.get("replace_found_late") == 1)
    return happened


def removed_together(case, crossing):
    """Three replacements arrive in one cycle, two of them from both SL3 partitions."""
    arrival = top_cycle(case, crossing + 26, 1)
    t0 = crossing * 32 + 12
    tracks = [replaced_track(case, 1, 1, t0, top_cycle(case, crossing + 22, 1), 12),
              replaced_track(case, 1, 10, t0, top_cycle(case, crossing + 23, 1), 9),
              replaced_track(case, 0, 2, t0, top_cycle(case, crossing + 23, 2), 8)]
    for (first, _), name in zip(tracks, ("SL3 even", "SL3 odd", "SL1 even")):
        case.expect(f"{name} first candidate removed with two others in one cycle", "lost",
                    first)

    def happened(c, e):
        found = [replacement_of(c, repeat) for _, repeat in tracks]
        return all(r is not None and r.cycle == arrival
                   and r.events.get("replace_found_late") == 1 for r in found)
    return happened


def removed_from_last_slot(case, crossing, superlayer):
    """The first candidate arrives in a phase-2 cycle and is written three cycles later. Its
    replacement comes 27 cycles after it, in the last cycle in which slot 7 is searched."""
    arrival = top_cycle(case, crossing + 22, 2)
    first, repeat = replaced_track(case, superlayer, 7, crossing * 32 + 12, arrival, 27)
    case.expect(f"SL{2 * superlayer + 1} first candidate removed through slot 7", "lost", first)

    def happened(c, e):
        r = replacement_of(c, repeat)
        return (r is not None and r.cycle == arrival + 27 and r.position == 7
                and r.events.get("replace_found_late") == 1)
    return happened


def removed_beside_writes(case, crossing, superlayer, odd):
    """The first candidate is written in the phase-2 cycle after its arrival, and two singles
    of its superlayer, on other bins of its row, in the two crossings after that. Its
    replacement then finds it in slot 2 with another address in slots 0 and 1."""
    arrival = top_cycle(case, crossing + 22, 1)
    t0 = crossing * 32 + 12
    first_bin, beside_bin, last_bin = ((2, 3, 4), (8, 9, 10))[odd]
    first, repeat = replaced_track(case, superlayer, first_bin, t0, arrival, 12)
    beside = [held_track(case, superlayer, beside_bin, t0, top_cycle(case, crossing + 23, 1)),
              held_track(case, superlayer, last_bin, t0, top_cycle(case, crossing + 24, 1))]
    name = f"SL{2 * superlayer + 1} {('even', 'odd')[odd]}"
    case.expect(f"{name} first candidate removed through slot 2 between other writes", "lost",
                first)
    for hits in beside:
        case.expect(f"{name} single written beside a removed entry", "release", hits)

    def happened(c, e):
        r = replacement_of(c, repeat)
        return (r is not None and r.cycle == arrival + 12 and r.position == 2
                and r.events.get("replace_found_late") == 1)
    return happened


def flagged(case, first, repeat):
    """The replacement of first, unmatched, and the segment of first, where the replacement's
    own segment carries the replace flag and the identifier of first."""
    r = replacement_of(case, repeat)
    _, segment = segment_of(case, first)
    _, replacement = segment_of(case, [repeat])
    if r is None or segment is None or replacement is None:
        return None, None
    tags = {h.tag for h in first}
    part = segment.first if segment.first.origin in tags else segment.second
    word = replacement.word()
    if (r.replace != 1 or replacement.first.origin != repeat.tag or word >> 61 & 1 != 1
            or word >> 51 & 0x3FF != part.partition << 8 | part.group << 4 | part.serial):
        return None, None
    return r, segment


def replaced_after_leaving(case, crossing):
    """An SL1 triplet pairs in flight and is sent before its replacement arrives, and a
    release enters the sorter between the two."""
    arrival = top_cycle(case, crossing + 24, 1)
    t0 = crossing * 32 + 12
    partner = held_track(case, 1, 9, t0, arrival - 1)
    first, repeat = replaced_track(case, 0, 9, t0, arrival, 6)
    case.expect("SL1 first candidate paired in flight and sent", "inflight", first, partner)
    return lambda c, e: taken_back(c, partner, first, repeat)


def replaced_in_held_pair(case, crossing):
    """An SL3 triplet pairs in flight and loses its first pick in the sorter to two pairs of
    quadruplets, so the pair is still held when the replacement arrives three cycles later
    and takes the triplet's place in it."""
    pairing = top_cycle(case, crossing + 24, 1)
    t0 = crossing * 32 + 12
    ahead = [held_track(case, superlayer, position_bin, t0, arrival)
             for superlayer, position_bin, arrival in ((1, 8, pairing - 5), (1, 10, pairing - 4),
                                                       (0, 8, pairing - 2), (0, 10, pairing - 1))]
    partner = held_track(case, 0, 2, t0, pairing - 3)
    first, repeat = replaced_track(case, 1, 2, t0, pairing, 3)
    case.expect("pair of quadruplets ahead in the sorter", "inflight", ahead[2], ahead[0])
    case.expect("second pair of quadruplets ahead in the sorter", "inflight", ahead[3], ahead[1])
    case.expect("SL3 replacement in the place of its triplet in a held pair", "inflight",
                partner, first + [repeat])
    return lambda c, e: replaced_in_pair(c, partner, first, repeat, flag=0)


FILLER_ARRIVALS = (9, 7, 6, 5, 4, 2)  # cycles before the full queue's arrival
FILLER_BINS = (1, 7, 2, 10, 3, 11)


def unmatched_sl3_replacement(case, crossing, partner, position_bin):
    """Six SL3 triplets of other bins, with no SL1 partner, arrive in the two crossings before
    the phase-2 cycle of crossing + 24, so that four of them wait in the SL3 queue then and
    the SL3 triplet arriving in that cycle is released at once as a single. Its quadruplet
    arrives ten cycles later, finds nothing and must leave at once as a single with replace
    set. The SL1 triplet of its key arrives partner cycles after the SL3 triplet: before
    the quadruplet's look-up would find it in the late hold (3), in flight with the
    quadruplet waiting in the queue (12), or after the quadruplet's write (18). Each test
    takes its own bin, since the last one's hits are still stored."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 2)
    for k, (before, filler_bin) in enumerate(zip(FILLER_ARRIVALS, FILLER_BINS)):
        filler = held_track(case, 1, filler_bin, t0 - (6 - k) * 32, arrival - before, (0, 1, 2))
        case.expect(f"SL3 triplet {k} filling the queue", "release", filler)
    first, repeat = replaced_track(case, 1, position_bin, t0, arrival, 10)
    partner_hits = held_track(case, 0, position_bin, t0, arrival + partner, (0, 1, 2))
    case.expect("SL3 triplet at a full queue", "full", first)
    case.expect(f"unmatched SL3 replacement, SL1 triplet {partner} cycles after", "unmatched",
                [repeat])
    case.expect(f"SL1 triplet {partner} cycles after an unmatched SL3 replacement", "release",
                partner_hits)

    def happened(c, e):
        r, _ = flagged(c, first, repeat)
        _, single = segment_of(c, [repeat])
        return (r is not None and r.cycle == arrival + 10 and not single.is_pair
                and all(repeat.tag not in (s.first.origin, s.second.origin)
                        for _, s in c.chip.sent if s.is_pair))
    return happened


# SL1 part, SL3 part (quadruplet or triplet of layers 0 to 2, with the delay per layer of a
# slow particle in quarter ticks, or none) and the way the candidates leave
BETA_TRACKS = (
    (("quad", 40), None, "release"),
    (None, ("quad", -40), "release"),
    (("quad", 32), None, "release"),
    (None, ("quad", -33), "release"),
    (("quad", 10), None, "release"),
    (("quad", 15), ("quad", -5), "inflight"),
    (("quad", 40), ("quad", 40), "inflight"),
    (("quad", -40), ("quad", -40), "inflight"),
    (("quad", -16), ("triplet", 0), "inflight"),
    (("triplet", 0), ("quad", 25), "inflight"),
    (("quad", 40), ("triplet", 0), "inflight"),
    (("triplet", 0), ("triplet", 0), "inflight"),
    (("quad", 40), ("quad", -16), "lookup"),
)
BETA_BINS = (1, 2, 3, 4, 7, 8, 9, 10)


def beta_tracks(case, crossing):
    """Slow particles, whose quadruplets' beta terms reach beyond the held field with the
    case's FIT setting, as singles and in pairs. Returns the crossing after them."""
    for k, (*parts, how) in enumerate(BETA_TRACKS):
        arrival = top_cycle(case, crossing + 26, 1)
        lag = 12 if how == "lookup" else 1
        placed = []
        for superlayer, part in enumerate(parts):
            if part is None:
                continue
            kind, delay = part
            layers = (0, 1, 2, 3) if kind == "quad" else (0, 1, 2)
            placed.append(held_track(case, superlayer, BETA_BINS[k % len(BETA_BINS)],
                                     crossing * 32 + 12, arrival + lag * superlayer, layers,
                                     delay))
        case.expect(f"beta of {parts[0]} and {parts[1]}", how, *placed)
        crossing += 6
    return crossing


def held_beta(case, part):
    _, candidate = case.emitted[part.origin]
    return max(-128, min(127, candidate.beta))


def beta_field(case, segment):
    """Bits 5:0 of seg_data from the candidates' beta terms."""
    if segment.second is None:
        return held_beta(case, segment.first) >> 2 & 0x3F
    total = held_beta(case, segment.first) + held_beta(case, segment.second)
    if segment.first.quality == 2 and segment.second.quality == 2:
        return total >> 3 & 0x3F
    return total >> 2 & 0x3F


def beta_fields(case, events):
    return all(s.word() & 0x3F == beta_field(case, s) for _, s in case.chip.sent)


def beta_saturated(case, events):
    singles = [(case.emitted[s.first.origin][1].beta, s.word() & 0x3F)
               for _, s in case.chip.sent if s.second is None]
    return (any(beta > 127 and field == 31 for beta, field in singles)
            and any(beta < -128 and field == 32 for beta, field in singles))


def pair_betas(case, events):
    """Pairs of two quadruplets, of one in either superlayer, each with a beta other than 0,
    and of two triplets."""
    seen = set()
    for _, s in case.chip.sent:
        if s.second is not None:
            qualities = (s.first.quality == 2, s.second.quality == 2)
            if s.word() & 0x3F or not any(qualities):
                seen.add(qualities)
    return len(seen) == 4


def case_replace():
    case = Case("replace", seed=111, config=[(ADDR_FIT, REPLACE_FIT)])
    case.add_bc0(FIRST_BC0)
    crossing = case.crossing_of(FIRST_BC0 + 40)
    step = 20

    # removals in the cycle of another use of the entry, in both superlayers
    visits = [removed_at_visit(case, crossing, 0), removed_at_visit(case, crossing + step, 1)]
    crossing += 2 * step
    releases = [discarded_release(case, crossing, 1, 1),
                discarded_release(case, crossing + step, 0, 2),
                discarded_release(case, crossing + 2 * step, 1, 2),
                discarded_release(case, crossing + 3 * step, 0, 1)]
    crossing += 4 * step
    lookups = [removed_at_lookup(case, crossing, 1, 3),
               removed_at_lookup(case, crossing + step, 0, 5)]
    crossing += 2 * step
    writes = [removed_at_write(case, crossing, 0), removed_at_write(case, crossing + step, 1)]
    crossing += 2 * step

    # three in one cycle, and the list's last slot
    together = removed_together(case, crossing)
    crossing += step
    last_slots = [removed_from_last_slot(case, crossing, 0),
                  removed_from_last_slot(case, crossing + step, 1)]
    crossing += 2 * step

    # the list slots on either side of the found one hold other addresses
    besides = [removed_beside_writes(case, crossing + k * step, k >> 1, k & 1) for k in range(4)]
    crossing += 4 * step

    # replacements that reach seg_data with their flag
    sent_first = replaced_after_leaving(case, crossing)
    crossing += step
    held_pair = replaced_in_held_pair(case, crossing)
    crossing += 2 * step

    # either part of a pair replaced, held and sent
    crossing, pair_goals = pair_replace_tracks(case, crossing, step)

    crossing = beta_tracks(case, crossing) + step

    # singles found in the sorter, one of them entering in the cycle before
    singles = [single_replaced_in_sorter(case, crossing + k * step, superlayer, gap)
               for k, (superlayer, gap) in enumerate(((0, 4), (1, 4), (0, 5), (1, 5)))]
    crossing += 4 * step
    singles += [release_replaced_in_sorter(case, crossing + 32 * k, superlayer)
                for k, superlayer in enumerate((0, 1))]
    crossing += 64 + 2 * step

    # singles replaced in the cycle of a pick that would take them
    picks = [single_replaced_in_sorter(case, crossing + k * step, superlayer, 6)
             for k, superlayer in enumerate((0, 1))]
    crossing += 2 * step

    # SL3 replacements that find nothing, with the SL1 triplet of their key coming after
    unmatched = [unmatched_sl3_replacement(case, crossing + k * step, partner, position_bin)
                 for k, (partner, position_bin) in enumerate(((12, 8), (3, 9), (18, 6)))]
    crossing += 3 * step

    # replacements of two sent pairs in one cycle
    taken_together = [sent_pairs_replaced_together(case, crossing),
                      sent_pairs_sl3_together(case, crossing + step)]
    crossing += 2 * step

    # a pair of two quadruplets and a pair with a triplet part picked together
    second_kept = second_pick_kept(case, crossing)
    crossing += step

    # the second of two picks with triplet parts taken back, by either part
    second_picks = [second_pick_taken_back(case, crossing + k * step, superlayer, bins)
                    for k, (superlayer, bins) in enumerate(((1, (5, 11)), (0, (2, 8))))]
    crossing += 2 * step

    # four sent pairs taken back in one cycle, and a pair by both parts beside another
    four = four_sent_pairs_taken_back(case, crossing)
    crossing += step
    both_beside = sent_pair_both_parts_beside(case, crossing)
    crossing += step

    # a pair taken back by one part and replaced again in the other while held
    held_again = [held_again_part_replaced(case, crossing + k * step, superlayer, position_bin)
                  for k, (superlayer, position_bin) in enumerate(((1, 2), (0, 8)))]
    crossing += 2 * step

    # a pair of two triplets kept from sorter entry 4
    fifth = fifth_pair_taken_back(case, crossing)
    removals = (len(visits) + len(releases) + len(lookups) + 2 * len(writes) + 3
                + len(last_slots) + len(besides))

    def every(tests):
        return lambda c, e: all(test(c, e) for test in tests)

    case.goals = [
        ("removal in the cycle of a visit of the row, the next due entry released",
         every(visits)),
        ("released words discarded one and two cycles after the choice", every(releases)),
        ("removal in the cycle of a look-up of the entry, the look-up missing", every(lookups)),
        ("removal in the cycle of a write to the same address, the write listed in slot 0",
         every(writes)),
        ("three replacements in one cycle, two in one list, each removing its first",
         together),
        ("first candidates found in slot 7 of the list", every(last_slots)),
        ("first candidates found in slot 2 between other writes, in each partition",
         every(besides)),
        ("a sent pair taken back by the replacement of its SL1 part", sent_first),
        ("SL3 part of a held pair replaced in its place", held_pair),
        ("singles removed from the sorter, from the write slot and from a release, in the "
         "cycle after they entered and later", every(singles)),
        ("singles replaced in the pick that would take them, in both superlayers",
         lambda c, e: every(picks)(c, e) and e["replace_single_instead_of_pick"] == 2),
        ("unmatched SL3 replacements sent at once as singles with replace set, never in a pair, "
         "with the SL1 triplet of their key in flight, before a look-up and after a write",
         every(unmatched)),
        ("every removal and every unmatched replacement counted", lambda c, e:
         c.counter("LATE_REMOVED") == removals
         and c.counter("REPLACE_UNMATCHED") == len(unmatched)),
        ("no replacement unmatched while its first candidate is held",
         lambda c, e: e["replace_late_unlisted"] == 0),
        ("beta field of every segment from its parts' beta terms", beta_fields),
        ("held betas saturated at both limits", beta_saturated),
        ("pair betas with two quadruplets, one and none", pair_betas),
        ("every pair's part replaced in its pair, 28 of them after the pair was sent",
         lambda c, e: e["replace_in_pair_sl1"] + e["replace_in_pair_sl3"] == 49
         and e["replace_in_sent_pair"] == 28),
        ("the second pick kept for taking back where the first is a pair of two quadruplets",
         second_kept),
        ("two sent pairs taken back in one cycle, by an SL1 and an SL3 part and by two SL3 "
         "parts", every(taken_together)),
        ("the second of two picks with triplet parts taken back by its SL3 and its SL1 part",
         every(second_picks)),
        ("four sent pairs taken back in one cycle on ports 0 to 3, two of them from one pick",
         four),
        ("a sent pair taken back by both parts in one cycle beside another sent pair",
         both_beside),
        ("a pair taken back by either part and replaced in the other while held, sent again "
         "with replace set", every(held_again)),
        ("a pair of two triplets in sorter entry 4 kept and taken back", fifth),
        ("no sorter drop", lambda c, e: c.counter("SORTER_DROPS") == 0),
    ] + pair_goals
    return case


# HIT_BC0 OUT OF STEP

STEP_START = 24  # first crossing of a window, counted from the step before it


def step_at(case, cycle):
    """A hit_bc0 at the pins that makes the top's registered counter show crossing 0 in phase 0
    in the given cycle. Later tracks are timed from it."""
    case.add_bc0(cycle - 3)
    case.steps.append(cycle)


def released_across_step(case, crossing):
    """Entries of both superlayers written old and chosen at the visit 32 crossings after their
    time zero, with phase 0 in the next cycle. A head of each superlayer looks up the other
    store from the phase-0 cycle before the visit and again from the step: SL3's pairs with
    an SL1 entry, SL1's is written."""
    visit = top_cycle(case, crossing + 32, 1)
    t0 = crossing * 32 + 12
    released = [held_track(case, 0, 3, t0, top_cycle(case, crossing + 24, 1)),
                held_track(case, 1, 9, t0, top_cycle(case, crossing + 24, 2))]
    entry = held_track(case, 0, 5, t0 + 6 * 32, top_cycle(case, crossing + 29, 1))
    partner = held_track(case, 1, 5, t0 + 6 * 32, visit - 2)
    writer = held_track(case, 0, 10, t0 + 7 * 32, visit - 2)
    step_at(case, visit + 1)
    for hits, name in zip(released, ("SL1", "SL3")):
        case.expect(f"{name} entry released across a step", "release", hits)
    case.expect("look-up pair after a look-up dropped by the step", "lookup", entry, partner)
    case.expect("head written after a look-up dropped by the step", "release", writer)


STORM_BINS = (1, 2, 3, 4, 7, 8)


def released_in_storm(case, crossing, steps=4):
    """Entries due at consecutive visits, SL1's at the first three and SL3's at the next three,
    with phase 0 after every visit from the first on. Each released word then enters in the
    cycle of the next visit's choice. A head of each superlayer looks up through the steps:
    SL3's pairs with an SL1 entry, SL1's is written."""
    first_visit = top_cycle(case, crossing + 32, 1)
    for k in range(3):
        t0 = (crossing + k) * 32 + 12
        sl1 = held_track(case, 0, STORM_BINS[k], t0, top_cycle(case, crossing + k + 24, 1))
        sl3 = held_track(case, 1, STORM_BINS[k + 3], t0 + 32,
                         top_cycle(case, crossing + k + 25, 2))
        case.expect(f"SL1 entry due at visit {k} of a run of steps", "release", sl1)
        case.expect(f"SL3 entry due at visit {k + 1} of a run of steps", "release", sl3)
    t0 = (crossing + 5) * 32 + 12
    entry = held_track(case, 0, 6, t0, top_cycle(case, crossing + 29, 1))
    partner = held_track(case, 1, 6, t0, first_visit - 2)
    writer = held_track(case, 0, 9, t0 + 2 * 32, first_visit - 2)
    case.expect("look-up pair after a run of steps", "lookup", entry, partner)
    case.expect("head written after a run of steps", "release", writer)
    for k in range(steps):
        step_at(case, first_visit + 1 + 2 * k)


LOOKUP_BIN = 7
WRITE_BIN = 2


def lookup_across_step(case, crossing, superlayer, after):
    """A head looks up its partner's entry in the other store from the phase-0 cycle of crossing
    + 26, and a head of the other superlayer without a partner looks up this one's store in
    the same cycle. Phase 0 comes again after the look-up's phase 0, 1 or 2 (after)."""
    start = top_cycle(case, crossing + 26, 0)
    t0 = crossing * 32 + 12
    entry = held_track(case, 1 - superlayer, LOOKUP_BIN, t0, top_cycle(case, crossing + 22, 1))
    head = held_track(case, superlayer, LOOKUP_BIN, t0, start - 1)
    writer = held_track(case, 1 - superlayer, WRITE_BIN, t0 + 32, start - 1)
    step_at(case, start + 1 + after)
    name = f"SL{2 * superlayer + 1}"
    case.expect(f"{name} look-up pair, step after its phase {after}", "lookup", entry, head)
    case.expect(f"{name} head written, step after the look-up's phase {after}", "release",
                writer)


def discarded_across_step(case, crossing, afters):
    """First candidates of both superlayers chosen at one visit, with phase 0 in the next
    cycle. The replacement of each comes after cycles after the choice, in the step's cycle
    (1) or in the cycle in which the released word would enter (2)."""
    visit = top_cycle(case, crossing + 32, 1)
    replacements = []
    for superlayer, (position_bin, after) in enumerate(zip((2, 9), afters)):
        first, repeat = replaced_track(case, superlayer, position_bin, crossing * 32 + 12,
                                       top_cycle(case, crossing + 28, 1), 12 + after)
        case.expect(f"SL{2 * superlayer + 1} release discarded {after} cycles after the "
                    f"choice, across a step", "lost", first)
        replacements.append((repeat, after))
    step_at(case, visit + 1)

    def happened(c, e):
        for repeat, after in replacements:
            r = replacement_of(c, repeat)
            if (r is None or r.cycle != visit + after or r.entering != 2 - after
                    or r.events.get("release_discarded_across_step") != 1):
                return False
        return True
    return happened


def visit_cut(case, crossing):
    """Entries of both superlayers due at the visit 32 crossings after their time zero, with
    phase 0 in that visit's cycle. They leave at their row's next visit."""
    visit = top_cycle(case, crossing + 32, 1)
    t0 = crossing * 32 + 12
    tracks = [held_track(case, 0, 4, t0, top_cycle(case, crossing + 24, 1)),
              held_track(case, 1, 8, t0, top_cycle(case, crossing + 24, 2))]
    step_at(case, visit)
    for hits, name in zip(tracks, ("SL1", "SL3")):
        case.expect(f"{name} entry whose visit a step cut", "release", hits)

    def happened(c, e):
        return all(segment_of(c, hits)[1] is not None
                   and segment_of(c, hits)[1].since >= visit + 3 * 16 for hits in tracks)
    return happened


def own_row_and_bin(case, events):
    """Every released single carries the time zero and position of its candidate."""
    for _, segment in case.chip.sent:
        if segment.how != "release":
            continue
        partition, candidate = case.emitted[segment.first.origin]
        written = Part(candidate, partition)
        if (segment.first.t0, segment.first.spos) != (written.t0, written.spos):
            return False
    return True


def case_bc0_step():
    case = Case("bc0_step", seed=121)
    case.steps = []
    case.add_bc0(FIRST_BC0)

    released_across_step(case, case.crossing_of(FIRST_BC0 + 40))
    released_in_storm(case, STEP_START)
    lookups = []
    for superlayer in (0, 1):
        for after in (0, 1, 2):
            lookup_across_step(case, STEP_START, superlayer, after)
    discards = [discarded_across_step(case, STEP_START, (1, 2)),
                discarded_across_step(case, STEP_START, (2, 1))]
    cut = visit_cut(case, STEP_START)

    case.goals = [
        ("every released single with its own row and bin", own_row_and_bin),
        ("releases across a step", lambda c, e: e["release_across_step"] == 8),
        ("look-ups dropped by a step after their phase 0 and 1", lambda c, e:
         e["lookup_dropped_after_0"] >= 2 and e["lookup_dropped_after_1"] >= 2),
        ("released words discarded across a step, in the step's cycle and the next",
         lambda c, e: all(test(c, e) for test in discards)),
        ("visits cut by a step", lambda c, e: e["visit_skipped"] >= 2 and cut(c, e)),
        ("every step counted", lambda c, e: c.counter("BC0_ERRORS") == len(c.steps)),
        ("no hit rejected", no_hit_rejected),
        ("every hit accepted", every_hit_accepted),
    ]
    return case


def replaced_in_pair(case, kept, first, repeat, flag):
    """The segments with a part from kept, first or repeat are one pair, of the candidates of
    kept and repeat, whose replace flag is flag."""
    tags = {h.tag for h in kept + first + [repeat]}
    segments = [s for _, s in case.chip.sent
                if tags & {s.first.origin, s.second.origin if s.second else None}]
    if len(segments) != 1 or not segments[0].is_pair:
        return False
    segment = segments[0]
    origins = {segment.first.origin, segment.second.origin}
    return (repeat.tag in origins and len(origins & {h.tag for h in kept}) == 1
            and segment.word() >> 61 & 1 == flag)


def pair_segments(case, tracks):
    """The sent segments with a part from the hits of tracks, in the order sent."""
    tags = {h.tag for hits in tracks for h in hits}
    return [s for _, s in case.chip.sent
            if tags & {s.first.origin, s.second.origin if s.second else None}]


def taken_back(case, kept, first, repeat):
    """The segments with a part from first or repeat are the pair of kept and first, and
    then the pair of kept and repeat with the replace flag and the same identifier."""
    segments = pair_segments(case, [first, [repeat]])
    if len(segments) != 2 or not all(s.is_pair for s in segments):
        return False
    kept_tags, first_tags = {h.tag for h in kept}, {h.tag for h in first}
    before, after = ({s.first.origin, s.second.origin} for s in segments)
    words = [s.word() for s in segments]
    return (len(before & kept_tags) == 1 and len(before & first_tags) == 1
            and len(after & kept_tags) == 1 and repeat.tag in after
            and [w >> 61 & 1 for w in words] == [0, 1]
            and words[0] >> 51 & 0x3FF == words[1] >> 51 & 0x3FF)


def pair_by_lookup_replaced(case, crossing, superlayer, gap, delay_per_layer=0, fine=12):
    """The other superlayer's triplet waits in its late hold, the triplet of superlayer pairs
    with it by look-up, and the quadruplet of superlayer arrives gap cycles after its triplet:
    before the sorter's next pick (gap 4 or 5) or in its cycle (gap 6)."""
    t0 = crossing * 32 + fine
    position_bin = 3 + 2 * superlayer
    kept = held_track(case, 1 - superlayer, position_bin, t0, top_cycle(case, crossing + 22, 1),
                      (0, 1, 2), delay_per_layer)
    first, repeat = replaced_track(case, superlayer, position_bin, t0,
                                   top_cycle(case, crossing + 26, 2), gap, delay_per_layer)
    if gap > 6:
        parts = (first, kept) if superlayer == 0 else (kept, first)
        case.expect(f"SL{2 * superlayer + 1} part of a sent look-up pair", "lookup", *parts)
        return lambda c, e: taken_back(c, kept, first, repeat)
    parts = (first + [repeat], kept) if superlayer == 0 else (kept, first + [repeat])
    case.expect(f"SL{2 * superlayer + 1} part of a look-up pair replaced {gap} cycles after it",
                "lookup", *parts)
    return lambda c, e: replaced_in_pair(c, kept, first, repeat, flag=0)


def pair_in_flight_replaced(case, crossing, superlayer, gap, position_bin=None):
    """The triplet of superlayer waits in its queue, the other superlayer's quadruplet pairs
    with it in flight two cycles later, in a phase-2 cycle, and the triplet's quadruplet
    arrives gap cycles after the triplet, in the cycle after the pair entered the sorter
    (gap 3), in the pick (gap 5) or after the pair was sent (gap 12). The bin decides the
    partitions and so the sorter port of the pair."""
    t0 = crossing * 32 + 12
    if position_bin is None:
        position_bin = 2 + 6 * superlayer
    arrival = top_cycle(case, crossing + 24, 0)
    first, repeat = replaced_track(case, superlayer, position_bin, t0, arrival, gap)
    kept = held_track(case, 1 - superlayer, position_bin, t0, arrival + 2)
    if gap > 5:
        parts = (first, kept) if superlayer == 0 else (kept, first)
        case.expect(f"SL{2 * superlayer + 1} queue part of a sent in-flight pair", "inflight",
                    *parts)
        return lambda c, e: taken_back(c, kept, first, repeat)
    parts = (first + [repeat], kept) if superlayer == 0 else (kept, first + [repeat])
    case.expect(f"SL{2 * superlayer + 1} queue part of an in-flight pair replaced", "inflight",
                *parts)
    return lambda c, e: replaced_in_pair(c, kept, first, repeat, flag=0)


def held_part_of_lookup_pair_replaced(case, crossing, superlayer):
    """The other superlayer's triplet waits in its late hold, the quadruplet of superlayer
    pairs with it by look-up, and the triplet's own quadruplet arrives in the cycle after the
    pair entered the sorter, 17 cycles after the triplet."""
    t0 = crossing * 32 + 12
    position_bin = 3 + 2 * superlayer
    arrival = top_cycle(case, crossing + 26, 2)
    first, repeat = replaced_track(case, 1 - superlayer, position_bin, t0,
                                   top_cycle(case, crossing + 22, 1), 17)
    head = held_track(case, superlayer, position_bin, t0, arrival)
    parts = (head, first + [repeat]) if superlayer == 0 else (first + [repeat], head)
    case.expect(f"SL{3 - 2 * superlayer} late-hold part of a look-up pair replaced in the cycle "
                "after the pair entered", "lookup", *parts)

    def happened(c, e):
        arrived = next((k for k, origin, _ in c.chip.backend.pair_replacements
                        if origin == repeat.tag), None)
        return arrived == arrival + 4 and replaced_in_pair(c, head, first, repeat, flag=0)
    return happened


def held_pair_sl1_replaced(case, crossing):
    """An SL1 triplet pairs in flight with an SL3 quadruplet and loses its first pick to two
    pairs of quadruplets, so the pair is still held when the SL1 quadruplet arrives."""
    pairing = top_cycle(case, crossing + 24, 1)
    t0 = crossing * 32 + 12
    ahead = [held_track(case, superlayer, position_bin, t0, arrival)
             for superlayer, position_bin, arrival in ((1, 8, pairing - 5), (1, 10, pairing - 4),
                                                       (0, 8, pairing - 2), (0, 10, pairing - 1))]
    kept = held_track(case, 1, 2, t0, pairing - 3, delay_per_layer=SLOW_DELAY)
    first, repeat = replaced_track(case, 0, 2, t0, pairing, 3)
    case.expect("pair of quadruplets ahead of the SL1 triplet", "inflight", ahead[2], ahead[0])
    case.expect("second pair of quadruplets ahead of the SL1 triplet", "inflight", ahead[3],
                ahead[1])
    case.expect("SL1 part of a held in-flight pair replaced", "inflight", first + [repeat], kept)
    return lambda c, e: replaced_in_pair(c, kept, first, repeat, flag=0)


def pair_in_flight_last_cycle(case, crossing, superlayer):
    """The triplet of superlayer arrives in a phase-1 cycle and pairs in flight with the
    other superlayer's quadruplet, which waits in its queue. The pair is picked in the next
    cycle, and the triplet's quadruplet arrives 27 cycles after the triplet, the latest
    that the arbiter allows, 26 cycles after the pick."""
    t0 = crossing * 32 + 12
    position_bin = 4 + 4 * superlayer
    arrival = top_cycle(case, crossing + 25, 1)
    kept = held_track(case, 1 - superlayer, position_bin, t0, arrival - 3)
    first, repeat = replaced_track(case, superlayer, position_bin, t0, arrival, 27)
    parts = (first, kept) if superlayer == 0 else (kept, first)
    case.expect(f"SL{2 * superlayer + 1} part of an in-flight pair replaced 26 cycles after "
                "its pick", "inflight", *parts)

    def happened(c, e):
        segments = pair_segments(c, [first, [repeat]])
        if not segments:
            return False
        sent = next(k for k, s in c.chip.sent if s is segments[0])
        arrived = next((k for k, origin, _ in c.chip.backend.pair_replacements
                        if origin == repeat.tag), None)
        return (arrived is not None and taken_back(c, kept, first, repeat)
                and arrived - sent == 25)
    return happened


def sent_pair_replaced_twice(case, crossing):
    """An in-flight pair of two triplets is sent; the SL1 quadruplet takes it back, the pair
    is sent again with the replace flag, and the SL3 quadruplet takes it back once more.
    Two pairs of quadruplets enter the sorter between the first sending and the first
    replacement."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    sl3, sl3_repeat = replaced_track(case, 1, 10, t0, arrival, 24)
    sl1, sl1_repeat = replaced_track(case, 0, 10, t0, arrival + 2, 9)
    for k in range(2):
        sl3_quad = held_track(case, 1, 2 + 4 * k, t0, arrival + 4 + 2 * k)
        sl1_quad = held_track(case, 0, 2 + 4 * k, t0, arrival + 5 + 2 * k)
        case.expect(f"pair {k} entering before the replacement", "inflight", sl1_quad, sl3_quad)
    case.expect("pair of two triplets replaced twice after sending", "inflight", sl1, sl3)

    def happened(c, e):
        segments = pair_segments(c, [sl1, sl3, [sl1_repeat, sl3_repeat]])
        if len(segments) != 3 or not all(s.is_pair for s in segments):
            return False
        origins = [(s.first.origin, s.second.origin) for s in segments]
        words = [s.word() for s in segments]
        return (origins[1] == (sl1_repeat.tag, origins[0][1])
                and origins[2] == (sl1_repeat.tag, sl3_repeat.tag)
                and [w >> 61 & 1 for w in words] == [0, 1, 1]
                and len({w >> 51 & 0x3FF for w in words}) == 1)
    return happened


def sent_pairs_replaced_together(case, crossing):
    """Two in-flight pairs are picked in consecutive crossings, each the only pair of its pick,
    and the quadruplets of the SL1 triplet of one and of the SL3 triplet of the other arrive
    in one cycle, on ports 0 and 3. Both pairs are taken back, each on its replacement's
    port, and nothing is dropped."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    sl1, sl1_repeat = replaced_track(case, 0, 3, t0, arrival, 12)
    sl3, sl3_repeat = replaced_track(case, 1, 9, t0, arrival + 3, 9)
    sl1_kept = held_track(case, 1, 3, t0, arrival + 2)
    sl3_kept = held_track(case, 0, 9, t0, arrival + 5)
    case.expect("sent pair taken back by its SL1 part beside another sent pair's take-back",
                "inflight", sl1, sl1_kept)
    case.expect("sent pair taken back by its SL3 part beside another sent pair's take-back",
                "inflight", sl3_kept, sl3)

    def happened(c, e):
        return (arrived_together(c, [sl1_repeat, sl3_repeat])
                and taken_back(c, sl1_kept, sl1, sl1_repeat)
                and taken_back(c, sl3_kept, sl3, sl3_repeat))
    return happened


def second_pick_kept(case, crossing):
    """Over three crossings, pairs of two triplets that lose their picks fill the sorter's
    entries 0 to 3, so that a pair of two quadruplets and a pair of an SL1 triplet and an
    SL3 quadruplet take entries 4 and 5 and are picked together, the quadruplets first.
    The sent list keeps the second pick, and the SL1 quadruplet that arrives twelve cycles
    after its triplet takes that pair back. Each crossing brings two pairs at once in its
    phase-0 cycle and two in its phase-1 cycle, one in each half of the chamber."""
    t0 = crossing * 32 + 12
    start = top_cycle(case, crossing + 24, 0)
    triplet = (0, 1, 2)

    def pair(position_bin, arrival, sl1_layers=(0, 1, 2, 3), sl3_layers=(0, 1, 2, 3)):
        sl1 = held_track(case, 0, position_bin, t0, arrival, sl1_layers)
        sl3 = held_track(case, 1, position_bin, t0, arrival, sl3_layers)
        case.expect(f"pair in bin {position_bin} arriving in cycle {arrival}", "inflight",
                    sl1, sl3)
        return sl1, sl3

    # losers in entries 0 to 3, winners above them
    for offset, (low, high) in enumerate(((0, 1), (2, 3))):
        arrival = start + 3 * offset
        pair(low, arrival, triplet, triplet)
        pair(low + 6, arrival, triplet, triplet)
        pair(high, arrival + 1, triplet)
        pair(high + 6, arrival + 1, triplet)

    # the pair of two quadruplets and the pair with a triplet part, picked together
    arrival = start + 6
    quadruplets = pair(4, arrival)
    sl1, sl1_repeat = replaced_track(case, 0, 10, t0, arrival, 12)
    sl3 = held_track(case, 1, 10, t0, arrival)
    case.expect("pair with a triplet part picked second and kept", "inflight", sl1, sl3)

    def happened(c, e):
        first = next((cycle for cycle, s in c.chip.sent
                      if s.first.origin in {h.tag for h in quadruplets[0]}), None)
        second = next((cycle for cycle, s in c.chip.sent
                       if s.first.origin in {h.tag for h in sl1}), None)
        return (first is not None and second == first + 1
                and taken_back(c, sl3, sl1, sl1_repeat))
    return happened


def triplet_pair(case, position_bin, t0, arrival, gaps):
    """An SL1 and an SL3 triplet of layers 0 to 2 in one bin that reach the correlator in one
    cycle and pair in flight, on the SL3 port. gaps gives for each superlayer the cycles from
    the triplet to its quadruplet, or None for a triplet that stays. Returns the first three
    hits and the layer-3 hit (or None) of each superlayer."""
    tracks, repeats = [], []
    for superlayer, gap in enumerate(gaps):
        if gap is None:
            tracks.append(held_track(case, superlayer, position_bin, t0, arrival, (0, 1, 2)))
            repeats.append(None)
        else:
            first, repeat = replaced_track(case, superlayer, position_bin, t0, arrival, gap)
            tracks.append(first)
            repeats.append(repeat)
    return tracks, repeats


def sent_again(case, tracks, repeats):
    """The segments with a part from the pair's tracks or their quadruplets are the pair as
    first sent, with replace 0, and then the pair once more with replace 1, the same
    identifier and each replaced part's quadruplet in place of its triplet."""
    segments = pair_segments(case, list(tracks) + [[r for r in repeats if r is not None]])
    if len(segments) != 2 or not all(s.is_pair for s in segments):
        return False
    before, after = segments
    if before.first.origin not in {h.tag for h in tracks[0]} \
            or before.second.origin not in {h.tag for h in tracks[1]}:
        return False
    parts = [(repeat.tag, 2) if repeat is not None else (part.origin, part.quality)
             for repeat, part in zip(repeats, (before.first, before.second))]
    words = [s.word() for s in segments]
    return ([(part.origin, part.quality) for part in (after.first, after.second)] == parts
            and [w >> 61 & 1 for w in words] == [0, 1]
            and words[0] >> 51 & 0x3FF == words[1] >> 51 & 0x3FF)


def take_backs(case, repeats):
    """Arrival cycle and port of each replacement that took a sent pair back, or None."""
    found = []
    for repeat in repeats:
        cycle = next((k for k, origin, sent in case.chip.backend.pair_replacements
                      if origin == repeat.tag and sent), None)
        found.append(None if cycle is None else (cycle, case.emitted[repeat.tag][0]))
    return found


def arrived_together(case, repeats):
    """Every replacement took a sent pair back, all in one cycle."""
    found = take_backs(case, repeats)
    return None not in found and len({cycle for cycle, _ in found}) == 1


def sent_cycle(case, hits):
    return segment_of(case, hits)[0]


def second_pick_taken_back(case, crossing, superlayer, bins):
    """Two in-flight pairs of two triplets, one in each half of the chamber, enter the sorter
    in one cycle and are picked together, the even half's first. The quadruplet of the
    second pick's triplet of superlayer arrives twelve cycles later and takes that pair back
    on its own port, so the second pick must be in the sent list. bins gives the even and
    the odd half's bin."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    first, _ = triplet_pair(case, bins[0], t0, arrival, (None, None))
    gaps = (12, None) if superlayer == 0 else (None, 12)
    second, repeats = triplet_pair(case, bins[1], t0, arrival, gaps)
    name = f"SL{2 * superlayer + 1}"
    case.expect(f"first pick beside a second pick taken back by its {name} part", "inflight",
                *first)
    case.expect(f"second pick taken back by its {name} part", "inflight", *second)

    def happened(c, e):
        cycle = sent_cycle(c, first[0])
        return (cycle is not None and len(pair_segments(c, first)) == 1
                and sent_cycle(c, second[0]) == cycle + 1
                and None not in take_backs(c, [r for r in repeats if r is not None])
                and sent_again(c, second, repeats))
    return happened


def sent_pairs_sl3_together(case, crossing):
    """Two in-flight pairs of two triplets, two crossings apart and each the only pair of
    its pick. The SL3 quadruplets of both arrive in one cycle, on ports 2 and 3, and each
    takes its pair back on its own port."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    early, early_repeats = triplet_pair(case, 5, t0, arrival, (None, 18))
    late, late_repeats = triplet_pair(case, 11, t0 + 64, arrival + 6, (None, 12))
    case.expect("earlier pair taken back with another by SL3 parts", "inflight", *early)
    case.expect("later pair taken back with another by SL3 parts", "inflight", *late)

    def happened(c, e):
        return (arrived_together(c, [early_repeats[1], late_repeats[1]])
                and sent_cycle(c, late[0]) >= sent_cycle(c, early[0]) + 3
                and sent_again(c, early, early_repeats) and sent_again(c, late, late_repeats))
    return happened


def four_sent_pairs_taken_back(case, crossing):
    """Two picks of two in-flight pairs of triplets, a crossing apart. The SL1 quadruplets
    of the first pick's pairs and the SL3 quadruplets of the second pick's arrive in one
    cycle, on ports 0, 1, 2 and 3, and all four pairs are taken back, in port order."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    pairs = [triplet_pair(case, 1, t0, arrival, (15, None)),
             triplet_pair(case, 7, t0, arrival, (15, None)),
             triplet_pair(case, 3, t0 + 32, arrival + 3, (None, 12)),
             triplet_pair(case, 9, t0 + 32, arrival + 3, (None, 12))]
    for port, (tracks, _) in enumerate(pairs):
        case.expect(f"sent pair taken back on port {port}, four in one cycle", "inflight",
                    *tracks)

    def happened(c, e):
        repeats = [sl1_repeat or sl3_repeat for _, (sl1_repeat, sl3_repeat) in pairs]
        found = take_backs(c, repeats)
        if None in found or not all(sent_again(c, tracks, r) for tracks, r in pairs):
            return False
        resent = [pair_segments(c, tracks)[-1] for tracks, _ in pairs]
        order = [next(k for k, (_, s) in enumerate(c.chip.sent) if s is segment)
                 for segment in resent]
        return (arrived_together(c, repeats) and [port for _, port in found] == [0, 1, 2, 3]
                and sent_cycle(c, pairs[0][0][0]) + 1 == sent_cycle(c, pairs[1][0][0])
                and order == sorted(order))
    return happened


def fifth_pair_taken_back(case, crossing):
    """Five in-flight pairs of two triplets enter the sorter in three consecutive cycles, two,
    two and one, so that the last takes entry 4 and loses two picks to the older ones. Its
    SL1 quadruplet arrives after its own pick and takes it back."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    older = [triplet_pair(case, position_bin, t0, arrival + k // 2, (None, None))[0]
             for k, position_bin in enumerate((1, 7, 3, 9))]
    tracks, repeats = triplet_pair(case, 5, t0, arrival + 2, (18, None))
    for k, pair in enumerate(older):
        case.expect(f"pair of triplets {k} ahead of entry 4", "inflight", *pair)
    case.expect("pair of triplets in entry 4 taken back", "inflight", *tracks)

    def happened(c, e):
        picked = [sent_cycle(c, pair[0]) for pair in older]
        return (max(picked) < sent_cycle(c, tracks[0]) and take_backs(c, [repeats[0]])[0]
                and sent_again(c, tracks, repeats))
    return happened


def sent_pair_both_parts_beside(case, crossing):
    """Two in-flight pairs of triplets, each the only pair of its pick. The SL1 and SL3
    quadruplets of the first and the SL1 quadruplet of the second arrive in one cycle, on
    ports 0, 2 and 1. The first pair is taken back on port 0 with both quadruplets, and the
    second on port 1."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    both, both_repeats = triplet_pair(case, 4, t0, arrival, (15, 15))
    beside, beside_repeats = triplet_pair(case, 10, t0 + 32, arrival + 3, (12, None))
    case.expect("sent pair taken back by both parts in one cycle", "inflight", *both)
    case.expect("sent pair taken back beside one replaced in both parts", "inflight", *beside)

    def happened(c, e):
        repeats = both_repeats + [beside_repeats[0]]
        found = take_backs(c, repeats)
        return (arrived_together(c, repeats) and [port for _, port in found] == [0, 2, 1]
                and sent_again(c, both, both_repeats)
                and sent_again(c, beside, beside_repeats))
    return happened


def held_again_part_replaced(case, crossing, superlayer, position_bin):
    """An in-flight pair of two triplets is sent. The quadruplet of superlayer's triplet
    arrives in a phase-2 cycle, after that cycle's pick, and takes the pair back into the
    sorter with replace set. The other triplet's quadruplet arrives two cycles later, while
    the pair waits for the next pick, and takes its part's place in the held pair, which must
    keep its replace flag."""
    t0 = crossing * 32 + 12
    arrival = top_cycle(case, crossing + 24, 0)
    gaps = (13, 11) if superlayer == 1 else (11, 13)
    tracks, repeats = triplet_pair(case, position_bin, t0, arrival, gaps)
    name = f"SL{2 * superlayer + 1}"
    case.expect(f"pair taken back by its {name} part and replaced again while held",
                "inflight", *tracks)

    def happened(c, e):
        backend = c.chip.backend
        found = {origin: (cycle, sent) for cycle, origin, sent in backend.pair_replacements}
        taking, joining = repeats[superlayer], repeats[1 - superlayer]
        if taking.tag not in found or joining.tag not in found:
            return False
        (taken, from_list), (joined, joined_from_list) = found[taking.tag], found[joining.tag]
        return (from_list and not joined_from_list and joined == taken + 2
                and sent_again(c, tracks, repeats))
    return happened


def both_parts_replaced(case, crossing):
    """An in-flight pair of two triplets whose quadruplets both arrive in the sorter's next
    pick, so the pair sits it out and leaves with both quadruplets. Slow particles, so that
    each quadruplet has a beta term and a time zero 8 quarter ticks before its triplet's,
    in the crossing before, from which the segment's crossing number is taken anew."""
    t0 = crossing * 32 + SLOW_FINE
    arrival = top_cycle(case, crossing + 24, 0)
    sl3, sl3_repeat = replaced_track(case, 1, 4, t0, arrival, 5, SLOW_DELAY)
    sl1, sl1_repeat = replaced_track(case, 0, 4, t0, arrival + 2, 3, SLOW_DELAY)
    case.expect("both parts of a held pair replaced in one cycle", "inflight",
                sl1 + [sl1_repeat], sl3 + [sl3_repeat])

    def happened(c, e):
        tags = {h.tag for h in sl1 + sl3 + [sl1_repeat, sl3_repeat]}
        segments = [s for _, s in c.chip.sent
                    if tags & {s.first.origin, s.second.origin if s.second else None}]
        return (len(segments) == 1 and segments[0].is_pair
                and (segments[0].first.origin, segments[0].second.origin)
                == (sl1_repeat.tag, sl3_repeat.tag)
                and all(c.emitted[h.tag][1].t0 >> 5 != segments[0].first.t0 >> 5
                        for h in sl1 if h.tag in c.emitted)
                and segments[0].word() & 0x3F != 0
                and len({k for k, origin, _ in c.chip.backend.pair_replacements
                         if origin in (sl1_repeat.tag, sl3_repeat.tag)}) == 1)
    return happened


def pair_replace_tracks(case, crossing, step):
    """Replacements of either part of a pair, held in the sorter and sent; returns the next
    free crossing and the goals."""

    # replacements of either part while the pair is held in the sorter
    lookups = [pair_by_lookup_replaced(case, crossing + k * step, superlayer, gap)
               for k, (superlayer, gap) in enumerate(((0, 5), (1, 5), (0, 6), (1, 6), (0, 4)))]
    crossing += 5 * step
    slow = pair_by_lookup_replaced(case, crossing, 1, 5, SLOW_DELAY, SLOW_FINE - 8)
    crossing += step
    inflight = [pair_in_flight_replaced(case, crossing + k * step, superlayer, gap)
                for k, (superlayer, gap) in enumerate(((0, 3), (1, 3), (0, 5), (1, 5)))]
    crossing += 4 * step
    held = held_pair_sl1_replaced(case, crossing)
    crossing += step
    both = both_parts_replaced(case, crossing)
    crossing += step

    # replacements after the pair was sent, up to the end of the replacement window
    sent = [pair_by_lookup_replaced(case, crossing + k * step, superlayer, gap)
            for k, (superlayer, gap) in enumerate(((0, 10), (1, 10), (0, 24), (1, 24)))]
    crossing += 4 * step
    sent += [pair_in_flight_last_cycle(case, crossing + k * step, superlayer)
             for k, superlayer in enumerate((0, 1))]
    crossing += 2 * step
    sent += [pair_in_flight_replaced(case, crossing + k * step, superlayer, 12)
             for k, superlayer in enumerate((0, 1))]
    crossing += 2 * step
    twice = sent_pair_replaced_twice(case, crossing)
    crossing += step

    # the cycle after the pair entered the sorter, by every port that can bring the part
    entered = [pair_in_flight_replaced(case, crossing, 0, 3, 8),
               pair_in_flight_replaced(case, crossing + step, 1, 3, 2),
               pair_by_lookup_replaced(case, crossing + 2 * step, 1, 4),
               held_part_of_lookup_pair_replaced(case, crossing + 3 * step, 0),
               held_part_of_lookup_pair_replaced(case, crossing + 4 * step, 1)]
    crossing += 5 * step

    def every(tests):
        return lambda c, e: all(test(c, e) for test in tests)

    return crossing, [
        ("either part of a look-up pair replaced in the sorter, before and in the pick",
         every(lookups + [slow])),
        ("either part of an in-flight pair replaced in the sorter, also the part taken from "
         "the queue in the cycle before", every(inflight)),
        ("SL1 part of a pair held behind two pairs replaced", held),
        ("both parts of a pair replaced in one cycle", both),
        ("sent pairs taken back by the replacement of either part, up to 27 cycles after "
         "the triplet", every(sent)),
        ("a sent pair taken back twice, past two new pairs", twice),
        ("parts replaced in the cycle after their pair entered the sorter, from the odd SL1 "
         "and even SL3 queues, an SL3 head's look-up and either late hold", every(entered)),
    ]


def light_traffic(case, first_cycle, last_cycle, noise=0.1):
    rng = case.rng
    crossing = case.pin_crossing(first_cycle) + 1
    last = case.pin_crossing(last_cycle) - 20
    step = 0
    while crossing < last:
        position_bin = rng.choice([1, 2, 3, 4, 7, 8, 9, 10])
        if step % 3 == 0:
            pair_at(case, crossing, position_bin, rng.randint(0, 4), step % 2)
        elif step % 3 == 1:
            x = rng.uniform(10, 180)
            for superlayer in (0, 1):
                case.track(superlayer, x, rng.uniform(-0.4, 0.4),
                           crossing * 32 + rng.randrange(32), delay=rng.randint(1, 3))
        else:
            x, slope = wire_track(8 * position_bin + 3, -1 if step % 2 else 1)
            case.track(step % 2, x, slope, crossing * 32 + 20, delay=0, order=(0, 3, 1, 2))
        crossing += 8
        step += 1
    if noise:
        case.noise(first_cycle, last_cycle, fraction=noise, ages=(0, 6))


def core_reset_build(fall):
    case = Case("core_reset", seed=81, config=[(ADDR_CONTROL, 1)])
    case.add_bc0(FIRST_BC0)
    light_traffic(case, FIRST_BC0 + 30, 1300, noise=0.2)
    if fall is None:
        return case
    release = case.reset_pulse(fall)

    # blocked: after the release and before the next hit_bc0
    case.noise(release + 4, release + 200, fraction=0.3, ages=(0, 4))
    blocked_hits = sum(1 for port in case.ports for c in port if release <= c < release + 200)

    # hits on every port up to the fall of rst_n, in its last cycles and in the two cycles
    # after it rises, in which the pin registers are still held in reset
    for cycle in list(range(fall - 3, fall)) + list(range(release - 3, release + 2)):
        for port in range(4):
            if cycle not in case.ports[port]:
                word = hit_word(port, 48 * (port & 1) + 5 + 7 * port, 20,
                                case.pin_crossing(cycle) - 1, 9)
                case.raw_hit(port, cycle, word)

    case.add_bc0(release + 300)
    light_traffic(case, release + 330, release + 1200, noise=0.2)
    case.goals = [
        ("hits blocked", lambda c, e: c.counter("HITS_BLOCKED") == blocked_hits),
        ("hits around the release not offered", lambda c, e: all(
            c.counter("HITS_OFFERED", port) == sum(1 for k in c.ports[port] if k >= release + 2)
            for port in range(4))),
        ("traffic after the reset", lambda c, e: c.counter("SEGMENTS_SENT") > 10),
    ]
    return case


def case_core_reset():
    """rst_n falls 1 ns after the edge that loads a segment into seg_data. The fall is found
    by a run of the model without it; the hits before it do not depend on it, and those
    placed in its last cycles reach seg_data only after it."""
    probe = core_reset_build(None).run(3)
    fall = next(cycle for cycle, (valid, _, _) in enumerate(probe.outputs)
                if cycle >= 1300 and valid)
    loaded = probe.outputs[fall][2] != 0
    case = core_reset_build(fall)
    case.goals += [
        ("a segment on seg_data when rst_n falls", lambda c, e: loaded),
        ("no segment while rst_n is low", lambda c, e: all(
            c.outputs[cycle] == (0, 0, 0) for cycle in range(fall, fall + MIN_RESET))),
    ]
    return case


def case_fabric_reset():
    case = Case("fabric_reset", seed=91, config=[(ADDR_WIDTH, 0x3F01), (ADDR_COUNTER_CLEAR, 0)])
    case.add_bc0(FIRST_BC0)
    light_traffic(case, FIRST_BC0 + 30, FIRST_BC0 + 1800, noise=0.05)
    case.goals = [
        ("segments", lambda c, e: c.counter("SEGMENTS_SENT") > 10),
        ("pairs", lambda c, e: c.counter("PAIRS") > 3),
    ]
    return case


RESET_PULSES = 12  # two for each hclk cycle of a read, alone and with hresetn
PULSE_SPACING = 250
PULSE_PERIOD = 340


def reset_pulses(case):
    """(fall, release) of every rst_n pulse after the initial reset."""
    pulses = []
    for cycle in sorted(case.reset_low):
        if cycle < RESET_CYCLES:
            continue
        if pulses and pulses[-1][1] == cycle:
            pulses[-1][1] = cycle + 1
        else:
            pulses.append([cycle, cycle + 1])
    return [tuple(p) for p in pulses]


def pulses_spaced(case, events):
    releases = [RESET_CYCLES] + [release for _, release in reset_pulses(case)]
    return all(fall - release >= PULSE_SPACING
               for (fall, _), release in zip(reset_pulses(case), releases))


def traffic_after_every_pulse(case, events):
    pulses = reset_pulses(case)
    ends = [fall for fall, _ in pulses[1:]] + [case.length]
    for (_, release), end in zip(pulses, ends):
        bc0 = [c for c in case.bc0 if release <= c < end]
        if not bc0 or not any(min(bc0) < c < end for c, _ in case.chip.sent):
            return False
    return True


def case_both_resets():
    case = Case("both_resets", seed=101, config=[(ADDR_CONTROL, 1)])
    case.add_bc0(FIRST_BC0)
    start = FIRST_BC0 + 30
    for n in range(RESET_PULSES):
        pulse = 1000 + n * PULSE_PERIOD
        light_traffic(case, start, pulse, noise=0.1)
        release = case.reset_pulse(pulse)
        case.add_bc0(release + 110)
        start = release + 140
    light_traffic(case, start, start + 700, noise=0.1)
    case.goals = [
        ("rst_n pulses", lambda c, e: len(reset_pulses(c)) >= RESET_PULSES),
        ("pulses of the shortest length", lambda c, e: all(
            release - fall == MIN_RESET for fall, release in reset_pulses(c))),
        ("pulses spaced from the previous release", pulses_spaced),
        ("hit_bc0 and segments after every pulse", traffic_after_every_pulse),
        ("segments after the last reset", lambda c, e: c.counter("SEGMENTS_SENT") > 5),
        ("stream length", lambda c, e: c.length < 6000),
    ]
    return case


# JOINT FIT OF INCLINED TRACKS

# the two tracks of the fit's fault report: (layer, tube, quarter ticks after the start of
# crossing C), in time order, with the track's time zero and slope
REPORTED_TRACKS = (
    (((3, 11, 107), (0, 11, 122), (2, 11, 233), (1, 11, 459)), 2, 0.343),
    (((1, 13, 107), (3, 13, 210), (2, 14, 363), (0, 14, 466)), 5, 0.1),
)
FIT_SLOPES = (0.3, 0.6)  # half-cells per layer, either sign
FIT_DRIFTS = (0.06, 0.94)  # of a half-cell


def fit_target(case, t0, slope):
    """Time zero (crossing index and quarter ticks) and slope field of a track."""
    index = (index_base(case) + t0 // 32) % 256
    return index * 32 + t0 % 32, round(512 * slope)


def fit_right(case, track):
    """The candidate of the track's last hit is a quadruplet with the track's time zero (within
    8 quarter ticks), a beta within 8 of 0 and the slope within 32."""
    hits, t0, slope = track
    last = max(hits, key=lambda h: case.hit_cycles[h.tag])
    emitted = case.emitted.get(last.tag)
    if emitted is None:
        return False
    candidate = emitted[1]
    target_t0, target_slope = fit_target(case, t0, slope)
    return (candidate.quality == 2 and time_distance(candidate.t0, target_t0) <= 8
            and abs(candidate.beta) <= 8 and abs(candidate.slope - target_slope) <= 32)


def inclined_track(rng, superlayer, half):
    """A track at 0.3 to 0.6 half-cell per layer of either sign, all four drifts within 6 to 94%
    of a half-cell, away from the seam and the chamber's edges."""
    while True:
        slope = rng.choice((-1, 1)) * rng.uniform(*FIT_SLOPES)
        x = 96 * half + rng.uniform(10, 86)
        hits = track_hits(superlayer, x, slope, 0)
        drifts = [abs(x + slope * (h.layer - 1.5) - (2 * h.tube + (h.layer & 1))) for h in hits]
        if len(hits) == 4 and all(FIT_DRIFTS[0] <= d <= FIT_DRIFTS[1] for d in drifts):
            return x, slope


def edge_lanes(spread):
    """Lane triplets of either type, in order of their time spread, with an option whose
    drift lies on an edge of its window (0 or 512). A triplet is given by the steps from its
    middle cell to its outer cells (-1 or +1) and its times in ticks, the middle one 0. Each
    comes with its edge (laterality, drift, value) and the lane's result without that
    laterality."""
    for size in range(spread + 1):
        for typ, steps in itertools.product((0, 1), itertools.product((-1, 1), repeat=2)):
            for below, above in itertools.product(range(-size, size + 1), repeat=2):
                times = (below, 0, above)
                if max(times) - min(times) != size:
                    continue
                triplet = ((100 + steps[0], below, 0), (100, 0, 0), (100 + steps[1], above, 0))
                lane = solve_lane(typ, triplet, 0)
                if lane is None:
                    continue
                for option in lane.options:
                    for drift, time in enumerate(times):
                        value = 4 * time - option.t0c
                        if value in (0, 512):
                            rest = solve_lane(typ, triplet, 0, without=option.laterality)
                            yield (option.laterality, drift, value), typ, steps, times, lane, rest


def single_fields(candidate):
    """What a single's segment word carries of a candidate."""
    if candidate is None:
        return None
    return (candidate.quality, candidate.t0, candidate.pos, candidate.slope >> 3,
            saturate(candidate.beta, 8) >> 2)


def edge_tracks(spread=128):
    """For each window edge that can change a segment, the first track found that shows it:
    a lone type A triplet where the edge moves the lane's choice, or else a quadruplet where
    it moves the fit. A track is given by its cells as steps from the layer-1 cell and its
    times in ticks, layers 0 to 3 (None for a layer without a hit), with its candidate."""
    config = Config()
    found = {}
    for edge, typ, steps, times, lane, rest in edge_lanes(spread):
        if edge in found:
            continue
        if typ == 0 and lane.options[0].laterality == edge[0]:
            candidate = fit([lane], 0, 1, config)
            if single_fields(candidate) != single_fields(fit([rest], 0, 1, config)):
                found[edge] = ((steps[0], 0, steps[1], None), times + (None,), candidate)
                continue
        # the quadruplet's fourth cell is a step from the lane's outer cell on that side
        for step, time in itertools.product((-1, 1), range(-spread, spread + 1)):
            if typ == 0:
                cells = (steps[0], 0, steps[1], steps[1] + step)
                track_times = times + (time,)
                layers = (1, 2, 3)
            else:
                cells = (steps[0] + step, steps[0], 0, steps[1])
                track_times = (time,) + times
                layers = (0, 1, 2)
            # the later hit of layers 1 and 2 comes last, at most 12 crossings after the others
            if max(track_times) - min(track_times) > spread \
                    or max(track_times) - max(track_times[1:3]) > 96:
                continue
            other = solve_lane(1 - typ, tuple((100 + cells[layer], track_times[layer], 0)
                                              for layer in layers), 0)
            if other is None:
                continue
            pair, pair_without = ((lane, other), (rest, other)) if typ == 0 \
                else ((other, lane), (other, rest))
            candidate = fit(pair, 0, 1, config)
            if single_fields(candidate) != single_fields(fit(pair_without, 0, 1, config)):
                found[edge] = (tuple(cell - cells[1] for cell in cells), track_times, candidate)
                break
    return [(edge, *found[edge]) for edge in sorted(found)]


def case_fit():
    case = Case("fit", seed=57)
    case.add_bc0(FIRST_BC0)
    rng = case.rng
    crossing = 20

    # the reported tracks, each hit at the pins in its own crossing, in time order
    reported = []
    for hit_list, phase, slope in REPORTED_TRACKS:
        hits, pin = [], crossing
        for layer, tube, time in hit_list:
            hit = Hit(0, layer, tube, 32 * crossing + time, STORE_WIDTH)
            pin = max(pin + 1, hit.crossing)
            case.place(hit, case.pin_cycle(pin), search=1)
            hits.append(hit)
        reported.append((hits, 32 * crossing + phase, slope))
        crossing += 30

    # inclined tracks in every arrival order, four at a time, one on each port
    sample = []
    orders = list(itertools.permutations(range(4))) * 2
    for round_start in range(0, len(orders), 4):
        for port, order in enumerate(orders[round_start:round_start + 4]):
            # a hit reaches the pins at most 15 crossings after its time, which a track
            # whose earliest hit comes last must leave room for
            while True:
                x, slope = inclined_track(rng, port >> 1, port & 1)
                t0 = 32 * crossing + rng.randrange(32)
                by_layer = {h.layer: h for h in track_hits(port >> 1, x, slope, t0)}
                if max(by_layer[layer].crossing for layer in order[:3]) + 4 \
                        <= by_layer[order[3]].crossing + 15:
                    break
            hits = case.track(port >> 1, x, slope, t0, layers=order[:3], order=order[:3],
                              delay=0, width=STORE_WIDTH)
            # the last hit comes after the hold window of the third one's triplet, so that
            # a triplet with another time zero cannot suppress the quadruplet
            last = track_hits(port >> 1, x, slope, t0, layers=order[3:], width=STORE_WIDTH)[0]
            case.place(last, max(case.hit_cycles[hits[-1].tag] + 5,
                                 case.pin_cycle(last.crossing)), search=45, age_limit=15)
            sample.append((hits + [last], t0, slope))
        crossing += 30
    # in SL1's low partition, tracks whose pair is the second option of lanes 0 and 2 with
    # t0c_B below t0c_A: a later hit in slot 1 of the layer-0 cell puts a second type A
    # triplet into lane 1 (slope, position, phase, last layer, that hit's time in ticks)
    second = []
    for slope, x, phase, last, ticks in ((0.56, 54.443, 23, 1, 109), (0.56, 54.443, 23, 2, 28),
                                         (-0.4, 41.467, 4, 1, 35), (-0.4, 41.467, 4, 2, 5),
                                         (0.459, 28.56, 9, 1, 31), (0.459, 28.56, 9, 2, 6)):
        hits = {h.layer: h for h in track_hits(0, x, slope, 32 * crossing + phase,
                                                width=STORE_WIDTH)}
        extra = Hit(0, 0, hits[0].tube, 32 * crossing + 4 * ticks, STORE_WIDTH)
        other = 3 - last
        cycle = case.pin_cycle(max(h.crossing for h in hits.values()) + 1)
        for k, hit in enumerate((hits[0], extra, hits[3], hits[other], hits[last])):
            case.place(hit, cycle + 2 * k, search=1)
        second.append(([hits[layer] for layer in (0, 3, other, last)], 32 * crossing + phase,
                       slope))
        crossing += 30
    case.fit_tracks = reported, sample + second

    # for each edge of a drift window that can change a segment, a lone triplet or a
    # quadruplet that shows it, one on each port in turn; the later hit of layers 1 and 2
    # comes last, so that only its search finds the triplets
    case.edge_tracks = []
    edges = {}
    for edge, cells, times, candidate in edge_tracks():
        edges.setdefault((cells, times), (candidate, []))[1].append(edge)
    for number, ((cells, times), (candidate, covered)) in enumerate(edges.items()):
        port = number % 4
        column = 6 + 24 * (port & 1) + 2 * (number // 4)
        start = 32 * crossing - 4 * min(t for t in times if t is not None)
        hits = [Hit(port >> 1, layer, 48 * (port & 1) + column + (1 + cell - (layer & 1)) // 2,
                    start + 4 * ticks, STORE_WIDTH)
                for layer, (cell, ticks) in enumerate(zip(cells, times)) if cell is not None]
        last = max(hits[1:3], key=lambda h: h.time)
        cycle = 0
        for hit in sorted((h for h in hits if h is not last), key=lambda h: h.time) + [last]:
            cycle = case.place(hit, max(cycle, case.pin_cycle(hit.crossing + 1)), search=1) + 2
        case.edge_tracks.append((covered, hits, candidate))
        crossing += 30

    def outer_last(c, e):
        layers = {max(track[0], key=lambda h: c.hit_cycles[h.tag]).layer
                  for track in sample if fit_right(c, track)}
        return {0, 3} <= layers

    def edges_sent(c, e):
        for _, hits, candidate in c.edge_tracks:
            last = max(hits, key=lambda h: c.hit_cycles[h.tag])
            emitted = c.emitted.get(last.tag)
            if emitted is None:
                return False
            seen, planned = single_fields(emitted[1]), single_fields(candidate)
            if (seen[0], seen[3], seen[4]) != (planned[0], planned[3], planned[4]):
                return False
            segment = segment_of(c, hits)[1]
            if segment is None or segment.is_pair:
                return False
        return True

    case.goals = [
        ("the reported tracks as quadruplets with their time zero, beta 0 and their slope",
         lambda c, e: all(fit_right(c, track) for track in reported)),
        ("nine in ten inclined tracks right",
         lambda c, e: 10 * sum(fit_right(c, track) for track in sample) >= 9 * len(sample)),
        ("right quadruplets completed in layers 0 and 3", outer_last),
        ("the tracks paired through the second options right",
         lambda c, e: all(fit_right(c, track) for track in second)),
        ("every edge track sent as a single with its quality, slope and beta", edges_sent),
        ("the 32 window edges that can change a segment",
         lambda c, e: sum(len(covered) for covered, _, _ in c.edge_tracks) == 32),
    ]
    return case


CASES = {
    "workload": case_workload,
    "seam": case_seam,
    "pairs": case_pairs,
    "acceptance": case_acceptance,
    "orbit": case_orbit,
    "late": case_late,
    "replace": case_replace,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "both_resets": case_both_resets,
    "bc0_step": case_bc0_step,
    "fit": case_fit,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test cases from the model.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    options = parser.parse_args(argv)
    failures = 0
    for name in options.cases:
        started = time.time()
        case = CASES[name]().run(options.lanes)
        case.write(os.path.join(options.out, name))
        print(case.summary())
        missed = case.check_goals()
        for label in missed:
            print(f"  MISSED: {label}")
        failures += len(missed)
        print(f"  written in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
