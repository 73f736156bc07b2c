from dataclasses import dataclass

import cabac_tables as t
from engine import SliceError, Stall

SLICE_P = 0
SLICE_B = 1
SLICE_I = 2

# output element codes
CODE_MB_SKIP_FLAG = 1
CODE_MB_TYPE = 2
CODE_SUB_MB_TYPE = 3
CODE_TRANSFORM_8X8 = 4
CODE_CBP = 5
CODE_QP_DELTA = 6
CODE_PREV_INTRA4X4 = 7
CODE_REM_INTRA4X4 = 8
CODE_PREV_INTRA8X8 = 9
CODE_REM_INTRA8X8 = 10
CODE_CHROMA_PRED = 11
CODE_REF_IDX = (12, 13)
CODE_MVD = (14, 15)
CODE_CODED_BLOCK_FLAG = 16
CODE_LEVEL = 17
CODE_PCM_LUMA = 18
CODE_PCM_CHROMA = 19
CODE_END_OF_SLICE = 20
CODE_ERROR = 30


@dataclass
class SliceParams:
    slice_type: int
    cabac_init_idc: int
    slice_qp: int
    num_ref_idx_l0_minus1: int
    num_ref_idx_l1_minus1: int
    transform_8x8_mode: int
    direct_8x8_inference: int
    first_mb: int
    width: int
    pic_size: int

    def param0(self):
        return (self.slice_type | (self.cabac_init_idc << 2) | (self.slice_qp << 4)
                | (self.num_ref_idx_l0_minus1 << 10) | (self.num_ref_idx_l1_minus1 << 15)
                | (self.transform_8x8_mode << 20) | (self.direct_8x8_inference << 21))

    def param1(self):
        return self.first_mb

    def param2(self):
        return self.width | (self.pic_size << 16)


def make_word(thread, code, index, value):
    return ((thread << 61) | (code << 56) | ((index & 0xFFFFFF) << 32)
            | (value & 0xFFFFFFFF))


def _inverse(table):
    return {bins: value for value, bins in table.items()}


P_PREFIX = dict(t.P_MB_TYPE_BINS)
P_PREFIX[-1] = t.P_INTRA_PREFIX
B_PREFIX = dict(t.B_MB_TYPE_BINS)
B_PREFIX[-1] = t.B_INTRA_PREFIX
INVERSE = {
    "i": _inverse(t.I_MB_TYPE_BINS),
    "p": _inverse(P_PREFIX),
    "b": _inverse(B_PREFIX),
    "p_sub": _inverse(t.P_SUB_MB_TYPE_BINS),
    "b_sub": _inverse(t.B_SUB_MB_TYPE_BINS),
}
TABLES = {
    "i": t.I_MB_TYPE_BINS, "p": P_PREFIX, "b": B_PREFIX,
    "p_sub": t.P_SUB_MB_TYPE_BINS, "b_sub": t.B_SUB_MB_TYPE_BINS,
}

# luma4x4BlkIdx to 4x4 column and row inside the macroblock, clause 6.4.3
BLOCK_X = tuple(2 * ((index >> 2) & 1) + (index & 1) for index in range(16))
BLOCK_Y = tuple(2 * (index >> 3) + ((index >> 1) & 1) for index in range(16))


class MacroblockInfo:
    def __init__(self):
        self.skip = False
        self.intra = False
        self.pcm = False
        self.i_nxn = False
        self.i16 = False
        self.direct16 = False
        self.mb_type = 0
        self.cbp_luma = 0
        self.cbp_chroma = 0
        self.transform8x8 = 0
        self.chroma_pred = 0
        self.qp_delta = 0
        self.ref_gt0 = [[0] * 4, [0] * 4]
        self.mvd_abs = [[[0, 0] for _ in range(16)], [[0, 0] for _ in range(16)]]
        self.cbf_dc = 0
        self.cbf_luma = [0] * 16
        self.cbf_chroma_dc = [0, 0]
        self.cbf_chroma_ac = [[0] * 4, [0] * 4]


