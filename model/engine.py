from cabac_tables import NUM_CONTEXTS, RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS

# window bits the hardware wants before it issues a request
BITS_FOR_BIN = 9
BITS_FOR_PCM_BYTE = 15


class SliceError(Exception):
    def __init__(self, code):
        super().__init__(f"error code {code}")
        self.code = code


class Stall(Exception):
    pass


def init_contexts(table, slice_type, cabac_init_idc, slice_qp):
    # clause 9.3.1.1, lane 0 for I slices and lane cabac_init_idc + 1 otherwise
    lane = 0 if slice_type == 2 else cabac_init_idc + 1
    qp = max(0, min(51, slice_qp))
    states = []
    for ctx in range(NUM_CONTEXTS):
        m, n = table[ctx][lane]
        pre = max(1, min(126, ((m * qp) >> 4) + n))
        if pre <= 63:
            states.append([63 - pre, 0])
        else:
            states.append([pre - 64, 1])
    return states


# arithmetic decoder, clause 9.3.3.2
class Decoder:
    def __init__(self, data, contexts, complete=True, stall_rule="window"):
        self.data = data
        self.limit = 8 * len(data)
        self.complete = complete
        self.stall_rule = stall_rule
        self.contexts = contexts
        self.position = 0
        self.range = 0
        self.offset = 0
        self.bins = 0
        self.trace = None

    def _need(self, bits, exact):
        # a slice sent without its last word never zero fills, so the hardware waits for bits
        if self.complete:
            return
        wanted = bits if self.stall_rule == "window" else exact
        if self.limit - self.position < wanted:
            raise Stall()

    def _read(self, count):
        value = 0
        for _ in range(count):
            if self.position >= self.limit:
                raise SliceError(1)
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def _record(self, kind, ctx, before, after, range_before, offset_before, position_before, value):
        if self.trace is not None:
            self.trace.append({
                "kind": kind, "ctx": ctx, "before": before, "after": after,
                "range": (range_before, self.range), "offset": (offset_before, self.offset),
                "position": (position_before, self.position), "value": value,
            })

    def start(self, first=True):
        # clause 9.3.1.2
        self._need(BITS_FOR_BIN, 9)
        range_before, offset_before, position_before = self.range, self.offset, self.position
        self.range = 510
        self.offset = self._read(9)
        if not first:
            self.bins += 1
            self._record("init", None, None, None, range_before, offset_before, position_before, None)

    def _renorm_count(self, range_value):
        shifts = 0
        while range_value < 256:
            range_value <<= 1
            shifts += 1
        return shifts

    def decision(self, ctx, expected=None):
        state = self.contexts[ctx]
        before = tuple(state)
        lps = RANGE_TAB_LPS[state[0]][(self.range >> 6) & 3]
        mps_range = self.range - lps
        if self.offset >= mps_range:
            exact = self._renorm_count(lps)
        else:
            exact = self._renorm_count(mps_range)
        self._need(BITS_FOR_BIN, exact)

        range_before, offset_before, position_before = self.range, self.offset, self.position
        self.range = mps_range
        if self.offset >= self.range:
            value = 1 - state[1]
            self.offset -= self.range
            self.range = lps
            if state[0] == 0:
                state[1] = 1 - state[1]
            state[0] = TRANS_IDX_LPS[state[0]]
        else:
            value = state[1]
            state[0] = TRANS_IDX_MPS[state[0]]
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self._read(1)
        self.bins += 1
        self._record("regular", ctx, before, tuple(state), range_before, offset_before,
                     position_before, value)
        return value

    def bypass(self, expected=None):
        self._need(BITS_FOR_BIN, 1)
        range_before, offset_before, position_before = self.range, self.offset, self.position
        self.offset = (self.offset << 1) | self._read(1)
        if self.offset >= self.range:
            value = 1
            self.offset -= self.range
        else:
            value = 0
        self.bins += 1
        self._record("bypass", None, None, None, range_before, offset_before, position_before,
                     value)
        return value

    def terminate(self, expected=None):
        exact = 0 if self.offset >= self.range - 2 else self._renorm_count(self.range - 2)
        self._need(BITS_FOR_BIN, exact)
        range_before, offset_before, position_before = self.range, self.offset, self.position
        self.range -= 2
        if self.offset >= self.range:
            value = 1
        else:
            value = 0
            while self.range < 256:
                self.range <<= 1
                self.offset = (self.offset << 1) | self._read(1)
        self.bins += 1
        self._record("terminate", 276, None, None, range_before, offset_before, position_before,
                     value)
        return value

    def pcm_byte(self, expected=None):
        # the first byte also skips pcm_alignment_zero_bit up to the byte boundary
        align = (8 - (self.position & 7)) & 7
        self._need(BITS_FOR_PCM_BYTE, align + 8)
        range_before, offset_before, position_before = self.range, self.offset, self.position
        self._read(align)
        value = self._read(8)
        self.bins += 1
        self._record("pcm", None, None, None, range_before, offset_before, position_before, value)
        return value

    def restart(self):
        self.start(first=False)


class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, bit):
        self.bits.append(bit)

    def align_zero(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def to_bytes(self):
        assert len(self.bits) % 8 == 0
        out = bytearray()
        for index in range(0, len(self.bits), 8):
            byte = 0
            for bit in self.bits[index:index + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


# arithmetic encoder, clause 9.3.4
class Encoder:
    def __init__(self, contexts):
        self.contexts = contexts
        self.writer = BitWriter()
        self.bins = 0
        self.pcm_end = None
        self.start()

    def start(self):
        # clause 9.3.4.1
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0

    def _put_bit(self, bit):
        # clause 9.3.4.2, PutBit
        if self.first_bit:
            self.first_bit = False
        else:
            self.writer.put(bit)
        while self.outstanding > 0:
            self.writer.put(1 - bit)
            self.outstanding -= 1

    def _renorm(self):
        while self.range < 256:
            if self.low < 256:
                self._put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self._put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, ctx, value):
        state = self.contexts[ctx]
        lps = RANGE_TAB_LPS[state[0]][(self.range >> 6) & 3]
        self.range -= lps
        if value != state[1]:
            self.low += self.range
            self.range = lps
            if state[0] == 0:
                state[1] = 1 - state[1]
            state[0] = TRANS_IDX_LPS[state[0]]
        else:
            state[0] = TRANS_IDX_MPS[state[0]]
        self._renorm()
        self.bins += 1
        return value

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self._put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self._put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1
        self.bins += 1
        return value

    def terminate(self, value):
        self.range -= 2
        if value:
            self.low += self.range
            self._flush()
        else:
            self._renorm()
        self.bins += 1
        return value

    def _flush(self):
        # clause 9.3.4.5; the last bit written is 1 and doubles as rbsp_stop_one_bit
        self.range = 2
        self._renorm()
        self._put_bit((self.low >> 9) & 1)
        bits = ((self.low >> 7) & 3) | 1
        self.writer.put(bits >> 1)
        self.writer.put(bits & 1)

    def pcm_byte(self, value):
        self.writer.align_zero()
        for shift in range(7, -1, -1):
            self.writer.put((value >> shift) & 1)
        self.pcm_end = len(self.writer.bits) // 8
        self.bins += 1
        return value

    def restart(self):
        self.start()
        self.bins += 1

    def finish(self):
        self.writer.align_zero()
        return self.writer.to_bytes()
