import os
import sys
import tempfile

from .tpg_model import (ADDR_BC0_ERRORS, ADDR_COUNTER_CLEAR, ADDR_LATE_OVERFLOW,
                        ADDR_LATE_REMOVED, ADDR_PAIRS, ADDR_REPLACE_UNMATCHED,
                        ADDR_SORTER_DROPS, LATERALITIES, ORBIT, Backend, Candidate, Chip,
                        Config, GhostArbiter, LaneResult, Part, RegisterFile, Segment,
                        counter_address, fit, hit_word, lane_solutions, relative_time, search,
                        solve_lane)
from .tracks import track_hits

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(label, got, want):
    if got != want:
        raise AssertionError(f"{label}: got {got}, want {want}")


# MEAN-TIMER

@check
def mean_timer_vertical_track():
    # track a quarter cell right of the layer-0 wire of column 10, t0 = 40 ticks
    # drifts 0.25, 0.75 and 0.25 half-cells are 32, 96 and 32 ticks
    lane = solve_lane(0, ((20, 72, 0), (21, 136, 1), (20, 72, 0)), ivel=0)
    expect("sigma", lane.sigma, 1)
    expect("t0c in quarter ticks", lane.t0c, 160)
    expect("slope", lane.slope, 0)
    expect("position in 1/64 half-cell", lane.pos, 20 * 64 + 16)

    # the mirror image, a quarter cell left of the wire
    lane = solve_lane(0, ((20, 72, 0), (19, 136, 0), (20, 72, 0)), ivel=0)
    expect("mirror sigma", lane.sigma, -1)
    expect("mirror t0c", lane.t0c, 160)
    expect("mirror position", lane.pos, 20 * 64 - 16)

    # type B, three quarters of a cell left of wire 21, with t0c = t0q - 2 ivel
    lane = solve_lane(1, ((21, 136, 0), (20, 72, 0), (21, 136, 0)), ivel=5)
    expect("type B sigma", lane.sigma, -1)
    expect("type B t0c", lane.t0c, 160 - 10)
    expect("type B position", lane.pos, 20 * 64 + 16)


@check
def mean_timer_drift_out_of_range():
    # a drift beyond one half-cell solves with no laterality
    expect("no solution", solve_lane(0, ((20, 0, 0), (21, 200, 0), (20, 0, 0)), ivel=0), None)


@check
def mean_timer_inclined_mixed():
    # track at 0.75 half-cell per layer through cells 20, 21 and 22, t0 = 40 ticks, right of
    # wire 20 by 0.125 and left of wires 21 and 22 by 0.125 and 0.375
    triplet = ((20, 56, 0), (21, 56, 1), (22, 88, 0))
    expect("valid lateralities", [s[0] for s in lane_solutions(triplet)], [4, 5])
    lane = solve_lane(0, triplet, ivel=0)
    expect("laterality", LATERALITIES[lane.laterality], (1, -1, -1))
    expect("sigma", lane.sigma, 1)
    expect("t0c", lane.t0c, 160)
    expect("slope", lane.slope, 384)
    expect("position", lane.pos, 1360)


@check
def mean_timer_laterality_ties():
    # drift 0 in layer 0: equal solutions whose sigma0 differs, the earlier one is taken
    triplet = ((20, 0, 0), (19, 64, 0), (20, 128, 0))
    expect("valid lateralities", [s[0] for s in lane_solutions(triplet)], [1, 2])
    lane = solve_lane(0, triplet, ivel=0)
    expect("laterality left", lane.laterality, 1)
    expect("sigma left", lane.sigma, -1)
    expect("slope left", lane.slope, -256)
    expect("position left", lane.pos, 1232)
    lane = solve_lane(0, ((20, 0, 0), (21, 64, 0), (20, 128, 0)), ivel=0)
    expect("laterality right", lane.laterality, 0)
    expect("sigma right", lane.sigma, 1)

    # through three wires: all six solve alike
    lane = solve_lane(1, ((21, 30, 0), (20, 30, 0), (19, 30, 0)), ivel=0)
    expect("through the wires", (lane.laterality, lane.sigma, lane.t0c, lane.slope),
           (0, 1, 120, -512))


@check
def mean_timer_mixed_only():
    # type B at -1.5 half-cells per layer through cells 23, 22 and 21, t0 = 40 ticks; no
    # alternating laterality fits, and the mirror track at -0.5 has the smaller slope
    triplet = ((23, 72, 0), (22, 72, 0), (21, 136, 0))
    expect("valid lateralities", [s[0] for s in lane_solutions(triplet)], [4, 5])
    lane = solve_lane(1, triplet, ivel=3)
    expect("laterality", LATERALITIES[lane.laterality], (-1, 1, 1))
    expect("sigma", lane.sigma, -1)
    expect("t0c", lane.t0c, 160 - 6)
    expect("slope", lane.slope, -256)
    expect("position", lane.pos, 1440)


@check
def quadruplet_fit():
    config = Config(fit=0x104000)
    a = solve_lane(0, ((20, 72, 0), (21, 136, 0), (20, 72, 0)), ivel=0)
    b = solve_lane(1, ((21, 136, 0), (20, 72, 0), (21, 140, 0)), ivel=0)
    candidate = fit([a, b], 32, 2, config)
    expect("quality", candidate.quality, 2)
    delta = b.t0c - a.t0c
    expect("beta", candidate.beta, (delta * 16) >> 4)
    expect("t0", candidate.t0, (32 * 32 + 2 * a.t0c - b.t0c) % 8192)
    expect("group", candidate.group, ((a.pos + b.pos) >> 1) >> 9)


@check
def lane_options():
    # type A of the reported track at +0.343 half-cell per layer: the ghost (+1,-1,+1) has the
    # smaller |M|, the track's own (-1,-1,+1) comes second
    lane = solve_lane(0, ((24, 30, 0), (25, 114, 0), (24, 58, 0)), ivel=0)
    expect("options", [(o.laterality, o.t0c, o.slope) for o in lane.options],
           [(0, 60, 56), (3, 0, 176)])
    expect("triplet laterality", (lane.laterality, lane.t0c), (0, 60))

    # through three wires all six solve: the smallest |M| and the first other one
    lane = solve_lane(1, ((21, 30, 0), (20, 30, 0), (19, 30, 0)), ivel=0)
    expect("options through the wires", [o.laterality for o in lane.options], [0, 1])


def option(typ, laterality, t0c, cells):
    return LaneResult(typ, t0c, 0, 0, LATERALITIES[laterality][0], cells, laterality)


def lane_of(typ, cells, *options):
    first = options[0]
    return LaneResult(typ, first.t0c, first.pos, first.slope, first.sigma, cells,
                      first.laterality, False, options)


