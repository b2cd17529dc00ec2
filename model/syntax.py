"""CTU row syntax of the row engine: slice segment data of ITU-T H.265 version 1
for one wavefront substream, with the records of the design plan, section
Output record format.

The walker asks a bin source for every bin. DecoderSource reads a substream
with the arithmetic decoder. The random generator supplies a source that picks
the bins and encodes them, so both sides share this one walker.

Records are emitted in record order. A record is emitted once all of its
fields are decoded and every record before it has been emitted:

* CTU at the start of the CTU, SAO after the syntax of its component (or the
  merge flags), INTRA after intra_chroma_pred_mode, PU after the last syntax
  element of its prediction unit, MVD after its mvd_coding, TU after
  cbf_luma or, where parsed, cu_qp_delta_sign_flag, RESID after the last
  position suffixes.
* CU once rqt_root_cbf and pcm_flag are known: after cu_skip_flag for a
  skipped CU, after pcm_flag, part_mode or pred_mode_flag, whichever is
  parsed last, for an intra CU, and after rqt_root_cbf is parsed or inferred
  for other inter CUs. The PU and MVD records of an inter CU wait behind it.
* PCM after its fifth sample, or its component's last.
* COEFF: the coefficients of a sub-block are final at the end of the
  sub-block (its last coeff_abs_level_remaining or sign). A record is
  emitted when both of its coefficients are final, and a block's single
  last coefficient at the end of the block.

Stream faults stop the row. The records already emitted stay, records not
yet emitted are dropped, and an ERROR record follows:

1 overrun: the decoder needs a bit at or past 8 * length (initialization,
  renormalization, a PCM sample or the restart after the samples). The bin
  being decoded is not counted.
2 end bit: end_of_subset_one_bit equal to 0 (the bin is counted).
3 end flag: end_of_slice_segment_flag equal to 1 at any CTU but the last CTU
  of the slice's last row, or 0 at that CTU (the bin is counted).
4 prefix: the 32nd one bin of a coeff_abs_level_remaining prefix or of an
  Exp-Golomb prefix (abs_mvd_minus2, cu_qp_delta_abs suffix). The bin is
  counted.
5 trailing: after the final terminate bin equal to 1, with P the count of
  bits read by the decoder (9 at initialization plus one per
  renormalization shift), bit P - 1 must be 1 (the stop bit or the
  alignment one bit), bits P up to the next byte boundary must be 0, and
  ceil(P / 8) must equal the substream length.

The ERROR record carries the CTU column being decoded (0 when the fault is at
initialization) and the bins counted.
"""

import dataclasses

from cabac_engine import ArithDecoder, Overrun, copy_contexts, init_contexts
from cabac_tables import init_type_of

# RECORD TYPES
RECORD_CTU = 1
RECORD_SAO = 2
RECORD_CU = 3
RECORD_INTRA = 4
RECORD_PU = 5
RECORD_MVD = 6
RECORD_TU = 7
RECORD_RESID = 8
RECORD_COEFF = 9
RECORD_ROW_END = 10
RECORD_PCM = 11
RECORD_ERROR = 15

# FAULT CODES
FAULT_OVERRUN = 1
FAULT_END_BIT = 2
FAULT_END_FLAG = 3
FAULT_PREFIX = 4
FAULT_TRAILING = 5

SLICE_B = 0
SLICE_P = 1
SLICE_I = 2

PART_2Nx2N = 0
PART_2NxN = 1
PART_Nx2N = 2
PART_NxN = 3
PART_2NxnU = 4
PART_2NxnD = 5
PART_nLx2N = 6
PART_nRx2N = 7

PRED_L0 = 0
PRED_L1 = 1
PRED_BI = 2

PREFIX_LIMIT = 32

CTX_IDX_MAP = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)


@dataclasses.dataclass
class SliceParams:
    slice_type: int = SLICE_I
    cabac_init_flag: int = 0
    slice_qp: int = 32
    ctb_log2: int = 6
    min_cb_log2: int = 3
    min_tb_log2: int = 2
    max_tb_log2: int = 5
    depth_intra: int = 1
    depth_inter: int = 1
    amp: int = 0
    sign_hiding: int = 0
    transquant_bypass: int = 0
    transform_skip: int = 0
    cu_qp_delta: int = 0
    diff_cu_qp_delta_depth: int = 0
    sao_luma: int = 0
    sao_chroma: int = 0
    bit_depth_luma: int = 8
    bit_depth_chroma: int = 8
    num_ref_l0: int = 1
    num_ref_l1: int = 1
    mvd_l1_zero: int = 0
    max_merge_cand: int = 5
    width: int = 64
    height: int = 64
    first_row: int = 0
    row_count: int = 1
    pcm: int = 0
    pcm_bit_depth_luma: int = 8
    pcm_bit_depth_chroma: int = 8
    pcm_min_log2: int = 3
    pcm_max_log2: int = 3
    tiles: int = 0
    sync: int = 1

    @property
    def ctb_size(self):
        return 1 << self.ctb_log2

    @property
    def width_ctbs(self):
        return (self.width + self.ctb_size - 1) >> self.ctb_log2

    @property
    def height_ctbs(self):
        return (self.height + self.ctb_size - 1) >> self.ctb_log2

    @property
    def init_type(self):
        return init_type_of(self.slice_type, self.cabac_init_flag)

    @property
    def last_row(self):
        return self.first_row + self.row_count - 1

    def out_of_scope(self):
        """True for a descriptor that the array refuses with error code 7."""
        return bool(
            self.tiles or not self.sync or self.ctb_log2 < 4 or self.ctb_log2 > 6
            or self.min_cb_log2 > self.ctb_log2 or self.width_ctbs > 256
            or self.max_tb_log2 > 5 or self.min_tb_log2 < 2 or (self.pcm and self.pcm_out_of_range()))

    def pcm_out_of_range(self):
        """PCM sizes and bit depths outside the ranges of the SPS semantics (7.4.3.2)."""
        return (self.pcm_bit_depth_luma > self.bit_depth_luma or self.pcm_bit_depth_chroma > self.bit_depth_chroma
                or self.pcm_max_log2 < self.pcm_min_log2 or self.pcm_max_log2 > min(self.ctb_log2, 5)
                or self.pcm_min_log2 < min(self.min_cb_log2, 5))


