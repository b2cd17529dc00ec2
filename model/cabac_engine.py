"""Arithmetic decoding and encoding engines of ITU-T H.265 (9.3.4.3 and 9.3.4.5)
and the initialization of context variables (9.3.2.2).

A context variable is a two-element list [pStateIdx, valMps]. Bits are taken
and written most significant bit first.
"""

from cabac_tables import INIT_VALUES, RANGE_TAB_LPS, TRANS_IDX_LPS, TRANS_IDX_MPS, CONTEXT_COUNT


class Overrun(Exception):
    """The decoder needed a bit past the end of its substream."""


def init_context(init_value, slice_qp):
    slope = (init_value >> 4) * 5 - 45
    offset = ((init_value & 15) << 3) - 16
    qp = min(max(slice_qp, 0), 51)
    state = min(max(((slope * qp) >> 4) + offset, 1), 126)
    if state <= 63:
        return [63 - state, 0]
    return [state - 64, 1]


def init_contexts(init_type, slice_qp):
    return [init_context(value, slice_qp) for value in INIT_VALUES[init_type]]


def copy_contexts(contexts):
    return [list(context) for context in contexts]


def pack_contexts(contexts):
    """Snapshot vector: variable i as {valMps, pStateIdx} in bits 7i + 6 to 7i."""
    vector = 0
    for index, (state, mps) in enumerate(contexts):
        vector |= ((mps << 6) | state) << (7 * index)
    return vector


class ArithDecoder:
    def __init__(self, data, length=None):
        self.data = bytes(data)
        self.limit = 8 * (len(self.data) if length is None else length)
        self.position = 0
        self.range = 510
        self.offset = self.read_bits(9)

    def read_bit(self):
        if self.position >= self.limit:
            raise Overrun()
        byte = self.data[self.position >> 3] if (self.position >> 3) < len(self.data) else 0
        bit = (byte >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def read_bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.read_bit()
        return value

    def decode_decision(self, context):
        state, mps = context
        lps_range = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            bin_value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = TRANS_IDX_LPS[state]
        else:
            bin_value = mps
            context[0] = TRANS_IDX_MPS[state]
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return bin_value

    def decode_bypass(self):
        self.offset = (self.offset << 1) | self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def decode_terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return 0

    def skip_to_byte(self):
        self.position = (self.position + 7) // 8 * 8

    def restart(self):
        self.range = 510
        self.offset = self.read_bits(9)

    def bit_at(self, position):
        index = position >> 3
        if index >= len(self.data):
            return 0
        return (self.data[index] >> (7 - (position & 7))) & 1


class ArithEncoder:
    def __init__(self):
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first_bit = True
        self.bits = []
        self.flushed = False

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding > 0:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def encode_decision(self, context, bin_value):
        state, mps = context
        lps_range = RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if bin_value != mps:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = TRANS_IDX_LPS[state]
        else:
            context[0] = TRANS_IDX_MPS[state]
        self.renormalize()

    def encode_bypass(self, bin_value):
        self.low <<= 1
        if bin_value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def encode_terminate(self, bin_value):
        self.range -= 2
        if bin_value:
            self.low += self.range
            self.flush()
        else:
            self.renormalize()

    def flush(self):
        """EncodeFlush. Its last bit, a one, is the stop bit or the alignment one bit."""
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)
        self.flushed = True

    def align_zero(self):
        while len(self.bits) % 8:
            self.bits.append(0)

    def write_bits(self, value, count):
        for shift in range(count - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def restart(self):
        """Initialization after PCM samples. The context variables are not touched."""
        self.low = 0
        self.range = 510
        self.outstanding = 0
        self.first_bit = True
        self.flushed = False

    def finish_bytes(self):
        """The substream bytes: the flushed bits padded with zeros to a byte."""
        bits = list(self.bits)
        while len(bits) % 8:
            bits.append(0)
        out = bytearray()
        for index in range(0, len(bits), 8):
            value = 0
            for bit in bits[index:index + 8]:
                value = (value << 1) | bit
            out.append(value)
        return bytes(out)


__all__ = [
    "ArithDecoder", "ArithEncoder", "Overrun", "CONTEXT_COUNT",
    "init_context", "init_contexts", "copy_contexts", "pack_contexts",
]