@check
def fit_laterality_pairs():
    config = Config(fit=0x104000)
    cells_a = ((20, 0), (21, 0), (20, 0))
    cells_b = ((21, 0), (20, 0), (21, 0))

    # sides in layers 1 and 2: (-1,+1) of A against (+1,+1) of B never join
    a = lane_of(0, cells_a, option(0, 0, 100, cells_a))
    b = lane_of(1, cells_b, option(1, 2, 100, cells_b))
    expect("sides disagree", fit([a, b], 0, 1, config).quality, 0)

    # of the pairs that join, the time zeros closest together win, the earlier on a tie
    a = lane_of(0, cells_a, option(0, 0, 100, cells_a), option(0, 3, 140, cells_a))
    b = lane_of(1, cells_b, option(1, 1, 150, cells_b), option(1, 4, 110, cells_b))
    candidate = fit([a, b], 0, 1, config)
    expect("closest pair", (candidate.quality, candidate.t0, candidate.beta), (2, 90, 10))
    b = lane_of(1, cells_b, option(1, 1, 90, cells_b), option(1, 4, 110, cells_b))
    expect("tie", fit([a, b], 0, 1, config).t0, 110)

    # the reported track through tube 11 at +0.343 half-cell per layer, layer 1 last
    entries = {(3, 12, 0): 107 // 4, (0, 12, 0): 122 // 4, (2, 12, 0): 233 // 4}
    chosen, _ = search(1, 12, 459 // 4, 0, entries, 3)
    candidate = fit([solve_lane(typ, triplet, 0) for typ, triplet in chosen], 0, 1, config)
    expect("reported track", (candidate.quality, candidate.t0, candidate.beta, candidate.slope),
           (2, 0, 0, 176))


@check
def outer_hit_other_type():
    # the reported track at +0.1 half-cell per layer, layer 0 last, and the same with layer 3
    hits = {1: (14, 107), 3: (14, 210), 2: (15, 363), 0: (15, 466)}
    config = Config(fit=0x104000)
    for last in (0, 3):
        entries = {(layer, column, 0): time // 4 for layer, (column, time) in hits.items()
                   if layer != last}
        chosen, _ = search(last, hits[last][0], hits[last][1] // 4, 0, entries, 3)
        expect(f"layer {last} lane types", [typ for typ, _ in chosen], [0, 1])
        candidate = fit([solve_lane(typ, triplet, 0) for typ, triplet in chosen], 0, last,
                        config)
        expect(f"layer {last} quadruplet", (candidate.quality, candidate.beta, candidate.slope),
               (2, 0, 52))


@check
def outer_cell_reach():
    # a track stepping -1 half-cell a layer, layer 0 last: the layer-3 cell three half-cells
    # away is read for a hit in an even column and not for one in an odd column
    for x, want in ((20.4, [1, 2]), (22.4, [1])):
        chip, cycle = aligned_chip()
        number = chip.number + (chip.phase + 30) // 3
        hits = {h.layer: h for h in track_hits(0, x, -0.6, (number - 14) * 32)}
        pins = {cycle + 30 + 3 * k: hits[layer] for k, layer in enumerate((1, 2, 3, 0))}
        found = run_hits(chip, cycle, pins)
        expect(f"qualities at x {x}", [c.quality for c in found], want)


# TIME RECONSTRUCTION

@check
def time_across_epoch():
    # search in the epoch starting at index 32 (epoch bit 0)
    expect("same epoch", relative_time(3 << 3 | 5, 0, 0), 8 * 3 + 5)
    expect("same parity, index 30", relative_time(30 << 3 | 1, 0, 0), 8 * -2 + 1)
    expect("previous epoch, index 29", relative_time(29 << 3 | 5, 1, 0), 8 * -3 + 5)
    expect("previous epoch, index 20", relative_time(20 << 3, 1, 0), 8 * -12)
    # search in the epoch starting at index 48 (epoch bit 1)
    expect("odd epoch, index 50", relative_time((50 & 31) << 3, 1, 1), 16)
    expect("odd epoch, index 40", relative_time((40 & 31) << 3 | 7, 0, 1), 8 * -8 + 7)


@check
def track_across_epoch_in_chip():
    # a vertical track, two hits stored before an epoch boundary and two after it
    chip, cycle = aligned_chip()

    def counter_at(k):
        steps = (chip.phase + k - cycle) // 3
        return (chip.number + steps) % 3564, (chip.index + steps) % 256

    boundary = next(k for k in range(cycle + 60, cycle + 200)
                    if counter_at(k + 1)[1] % 16 == 0 and counter_at(k)[1] % 16 == 15)
    number, index = counter_at(boundary - 5)
    hit_crossing = number - 1
    t0 = hit_crossing * 32 - 256 + 8
    hits = track_hits(0, 20.5, 0.0, t0)
    pins = dict(zip((boundary - 6, boundary - 3, boundary + 3, boundary + 6), hits))
    found = run_hits(chip, cycle, pins)
    t0_index = (index - (number - t0 // 32)) % 256
    # the layer-2 search sends a triplet, and the layer-3 search its quadruplet
    expect("qualities", [c.quality for c in found], [0, 2])
    expect("replace flags", [c.replace for c in found], [0, 1])
    for c in found:
        expect("time zero", c.t0, t0_index * 32 + (t0 % 32) // 4 * 4)
        expect("position", c.pos, int((20.5 + 2) * 64))


# GHOST ARBITER

def candidate(quality, t0, group=3):
    return Candidate(quality, group, t0, group << 9, 0, 0, 1, 1)


@check
def arbiter_hold_merge():
    arbiter = GhostArbiter()
    schedule = {0: candidate(0, 1000), 2: candidate(2, 1010), 4: candidate(0, 1020)}
    outputs, suppressed = {}, 0
    for cycle in range(40):
        s, _ = arbiter.step(schedule.get(cycle))
        suppressed += s
        if arbiter.output is not None:
            outputs[cycle] = arbiter.output
    expect("emission cycles", list(outputs), [3])
    expect("merged quality", outputs[3].quality, 2)
    expect("serial", outputs[3].serial, 1)
    expect("suppressed", suppressed, 1)


@check
def arbiter_replace_after_sent():
    arbiter = GhostArbiter()
    schedule = {0: candidate(0, 1000), 5: candidate(2, 1030), 40: candidate(2, 3000),
                60: candidate(0, 3010), 70: candidate(0, 3010), 96: candidate(2, 3020)}
    outputs = {}
    for cycle in range(120):
        arbiter.step(schedule.get(cycle))
        if arbiter.output is not None:
            outputs[cycle] = (arbiter.output.serial, arbiter.output.replace,
                              arbiter.output.quality)
    # emitted at 43 and sent up to cycle 67; emitted at 73 and sent up to cycle 97
    expect("outputs", outputs, {3: (1, 0, 0), 8: (1, 1, 2), 43: (2, 0, 2), 73: (3, 0, 0),
                                99: (3, 1, 2)})


@check
def arbiter_life_ends():
    arbiter = GhostArbiter()
    schedule = {0: candidate(0, 1000), 27: candidate(0, 1010), 28: candidate(0, 1020)}
    outputs = {}
    for cycle in range(60):
        arbiter.step(schedule.get(cycle))
        if arbiter.output is not None:
            outputs[cycle] = arbiter.output.serial
    # sent at the end of cycle 3, still sent in cycle 27, empty in cycle 28
    expect("outputs", outputs, {3: 1, 31: 2})


# CROSSING COUNTER

def idle_hits():
    return [(0, 0, None)] * 4


def aligned_chip(bc0_cycle=100):
    chip = Chip()
    for cycle in range(bc0_cycle + 40):
        chip.step(1 if cycle >= 10 else 0, cycle == bc0_cycle, idle_hits())
    return chip, bc0_cycle + 40


def run_hits(chip, cycle, pins):
    found = []
    for k in range(cycle, max(pins) + 60):
        port_hits = list(idle_hits())
        if k in pins:
            port_hits[pins[k].port] = (1, pins[k].word(), None)
        chip.step(1, 0, port_hits)
        for partition in chip.partitions:
            if partition.output is not None:
                found.append(partition.output)
    return found


@check
def counter_alignment():
    chip = Chip()
    bc0 = [100, 100 + 3 * 3564, 100 + 3 * 3564 + 50]
    trace = {}
    for cycle in range(bc0[2] + 20):
        out = chip.step(1 if cycle >= 10 else 0, cycle in bc0, idle_hits())
        trace[cycle] = (chip.number, chip.phase, out[1])
    # trace holds the state after the edge that ends the cycle
    expect("crossing 0 phase 0 in cycle n+2", trace[101][:2], (0, 0))
    expect("seg_first low before alignment", [trace[c][2] for c in range(0, 103)], [0] * 103)
    expect("seg_first in n+3 and n+6", [trace[c][2] for c in range(102, 109)],
           [0, 1, 0, 0, 1, 0, 0])
    expect("last crossing of the orbit", trace[bc0[1]][:2], (3563, 2))
    expect("in-step hit_bc0", trace[bc0[1] + 1][:2], (0, 0))
    expect("errors after the in-step hit_bc0", chip.read(ADDR_BC0_ERRORS), 1)
    expect("out-of-step hit_bc0 reloads", trace[bc0[2] + 1][:2], (0, 0))


@check
def reset_synchronizer_release():
    chip = Chip()
    phases = []
    for cycle in range(20):
        chip.step(1 if cycle >= 5 else 0, 0, idle_hits())
        phases.append(chip.phase)
    # rst_n rises in cycle 5, the logic first moves at the edge that ends cycle 7
    expect("phases", phases[:10], [0, 0, 0, 0, 0, 0, 0, 1, 2, 0])


# COUNTERS

@check
def partition_pulses_counted_a_cycle_late():
    # one accepted hit at port 0's pins in cycle k: the top counts the offer in cycle k, the
    # partition pulses stat_hit_accepted in cycle k + 3 and the counter takes it in k + 4
    def run(clear=None):
        chip, cycle = aligned_chip()
        word = hit_word(0, 10, 20, chip.number, 0)
        offered = accepted = None
        for k in range(cycle, cycle + 12):
            hits = [(1, word, None)] + idle_hits()[1:] if k == cycle else idle_hits()
            chip.step(1, 0, hits, (ADDR_COUNTER_CLEAR, 0) if k - cycle == clear else None)
            if offered is None and chip.read(counter_address("HITS_OFFERED", 0)):
                offered = k - cycle
            if accepted is None and chip.read(counter_address("HITS_ACCEPTED", 0)):
                accepted = k - cycle
        return offered, accepted

    expect("offer and acceptance", run(), (0, 4))
    expect("clear in the pulse's cycle at the partition", run(clear=3), (0, 4))
    expect("clear in the cycle the pulse reaches the counter", run(clear=4), (0, None))
    expect("clear in the offer's cycle", run(clear=0), (None, 4))


# TOP BOUNDARY

@check
def candidate_to_input_stage():
    # the arbiter's output register, then two boundary registers and the input stage
    chip, cycle = aligned_chip()
    t0 = (chip.number - 1) * 32 - 256 + 8
    hits = track_hits(0, 20.5, 0.0, t0)
    pins = {cycle + 3 * k: hit for k, hit in enumerate(hits)}
    emitted = staged = None
    for k in range(cycle, cycle + 80):
        port_hits = list(idle_hits())
        if k in pins:
            port_hits[pins[k].port] = (1, pins[k].word(), None)
        chip.step(1, 0, port_hits)
        if emitted is None and chip.partitions[0].output is not None:
            emitted = k
        if staged is None and any(chip.backend.stage):
            staged = k
    expect("edges from the output register to the input stage", staged - emitted, 3)


# SEARCH ORDER

@check
def triplet_order_and_overflow():
    # a layer-1 hit with every neighbour filled: type A first, lanes in index order
    entries = {}
    for layer in (0, 2, 3):
        for column in range(8, 14):
            for slot in (0, 1):
                entries[(layer, column, slot)] = 0
    chosen, overflow = search(1, 10, 0, 0, entries, 4)
    expect("overflow", overflow, True)
    expect("first lane type", chosen[0][0], 0)
    expect("first lane cells", [c[0] for c in chosen[0][1]], [20, 21, 20])
    expect("second lane slots", [c[2] for c in chosen[1][1]], [0, 0, 1])
    expect("fourth lane slots", [c[2] for c in chosen[3][1]], [1, 0, 1])
    chosen, overflow = search(1, 10, 0, 0, entries, 6)
    expect("fifth lane cells", [c[0] for c in chosen[4][1]], [20, 21, 22])


# LATE HOLD

def held_candidate(t0_crossing, position_bin, group=1):
    return Candidate(0, group, t0_crossing * 32 + 5, 128 + 1024 * position_bin + 512, 0, 0, 1,
                     1, origin=(t0_crossing, position_bin, group))


TOP_STAGES = 3  # boundary registers and input stage, before the correlator's arrival cycle


def drive_backend(arrivals, cycles, watch=None):
    """arrivals maps the arrival cycle of the correlator to the four boundary inputs, which
    are given TOP_STAGES cycles earlier; the counter index is the cycle divided by three.
    Returns the cycle in which each single entered the sorter and how, by origin, and the
    old flags of watch (superlayer, address) after each cycle."""
    backend = Backend(RegisterFile())
    entered, old_flags, seen = {}, {}, set()
    for cycle in range(cycles):
        crossing = cycle // 3
        bx = (crossing % ORBIT, crossing % 256, cycle % 3, 1)
        backend.step(cycle, arrivals.get(cycle + TOP_STAGES, [None] * 4), bx, (cycle + 1) % 3,
                     1)
        for segment in backend.sorter:
            if segment is not None and id(segment) not in seen:
                seen.add(id(segment))
                entered[segment.first.origin] = (segment.since, segment.how)
        if watch is not None:
            old_flags[cycle] = backend.late_old[watch[0]][watch[1]]
    return backend, entered, old_flags


@check
def late_hold_release_visits():
    # a candidate arriving in the phase-2 cycle of crossing k is compared in cycle 3k + 5,
    # when the index is k + 1
    cases = {100: 95, 200: 180, 300: 268, 400: 370, 500: 469, 600: 586, 700: 685}
    arrivals = {3 * k + 2: [held_candidate(t0, 2), None, None, None] for k, t0 in cases.items()}
    young = (0, (95 % 16) << 4 | 2)
    _, entered, old_flags = drive_backend(arrivals, 2600, watch=young)

    # written 6 crossings old: old set at the visit of crossing 111, released at 127
    expect("young entry old before its first visit", old_flags[3 * 111], 0)
    expect("young entry old after its first visit", old_flags[3 * 111 + 1], 1)
    expect("young entry released at the second visit", entered[(95, 2, 1)],
           (3 * 127 + 3, "release"))
    # written 21 and 31 crossings old: released at the first visit
    expect("entry written 21 old", entered[(180, 2, 1)], (3 * 212 + 3, "release"))
    expect("entry written 31 old", entered[(370, 2, 1)], (3 * 402 + 3, "release"))
    # written 15 and 16 crossings old: both leave when 32 old
    expect("entry written 15 old", entered[(586, 2, 1)], (3 * 618 + 3, "release"))
    expect("entry written 16 old", entered[(685, 2, 1)], (3 * 717 + 3, "release"))
    # 33 and 32 crossings old at the write: released at once from the write slot
    expect("entry 33 old", entered[(268, 2, 1)], (3 * 300 + 5, "old"))
    expect("entry 32 old", entered[(469, 2, 1)], (3 * 500 + 5, "old"))


@check
def late_hold_one_release_a_visit():
    # two due entries of one row: the lower bin leaves first, the other 16 crossings later;
    # a third candidate with a valid entry's key is released at once and counted
    arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                305: [held_candidate(80, 2, 2), None, None, None],
                308: [held_candidate(80, 5, 3), None, None, None],
                332: [None, None, held_candidate(96, 7, 4), None]}
    backend, entered, _ = drive_backend(arrivals, 1000)
    expect("lower bin", entered[(80, 2, 2)], (3 * 112 + 3, "release"))
    expect("higher bin waits a visit", entered[(80, 5, 1)], (3 * 128 + 3, "release"))
    expect("write onto a valid entry", entered[(80, 5, 3)], (3 * 102 + 5, "overflow"))
    expect("late overflow count", backend.registers.read(ADDR_LATE_OVERFLOW), 1)
    expect("SL3 entry in the same row", entered[(96, 7, 4)], (3 * 128 + 3, "release"))


# HELD AND SEGMENT WORDS

@check
def held_word_fields():
    # SL3 odd partition: spos 11,016 is bin 10 and 776; time zero index 0xAB, 29 quarter ticks
    candidate = Candidate(2, 9, 0xAB << 5 | 29, 5000, -100, 300, 1, 1)
    candidate.replace, candidate.serial = 1, 12
    part = Part(candidate, 3)
    expect("address", part.address, 0xBA)
    expect("saturated beta", part.beta, 127)
    expect("held word", part.held_word(),
           0xA << 44 | 29 << 39 | 776 << 29 | (-13 & 0x1FF) << 20 | 127 << 12 | 2 << 10
           | 1 << 9 | 1 << 8 | 9 << 4 | 12)
    held = Part.from_held(part.held_word(), part.address, 1)
    fields = ("superlayer", "partition", "spos", "t0", "slope", "beta", "quality", "replace",
              "group", "serial")
    expect("completed from the address", [getattr(held, f) for f in fields],
           [getattr(part, f) for f in fields])
    candidate.beta = -500
    expect("negative saturation", Part(candidate, 0).beta, -128)
    expect("negative beta read back", Part.from_held(Part(candidate, 0).held_word(), 0xB0, 0).beta,
           -128)


def segment_part(quality, beta, partition=0, group=5, serial=3):
    candidate = Candidate(quality, group, 40 << 5, 3000, 0, beta, 1, 1)
    candidate.serial = serial
    return Part(candidate, partition)


@check
def segment_beta_field():
    def field(first, second=None):
        return Segment(first, second, "test").word() & 0x3F

    expect("single", field(segment_part(2, -5)), -2 & 0x3F)
    expect("single at the limits", [field(segment_part(2, b)) for b in (127, -128, 600)],
           [31, 32, 31])
    expect("two quadruplets", field(segment_part(2, 60), segment_part(2, -20, 2)), 5)
    expect("two quadruplets at the limits",
           [field(segment_part(2, b), segment_part(2, b, 2)) for b in (127, -128)], [31, 32])
    expect("quadruplet and triplet", field(segment_part(2, -64), segment_part(1, 0, 3)),
           -16 & 0x3F)
    expect("triplet and quadruplet", field(segment_part(0, 0), segment_part(2, 100, 2)), 25)
    expect("two triplets", field(segment_part(0, 0), segment_part(1, 0, 2)), 0)
    word = Segment(segment_part(2, 8, 1, 7, 9), segment_part(2, 8, 3, 2, 4), "test").word()
    expect("identifier of the SL1 part", word >> 51 & 0x3FF, 1 << 8 | 7 << 4 | 9)
    expect("qualities and beta", word & 0x3FF, 2 << 8 | 2 << 6 | 2)


# WRITE LIST

def replacement(t0_crossing, position_bin, group):
    candidate = held_candidate(t0_crossing, position_bin, group)
    candidate.replace = 1
    candidate.origin = ("replacement",) + candidate.origin
    return candidate


def drive_write_list(arrivals, cycles):
    """arrivals maps the arrival cycle of the correlator, TOP_STAGES cycles after the boundary
    input, to the four inputs. Returns the backend, the segments that entered the sorter by
    origin with their entry cycle, and the write-list slots after each cycle."""
    backend = Backend(RegisterFile())
    entered, slots = {}, {}
    for cycle in range(cycles):
        crossing = cycle // 3
        bx = (crossing % ORBIT, crossing % 256, cycle % 3, 1)
        backend.step(cycle, arrivals.get(cycle + TOP_STAGES, [None] * 4), bx, (cycle + 1) % 3,
                     1)
        for segment in backend.sorter:
            if segment is None:
                continue
            for part in (segment.first, segment.second):
                if part is not None and part.origin not in entered:
                    entered[part.origin] = (segment.since, segment)
        slots[cycle] = [[(slot.identifier, slot.address) if slot and slot.flag else None
                         for slot in backend.write_list[s]] for s in (0, 1)]
    return backend, entered, slots


def counts(backend):
    registers = backend.registers
    return {name: registers.read(address) for name, address in
            (("removed", ADDR_LATE_REMOVED), ("unmatched", ADDR_REPLACE_UNMATCHED),
             ("overflow", ADDR_LATE_OVERFLOW), ("pairs", ADDR_PAIRS))}


@check
def write_list_removes_held_entry():
    # the first candidate arrives in cycle 302 and is written in the phase-2 cycle 305, so its
    # slot is searched in cycles 306 to 329 (the slots are listed after each cycle's edge)
    def run(arrival):
        arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                    arrival: [replacement(100, 9, 1), None, None, None]}
        return drive_write_list(arrivals, 1200)

    backend, entered, slots = run(320)
    expect("slot 0 after the write", slots[305][0][0], ((0, 1, 0), 0x05))
    expect("flag cleared by the removal", slots[320][0], [None] * 8)
    expect("counts", counts(backend), {"removed": 1, "unmatched": 0, "overflow": 0, "pairs": 0})
    expect("first candidate removed", (80, 5, 1) in entered, False)
    since, segment = entered[("replacement", 100, 9, 1)]
    expect("replacement released without replace", (segment.how, segment.first.replace),
           ("release", 0))

    backend, entered, _ = run(329)
    expect("found in the slot's last cycle", counts(backend)["removed"], 1)
    backend, entered, slots = run(330)
    expect("slot 7 in its last cycle", slots[328][0][7], ((0, 1, 0), 0x05))
    expect("dropped after 24 cycles", slots[329][0], [None] * 8)
    expect("not found after the slot left", counts(backend),
           {"removed": 0, "unmatched": 1, "overflow": 0, "pairs": 0})
    expect("first candidate released", entered[(80, 5, 1)][1].how, "release")
    since, segment = entered[("replacement", 100, 9, 1)]
    expect("replace kept", (segment.first.replace, segment.word() >> 61 & 1), (1, 1))


@check
def write_list_release_chosen():
    # two entries of row 2 written 30 and 31 crossings old, in cycles 1202 and 1205, are due
    # at the visit of crossing 402 in cycle 1207; bin 2 is chosen and its word would enter
    # the sorter in cycle 1209
    def run(arrival):
        arrivals = {1199: [held_candidate(370, 5, 1), None, None, None],
                    1202: [held_candidate(370, 2, 2), None, None, None],
                    arrival: [replacement(398, 9, 2), None, None, None]}
        return drive_write_list(arrivals, 2000)

    backend, entered, _ = run(1190)
    expect("without removal", (entered[(370, 2, 2)][0], entered[(370, 5, 1)][0]),
           (3 * 402 + 3, 3 * 418 + 3))
    for arrival in (1208, 1209):
        backend, entered, _ = run(arrival)
        expect(f"discarded, arrival {arrival}", (370, 2, 2) in entered, False)
        expect(f"counted, arrival {arrival}", counts(backend)["removed"], 1)
        expect(f"other bin waits, arrival {arrival}", entered[(370, 5, 1)][0], 3 * 418 + 3)
    backend, entered, _ = run(1210)
    expect("held in the sorter after its entry", (counts(backend)["removed"],
                                                  backend.events["replace_found_sorter"]), (0, 1))

    # removal in the visit cycle: the next due entry of the row is released instead
    backend, entered, _ = run(1207)
    expect("removed at the visit", (370, 2, 2) in entered, False)
    expect("next due entry released", entered[(370, 5, 1)][0], 3 * 402 + 3)
    expect("removal counted", counts(backend)["removed"], 1)


@check
def write_list_lookup_and_write():
    # the SL3 head of key (80, 5) compares in cycle 314 against the SL1 entry at 0x05
    arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                311: [None, None, held_candidate(80, 5, 4), None]}
    backend, entered, _ = drive_write_list(arrivals, 1000)
    expect("look-up pair without removal", counts(backend)["pairs"], 1)

    arrivals[314] = [replacement(100, 9, 1), None, None, None]
    backend, entered, slots = drive_write_list(arrivals, 1000)
    expect("look-up misses", counts(backend),
           {"removed": 1, "unmatched": 0, "overflow": 0, "pairs": 0})
    expect("partner written and slot 0 filled", slots[314][1][0], ((2, 4, 0), 0x05))
    expect("partner released", entered[(80, 5, 4)][1].how, "release")

    # a write to the removed entry's address in the removal cycle is committed
    arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                311: [held_candidate(96, 5, 2), None, None, None],
                314: [replacement(100, 9, 1), None, None, None],
                323: [replacement(101, 10, 2), None, None, None]}
    backend, entered, slots = drive_write_list(arrivals, 1200)
    expect("write committed", slots[314][0][:2], [((0, 2, 0), 0x05), None])
    expect("both removed", counts(backend),
           {"removed": 2, "unmatched": 0, "overflow": 0, "pairs": 0})
    expect("neither first candidate released", [(80, 5, 1) in entered, (96, 5, 2) in entered],
           [False, False])


@check
def write_list_two_replacements():
    arrivals = {302: [held_candidate(80, 5, 1), None, held_candidate(81, 3, 6), None],
                320: [replacement(100, 9, 1), None, replacement(101, 8, 6), None],
                323: [None, replacement(102, 7, 11), None, None]}
    backend, entered, _ = drive_write_list(arrivals, 1200)
    expect("counts", counts(backend), {"removed": 2, "unmatched": 1, "overflow": 0, "pairs": 0})
    expect("first candidates removed", [(80, 5, 1) in entered, (81, 3, 6) in entered],
           [False, False])
    expect("unmatched replacement keeps its flag",
           entered[("replacement", 102, 7, 11)][1].first.replace, 1)


# HIT_BC0 OUT OF STEP

def drive_steps(arrivals, cycles, steps):
    """As drive_write_list, with the registered counter showing phase 0 and the next index in
    each cycle of steps, as a hit_bc0 out of step makes it. Returns the backend and, by
    origin, the cycle and segment of each part that entered the sorter."""
    backend = Backend(RegisterFile())
    entered = {}
    timeline, phase, index = [], 0, 0
    for cycle in range(cycles + 1):
        if cycle in steps or (cycle and phase == 2):
            phase, index = 0, index + 1
        elif cycle:
            phase += 1
        timeline.append((phase, index))
    for cycle in range(cycles):
        phase, index = timeline[cycle]
        backend.step(cycle, arrivals.get(cycle + TOP_STAGES, [None] * 4),
                     (index % ORBIT, index % 256, phase, 1), timeline[cycle + 1][0], 1)
        for segment in backend.sorter:
            if segment is None:
                continue
            for part in (segment.first, segment.second):
                if part is not None and part.origin not in entered:
                    entered[part.origin] = (segment.since, segment)
    return backend, entered


def row_and_bin(segment):
    part = segment.first
    return part.t0 >> 5 & 0xF, part.spos >> 10


@check
def step_after_release_choice():
    # row 2 is visited in cycle 1207 and bin 2 is chosen; phase 0 comes in cycle 1208
    # instead of phase 2, and the word still enters in cycle 1209, now a phase-1 cycle. An
    # SL3 head looks up SL1's store at 0xF7 from cycle 1208.
    def run(arrival=None):
        arrivals = {1199: [held_candidate(370, 5, 1), None, None, None],
                    1202: [held_candidate(370, 2, 2), None, None, None],
                    1206: [None, None, held_candidate(399, 7, 6), None]}
        if arrival is not None:
            arrivals[arrival] = [replacement(398, 9, 2), None, None, None]
        return drive_steps(arrivals, 2000, {1208})

    backend, entered = run()
    since, segment = entered[(370, 2, 2)]
    expect("entry cycle", (since, segment.how), (1209, "release"))
    expect("own row and bin", row_and_bin(segment), (2, 2))
    expect("released across the step", backend.events["release_across_step"], 1)
    expect("bin 5 at the next visit of row 2, crossing 418", entered[(370, 5, 1)][0],
           1209 + 3 * 15 + 2)
    for arrival in (1208, 1209):
        backend, entered = run(arrival)
        expect(f"discarded, arrival {arrival}", (370, 2, 2) in entered, False)
        expect(f"counted, arrival {arrival}", counts(backend)["removed"], 1)
        expect(f"across the step, arrival {arrival}",
               backend.events["release_discarded_across_step"], 1)
    # one cycle after the entry the list no longer has it; the single sits out the phase-2
    # pick and is removed from the sorter
    backend, entered = run(1210)
    expect("removed from the sorter in the pick", (counts(backend)["removed"],
                                                   counts(backend)["unmatched"],
                                                   backend.events["replace_found_sorter"],
                                                   backend.events["replace_single_at_pick"]),
           (0, 0, 1, 1))
    expect("never sent", [s.first.origin for _, s in backend.sent].count((370, 2, 2)), 0)


@check
def step_during_lookup():
    # the SL3 head of key (80, 5) looks up from cycle 312; phase 0 in cycle 314 (after phase
    # 1) or 313 (after phase 0) drops that look-up, and the head looks up again
    arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                311: [None, None, held_candidate(80, 5, 4), None]}
    for step, compare, after in ((314, 316, 1), (313, 315, 0)):
        backend, entered = drive_steps(arrivals, 1000, {step})
        since, segment = entered[(80, 5, 4)]
        expect(f"pair, step in cycle {step}", (since, segment.how, counts(backend)["pairs"]),
               (compare, "lookup", 1))
        expect(f"dropped, step in cycle {step}", backend.events[f"lookup_dropped_after_{after}"],
               1)

    # a head without a partner is written at its second look-up's phase-2 cycle
    arrivals = {311: [None, None, held_candidate(80, 5, 4), None],
                318: [None, None, replacement(100, 9, 4), None]}
    backend, entered = drive_steps(arrivals, 1000, {314})
    expect("written, then removed", (counts(backend)["removed"], (80, 5, 4) in entered),
           (1, False))


@check
def step_skips_visit():
    # phase 0 after phase 0 in cycle 1207 cuts crossing 402 short, so row 2 waits for the
    # visit of crossing 418 in cycle 1253
    arrivals = {1202: [held_candidate(370, 2, 2), None, None, None]}
    backend, entered = drive_steps(arrivals, 2000, {1207})
    since, segment = entered[(370, 2, 2)]
    expect("released at the next visit", (since, row_and_bin(segment)), (1253 + 2, (2, 2)))
    expect("visit skipped", backend.events["visit_skipped"], 1)


def quadruplet_replacement(t0_crossing, position_bin, group, beta):
    candidate = replacement(t0_crossing, position_bin, group)
    candidate.quality, candidate.beta = 2, beta
    return candidate


@check
def held_pair_part_replaced():
    # the SL3 head of key (80, 5) pairs by look-up in cycle 314 with the SL1 entry, and the
    # pair enters the sorter at the end of that cycle; the next pick is in cycle 317
    def run(arrival, partition, group, t0_crossing=80):
        arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                    311: [None, None, held_candidate(80, 5, 4), None]}
        inputs = [None] * 4
        inputs[partition] = quadruplet_replacement(t0_crossing, 5, group, 40)
        arrivals[arrival] = inputs
        backend, _, _ = drive_write_list(arrivals, 1000)
        return backend

    for arrival, sent in ((315, 318), (316, 318), (317, 321)):
        backend = run(arrival, 2, 4)
        expect(f"SL3 part replaced in cycle {arrival}", counts(backend),
               {"removed": 0, "unmatched": 0, "overflow": 0, "pairs": 1})
        expect(f"one segment, cycle {arrival}", len(backend.sent), 1)
        cycle, segment = backend.sent[0]
        expect(f"pair of the SL1 entry and the replacement, cycle {arrival}",
               (cycle, segment.first.origin, segment.second.origin),
               (sent, (80, 5, 1), ("replacement", 80, 5, 4)))
        expect(f"qualities, beta and flag, cycle {arrival}", segment.word() >> 61 & 1
               | (segment.word() & 0x3FF) << 1, (0 << 8 | 2 << 6 | 10) << 1)

    # the SL1 part: its time zero in the crossing before gives the segment's crossing number
    backend = run(316, 0, 1, 79)
    expect("SL1 part replaced", counts(backend),
           {"removed": 0, "unmatched": 0, "overflow": 0, "pairs": 1})
    cycle, segment = backend.sent[0]
    expect("pair of the replacement and the SL3 head", (segment.first.origin,
                                                        segment.second.origin),
           (("replacement", 79, 5, 1), (80, 5, 4)))
    expect("crossing number and identifier", (segment.word() >> 39 & 0xFFF,
                                              segment.word() >> 51 & 0x3FF, segment.word() >> 61),
           (79, 1 << 4, 3 << 1))

    # an SL3 replacement does not take an SL1 part of the same group and serial
    backend = run(316, 2, 1)
    expect("SL3 replacement with the SL1 part's group", counts(backend),
           {"removed": 0, "unmatched": 1, "overflow": 0, "pairs": 1})