# With a chooser the walker encodes the values that the chooser picks, otherwise it decodes
# them. Both directions share every context and binarization rule, so they cannot drift apart.
class SliceWalker:
    def __init__(self, params, engine, chooser=None, thread=0):
        self.params = params
        self.engine = engine
        self.chooser = chooser
        self.encoding = chooser is not None
        self.thread = thread
        self.words = []
        self.word_bins = []
        self.macroblocks = {}
        self.address = params.first_mb
        self.error = 0
        self.stalled = False
        self.types_seen = set()
        self.count_macroblocks = 0

    # output

    def emit(self, code, index, value):
        self.words.append(make_word(self.thread, code, index, value))
        self.word_bins.append(self.engine.bins)

    # bins

    def _choose(self, method, *args):
        if self.encoding:
            return getattr(self.chooser, method)(self, *args)
        return None

    def _bin(self, ctx, want):
        if ctx == t.CTX_TERMINATE:
            return self.engine.terminate(want)
        return self.engine.decision(ctx, want)

    def _table(self, name, ctx_of, value):
        target = TABLES[name][value] if self.encoding else None
        inverse = INVERSE[name]
        bins = []
        while True:
            index = len(bins)
            want = target[index] if target is not None else None
            bins.append(self._bin(ctx_of(index, bins), want))
            key = tuple(bins)
            if key in inverse:
                return inverse[key]

    def _unary(self, ctx_of, value, maximum=None):
        count = 0
        while maximum is None or count < maximum:
            want = None if value is None else int(count < value)
            if not self._bin(ctx_of(count), want):
                return count
            count += 1
        return count

    def _exp_golomb(self, k, value):
        # clause 9.3.2.3, all bins bypass
        if self.encoding:
            remaining = value
            while remaining >= (1 << k):
                self.engine.bypass(1)
                remaining -= 1 << k
                k += 1
            self.engine.bypass(0)
            while k > 0:
                k -= 1
                self.engine.bypass((remaining >> k) & 1)
            return value
        result = 0
        while self.engine.bypass():
            result += 1 << k
            k += 1
        while k > 0:
            k -= 1
            result += self.engine.bypass() << k
        return result

    def _fixed(self, ctx, bits, value):
        result = 0
        for index in range(bits):
            want = None if value is None else (value >> index) & 1
            result |= self._bin(ctx, want) << index
        return result

    # neighbours, clause 6.4.9 without MBAFF: a neighbour outside the slice is unavailable

    def _neighbour_a(self):
        if self.address % self.params.width == 0:
            return None
        return self.macroblocks.get(self.address - 1)

    def _neighbour_b(self):
        return self.macroblocks.get(self.address - self.params.width)

    def _luma_neighbour(self, mb, x, y, dx, dy):
        # mb is the current macroblock; returns (macroblock or None, x, y) of the 4x4 block
        nx, ny = x + dx, y + dy
        if nx < 0:
            return self._neighbour_a(), 3, ny
        if ny < 0:
            return self._neighbour_b(), nx, 3
        return mb, nx, ny

    def _chroma_neighbour(self, mb, x, y, dx, dy):
        nx, ny = x + dx, y + dy
        if nx < 0:
            return self._neighbour_a(), 1, ny
        if ny < 0:
            return self._neighbour_b(), nx, 1
        return mb, nx, ny

    # slice data, clause 7.3.4

    def run(self):
        try:
            self.engine.start()
            self._slice_data()
        except SliceError as error:
            self.error = error.code
            self.emit(CODE_ERROR, self.address, error.code)
        except Stall:
            self.stalled = True
        return self

    def _slice_data(self):
        params = self.params
        while True:
            skip = 0
            if params.slice_type != SLICE_I:
                skip = self._mb_skip_flag()
                self.emit(CODE_MB_SKIP_FLAG, self.address, skip)
            if skip:
                self._store_skip()
            else:
                self._macroblock_layer()
            self.count_macroblocks += 1
            end = self._choose("end_of_slice")
            end = self.engine.terminate(end)
            # past the last macroblock the error-stop word takes the place of this word
            if not end and self.address + 1 >= params.pic_size:
                raise SliceError(2)
            self.emit(CODE_END_OF_SLICE, self.address, end)
            if end:
                return
            self.address += 1

    def _mb_skip_flag(self):
        value = self._choose("skip")
        offset = t.OFFSET_MB_SKIP_P if self.params.slice_type == SLICE_P else t.OFFSET_MB_SKIP_B
        increment = 0
        for neighbour in (self._neighbour_a(), self._neighbour_b()):
            if neighbour is not None and not neighbour.skip:
                increment += 1
        return self.engine.decision(offset + increment, value)

    def _store_skip(self):
        mb = MacroblockInfo()
        mb.skip = True
        mb.mb_type = -1
        self.macroblocks[self.address] = mb
        self.types_seen.add("P_Skip" if self.params.slice_type == SLICE_P else "B_Skip")

    # mb_type, clause 9.3.3.1.1.3 and 9.3.3.1.2

    def _i_mb_type(self, offset, suffix, value):
        if suffix:
            def ctx_of(index, bins):
                if index == 0:
                    return offset
                if index == 1:
                    return t.CTX_TERMINATE
                if index == 2:
                    return offset + 1
                if index == 3:
                    return offset + 2
                if index == 4:
                    return offset + (2 if bins[3] else 3)
                return offset + 3
        else:
            increment = 0
            for neighbour in (self._neighbour_a(), self._neighbour_b()):
                if neighbour is not None and not neighbour.i_nxn:
                    increment += 1

            def ctx_of(index, bins):
                if index == 0:
                    return offset + increment
                if index == 1:
                    return t.CTX_TERMINATE
                if index == 2:
                    return offset + 3
                if index == 3:
                    return offset + 4
                if index == 4:
                    return offset + (5 if bins[3] else 6)
                if index == 5:
                    return offset + (6 if bins[3] else 7)
                return offset + 7
        return self._table("i", ctx_of, value)

    def _mb_type(self):
        value = self._choose("mb_type")
        slice_type = self.params.slice_type
        if slice_type == SLICE_I:
            return self._i_mb_type(t.OFFSET_MB_TYPE_I, False, value)

        if slice_type == SLICE_P:
            base = 5
            prefix_value = None if value is None else (value if value < 5 else -1)

            def ctx_of(index, bins):
                if index < 2:
                    return t.OFFSET_MB_TYPE_P_PREFIX + index
                return t.OFFSET_MB_TYPE_P_PREFIX + (2 if bins[1] != 1 else 3)
            prefix = self._table("p", ctx_of, prefix_value)
            suffix_offset = t.OFFSET_MB_TYPE_P_SUFFIX
        else:
            base = 23
            prefix_value = None if value is None else (value if value < 23 else -1)
            increment = 0
            for neighbour in (self._neighbour_a(), self._neighbour_b()):
                if neighbour is not None and not (neighbour.skip or neighbour.direct16):
                    increment += 1

            def ctx_of(index, bins):
                offset = t.OFFSET_MB_TYPE_B_PREFIX
                if index == 0:
                    return offset + increment
                if index == 1:
                    return offset + 3
                if index == 2:
                    return offset + (4 if bins[1] else 5)
                return offset + 5
            prefix = self._table("b", ctx_of, prefix_value)
            suffix_offset = t.OFFSET_MB_TYPE_B_SUFFIX

        if prefix >= 0:
            return prefix
        suffix_value = None if value is None else value - base
        return base + self._i_mb_type(suffix_offset, True, suffix_value)

    # macroblock layer, clause 7.3.5

    def _macroblock_layer(self):
        params = self.params
        mb = MacroblockInfo()
        self.macroblocks[self.address] = mb
        mb_type = self._mb_type()
        self.emit(CODE_MB_TYPE, self.address, mb_type)
        mb.mb_type = mb_type

        intra_base = {SLICE_I: 0, SLICE_P: 5, SLICE_B: 23}[params.slice_type]
        intra_type = mb_type - intra_base if mb_type >= intra_base else None
        if intra_type is not None:
            mb.intra = True
            mb.pcm = intra_type == 25
            mb.i_nxn = intra_type == 0
            mb.i16 = 1 <= intra_type <= 24
        elif params.slice_type == SLICE_B and mb_type == 0:
            mb.direct16 = True

        if mb.pcm:
            self._pcm(mb)
            return

        if mb.i16:
            index = intra_type - 1
            mb.cbp_chroma = (index // 4) % 3
            mb.cbp_luma = 15 if index >= 12 else 0

        eight_by_eight_ok = True
        partitioned = (params.slice_type == SLICE_P and mb_type == 3) or (
            params.slice_type == SLICE_B and mb_type == 22)
        if partitioned:
            sub_types = self._sub_mb_pred(mb)
            for sub_type in sub_types:
                if params.slice_type == SLICE_B and sub_type == 0:
                    if not params.direct_8x8_inference:
                        eight_by_eight_ok = False
                else:
                    table = t.P_SUB_PARTITIONS if params.slice_type == SLICE_P else t.B_SUB_PARTITIONS
                    if table[sub_type][0] > 1:
                        eight_by_eight_ok = False
        else:
            if params.transform_8x8_mode and mb.i_nxn:
                mb.transform8x8 = self._transform_size_8x8_flag(mb)
            self._mb_pred(mb)

        if not mb.i16:
            self._coded_block_pattern(mb)
            if (mb.cbp_luma > 0 and params.transform_8x8_mode and not mb.i_nxn
                    and eight_by_eight_ok
                    and (not mb.direct16 or params.direct_8x8_inference)):
                mb.transform8x8 = self._transform_size_8x8_flag(mb)

        self._note_type(mb, intra_type)
        if mb.cbp_luma > 0 or mb.cbp_chroma > 0 or mb.i16:
            self._mb_qp_delta(mb)
            self._residual(mb)

    def _note_type(self, mb, intra_type):
        if intra_type is not None:
            if mb.i_nxn:
                name = "I_NxN_8x8" if mb.transform8x8 else "I_NxN_4x4"
            elif mb.i16:
                name = f"I_16x16_{intra_type}"
            else:
                name = "I_PCM"
            prefix = {SLICE_I: "", SLICE_P: "P:", SLICE_B: "B:"}[self.params.slice_type]
            self.types_seen.add(prefix + name)
        elif self.params.slice_type == SLICE_P:
            self.types_seen.add(f"P_type_{mb.mb_type}")
        else:
            self.types_seen.add(f"B_type_{mb.mb_type}")
        if mb.transform8x8 and not mb.intra:
            self.types_seen.add("inter_8x8_transform")

    def _pcm(self, mb):
        mb.cbp_luma = 15
        mb.cbp_chroma = 2
        mb.cbf_dc = 1
        mb.cbf_luma = [1] * 16
        mb.cbf_chroma_dc = [1, 1]
        mb.cbf_chroma_ac = [[1] * 4, [1] * 4]
        self._note_type(mb, 25)
        for index in range(256):
            value = self.engine.pcm_byte(self._choose("pcm_sample"))
            self.emit(CODE_PCM_LUMA, index, value)
        for index in range(128):
            value = self.engine.pcm_byte(self._choose("pcm_sample"))
            self.emit(CODE_PCM_CHROMA, index, value)
        self.engine.restart()

    def _transform_size_8x8_flag(self, mb):
        value = self._choose("transform_8x8", mb)
        increment = 0
        for neighbour in (self._neighbour_a(), self._neighbour_b()):
            if neighbour is not None and neighbour.transform8x8:
                increment += 1
        flag = self.engine.decision(t.OFFSET_TRANSFORM_8X8 + increment, value)
        self.emit(CODE_TRANSFORM_8X8, self.address, flag)
        return flag

    # prediction, clauses 7.3.5.1 and 7.3.5.2

    def _mb_pred(self, mb):
        params = self.params
        if mb.intra:
            if mb.i_nxn:
                count = 4 if mb.transform8x8 else 16
                flag_code = CODE_PREV_INTRA8X8 if mb.transform8x8 else CODE_PREV_INTRA4X4
                for block in range(count):
                    flag = self.engine.decision(t.OFFSET_PREV_INTRA_FLAG,
                                                self._choose("prev_intra_flag"))
                    self.emit(flag_code, block, flag)
                    if not flag:
                        mode = self._fixed(t.OFFSET_REM_INTRA_MODE, 3, self._choose("rem_intra"))
                        self.emit(flag_code + 1, block, mode)
            self._intra_chroma_pred_mode(mb)
            return
        if mb.direct16:
            return

        count, width, height, modes = (t.P_MB_PARTITIONS if params.slice_type == SLICE_P
                                       else t.B_MB_PARTITIONS)[mb.mb_type]
        partitions = []
        for index in range(count):
            if width == 16 and height == 16:
                rect = (0, 0, 4, 4)
            elif width == 16:
                rect = (0, 2 * index, 4, 2)
            else:
                rect = (2 * index, 0, 2, 4)
            partitions.append((index, modes[index], [(0, rect)]))
        self._motion(mb, partitions)

    def _sub_mb_pred(self, mb):
        params = self.params
        b_slice = params.slice_type == SLICE_B
        sub_types = []
        for index in range(4):
            value = self._choose("sub_mb_type")
            if b_slice:
                def ctx_of(bin_index, bins):
                    if bin_index < 2:
                        return t.OFFSET_SUB_MB_TYPE_B + bin_index
                    if bin_index == 2:
                        return t.OFFSET_SUB_MB_TYPE_B + (2 if bins[1] else 3)
                    return t.OFFSET_SUB_MB_TYPE_B + 3
                sub_type = self._table("b_sub", ctx_of, value)
            else:
                sub_type = self._table("p_sub", lambda bin_index, bins:
                                       t.OFFSET_SUB_MB_TYPE_P + bin_index, value)
            self.emit(CODE_SUB_MB_TYPE, index, sub_type)
            sub_types.append(sub_type)
            self.types_seen.add(("B_sub_" if b_slice else "P_sub_") + str(sub_type))

        table = t.B_SUB_PARTITIONS if b_slice else t.P_SUB_PARTITIONS
        partitions = []
        for index, sub_type in enumerate(sub_types):
            count, width, height, mode = table[sub_type]
            origin_x, origin_y = 2 * (index & 1), 2 * (index >> 1)
            if mode == t.PRED_DIRECT:
                partitions.append((index, mode, []))
                continue
            rects = []
            for sub_index in range(count):
                if width == 8 and height == 8:
                    rect = (origin_x, origin_y, 2, 2)
                elif width == 8:
                    rect = (origin_x, origin_y + sub_index, 2, 1)
                elif height == 8:
                    rect = (origin_x + sub_index, origin_y, 1, 2)
                else:
                    rect = (origin_x + (sub_index & 1), origin_y + (sub_index >> 1), 1, 1)
                rects.append((sub_index, rect))
            partitions.append((index, mode, rects))
        self._motion(mb, partitions)
        return sub_types

    def _motion(self, mb, partitions):
        params = self.params
        active_minus1 = (params.num_ref_idx_l0_minus1, params.num_ref_idx_l1_minus1)
        for list_index in (0, 1):
            uses = t.PRED_L0 if list_index == 0 else t.PRED_L1
            if active_minus1[list_index] == 0:
                continue
            for part_index, mode, rects in partitions:
                if mode == t.PRED_DIRECT or not (mode & uses):
                    continue
                x, y = rects[0][1][0], rects[0][1][1]
                value = self._ref_idx(mb, list_index, part_index, x, y,
                                      self._choose("ref_idx", list_index))
                if value > 0:
                    for sub_index, (rx, ry, rw, rh) in rects:
                        for by in range(ry, ry + rh):
                            for bx in range(rx, rx + rw):
                                mb.ref_gt0[list_index][(by >> 1) * 2 + (bx >> 1)] = 1
        for list_index in (0, 1):
            uses = t.PRED_L0 if list_index == 0 else t.PRED_L1
            for part_index, mode, rects in partitions:
                if mode == t.PRED_DIRECT or not (mode & uses):
                    continue
                for sub_index, rect in rects:
                    for component in (0, 1):
                        self._mvd(mb, list_index, part_index, sub_index, component, rect)

    def _ref_idx(self, mb, list_index, part_index, x, y, value):
        # clause 9.3.3.1.1.6; skipped, intra and direct partitions give condTermFlagN 0
        increment = 0
        for weight, (dx, dy) in ((1, (-1, 0)), (2, (0, -1))):
            neighbour, nx, ny = self._luma_neighbour(mb, x, y, dx, dy)
            if neighbour is None or neighbour.skip or neighbour.intra:
                continue
            if neighbour.ref_gt0[list_index][(ny >> 1) * 2 + (nx >> 1)]:
                increment += weight

        def ctx_of(index):
            if index == 0:
                return t.OFFSET_REF_IDX + increment
            return t.OFFSET_REF_IDX + (4 if index == 1 else 5)
        result = self._unary(ctx_of, value)
        self.emit(CODE_REF_IDX[list_index], part_index, result)
        return result

    def _mvd(self, mb, list_index, part_index, sub_index, component, rect):
        # clause 9.3.3.1.1.7 and UEG3 binarization with uCoff 9, clause 9.3.2.3
        x, y, width, height = rect
        value = self._choose("mvd", list_index, component)
        total = 0
        for dx, dy in ((-1, 0), (0, -1)):
            neighbour, nx, ny = self._luma_neighbour(mb, x, y, dx, dy)
            if neighbour is None or neighbour.skip or neighbour.intra:
                continue
            total += neighbour.mvd_abs[list_index][ny * 4 + nx][component]
        increment = 0 if total < 3 else (1 if total <= 32 else 2)
        offset = t.OFFSET_MVD[component]

        def ctx_of(index):
            if index == 0:
                return offset + increment
            return offset + min(index + 2, 6)
        magnitude = None if value is None else abs(value)
        prefix = self._unary(ctx_of, None if value is None else min(magnitude, 9), 9)
        result = prefix
        if prefix == 9:
            result = 9 + self._exp_golomb(3, None if value is None else magnitude - 9)
        if result:
            sign = self.engine.bypass(None if value is None else int(value < 0))
            if sign:
                result = -result
        self.emit(CODE_MVD[list_index], part_index * 8 + sub_index * 2 + component, result)
        for by in range(y, y + height):
            for bx in range(x, x + width):
                mb.mvd_abs[list_index][by * 4 + bx][component] = abs(result)

    def _intra_chroma_pred_mode(self, mb):
        increment = 0
        for neighbour in (self._neighbour_a(), self._neighbour_b()):
            if (neighbour is not None and neighbour.intra and not neighbour.pcm
                    and neighbour.chroma_pred != 0):
                increment += 1

        def ctx_of(index):
            return t.OFFSET_INTRA_CHROMA + (increment if index == 0 else 3)
        mb.chroma_pred = self._unary(ctx_of, self._choose("chroma_pred"), 3)
        self.emit(CODE_CHROMA_PRED, self.address, mb.chroma_pred)

    # coded_block_pattern, clause 9.3.3.1.1.4

    def _coded_block_pattern(self, mb):
        value = self._choose("cbp", mb)
        luma = 0
        for block in range(4):
            increment = 0
            for weight, neighbour, neighbour_block in (
                    (1,) + self._cbp_neighbour(mb, block, True),
                    (2,) + self._cbp_neighbour(mb, block, False)):
                if neighbour is None or neighbour.pcm:
                    continue
                if neighbour is mb:
                    if (luma >> neighbour_block) & 1:
                        continue
                elif not neighbour.skip and (neighbour.cbp_luma >> neighbour_block) & 1:
                    continue
                increment += weight
            want = None if value is None else (value >> block) & 1
            luma |= self.engine.decision(t.OFFSET_CBP_LUMA + increment, want) << block

        chroma_want = None if value is None else value >> 4
        neighbours = (self._neighbour_a(), self._neighbour_b())

        def chroma_term(neighbour, bin_index):
            if neighbour is None or neighbour.skip:
                return 0
            if neighbour.pcm:
                return 1
            if bin_index == 0:
                return int(neighbour.cbp_chroma != 0)
            return int(neighbour.cbp_chroma == 2)

        def ctx_of(index):
            increment = chroma_term(neighbours[0], index) + 2 * chroma_term(neighbours[1], index)
            return t.OFFSET_CBP_CHROMA + increment + (4 if index == 1 else 0)
        chroma = self._unary(ctx_of, chroma_want, 2)
        mb.cbp_luma = luma
        mb.cbp_chroma = chroma
        self.emit(CODE_CBP, self.address, luma | (chroma << 4))

    def _cbp_neighbour(self, mb, block, left):
        column, row = block & 1, block >> 1
        if left:
            if column == 1:
                return mb, block - 1
            return self._neighbour_a(), block + 1
        if row == 1:
            return mb, block - 2
        return self._neighbour_b(), block + 2

    def _mb_qp_delta(self, mb):
        # clause 9.3.3.1.1.5, the previous macroblock in decoding order within the slice
        value = self._choose("qp_delta")
        previous = self.macroblocks.get(self.address - 1)
        increment = 1
        if (previous is None or previous.skip or previous.pcm
                or (not previous.i16 and previous.cbp_luma == 0 and previous.cbp_chroma == 0)
                or previous.qp_delta == 0):
            increment = 0

        def ctx_of(index):
            if index == 0:
                return t.OFFSET_MB_QP_DELTA + increment
            return t.OFFSET_MB_QP_DELTA + (2 if index == 1 else 3)
        mapped = None
        if value is not None:
            mapped = 2 * value - 1 if value > 0 else -2 * value
        count = self._unary(ctx_of, mapped)
        result = (count + 1) // 2 if count & 1 else -(count // 2)
        mb.qp_delta = result
        self.emit(CODE_QP_DELTA, self.address, result)

    # residual data, clauses 7.3.5.3 and 7.3.5.3.3

    def _residual(self, mb):
        if mb.i16:
            mb.cbf_dc = self._residual_block(mb, 0, 0, 16, self._cbf_luma_dc_increment(mb))
        for block8 in range(4):
            if not (mb.cbp_luma >> block8) & 1:
                continue
            if mb.transform8x8:
                self._residual_block(mb, 5, block8, 64, None)
                for sub in range(4):
                    mb.cbf_luma[block8 * 4 + sub] = 1
                continue
            for sub in range(4):
                block = block8 * 4 + sub
                category = 1 if mb.i16 else 2
                increment = self._cbf_luma_increment(mb, block)
                coded = self._residual_block(mb, category, block, 15 if mb.i16 else 16,
                                             increment)
                mb.cbf_luma[block] = coded
        if mb.cbp_chroma & 3:
            for component in (0, 1):
                increment = self._cbf_chroma_dc_increment(mb, component)
                mb.cbf_chroma_dc[component] = self._residual_block(mb, 3, component, 4, increment)
        if mb.cbp_chroma & 2:
            for component in (0, 1):
                for block in range(4):
                    increment = self._cbf_chroma_ac_increment(mb, component, block)
                    coded = self._residual_block(mb, 4, component * 4 + block, 15, increment)
                    mb.cbf_chroma_ac[component][block] = coded

    # coded_block_flag, clause 9.3.3.1.1.9

    def _unavailable_term(self, mb):
        return 1 if mb.intra else 0

    def _cbf_luma_dc_increment(self, mb):
        increment = 0
        for weight, neighbour in ((1, self._neighbour_a()), (2, self._neighbour_b())):
            if neighbour is None:
                term = self._unavailable_term(mb)
            elif neighbour.pcm:
                term = 1
            elif neighbour.i16:
                term = neighbour.cbf_dc
            else:
                term = 0
            increment += weight * term
        return increment

    def _cbf_luma_increment(self, mb, block):
        x, y = BLOCK_X[block], BLOCK_Y[block]
        increment = 0
        for weight, (dx, dy) in ((1, (-1, 0)), (2, (0, -1))):
            neighbour, nx, ny = self._luma_neighbour(mb, x, y, dx, dy)
            if neighbour is None:
                term = self._unavailable_term(mb)
            elif neighbour.pcm:
                term = 1
            elif neighbour.skip:
                term = 0
            else:
                term = neighbour.cbf_luma[self._block_index(nx, ny)]
            increment += weight * term
        return increment

    @staticmethod
    def _block_index(x, y):
        return 8 * (y >> 1) + 4 * (x >> 1) + 2 * (y & 1) + (x & 1)

    def _cbf_chroma_dc_increment(self, mb, component):
        increment = 0
        for weight, neighbour in ((1, self._neighbour_a()), (2, self._neighbour_b())):
            if neighbour is None:
                term = self._unavailable_term(mb)
            elif neighbour.pcm:
                term = 1
            elif neighbour.skip or neighbour.cbp_chroma == 0:
                term = 0
            else:
                term = neighbour.cbf_chroma_dc[component]
            increment += weight * term
        return increment

    def _cbf_chroma_ac_increment(self, mb, component, block):
        x, y = block & 1, block >> 1
        increment = 0
        for weight, (dx, dy) in ((1, (-1, 0)), (2, (0, -1))):
            neighbour, nx, ny = self._chroma_neighbour(mb, x, y, dx, dy)
            if neighbour is None:
                term = self._unavailable_term(mb)
            elif neighbour.pcm:
                term = 1
            elif neighbour.skip or neighbour.cbp_chroma != 2:
                term = 0
            else:
                term = neighbour.cbf_chroma_ac[component][ny * 2 + nx]
            increment += weight * term
        return increment

    def _residual_block(self, mb, category, block, max_coeff, cbf_increment):
        levels = self._choose("levels", category, max_coeff) if self.encoding else None
        if category != 5:
            want = None if levels is None else int(any(levels))
            coded = self.engine.decision(
                t.OFFSET_CODED_BLOCK_FLAG + t.CAT_OFFSET_CODED_BLOCK_FLAG[category]
                + cbf_increment, want)
            self.emit(CODE_CODED_BLOCK_FLAG, category * 256 + block, coded)
            if not coded:
                return 0

        # significance map, clause 9.3.3.1.3
        if category == 5:
            sig_ctx = [t.OFFSET_SIGNIFICANT_8X8 + inc for inc in t.SIGNIFICANT_8X8_FRAME]
            last_ctx = [t.OFFSET_LAST_8X8 + inc for inc in t.LAST_8X8_FRAME]
            level_base = t.OFFSET_ABS_LEVEL_8X8
        else:
            sig_base = t.OFFSET_SIGNIFICANT + t.CAT_OFFSET_SIGNIFICANT[category]
            last_base = t.OFFSET_LAST + t.CAT_OFFSET_SIGNIFICANT[category]
            if category == 3:
                sig_ctx = [sig_base + min(index, 2) for index in range(max_coeff - 1)]
                last_ctx = [last_base + min(index, 2) for index in range(max_coeff - 1)]
            else:
                sig_ctx = [sig_base + index for index in range(max_coeff - 1)]
                last_ctx = [last_base + index for index in range(max_coeff - 1)]
            level_base = t.OFFSET_ABS_LEVEL + t.CAT_OFFSET_ABS_LEVEL[category]

        last_position = None
        if levels is not None:
            last_position = max(index for index, level in enumerate(levels) if level)
        significant = [0] * max_coeff
        count = max_coeff
        index = 0
        while index < count - 1:
            want = None if levels is None else int(levels[index] != 0)
            if self.engine.decision(sig_ctx[index], want):
                significant[index] = 1
                want = None if levels is None else int(index == last_position)
                if self.engine.decision(last_ctx[index], want):
                    count = index + 1
            index += 1
        significant[count - 1] = 1

        # levels, clause 9.3.3.1.3 for coeff_abs_level_minus1
        equal_one = 0
        greater_one = 0
        gt1_limit = 3 if category == 3 else 4
        for index in range(count - 1, -1, -1):
            if not significant[index]:
                continue
            value = None if levels is None else abs(levels[index]) - 1
            first_ctx = level_base + (0 if greater_one else min(4, 1 + equal_one))
            rest_ctx = level_base + 5 + min(gt1_limit, greater_one)

            def ctx_of(bin_index):
                return first_ctx if bin_index == 0 else rest_ctx
            prefix = self._unary(ctx_of, None if value is None else min(value, 14), 14)
            magnitude = prefix
            if prefix == 14:
                magnitude = 14 + self._exp_golomb(0, None if value is None else value - 14)
            magnitude += 1
            sign = self.engine.bypass(None if levels is None else int(levels[index] < 0))
            level = -magnitude if sign else magnitude
            self.emit(CODE_LEVEL, category * 65536 + block * 256 + index, level)
            if magnitude == 1:
                equal_one += 1
            else:
                greater_one += 1
        return 1
