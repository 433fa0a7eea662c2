import argparse
import sys

from .tpg_model import Config, fit, search, solve_lane
from .tracks import track_hits

SLOPES = (0.0, 0.25, 0.5, 0.75, 0.9, 1.1, 1.25, 1.5, 1.75, 1.9, 1.98)
T0 = 64 * 32  # quarter ticks, crossing 64


def reconstruct(slope, x, phase, layers, lanes=3):
    """Time zero of the candidate that the last hit of the track gives, in quarter ticks
    from T0, or None."""
    hits = track_hits(0, x, slope, T0 + phase, layers=layers)
    if len(hits) != len(layers):
        return None
    last = max(hits, key=lambda h: (h.time, h.layer))
    entries = {(h.layer, h.tube + 1, 0): h.time // 4 - T0 // 4 for h in hits if h is not last}
    chosen, _ = search(last.layer, last.tube + 1, last.time // 4 - T0 // 4, 0, entries, lanes)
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