@check
def sent_pair_taken_back():
    # the look-up pair of cycle 314 is picked in cycle 317 and sent from cycle 318; it stays
    # in the sent list and can be taken back up to cycle 344, nine crossing ends after the pick
    def run(arrival, single=None):
        arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                    311: [None, None, held_candidate(80, 5, 4), None],
                    arrival: [None, None, quadruplet_replacement(80, 5, 4, -20), None]}
        if single is not None:
            arrivals[single] = [None, None, None, held_candidate(90, 7, 9)]
        backend, _, _ = drive_write_list(arrivals, 1200)
        return backend

    for arrival in (318, 320, 344):
        backend = run(arrival)
        expect(f"counts, arrival {arrival}", counts(backend),
               {"removed": 0, "unmatched": 0, "overflow": 0, "pairs": 1})
        sent = [(cycle, s.second.origin, s.word() >> 61 & 1, s.word() >> 51 & 0x3FF)
                for cycle, s in backend.sent]
        expect(f"pair sent and taken back, arrival {arrival}", sent[0], (318, (80, 5, 4), 0, 1 << 4))
        expect(f"pair sent again with replace set, arrival {arrival}", sent[1][1:],
               (("replacement", 80, 5, 4), 1, 1 << 4))
    backend = run(345)
    expect("after its last crossing", counts(backend)["unmatched"], 1)

    # a second look-up pair enters the sorter in cycle 320 and takes entry 0, which the sent
    # pair left at its pick; the sent pair is still taken back, by its SL1 part's replacement
    arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                305: [held_candidate(81, 3, 2), None, None, None],
                311: [None, None, held_candidate(80, 5, 4), None],
                317: [None, None, held_candidate(81, 3, 6), None],
                326: [quadruplet_replacement(80, 5, 1, 30), None, None, None]}
    backend, _, _ = drive_write_list(arrivals, 1200)
    expect("second pair beside the sent pair", counts(backend),
           {"removed": 0, "unmatched": 0, "overflow": 0, "pairs": 2})
    expect("pairs sent", [(s.first.origin, s.word() >> 61 & 1) for _, s in backend.sent],
           [((80, 5, 1), 0), ((81, 3, 2), 0), (("replacement", 80, 5, 1), 1)])


