"""Annex B byte streams of ITU-T H.265: NAL units, emulation prevention, the
parameter set and slice header fields that the CABAC layer needs, and the
wavefront substreams of each slice segment.
"""

import dataclasses

from syntax import SliceParams

NAL_IDR_W_RADL = 19
NAL_IDR_N_LP = 20
NAL_VPS = 32
NAL_SPS = 33
NAL_PPS = 34


class Unsupported(Exception):
    """A stream feature that this parser does not follow."""


def split_nal_units(stream):
    """NAL units of an Annex B byte stream, without start codes."""
    units = []
    index = 0
    starts = []
    while True:
        found = stream.find(b"\x00\x00\x01", index)
        if found < 0:
            break
        starts.append(found + 3)
        index = found + 3
    for k, start in enumerate(starts):
        end = starts[k + 1] - 3 if k + 1 < len(starts) else len(stream)
        unit = stream[start:end]
        while unit and unit[-1] == 0:
            unit = unit[:-1]
        units.append(unit)
    return units


def insert_emulation_prevention(payload):
    """Bytes of one substream as stored in the NAL unit. A 0x03 goes after every
    two 0x00 bytes that are followed by a byte of 0x00 to 0x03. Nothing is
    appended at the end, because the count restarts at each substream."""
    stored = bytearray()
    zeros = 0
    for byte in payload:
        if zeros >= 2 and byte <= 3:
            stored.append(3)
            zeros = 0
        stored.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(stored)


def remove_emulation_prevention(data):
    """RBSP bytes and, for each of them, its index in data."""
    rbsp = bytearray()
    origin = []
    zeros = 0
    for index, byte in enumerate(data):
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        rbsp.append(byte)
        origin.append(index)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(rbsp), origin


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def u(self, count):
        value = 0
        for _ in range(count):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value

    def ue(self):
        zeros = 0
        while self.u(1) == 0:
            zeros += 1
        return (1 << zeros) - 1 + self.u(zeros)

    def se(self):
        value = self.ue()
        return (value + 1) // 2 if value & 1 else -(value // 2)

    def byte_alignment(self):
        if self.u(1) != 1:
            raise ValueError("alignment_bit_equal_to_one is 0")
        while self.position & 7:
            if self.u(1):
                raise ValueError("alignment_bit_equal_to_zero is 1")


def _profile_tier_level(reader, max_sub_layers_minus1):
    reader.u(96)
    profile_present = []
    level_present = []
    for _ in range(max_sub_layers_minus1):
        profile_present.append(reader.u(1))
        level_present.append(reader.u(1))
    if max_sub_layers_minus1 > 0:
        for _ in range(max_sub_layers_minus1, 8):
            reader.u(2)
    for i in range(max_sub_layers_minus1):
        if profile_present[i]:
            reader.u(88)
        if level_present[i]:
            reader.u(8)


def _scaling_list_data(reader):
    for size_id in range(4):
        for matrix_id in range(0, 6, 3 if size_id == 3 else 1):
            if not reader.u(1):
                reader.ue()
            else:
                count = min(64, 1 << (4 + (size_id << 1)))
                if size_id > 1:
                    reader.se()
                for _ in range(count):
                    reader.se()


def _st_ref_pic_set(reader, index, count, sets):
    """Returns (NumDeltaPocs, pictures used by the current picture)."""
    predicted = reader.u(1) if index != 0 else 0
    if predicted:
        delta_idx = reader.ue() + 1 if index == count else 1
        reader.u(1)
        reader.ue()
        reference = sets[index - delta_idx]
        pictures = 0
        used_total = 0
        for _ in range(reference[0] + 1):
            used = reader.u(1)
            use_delta = 1
            if not used:
                use_delta = reader.u(1)
            if used or use_delta:
                pictures += 1
            used_total += used
        return pictures, used_total
    negative = reader.ue()
    positive = reader.ue()
    used_total = 0
    for _ in range(negative + positive):
        reader.ue()
        used_total += reader.u(1)
    return negative + positive, used_total


