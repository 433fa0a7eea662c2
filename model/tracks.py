import math

from .tpg_model import ORBIT, hit_word

CROSSING_QUARTER_TICKS = 32
HALF_CELL_QUARTER_TICKS = 512


class Hit:
    __slots__ = ("superlayer", "layer", "tube", "time", "width", "tag")

    def __init__(self, superlayer, layer, tube, time, width=20, tag=None):
        self.superlayer = superlayer
        self.layer = layer
        self.tube = tube
        self.time = time
        self.width = width
        self.tag = tag

    @property
    def port(self):
        return 2 * self.superlayer + (1 if self.tube >= 48 else 0)

    @property
    def crossing(self):
        return self.time // CROSSING_QUARTER_TICKS

    def word(self):
        return hit_word(self.layer, self.tube, self.width, self.crossing % ORBIT,
                        self.time % CROSSING_QUARTER_TICKS)


def track_hits(superlayer, x, slope, t0, layers=(0, 1, 2, 3), delay_per_layer=0, width=20):
    """x is the global position in half-cells between layers 1 and 2, slope in half-cells
    per layer, t0 and times in quarter ticks from crossing 0 of the timeline."""
    hits = []
    for layer in layers:
        position = x + slope * (layer - 1.5)
        stagger = layer & 1
        tube = math.floor((position - stagger) / 2 + 0.5)
        if not 0 <= tube <= 95:
            continue
        drift = abs(position - (2 * tube + stagger))
        time = t0 + layer * delay_per_layer + math.floor(drift * HALF_CELL_QUARTER_TICKS + 0.5)
        hits.append(Hit(superlayer, layer, tube, time, width))
    return hits