def candidate_of(partition, t0_crossing, position_bin, group, quality=0):
    """A candidate of partition whose key has position_bin in its superlayer."""
    candidate = held_candidate(t0_crossing, position_bin - 6 * (partition & 1), group)
    candidate.quality = quality
    return candidate


def replacement_of(partition, t0_crossing, position_bin, group):
    return quadruplet_replacement(t0_crossing, position_bin - 6 * (partition & 1), group, 0)


def in_flight(arrivals, cycle, t0_crossing, position_bin, partitions, groups, qualities=(0, 0)):
    """An SL1 candidate in cycle and its SL3 partner in the next, which pair in flight."""
    for k, (partition, group, quality) in enumerate(zip(partitions, groups, qualities)):
        inputs = arrivals.setdefault(cycle + k, [None] * 4)
        inputs[partition] = candidate_of(partition, t0_crossing, position_bin, group, quality)


@check
def sent_pairs_take_no_entry():
    # one pair of triplets a crossing for 30 crossings: each is sent, and nine sent pairs
    # would have needed nine entries
    arrivals = {}
    for k in range(30):
        in_flight(arrivals, 300 + 3 * k, 100 + k, 2 + k % 8, (0, 2), (1 + k % 12, 1 + k % 12))
    backend, _, _ = drive_write_list(arrivals, 1000)
    expect("pairs sent", len(backend.sent), 30)
    expect("no drop", backend.registers.read(ADDR_SORTER_DROPS), 0)