class StreamFault(Exception):
    def __init__(self, code):
        super().__init__(code)
        self.code = code


def _signed(value, bits):
    return value & ((1 << bits) - 1)


# SCAN ORDERS
def _diagonal(size):
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


def _horizontal(size):
    return [(x, y) for y in range(size) for x in range(size)]


def _vertical(size):
    return [(x, y) for x in range(size) for y in range(size)]


SCAN_ORDER = {log2: (_diagonal(1 << log2), _horizontal(1 << log2), _vertical(1 << log2)) for log2 in range(4)}


class PictureState:
    """Neighbour data of the slice on a 4-sample grid."""

    def __init__(self, params):
        self.width4 = (params.width + 3) >> 2
        self.height4 = (params.height + 3) >> 2
        count = self.width4 * self.height4
        self.ct_depth = [0] * count
        self.skip = [0] * count
        self.intra = [0] * count
        self.intra_mode = [1] * count
        self.pcm = [0] * count
        self.pcm_neighbours = 0          # MPM candidates taken from a PCM CU

    def index(self, x, y):
        return (y >> 2) * self.width4 + (x >> 2)

    def fill(self, array, x0, y0, width, height, value):
        for y in range(y0 >> 2, (y0 + height) >> 2):
            base = y * self.width4
            for x in range(x0 >> 2, (x0 + width) >> 2):
                array[base + x] = value


class DecoderSource:
    """Bins from a substream through the arithmetic decoder."""

    def __init__(self, data, length):
        self.data = data
        self.length = length
        self.engine = None

    def start(self, contexts):
        self.contexts = contexts
        self.engine = ArithDecoder(self.data, self.length)

    def context(self, index, name, walker):
        return self.engine.decode_decision(self.contexts[index])

    def bypass(self, name, walker):
        return self.engine.decode_bypass()

    def terminate(self, name, walker):
        return self.engine.decode_terminate()

    def pcm_align(self):
        self.engine.skip_to_byte()

    def pcm_sample(self, bits, walker):
        return self.engine.read_bits(bits)

    def pcm_restart(self):
        self.engine.restart()

    def trailing_ok(self):
        engine = self.engine
        position = engine.position
        if engine.bit_at(position - 1) != 1:
            return False
        end = (position + 7) // 8 * 8
        if any(engine.bit_at(bit) for bit in range(position, end)):
            return False
        return end // 8 == self.length


@dataclasses.dataclass
class RowResult:
    row: int
    records: list
    bins: int
    counts: dict
    fault: int
    saved: list
    trace: list
    ctu_bins: list            # bins counted before each CTU started
    open: bool = False        # below a row that faulted before its save
    block_starts: list = dataclasses.field(default_factory=list)
    block_ends: list = dataclasses.field(default_factory=list)
    pcm_neighbours: int = 0   # MPM candidates of the row taken from a PCM CU


