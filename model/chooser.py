import random

from syntax import SLICE_B, SLICE_I, SLICE_P

DEFAULT_PROFILE = {
    "skip": 0.25,
    "intra_in_inter": 0.12,
    "pcm": 0.03,
    "i_nxn": 0.45,
    "transform_8x8": 0.5,
    "direct16": 0.15,
    "partitioned": 0.2,
    "coded_block": 0.6,
    "cbp_zero": 0.15,
    "large_level": 0.04,
    "large_mvd": 0.05,
    "macroblocks": 12,
}


class Chooser:
    def __init__(self, seed, profile=None, macroblocks=None, pcm_cut=False, overrun=False,
                 bin_target=None):
        self.random = random.Random(seed)
        self.profile = dict(DEFAULT_PROFILE)
        if profile:
            self.profile.update(profile)
        self.macroblocks = macroblocks or self.profile["macroblocks"]
        self.pcm_cut = pcm_cut
        self.overrun = overrun
        self.bin_target = bin_target
        self.forced_types = []
        self.forced_subs = []

    def chance(self, name):
        return self.random.random() < self.profile[name]

    # macroblock level

    def skip(self, walker):
        if self.forced_types:
            return 0
        if self.pcm_cut and walker.count_macroblocks + 1 >= self.macroblocks:
            return 0
        return int(self.chance("skip"))

    def _intra_type(self):
        if self.chance("pcm"):
            return 25
        if self.chance("i_nxn"):
            return 0
        return self.random.randint(1, 24)

    def mb_type(self, walker):
        slice_type = walker.params.slice_type
        if self.forced_types:
            return self.forced_types.pop(0)
        if self.pcm_cut and walker.count_macroblocks + 1 >= self.macroblocks:
            return {SLICE_I: 25, SLICE_P: 30, SLICE_B: 48}[slice_type]
        if slice_type == SLICE_I:
            return self._intra_type()
        if self.chance("intra_in_inter"):
            return (5 if slice_type == SLICE_P else 23) + self._intra_type()
        if slice_type == SLICE_P:
            if self.chance("partitioned"):
                return 3
            return self.random.randint(0, 2)
        if self.chance("direct16"):
            return 0
        if self.chance("partitioned"):
            return 22
        return self.random.randint(1, 21)

    def sub_mb_type(self, walker):
        if self.forced_subs:
            return self.forced_subs.pop(0)
        if walker.params.slice_type == SLICE_P:
            return self.random.randint(0, 3)
        return self.random.randint(0, 12)

    def transform_8x8(self, walker, mb):
        return int(self.chance("transform_8x8"))

    def end_of_slice(self, walker):
        last = walker.address + 1 >= walker.params.pic_size
        if self.overrun:
            return 0
        if last or walker.count_macroblocks >= self.macroblocks:
            return 1
        if self.bin_target is not None and walker.engine.bins >= self.bin_target:
            return 1
        return 0

    # prediction

    def prev_intra_flag(self, walker):
        return int(self.random.random() < 0.5)

    def rem_intra(self, walker):
        return self.random.randint(0, 7)

    def chroma_pred(self, walker):
        return self.random.choice((0, 0, 1, 2, 3))

    def ref_idx(self, walker, list_index):
        params = walker.params
        limit = params.num_ref_idx_l0_minus1 if list_index == 0 else params.num_ref_idx_l1_minus1
        if self.random.random() < 0.5:
            return 0
        return self.random.randint(0, limit)

    def mvd(self, walker, list_index, component):
        roll = self.random.random()
        if roll < 0.25:
            return 0
        if roll < 1.0 - self.profile["large_mvd"]:
            return self.random.randint(-12, 12)
        return self.random.randint(-2048, 2047)

    # residual

    def cbp(self, walker, mb):
        if self.chance("cbp_zero"):
            return 0
        return self.random.randint(0, 47)

    def qp_delta(self, walker):
        roll = self.random.random()
        if roll < 0.5:
            return 0
        if roll < 0.95:
            return self.random.randint(-3, 3)
        return self.random.randint(-26, 25)

    def _level(self):
        roll = self.random.random()
        if roll < 1.0 - self.profile["large_level"]:
            magnitude = self.random.choice((1, 1, 1, 1, 2, 2, 3, 4, 5, 8))
        elif roll < 1.0 - self.profile["large_level"] / 4:
            magnitude = self.random.randint(14, 200)
        else:
            magnitude = self.random.randint(200, 3000)
        return -magnitude if self.random.random() < 0.5 else magnitude

    def levels(self, walker, category, max_coeff):
        levels = [0] * max_coeff
        if category != 5 and not self.chance("coded_block"):
            return levels
        density = self.random.choice((0.05, 0.15, 0.3, 0.6))
        for index in range(max_coeff):
            if self.random.random() < density:
                levels[index] = self._level()
        if not any(levels):
            levels[self.random.randrange(max_coeff)] = self._level()
        return levels

    def pcm_sample(self, walker):
        return self.random.randint(1, 255)