@check
def sent_pairs_taken_back_together():
    # pairs A (picked in 305), B (308) and C (311); in cycle 320 the replacements of B's SL1
    # part and of A's SL3 part arrive and take both pairs back, B on port 1 ahead of A on
    # port 2; in cycle 323 both parts of C; in cycle 326 A's SL1 part, which takes A back once
    # more from its pick in 323, now with both quadruplets
    arrivals = {}
    in_flight(arrivals, 302, 80, 5, (0, 2), (1, 4))
    in_flight(arrivals, 305, 81, 8, (1, 3), (2, 6))
    in_flight(arrivals, 308, 82, 7, (0, 3), (3, 7))
    arrivals[320] = [None, replacement_of(1, 81, 8, 2), replacement_of(2, 80, 5, 4), None]
    arrivals[323] = [replacement_of(0, 82, 7, 3), None, None, replacement_of(3, 82, 7, 7)]
    arrivals[326] = [replacement_of(0, 80, 5, 1), None, None, None]
    backend, _, _ = drive_write_list(arrivals, 1200)
    expect("counts", counts(backend), {"removed": 0, "unmatched": 0, "overflow": 0, "pairs": 3})
    expect("drops", backend.registers.read(ADDR_SORTER_DROPS), 0)
    expect("cycles with two pairs taken back", backend.events["sent_pairs_taken_together"], 1)
    sent = [(cycle, s.first.origin, s.second.origin, s.word() >> 61 & 1)
            for cycle, s in backend.sent]
    expect("sent", sent, [
        (306, (80, 5, 1), (80, 5, 4), 0),
        (309, (81, 2, 2), (81, 2, 6), 0),
        (312, (82, 7, 3), (82, 1, 7), 0),
        (324, ("replacement", 81, 2, 2), (81, 2, 6), 1),
        (325, (80, 5, 1), ("replacement", 80, 5, 4), 1),
        (327, ("replacement", 82, 7, 3), ("replacement", 82, 1, 7), 1),
        (330, ("replacement", 80, 5, 1), ("replacement", 80, 5, 4), 1)])