class RowWalker:
    def __init__(self, params, row, source, picture, keep_trace=False):
        self.p = params
        self.row = row
        self.source = source
        self.picture = picture
        self.keep_trace = keep_trace
        self.trace = []
        self.bins = 0
        self.counts = {"C": 0, "B": 0, "T": 0}
        self.slots = []
        self.emitted = 0
        self.records = []
        self.saved = None
        self.column = 0
        self.ctb = params.ctb_size
        self.slice_top = params.first_row * params.ctb_size
        self.log2_min_qg = params.ctb_log2 - params.diff_cu_qp_delta_depth
        self.unary_run = 0
        self.level_index = 0      # walk index of the coefficient whose remainder is parsed
        self.ctu_bins = []
        self.block_starts = []    # bins counted before each residual block
        self.block_ends = []      # and after it
        self.region = 0

    # BINS
    def _context(self, index, name):
        value = self.source.context(index, name, self)
        self.bins += 1
        self.counts["C"] += 1
        if self.keep_trace:
            self.trace.append(("C", index, value))
        return value

    def _bypass(self, name):
        value = self.source.bypass(name, self)
        self.bins += 1
        self.counts["B"] += 1
        if self.keep_trace:
            self.trace.append(("B", 0, value))
        return value

    def _bypass_bits(self, count, name):
        value = 0
        for _ in range(count):
            value = (value << 1) | self._bypass(name)
        return value

    def _terminate(self, name):
        value = self.source.terminate(name, self)
        self.bins += 1
        self.counts["T"] += 1
        if self.keep_trace:
            self.trace.append(("T", 0, value))
        return value

    def _exp_golomb(self, k, name):
        value = 0
        ones = 0
        self.unary_run = 0
        while self._bypass(name + "_prefix"):
            ones += 1
            self.unary_run = ones
            if ones == PREFIX_LIMIT:
                raise StreamFault(FAULT_PREFIX)
            value += 1 << k
            k += 1
        return value + self._bypass_bits(k, name + "_suffix")

    # RECORDS
    def _reserve(self):
        slot = [None]
        self.slots.append(slot)
        return slot

    def _fill(self, slot, value):
        slot[0] = value
        while self.emitted < len(self.slots) and self.slots[self.emitted][0] is not None:
            record = self.slots[self.emitted][0]
            self.records.append(record)
            if self.keep_trace:
                self.trace.append(("R", record))
            self.emitted += 1

    def _emit(self, value):
        self._fill(self._reserve(), value)

    # ROW
    def run(self, contexts):
        p = self.p
        try:
            try:
                self.source.start(contexts)
                for column in range(p.width_ctbs):
                    self.column = column
                    self.ctu_bins.append(self.bins)
                    self.coding_tree_unit(column)
                    if column == 1:
                        self.saved = copy_contexts(self.source.contexts)
                    last_ctu = column == p.width_ctbs - 1
                    slice_end = last_ctu and self.row == p.last_row
                    self.expected_end = int(slice_end)
                    end_flag = self._terminate("end_of_slice_segment_flag")
                    if end_flag != int(slice_end):
                        raise StreamFault(FAULT_END_FLAG)
                    if last_ctu and not slice_end:
                        if not self._terminate("end_of_subset_one_bit"):
                            raise StreamFault(FAULT_END_BIT)
                if not self.source.trailing_ok():
                    raise StreamFault(FAULT_TRAILING)
            except Overrun:
                raise StreamFault(FAULT_OVERRUN)
        except StreamFault as fault:
            self.records.append(
                (RECORD_ERROR << 60) | (fault.code << 56) | (self.column << 47) | (self.row << 38)
                | (self.bins & 0xFFFFFFFF))
            if self.keep_trace:
                self.trace.append(("R", self.records[-1]))
            return fault.code
        self._emit((RECORD_ROW_END << 60) | (p.width_ctbs << 51) | (self.row << 42) | (1 << 41 if self.row == p.last_row else 0)
                   | (self.bins & 0xFFFFFFFF))
        return 0

    def coding_tree_unit(self, column):
        p = self.p
        self._emit((RECORD_CTU << 60) | (column << 51) | (self.row << 42))
        x_ctb = column << p.ctb_log2
        y_ctb = self.row << p.ctb_log2
        self.x_ctb = x_ctb
        self.y_ctb = y_ctb
        if p.sao_luma or p.sao_chroma:
            self.sao(column, self.row)
        self.qp_coded = False
        self.qp_delta = 0
        self.coding_quadtree(x_ctb, y_ctb, p.ctb_log2, 0)

    # SAO
    def sao(self, rx, ry):
        p = self.p
        merge_left = 0
        merge_up = 0
        if rx > 0:
            merge_left = self._context(0, "sao_merge")
        if ry > p.first_row and not merge_left:
            merge_up = self._context(0, "sao_merge")
        if merge_left or merge_up:
            self._emit((RECORD_SAO << 60) | (merge_left << 57) | (merge_up << 56))
            return
        chroma_type = 0
        chroma_class = 0
        for cidx in range(3):
            if not ((p.sao_luma and cidx == 0) or (p.sao_chroma and cidx > 0)):
                continue
            if cidx < 2:
                sao_type = 0
                if self._context(1, "sao_type"):
                    sao_type = 2 if self._bypass("sao_type") else 1
                if cidx == 1:
                    chroma_type = sao_type
            else:
                sao_type = chroma_type
            offsets = [0, 0, 0, 0]
            band = 0
            eo_class = 0
            if sao_type:
                bit_depth = p.bit_depth_luma if cidx == 0 else p.bit_depth_chroma
                largest = (1 << (min(bit_depth, 10) - 5)) - 1
                for i in range(4):
                    value = 0
                    while value < largest and self._bypass("sao_offset"):
                        value += 1
                    offsets[i] = value
                if sao_type == 1:
                    for i in range(4):
                        if offsets[i] and self._bypass("sao_sign"):
                            offsets[i] = -offsets[i]
                    band = self._bypass_bits(5, "sao_band")
                else:
                    if cidx == 0:
                        eo_class = self._bypass_bits(2, "sao_eo")
                    elif cidx == 1:
                        eo_class = self._bypass_bits(2, "sao_eo")
                        chroma_class = eo_class
                    else:
                        eo_class = chroma_class
                    offsets[2] = -offsets[2]
                    offsets[3] = -offsets[3]
            record = (RECORD_SAO << 60) | (cidx << 58) | (sao_type << 54) | (eo_class << 52) | (band << 47)
            for i in range(4):
                record |= _signed(offsets[i], 6) << (41 - 6 * i)
            self._emit(record)

    # CODING QUADTREE
    def _left_available(self, x, y):
        return x > 0

    def _above_available(self, x, y):
        return y > self.slice_top

    def coding_quadtree(self, x0, y0, log2, depth):
        p = self.p
        pic = self.picture
        size = 1 << log2
        if x0 + size <= p.width and y0 + size <= p.height and log2 > p.min_cb_log2:
            increment = 0
            if self._left_available(x0, y0) and pic.ct_depth[pic.index(x0 - 1, y0)] > depth:
                increment += 1
            if self._above_available(x0, y0) and pic.ct_depth[pic.index(x0, y0 - 1)] > depth:
                increment += 1
            self.depth = depth
            split = self._context(2 + increment, "split_cu")
        else:
            split = int(log2 > p.min_cb_log2)
        if p.cu_qp_delta and log2 >= self.log2_min_qg:
            self.qp_coded = False
            self.qp_delta = 0
        if log2 == 4:
            self.region += 1
        if split:
            half = size >> 1
            for dy in (0, half):
                for dx in (0, half):
                    if x0 + dx < p.width and y0 + dy < p.height:
                        self.coding_quadtree(x0 + dx, y0 + dy, log2 - 1, depth + 1)
        else:
            self.coding_unit(x0, y0, log2, depth)

    # CODING UNIT
    def coding_unit(self, x0, y0, log2, depth):
        p = self.p
        pic = self.picture
        size = 1 << log2
        slot = self._reserve()
        self.cu_depth = depth
        self.cu_log2 = log2
        bypass = 0
        if p.transquant_bypass:
            bypass = self._context(5, "tq_bypass")
        self.cu_bypass = bypass
        skip = 0
        if p.slice_type != SLICE_I:
            increment = 0
            if self._left_available(x0, y0) and pic.skip[pic.index(x0 - 1, y0)]:
                increment += 1
            if self._above_available(x0, y0) and pic.skip[pic.index(x0, y0 - 1)]:
                increment += 1
            skip = self._context(6 + increment, "skip")
        pic.fill(pic.ct_depth, x0, y0, size, size, depth)
        pic.fill(pic.skip, x0, y0, size, size, skip)
        x_rel = x0 - self.x_ctb
        y_rel = y0 - self.y_ctb
        head = (RECORD_CU << 60) | (x_rel << 54) | (y_rel << 48) | (log2 << 45) | (bypass << 44) | (skip << 43)
        if skip:
            pic.fill(pic.intra, x0, y0, size, size, 0)
            self._fill(slot, head)
            self.prediction_unit(x0, y0, size, size, 0, True)
            return
        intra = 1
        if p.slice_type != SLICE_I:
            intra = self._context(9, "pred_mode")
        self.cu_intra = intra
        part = PART_2Nx2N
        if not intra or log2 == p.min_cb_log2:
            part = self.part_mode(intra, log2)
        self.cu_part = part
        pic.fill(pic.intra, x0, y0, size, size, intra)
        if intra and part == PART_2Nx2N and p.pcm and p.pcm_min_log2 <= log2 <= p.pcm_max_log2:
            if self._terminate("pcm_flag"):
                pic.fill(pic.intra_mode, x0, y0, size, size, 1)
                pic.fill(pic.pcm, x0, y0, size, size, 1)
                self._fill(slot, head | (1 << 42) | (part << 39) | (1 << 37))
                self.pcm_sample(log2)
                return
        if intra:
            self._fill(slot, head | (1 << 42) | (part << 39) | (1 << 38))
            self.intra_modes(x0, y0, size, part)
            root_cbf = 1
        else:
            merge_first = self.prediction_units(x0, y0, size, part)
            if not (part == PART_2Nx2N and merge_first):
                root_cbf = self._context(16, "rqt_root_cbf")
            else:
                root_cbf = 1
            self._fill(slot, head | (part << 39) | (root_cbf << 38))
        if root_cbf:
            self.intra_split = int(intra and part == PART_NxN)
            if intra:
                self.max_trafo_depth = p.depth_intra + self.intra_split
            else:
                self.max_trafo_depth = p.depth_inter
            self.transform_tree(x0, y0, x0, y0, log2, 0, 0, 0, 0)

    def pcm_sample(self, log2):
        p = self.p
        self.source.pcm_align()
        luma = 1 << (2 * log2)
        for cidx, count, bits in ((0, luma, p.pcm_bit_depth_luma), (1, luma >> 2, p.pcm_bit_depth_chroma),
                                  (2, luma >> 2, p.pcm_bit_depth_chroma)):
            for first in range(0, count, 5):
                samples = [self.source.pcm_sample(bits, self) for _ in range(min(5, count - first))]
                record = (RECORD_PCM << 60) | (cidx << 58) | (len(samples) << 55)
                for k, value in enumerate(samples):
                    record |= value << (40 - 10 * k)
                self._emit(record)
        self.source.pcm_restart()

    def part_mode(self, intra, log2):
        p = self.p
        if intra:
            return PART_2Nx2N if self._context(10, "part_mode") else PART_NxN
        if self._context(10, "part_mode"):
            return PART_2Nx2N
        second = self._context(11, "part_mode")
        if log2 == p.min_cb_log2:
            if second:
                return PART_2NxN
            if log2 == 3:
                return PART_Nx2N
            return PART_Nx2N if self._context(12, "part_mode") else PART_NxN
        if not p.amp:
            return PART_2NxN if second else PART_Nx2N
        third = self._context(13, "part_mode")
        if second:
            if third:
                return PART_2NxN
            return PART_2NxnD if self._bypass("part_mode") else PART_2NxnU
        if third:
            return PART_Nx2N
        return PART_nRx2N if self._bypass("part_mode") else PART_nLx2N

    # INTRA MODES
    def intra_modes(self, x0, y0, size, part):
        pic = self.picture
        count = 4 if part == PART_NxN else 1
        block = size >> 1 if part == PART_NxN else size
        flags = [self._context(14, "prev_intra") for _ in range(count)]
        modes = []
        for k in range(count):
            xp = x0 + (k & 1) * block
            yp = y0 + (k >> 1) * block
            if flags[k]:
                index = 0
                if self._bypass("mpm_idx"):
                    index = 1 + self._bypass("mpm_idx")
                remainder = None
            else:
                index = None
                remainder = self._bypass_bits(5, "rem_intra")
            candidates = self._mpm(xp, yp)
            if index is not None:
                mode = candidates[index]
            else:
                mode = remainder
                for candidate in sorted(candidates):
                    if mode >= candidate:
                        mode += 1
            pic.fill(pic.intra_mode, xp, yp, block, block, mode)
            modes.append(mode)
        if self._context(15, "chroma_mode"):
            chroma = self._bypass_bits(2, "chroma_mode")
        else:
            chroma = 4
        if chroma == 4:
            mode_c = modes[0]
        else:
            mode_c = (0, 26, 10, 1)[chroma]
            if mode_c == modes[0]:
                mode_c = 34
        self.chroma_mode = mode_c
        while len(modes) < 4:
            modes.append(modes[0])
        self._emit((RECORD_INTRA << 60) | (modes[0] << 54) | (modes[1] << 48) | (modes[2] << 42) | (modes[3] << 36)
                   | (chroma << 33) | (mode_c << 27))

    def _mpm(self, xp, yp):
        pic = self.picture
        cand_a = 1
        if xp > 0:
            index = pic.index(xp - 1, yp)
            if pic.intra[index]:
                cand_a = pic.intra_mode[index]
                pic.pcm_neighbours += pic.pcm[index]
        cand_b = 1
        if yp > self.y_ctb:
            index = pic.index(xp, yp - 1)
            if pic.intra[index]:
                cand_b = pic.intra_mode[index]
                pic.pcm_neighbours += pic.pcm[index]
        if cand_a == cand_b:
            if cand_a < 2:
                return [0, 1, 26]
            return [cand_a, 2 + ((cand_a + 29) % 32), 2 + ((cand_a - 2 + 1) % 32)]
        if cand_a != 0 and cand_b != 0:
            third = 0
        elif cand_a != 1 and cand_b != 1:
            third = 1
        else:
            third = 26
        return [cand_a, cand_b, third]

    # PREDICTION UNITS
    def prediction_units(self, x0, y0, size, part):
        half = size >> 1
        quarter = size >> 2
        layouts = {
            PART_2Nx2N: [(0, 0, size, size)],
            PART_2NxN: [(0, 0, size, half), (0, half, size, half)],
            PART_Nx2N: [(0, 0, half, size), (half, 0, half, size)],
            PART_NxN: [(0, 0, half, half), (half, 0, half, half), (0, half, half, half), (half, half, half, half)],
            PART_2NxnU: [(0, 0, size, quarter), (0, quarter, size, size - quarter)],
            PART_2NxnD: [(0, 0, size, size - quarter), (0, size - quarter, size, quarter)],
            PART_nLx2N: [(0, 0, quarter, size), (quarter, 0, size - quarter, size)],
            PART_nRx2N: [(0, 0, size - quarter, size), (size - quarter, 0, quarter, size)],
        }
        merge_first = 0
        for index, (dx, dy, width, height) in enumerate(layouts[part]):
            merge = self.prediction_unit(x0 + dx, y0 + dy, width, height, index, False)
            if index == 0:
                merge_first = merge
        return merge_first

    def _merge_idx(self):
        p = self.p
        value = 0
        if p.max_merge_cand > 1:
            if self._context(18, "merge_idx"):
                value = 1
                while value < p.max_merge_cand - 1 and self._bypass("merge_idx"):
                    value += 1
        return value

    def _ref_idx(self, count):
        value = 0
        largest = count - 1
        while value < largest:
            if value < 2:
                bin_value = self._context(24 + value, "ref_idx")
            else:
                bin_value = self._bypass("ref_idx")
            if not bin_value:
                break
            value += 1
        return value

    def prediction_unit(self, x0, y0, width, height, part_index, skipped):
        p = self.p
        slot = self._reserve()
        merge = 1
        merge_index = 0
        direction = PRED_L0
        refs = [0, 0]
        mvps = [0, 0]
        if skipped:
            merge_index = self._merge_idx()
        else:
            merge = self._context(17, "merge_flag")
            if merge:
                merge_index = self._merge_idx()
            else:
                if p.slice_type == SLICE_B:
                    if width + height != 12 and self._context(19 + self.cu_depth, "inter_pred"):
                        direction = PRED_BI
                    else:
                        direction = PRED_L1 if self._context(23, "inter_pred") else PRED_L0
                for lst in (0, 1):
                    if direction == (PRED_L1 if lst == 0 else PRED_L0):
                        continue
                    count = p.num_ref_l0 if lst == 0 else p.num_ref_l1
                    if count > 1:
                        refs[lst] = self._ref_idx(count)
                    if not (lst == 1 and p.mvd_l1_zero and direction == PRED_BI):
                        self.mvd_coding(lst)
                    mvps[lst] = self._context(26, "mvp")
        self._fill(slot, (RECORD_PU << 60) | (part_index << 58) | (merge << 57) | (merge_index << 54) | (direction << 52)
                   | (refs[0] << 48) | (refs[1] << 44) | (mvps[0] << 43) | (mvps[1] << 42))
        return merge

    def mvd_coding(self, lst):
        greater0 = [self._context(36, "mvd_g0"), self._context(36, "mvd_g0")]
        greater1 = [0, 0]
        for i in range(2):
            if greater0[i]:
                greater1[i] = self._context(37, "mvd_g1")
        values = [0, 0]
        for i in range(2):
            if greater0[i]:
                magnitude = 1
                if greater1[i]:
                    magnitude = 2 + self._exp_golomb(1, "mvd_eg")
                values[i] = -magnitude if self._bypass("mvd_sign") else magnitude
        self._emit((RECORD_MVD << 60) | (lst << 59) | (_signed(values[0], 16) << 43) | (_signed(values[1], 16) << 27))

    # TRANSFORM TREE
    def transform_tree(self, x0, y0, x_base, y_base, log2, depth, block, parent_cb, parent_cr):
        p = self.p
        if (log2 <= p.max_tb_log2 and log2 > p.min_tb_log2 and depth < self.max_trafo_depth
                and not (self.intra_split and depth == 0)):
            split = self._context(27 + 5 - log2, "split_tu")
        else:
            inter_split = (p.depth_inter == 0 and not self.cu_intra and self.cu_part != PART_2Nx2N and depth == 0)
            split = int(log2 > p.max_tb_log2 or (self.intra_split and depth == 0) or inter_split)
        if log2 > 2:
            cbf_cb = self._context(32 + depth, "cbf_chroma") if depth == 0 or parent_cb else 0
            cbf_cr = self._context(32 + depth, "cbf_chroma") if depth == 0 or parent_cr else 0
        else:
            cbf_cb = parent_cb
            cbf_cr = parent_cr
        if split:
            half = 1 << (log2 - 1)
            for k in range(4):
                self.transform_tree(x0 + (k & 1) * half, y0 + (k >> 1) * half, x0, y0, log2 - 1, depth + 1, k,
                                    cbf_cb, cbf_cr)
            return
        if self.cu_intra or depth != 0 or cbf_cb or cbf_cr:
            cbf_luma = self._context(30 + (1 if depth == 0 else 0), "cbf_luma")
        else:
            cbf_luma = 1
        self.transform_unit(x0, y0, x_base, y_base, log2, depth, block, cbf_luma, cbf_cb, cbf_cr)

    def transform_unit(self, x0, y0, x_base, y_base, log2, depth, block, cbf_luma, cbf_cb, cbf_cr):
        p = self.p
        slot = self._reserve()
        if log2 > 2 or block == 3:
            record_cb, record_cr = cbf_cb, cbf_cr
        else:
            record_cb = record_cr = 0
        parsed = 0
        if (cbf_luma or cbf_cb or cbf_cr) and p.cu_qp_delta and not self.qp_coded:
            value = 0
            while value < 5 and self._context(38 + (1 if value else 0), "qp_prefix"):
                value += 1
            if value == 5:
                value += self._exp_golomb(0, "qp_eg")
            if value and self._bypass("qp_sign"):
                value = -value
            self.qp_coded = True
            self.qp_delta = value
            parsed = 1
        self._fill(slot, (RECORD_TU << 60) | ((x0 - self.x_ctb) << 54) | ((y0 - self.y_ctb) << 48) | (log2 << 45)
                   | (depth << 42) | (cbf_luma << 41) | (record_cb << 40) | (record_cr << 39) | (parsed << 38)
                   | (_signed(self.qp_delta, 7) << 31))
        if not (cbf_luma or cbf_cb or cbf_cr):
            return
        if cbf_luma:
            self.residual_coding(x0, y0, log2, 0)
        if log2 > 2:
            if cbf_cb:
                self.residual_coding(x0, y0, log2 - 1, 1)
            if cbf_cr:
                self.residual_coding(x0, y0, log2 - 1, 2)
        elif block == 3:
            if cbf_cb:
                self.residual_coding(x_base, y_base, 2, 1)
            if cbf_cr:
                self.residual_coding(x_base, y_base, 2, 2)

    # RESIDUAL CODING
    def _scan_idx(self, x0, y0, log2, cidx):
        if not self.cu_intra:
            return 0
        if not (log2 == 2 or (log2 == 3 and cidx == 0)):
            return 0
        if cidx == 0:
            mode = self.picture.intra_mode[self.picture.index(x0, y0)]
        else:
            mode = self.chroma_mode
        if 6 <= mode <= 14:
            return 2
        if 22 <= mode <= 30:
            return 1
        return 0

    def _last_prefix(self, base, log2, cidx):
        if cidx == 0:
            offset = 3 * (log2 - 2) + ((log2 - 1) >> 2)
            shift = (log2 + 1) >> 2
        else:
            offset = 15
            shift = log2 - 2
        largest = (log2 << 1) - 1
        value = 0
        while value < largest and self._context(base + offset + (value >> shift), "last_prefix"):
            value += 1
        return value

    def _last_position(self, prefix, suffix_name):
        if prefix <= 3:
            return prefix
        bits = (prefix >> 1) - 1
        return (1 << bits) * (2 + (prefix & 1)) + self._bypass_bits(bits, suffix_name)

    def _remaining(self, rice):
        ones = 0
        self.unary_run = 0
        while self._bypass("rem_prefix"):
            ones += 1
            self.unary_run = ones
            if ones == PREFIX_LIMIT:
                raise StreamFault(FAULT_PREFIX)
        if ones <= 3:
            return (ones << rice) + self._bypass_bits(rice, "rem_suffix")
        return (((1 << (ones - 3)) + 2) << rice) + self._bypass_bits(ones - 3 + rice, "rem_suffix")

    def residual_coding(self, x0, y0, log2, cidx):
        p = self.p
        self.block_starts.append(self.bins)
        slot = self._reserve()
        skip_flag = 0
        if p.transform_skip and not self.cu_bypass and log2 == 2:
            skip_flag = self._context(40 + (1 if cidx else 0), "tskip")
        prefix_x = self._last_prefix(42, log2, cidx)
        prefix_y = self._last_prefix(60, log2, cidx)
        last_x = self._last_position(prefix_x, "last_suffix")
        last_y = self._last_position(prefix_y, "last_suffix")
        scan_idx = self._scan_idx(x0, y0, log2, cidx)
        if scan_idx == 2:
            last_x, last_y = last_y, last_x
        self._fill(slot, (RECORD_RESID << 60) | (cidx << 58) | (log2 << 55) | (scan_idx << 53) | (skip_flag << 52)
                   | (last_x << 47) | (last_y << 42))

        sub_log2 = log2 - 2
        sub_count = 1 << sub_log2
        sub_scan = SCAN_ORDER[sub_log2][scan_idx]
        position_scan = SCAN_ORDER[2][scan_idx]
        last_sub = (1 << (2 * sub_log2)) - 1
        last_pos = 16
        while True:
            if last_pos == 0:
                last_pos = 16
                last_sub -= 1
            last_pos -= 1
            xs, ys = sub_scan[last_sub]
            xc = (xs << 2) + position_scan[last_pos][0]
            yc = (ys << 2) + position_scan[last_pos][1]
            if xc == last_x and yc == last_y:
                break

        coded = [[0] * sub_count for _ in range(sub_count)]
        greater1_state = 1
        pending = []
        context_offset_g1 = 16 if cidx else 0
        context_offset_g2 = 4 if cidx else 0
        hiding = p.sign_hiding
        for i in range(last_sub, -1, -1):
            xs, ys = sub_scan[i]
            infer_dc = 0
            if 0 < i < last_sub:
                increment = 0
                if xs < sub_count - 1:
                    increment += coded[xs + 1][ys]
                if ys < sub_count - 1:
                    increment += coded[xs][ys + 1]
                coded[xs][ys] = self._context(78 + min(increment, 1) + (2 if cidx else 0), "csbf")
                infer_dc = 1
            else:
                coded[xs][ys] = 1
            significant = [0] * 16
            if i == last_sub:
                significant[last_pos] = 1
                start = last_pos - 1
            else:
                start = 15
            if coded[xs][ys]:
                previous = 0
                if xs < sub_count - 1:
                    previous += coded[xs + 1][ys]
                if ys < sub_count - 1:
                    previous += coded[xs][ys + 1] << 1
                for n in range(start, -1, -1):
                    if n > 0 or not infer_dc:
                        xc = (xs << 2) + position_scan[n][0]
                        yc = (ys << 2) + position_scan[n][1]
                        flag = self._context(82 + self._sig_context(xc, yc, log2, cidx, scan_idx, previous, xs, ys),
                                             "sig")
                        significant[n] = flag
                        if flag:
                            infer_dc = 0
                    elif n == 0 and infer_dc:
                        significant[0] = 1
            positions = [n for n in range(15, -1, -1) if significant[n]]
            if not positions:
                continue

            context_set = 0 if (i == 0 or cidx > 0) else 2
            if greater1_state == 0:
                context_set += 1
            greater1_state = 1
            greater1 = {}
            last_greater1 = -1
            for n in positions[:8]:
                flag = self._context(124 + context_offset_g1 + context_set * 4 + greater1_state, "g1")
                greater1[n] = flag
                if flag:
                    greater1_state = 0
                    if last_greater1 == -1:
                        last_greater1 = n
                elif 0 < greater1_state < 3:
                    greater1_state += 1
            first_sig = positions[-1]
            last_sig = positions[0]
            sign_hidden = (last_sig - first_sig > 3) and not self.cu_bypass
            greater2 = {}
            if last_greater1 != -1:
                greater2[last_greater1] = self._context(148 + context_offset_g2 + context_set, "g2")
            signs = {}
            for n in positions:
                if not hiding or not sign_hidden or n != first_sig:
                    signs[n] = self._bypass("sign")
                else:
                    signs[n] = 0
            rice = 0
            total = 0
            levels = []
            for count, n in enumerate(positions):
                base = 1 + greater1.get(n, 0) + greater2.get(n, 0)
                threshold = ((3 if n == last_greater1 else 2) if count < 8 else 1)
                remaining = 0
                if base == threshold:
                    self.level_index = count
                    remaining = self._remaining(rice)
                    if base + remaining > 3 * (1 << rice):
                        rice = min(rice + 1, 4)
                level = (remaining + base) * (1 - 2 * signs[n])
                if hiding and sign_hidden:
                    total += remaining + base
                    if n == first_sig and total % 2 == 1:
                        level = -level
                xc = (xs << 2) + position_scan[n][0]
                yc = (ys << 2) + position_scan[n][1]
                levels.append((xc, yc, level))
            pending.extend(levels)
            while len(pending) >= 2:
                self._emit_coefficients(pending[0], pending[1])
                del pending[:2]
        if pending:
            self._emit_coefficients(pending[0], None)
        self.block_ends.append(self.bins)

    def _emit_coefficients(self, first, second):
        record = (RECORD_COEFF << 60) | (first[1] << 54) | (first[0] << 49) | (_signed(first[2], 16) << 33)
        if second is not None:
            record |= (1 << 59) | (second[1] << 28) | (second[0] << 23) | (_signed(second[2], 16) << 7)
        self._emit(record)

    @staticmethod
    def _sig_context(xc, yc, log2, cidx, scan_idx, previous, xs, ys):
        if log2 == 2:
            sig = CTX_IDX_MAP[(yc << 2) + xc]
        elif xc + yc == 0:
            sig = 0
        else:
            xp = xc & 3
            yp = yc & 3
            if previous == 0:
                sig = 2 if xp + yp == 0 else 1 if xp + yp < 3 else 0
            elif previous == 1:
                sig = 2 if yp == 0 else 1 if yp == 1 else 0
            elif previous == 2:
                sig = 2 if xp == 0 else 1 if xp == 1 else 0
            else:
                sig = 2
            if cidx == 0:
                if xs + ys > 0:
                    sig += 3
                if log2 == 3:
                    sig += 9 if scan_idx == 0 else 15
                else:
                    sig += 21
            else:
                sig += 9 if log2 == 3 else 12
        return sig if cidx == 0 else 27 + sig