@dataclasses.dataclass
class Sps:
    chroma_format_idc: int = 1
    width: int = 0
    height: int = 0
    bit_depth_luma: int = 8
    bit_depth_chroma: int = 8
    log2_max_poc_lsb: int = 4
    min_cb_log2: int = 3
    ctb_log2: int = 4
    min_tb_log2: int = 2
    max_tb_log2: int = 5
    depth_inter: int = 0
    depth_intra: int = 0
    scaling_list: int = 0
    amp: int = 0
    sao: int = 0
    pcm: int = 0
    pcm_bit_depth_luma: int = 8
    pcm_bit_depth_chroma: int = 8
    pcm_min_log2: int = 3
    pcm_max_log2: int = 3
    short_term_sets: list = dataclasses.field(default_factory=list)
    long_term: int = 0
    temporal_mvp: int = 0


@dataclasses.dataclass
class Pps:
    sps_id: int = 0
    dependent_slices: int = 0
    output_flag_present: int = 0
    extra_slice_header_bits: int = 0
    sign_hiding: int = 0
    cabac_init_present: int = 0
    num_ref_l0_default: int = 1
    num_ref_l1_default: int = 1
    init_qp: int = 26
    transform_skip: int = 0
    cu_qp_delta: int = 0
    diff_cu_qp_delta_depth: int = 0
    chroma_qp_offsets_present: int = 0
    weighted_pred: int = 0
    weighted_bipred: int = 0
    transquant_bypass: int = 0
    tiles: int = 0
    sync: int = 0
    loop_filter_across_slices: int = 0
    deblocking_override_enabled: int = 0
    deblocking_disabled: int = 0
    lists_modification: int = 0
    header_extension: int = 0


def parse_sps(rbsp):
    reader = BitReader(rbsp)
    reader.u(16)
    reader.u(4)
    max_sub_layers_minus1 = reader.u(3)
    reader.u(1)
    _profile_tier_level(reader, max_sub_layers_minus1)
    sps_id = reader.ue()
    sps = Sps()
    sps.chroma_format_idc = reader.ue()
    if sps.chroma_format_idc == 3:
        reader.u(1)
    sps.width = reader.ue()
    sps.height = reader.ue()
    if reader.u(1):
        for _ in range(4):
            reader.ue()
    sps.bit_depth_luma = reader.ue() + 8
    sps.bit_depth_chroma = reader.ue() + 8
    sps.log2_max_poc_lsb = reader.ue() + 4
    ordering = reader.u(1)
    for _ in range(0 if ordering else max_sub_layers_minus1, max_sub_layers_minus1 + 1):
        reader.ue()
        reader.ue()
        reader.ue()
    sps.min_cb_log2 = reader.ue() + 3
    sps.ctb_log2 = sps.min_cb_log2 + reader.ue()
    sps.min_tb_log2 = reader.ue() + 2
    sps.max_tb_log2 = sps.min_tb_log2 + reader.ue()
    sps.depth_inter = reader.ue()
    sps.depth_intra = reader.ue()
    sps.scaling_list = reader.u(1)
    if sps.scaling_list and reader.u(1):
        _scaling_list_data(reader)
    sps.amp = reader.u(1)
    sps.sao = reader.u(1)
    sps.pcm = reader.u(1)
    if sps.pcm:
        sps.pcm_bit_depth_luma = reader.u(4) + 1
        sps.pcm_bit_depth_chroma = reader.u(4) + 1
        sps.pcm_min_log2 = reader.ue() + 3
        sps.pcm_max_log2 = sps.pcm_min_log2 + reader.ue()
        reader.u(1)
    count = reader.ue()
    for index in range(count):
        sps.short_term_sets.append(_st_ref_pic_set(reader, index, count, sps.short_term_sets))
    sps.long_term = reader.u(1)
    if sps.long_term:
        raise Unsupported("long-term reference pictures in the SPS")
    sps.temporal_mvp = reader.u(1)
    return sps_id, sps