@check
def taken_back_by_port():
    # pair D is sent from cycle 306; in cycle 313 an in-flight pair enters on port 1, D
    # taken back on port 2 and another in-flight pair on port 3, all of quality sum 2
    arrivals = {}
    in_flight(arrivals, 302, 90, 5, (0, 2), (1, 4))
    arrivals[310] = [None, candidate_of(1, 92, 8, 2), None, candidate_of(3, 91, 7, 6, 2)]
    arrivals[313] = [None, candidate_of(1, 91, 7, 3), replacement_of(2, 90, 5, 4),
                     candidate_of(3, 92, 8, 7, 2)]
    backend, _, _ = drive_write_list(arrivals, 1200)
    sent = [(cycle, s.first.origin, s.word() >> 61 & 1) for cycle, s in backend.sent]
    expect("order of entry by port", sent, [(306, (90, 5, 1), 0), (315, (91, 1, 3), 0),
                                            (316, (90, 5, 1), 1), (318, (92, 2, 2), 0)])


@check
def unmatched_sl3_replacement_single():
    # an SL3 replacement whose first candidate is gone meets an SL1 candidate of its key in
    # the queue (cycle 303) or in the late hold (cycle 340), and leaves as a single both
    # times; an unmatched SL1 replacement pairs in flight with its flag (cycle 361)
    arrivals = {302: [held_candidate(80, 5, 1), None, None, None],
                303: [None, None, quadruplet_replacement(80, 5, 4, 0), None],
                330: [held_candidate(85, 6, 1), None, None, None],
                340: [None, None, quadruplet_replacement(85, 6, 4, 0), None],
                360: [None, None, held_candidate(88, 3, 4), None],
                361: [quadruplet_replacement(88, 3, 1, 0), None, None, None]}
    backend, entered, _ = drive_write_list(arrivals, 1200)
    expect("counts", counts(backend), {"removed": 0, "unmatched": 3, "overflow": 0, "pairs": 1})
    singles = {s.first.origin: (cycle, s.word() >> 61) for cycle, s in backend.sent
               if not s.is_pair}
    expect("SL3 singles with replace set, at once", (singles[("replacement", 80, 5, 4)],
                                                     singles[("replacement", 85, 6, 4)]),
           ((306, 2 << 1 | 1), (342, 2 << 1 | 1)))
    expect("SL1 candidates released", (entered[(80, 5, 1)][1].how, entered[(85, 6, 1)][1].how),
           ("release", "release"))
    pairs = [(s.first.origin, s.second.origin, s.word() >> 61) for _, s in backend.sent
             if s.is_pair]
    expect("SL1 replacement paired", pairs, [(("replacement", 88, 3, 1), (88, 3, 4), 3 << 1 | 1)])

    # with four SL3 candidates in the queue, an unmatched replacement on port 2 and a
    # quadruplet at the full queue on port 3 enter in one cycle, by port
    arrivals = {400: [None, None, candidate_of(2, 60, 1, 1), candidate_of(3, 60, 7, 1)],
                401: [None, None, candidate_of(2, 61, 2, 2), candidate_of(3, 61, 8, 2)],
                403: [None, None, replacement_of(2, 90, 3, 3), candidate_of(3, 62, 9, 3, 2)]}
    backend, _, _ = drive_write_list(arrivals, 1200)
    expect("full queue", counts(backend)["overflow"], 1)
    expect("order of entry", [(cycle, s.first.origin) for cycle, s in backend.sent][:2],
           [(405, ("replacement", 90, 3, 3)), (406, (62, 3, 3))])