def decode_row(params, row, source, picture, contexts, keep_trace=False):
    walker = RowWalker(params, row, source, picture, keep_trace)
    before = picture.pcm_neighbours
    fault = walker.run(contexts)
    return RowResult(row, walker.records, walker.bins, walker.counts, fault, walker.saved, walker.trace,
                     walker.ctu_bins, pcm_neighbours=picture.pcm_neighbours - before,
                     block_starts=walker.block_starts, block_ends=walker.block_ends)


def max_row_records(params):
    """Most records that a row can write, whatever its bins. Each CTU has its
    CTU record and up to three SAO records. Each 8x8 luma area holds at most
    65 more: a CU with its INTRA record or with two PUs and four MVDs, then
    four 4x4 leaves with their TU, six RESID and 48 COEFF records (a PCM CU
    needs fewer). The row ends with one ROW_END or ERROR record."""
    areas = (params.ctb_size // 8) ** 2
    return params.width_ctbs * (4 + 65 * areas) + 1


def open_row(row):
    return RowResult(row, [], 0, {"C": 0, "B": 0, "T": 0}, 0, None, [], [], open=True)


def decode_slice(params, substreams, keep_trace=False):
    """Decode every row of a slice. substreams holds (data, length) per row.

    A row below a row that stopped before its save restores a snapshot that
    the standard does not define, so it and every row under it come back
    open. The cases place such faults late enough that the array has issued
    all of these rows by then.
    """
    picture = PictureState(params)
    results = []
    saved = None
    for k, (data, length) in enumerate(substreams):
        row = params.first_row + k
        if k == 0 or params.width_ctbs == 1:
            contexts = init_contexts(params.init_type, params.slice_qp)
        elif saved is None:
            results.append(open_row(row))
            continue
        else:
            contexts = copy_contexts(saved)
        result = decode_row(params, row, DecoderSource(data, length), picture, contexts, keep_trace)
        results.append(result)
        saved = result.saved
    return results