def parse_pps(rbsp):
    reader = BitReader(rbsp)
    reader.u(16)
    pps_id = reader.ue()
    pps = Pps()
    pps.sps_id = reader.ue()
    pps.dependent_slices = reader.u(1)
    pps.output_flag_present = reader.u(1)
    pps.extra_slice_header_bits = reader.u(3)
    pps.sign_hiding = reader.u(1)
    pps.cabac_init_present = reader.u(1)
    pps.num_ref_l0_default = reader.ue() + 1
    pps.num_ref_l1_default = reader.ue() + 1
    pps.init_qp = 26 + reader.se()
    reader.u(1)
    pps.transform_skip = reader.u(1)
    pps.cu_qp_delta = reader.u(1)
    if pps.cu_qp_delta:
        pps.diff_cu_qp_delta_depth = reader.ue()
    reader.se()
    reader.se()
    pps.chroma_qp_offsets_present = reader.u(1)
    pps.weighted_pred = reader.u(1)
    pps.weighted_bipred = reader.u(1)
    pps.transquant_bypass = reader.u(1)
    pps.tiles = reader.u(1)
    pps.sync = reader.u(1)
    if pps.tiles:
        raise Unsupported("tiles")
    pps.loop_filter_across_slices = reader.u(1)
    if reader.u(1):
        pps.deblocking_override_enabled = reader.u(1)
        pps.deblocking_disabled = reader.u(1)
        if not pps.deblocking_disabled:
            reader.se()
            reader.se()
    if reader.u(1):
        _scaling_list_data(reader)
    pps.lists_modification = reader.u(1)
    reader.ue()
    pps.header_extension = reader.u(1)
    return pps_id, pps


@dataclasses.dataclass
class SliceSegment:
    params: SliceParams
    substreams: list
    nal_type: int
    features: dict