# CASE TARGETS

@check
def sustained_load_targets():
    from .gen_cases import FIRST_BC0, Case, every_hit_accepted, no_hit_rejected, window_loaded

    def targets(widths=(1, 62), gap=None, early=False):
        case = Case("load", seed=2, config=[(0x008, 0x3E01)])
        case.add_bc0(FIRST_BC0)
        case.window = (FIRST_BC0 + 30, FIRST_BC0 + 90)
        case.noise(*case.window, widths=widths)
        if gap is not None:
            del case.ports[gap][FIRST_BC0 + 50]
        if early:
            case.noise(FIRST_BC0 + 1, FIRST_BC0 + 2, ports=(0,), ages=(0, 0))
        case.run(3, drain=800)
        return [target(case, None) for target in (window_loaded, no_hit_rejected,
                                                   every_hit_accepted)]

    expect("full window", targets(), [True, True, True])
    expect("one cycle missed on port 2", targets(gap=2), [False, True, True])
    expect("pulse width above the window", targets(widths=(63, 63)), [True, False, False])
    expect("pulse width below the window", targets(widths=(0, 0)), [True, False, False])
    expect("hit before alignment", targets(early=True), [True, False, False])


@check
def reset_pulse_targets():
    from types import SimpleNamespace
    from .gen_cases import Case, pulses_spaced, reset_pulses, traffic_after_every_pulse
    case = Case("pulses", seed=3)
    case.reset_pulse(700)
    case.reset_pulse(990, length=36)
    case.bc0 = {400, 850, 1100}
    case.length = 1500
    case.chip = SimpleNamespace(sent=[(900, None), (1200, None)])
    expect("pulses", reset_pulses(case), [(700, 737), (990, 1026)])
    expect("spacing", pulses_spaced(case, None), True)
    expect("traffic", traffic_after_every_pulse(case, None), True)
    case.chip.sent = [(900, None), (1050, None)]
    expect("no segment after the second pulse", traffic_after_every_pulse(case, None), False)
    case.reset_pulse(1200)
    expect("pulse 174 cycles after a release", pulses_spaced(case, None), False)


