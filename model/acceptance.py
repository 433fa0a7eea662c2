import argparse
import sys

from .tpg_model import Config, fit, search, solve_lane
from .tracks import track_hits

SLOPES = (0.0, 0.25, 0.5, 0.75, 0.9, 1.1, 1.25, 1.5, 1.75, 1.9, 1.98)
T0 = 64 * 32  # quarter ticks, crossing 64


def snapshot(hits, last):
    """Entries of the other hits that the search of the last one reads: four columns from
    ((column - 1) >> 1) * 2 in every other layer."""
    first = ((last.tube + 1 - 1) >> 1) * 2
    return {(h.layer, h.tube + 1, 0): h.time // 4 - T0 // 4 for h in hits
            if h is not last and first <= h.tube + 1 <= first + 3}


def reconstruct(slope, x, phase, layers, lanes=3):
    """Time zero of the candidate that the last hit of the track gives, in quarter ticks
    from T0, or None."""
    hits = track_hits(0, x, slope, T0 + phase, layers=layers)
    if len(hits) != len(layers):
        return None
    last = max(hits, key=lambda h: (h.time, h.layer))
    chosen, _ = search(last.layer, last.tube + 1, last.time // 4 - T0 // 4, 0,
                       snapshot(hits, last), lanes)
    results = [solve_lane(typ, triplet, 0) for typ, triplet in chosen]
    candidate = fit(results, 0, last.layer, Config())
    if candidate is None:
        return None
    t0 = candidate.t0
    return t0 - 8192 if t0 >= 4096 else t0


def acceptance(slope, layers, positions, phases, tolerance):
    found = right = 0
    for i in range(positions):
        x = 40 + 2 * (i + 0.5) / positions
        for phase in range(0, 32, 32 // phases):
            t0 = reconstruct(slope, x, phase, layers)
            if t0 is not None:
                found += 1
                right += abs(t0 - phase) <= tolerance
    total = positions * phases
    return found / total, right / total


def joint_fit(slopes, positions, phases, drifts=(0.06, 0.94)):
    """In-time four-hit tracks with every drift within the given share of a half-cell, each
    completed in turn by its hit in every layer: per last layer the tracks, the quadruplets and
    the quadruplets with time zero and beta within 8 and slope within 32 of the track."""
    counts = {layer: [0, 0, 0] for layer in range(4)}
    for slope in slopes:
        for i in range(positions):
            # two cell pitches, so that the hits fall in columns of both parities
            x = 40 + 4 * (i + 0.5) / positions
            for phase in range(0, 32, 32 // phases):
                hits = track_hits(0, x, slope, T0 + phase)
                if len(hits) != 4 or not all(
                        drifts[0] <= abs(x + slope * (h.layer - 1.5) - 2 * h.tube - (h.layer & 1))
                        <= drifts[1] for h in hits):
                    continue
                for last in hits:
                    chosen, _ = search(last.layer, last.tube + 1, last.time // 4 - T0 // 4, 0,
                                       snapshot(hits, last), 3)
                    results = [solve_lane(typ, triplet, 0) for typ, triplet in chosen]
                    candidate = fit(results, 0, last.layer, Config())
                    count = counts[last.layer]
                    count[0] += 1
                    if candidate is None or candidate.quality != 2:
                        continue
                    t0 = candidate.t0 - 8192 if candidate.t0 >= 4096 else candidate.t0
                    count[1] += 1
                    count[2] += (abs(t0 - phase) <= 8 and abs(candidate.beta) <= 8
                                 and abs(candidate.slope - 512 * slope) <= 32)
    return counts


def main(argv=None):
    parser = argparse.ArgumentParser(description="Angular acceptance of the solver.")
    parser.add_argument("--positions", type=int, default=500)
    parser.add_argument("--phases", type=int, default=8)
    parser.add_argument("--tolerance", type=int, default=8, help="quarter ticks")
    options = parser.parse_args(argv)
    print("slope    layers 0-2 found, right    layers 0-3 found, right")
    for slope in SLOPES:
        three = acceptance(slope, (0, 1, 2), options.positions, options.phases, options.tolerance)
        four = acceptance(slope, (0, 1, 2, 3), options.positions, options.phases,
                          options.tolerance)
        print(f"{slope:5.2f}    {three[0]:6.3f} {three[1]:6.3f}           "
              f"{four[0]:6.3f} {four[1]:6.3f}")
    slopes = [sign * (0.3 + 0.05 * k) for sign in (1, -1) for k in range(7)]
    counts = joint_fit(slopes, options.positions // 5, options.phases)
    print("four-hit tracks at 0.3 to 0.6 half-cell per layer, drifts within 6 to 94%")
    print("last layer    tracks    quadruplets    right")
    for layer, (tracks, quadruplets, right) in counts.items():
        print(f"{layer:10d}    {tracks:6d}    {quadruplets / tracks:11.3f}    {right / tracks:5.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