def parse_slice(unit, nal_type, sps_table, pps_table):
    rbsp, origin = remove_emulation_prevention(unit)
    reader = BitReader(rbsp)
    reader.u(16)
    first = reader.u(1)
    if 16 <= nal_type <= 23:
        reader.u(1)
    pps = pps_table[reader.ue()]
    sps = sps_table[pps.sps_id]
    if not first:
        raise Unsupported("more than one slice segment in a picture")
    reader.u(pps.extra_slice_header_bits)
    slice_type = reader.ue()
    if pps.output_flag_present:
        reader.u(1)
    temporal_mvp = 0
    used_total = 0
    if nal_type not in (NAL_IDR_W_RADL, NAL_IDR_N_LP):
        reader.u(sps.log2_max_poc_lsb)
        count = len(sps.short_term_sets)
        if not reader.u(1):
            _, used_total = _st_ref_pic_set(reader, count, count, sps.short_term_sets)
        elif count > 1:
            used_total = sps.short_term_sets[reader.u((count - 1).bit_length())][1]
        else:
            used_total = sps.short_term_sets[0][1]
        if sps.temporal_mvp:
            temporal_mvp = reader.u(1)
    sao_luma = sao_chroma = 0
    if sps.sao:
        sao_luma = reader.u(1)
        if sps.chroma_format_idc != 0:
            sao_chroma = reader.u(1)
    num_ref = [pps.num_ref_l0_default, pps.num_ref_l1_default]
    mvd_l1_zero = 0
    cabac_init = 0
    max_merge = 5
    if slice_type != 2:
        if reader.u(1):
            num_ref[0] = reader.ue() + 1
            if slice_type == 0:
                num_ref[1] = reader.ue() + 1
        if pps.lists_modification and used_total > 1:
            raise Unsupported("reference list modification")
        if slice_type == 0:
            mvd_l1_zero = reader.u(1)
        if pps.cabac_init_present:
            cabac_init = reader.u(1)
        if temporal_mvp:
            from_l0 = 1
            if slice_type == 0:
                from_l0 = reader.u(1)
            if (from_l0 and num_ref[0] > 1) or (not from_l0 and num_ref[1] > 1):
                reader.ue()
        if (pps.weighted_pred and slice_type == 1) or (pps.weighted_bipred and slice_type == 0):
            raise Unsupported("weighted prediction")
        max_merge = 5 - reader.ue()
    slice_qp = pps.init_qp + reader.se()
    if pps.chroma_qp_offsets_present:
        reader.se()
        reader.se()
    deblocking_disabled = pps.deblocking_disabled
    if pps.deblocking_override_enabled and reader.u(1):
        deblocking_disabled = reader.u(1)
        if not deblocking_disabled:
            reader.se()
            reader.se()
    if pps.loop_filter_across_slices and (sao_luma or sao_chroma or not deblocking_disabled):
        reader.u(1)
    offsets = []
    if pps.tiles or pps.sync:
        count = reader.ue()
        if count:
            length = reader.ue() + 1
            offsets = [reader.u(length) + 1 for _ in range(count)]
    if pps.header_extension:
        reader.u(8 * reader.ue())
    reader.byte_alignment()

    # Entry points count the emulation prevention bytes of the slice data.
    data_start = origin[reader.position >> 3]
    bounds = [data_start]
    for offset in offsets:
        bounds.append(bounds[-1] + offset)
    bounds.append(len(unit))
    substreams = []
    for start, end in zip(bounds[:-1], bounds[1:]):
        payload, _ = remove_emulation_prevention(unit[start:end])
        substreams.append((payload, len(payload)))

    ctb = 1 << sps.ctb_log2
    params = SliceParams(
        slice_type=slice_type, cabac_init_flag=cabac_init, slice_qp=slice_qp, ctb_log2=sps.ctb_log2,
        min_cb_log2=sps.min_cb_log2, min_tb_log2=sps.min_tb_log2, max_tb_log2=sps.max_tb_log2,
        depth_intra=sps.depth_intra, depth_inter=sps.depth_inter, amp=sps.amp, sign_hiding=pps.sign_hiding,
        transquant_bypass=pps.transquant_bypass, transform_skip=pps.transform_skip, cu_qp_delta=pps.cu_qp_delta,
        diff_cu_qp_delta_depth=pps.diff_cu_qp_delta_depth, sao_luma=sao_luma, sao_chroma=sao_chroma,
        bit_depth_luma=sps.bit_depth_luma, bit_depth_chroma=sps.bit_depth_chroma, num_ref_l0=num_ref[0],
        num_ref_l1=num_ref[1], mvd_l1_zero=mvd_l1_zero, max_merge_cand=max_merge, width=sps.width,
        height=sps.height, first_row=0, row_count=(sps.height + ctb - 1) // ctb, pcm=sps.pcm,
        pcm_bit_depth_luma=sps.pcm_bit_depth_luma, pcm_bit_depth_chroma=sps.pcm_bit_depth_chroma,
        pcm_min_log2=sps.pcm_min_log2, pcm_max_log2=sps.pcm_max_log2, tiles=pps.tiles, sync=pps.sync)
    features = {
        "chroma_format_idc": sps.chroma_format_idc, "scaling_list": sps.scaling_list,
        "temporal_mvp": temporal_mvp, "weighted": pps.weighted_pred or pps.weighted_bipred,
    }
    return SliceSegment(params, substreams, nal_type, features)


def parse_stream(stream):
    """Slice segments of an Annex B stream, in decoding order."""
    sps_table = {}
    pps_table = {}
    slices = []
    for unit in split_nal_units(stream):
        if len(unit) < 2:
            continue
        nal_type = (unit[0] >> 1) & 63
        if nal_type == NAL_SPS:
            sps_id, sps = parse_sps(remove_emulation_prevention(unit)[0])
            sps_table[sps_id] = sps
        elif nal_type == NAL_PPS:
            pps_id, pps = parse_pps(remove_emulation_prevention(unit)[0])
            pps_table[pps_id] = pps
        elif nal_type < 32:
            slices.append(parse_slice(unit, nal_type, sps_table, pps_table))
    return slices