@check
def store_targets():
    from types import SimpleNamespace
    from .gen_cases import OWN_CELLS, StoreWrite, keep_targets, sweep_targets

    def results(targets, case):
        return [test(case, None) for _, test in targets]

    def sent(*parts):
        return [(0, SimpleNamespace(first=SimpleNamespace(origin=tag, quality=quality),
                                    second=None)) for tag, quality in parts]

    def writes(skip=None, stale=False):
        # each cell: slot 1 over slot 0 of the epoch before, then slot 0 beside slot 1
        made = []
        for cell in sorted(OWN_CELLS - {skip}):
            made.append(StoreWrite(0, *cell, 1, (1, 0), (1 if stale else 0, 0), 1))
            made.append(StoreWrite(0, *cell, 0, (0, 1), (0, 1), 0))
        return made

    searching, fillers = [SimpleNamespace(tag=5)], [SimpleNamespace(tag=7)]
    case = SimpleNamespace(stores=writes(), chip=SimpleNamespace(sent=sent((5, 2), (9, 0))))
    expect("sweep", results(sweep_targets(case, searching, fillers), case), [True] * 4)
    expect("keep", results(keep_targets(case, searching), case), [True] * 2)

    case.stores = writes(skip=(2, 3, 17))
    expect("one cell missed", results(sweep_targets(case, searching, fillers), case),
           [False, False, True, True])
    expect("one cell missed, keep", results(keep_targets(case, searching), case), [False, True])
    case.stores = writes(stale=True)
    expect("slot 0 of the same epoch", results(sweep_targets(case, searching, fillers), case),
           [False, True, True, True])
    case.stores = writes()
    case.chip.sent = sent((5, 1), (7, 0))
    expect("triplet and filler candidate", results(sweep_targets(case, searching, fillers), case),
           [True, True, False, False])


# EXCHANGE FILES

@check
def exchange_format():
    from .gen_cases import FIRST_BC0, Case
    case = Case("format", seed=1, config=[(0x008, 0x3E01)])
    case.add_bc0(FIRST_BC0)
    hits = case.track(1, 120.5, 0.0, 20 * 32 + 16, delay=1)
    case.run(3, drain=800)
    with tempfile.TemporaryDirectory() as folder:
        case.write(folder)
        lines = {name: open(os.path.join(folder, name + ".hex")).read().split()
                 for name in ("length", "stim", "expect", "config", "counters", "probes")}
    expect("length lines", [int(v, 16) for v in lines["length"]],
           [case.length, 1, len(case.counters), 0])
    expect("stim width", {len(v) for v in lines["stim"]}, {34})
    expect("expect width", {len(v) for v in lines["expect"]}, {17})
    expect("config word", lines["config"], ["00800003e01"])
    stim = [int(v, 16) for v in lines["stim"]]
    expect("reset low", [w >> 133 & 1 for w in stim[:41]], [0] * 40 + [1])
    expect("hit_bc0", [c for c, w in enumerate(stim) if w >> 132 & 1], [FIRST_BC0])
    for hit in hits:
        word = stim[case.hit_cycles[hit.tag]] >> (33 * hit.port)
        expect("hit valid", word >> 32 & 1, 1)
        expect("hit data", word & 0xFFFFFFFF, hit.word())
    sent = [(c, int(v, 16)) for c, v in enumerate(lines["expect"]) if int(v, 16) >> 65]
    expect("segments", [(c, w & (1 << 64) - 1) for c, w in sent],
           [(c, s.word()) for c, s in case.chip.sent])


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
