#!/usr/bin/env python3
"""Cross-check of the I slices of the test cases with libde265.

Every I slice that covers a whole picture, has no stream fault and is in
scope is wrapped as it stands in memory.hex (substreams with their
emulation prevention bytes, entry lengths from the entry-point table) into
an Annex B stream: VPS, SPS, PPS and one IDR slice segment whose entry
points are the table's lengths. libde265, an independent decoder, decodes
it. A mismatch is any decoder error or warning (a wrong entry point offset,
a missing end_of_subset_one_bit or a premature end of a substream all give
one), a picture missing, or a PCM sample of the reconstructed picture that
differs from the model's PCM records. Deblocking is disabled in the PPS and
pcm_loop_filter_disabled_flag is set, so PCM samples are reconstructed
unfiltered as sample << (BitDepth - PcmBitDepth).

Inter slices get as many small I pictures ahead of them as they have
reference indices, all kept in the reference picture set. Some cases give a
maximum transform size above the CTB size, which the standard does not
allow. The SPS carries the CTB size instead, which parses the same.

--corrupt-case CASE:SLICE:ROW:BYTE flips one bit of that byte of a stored
substream before wrapping, to see the check fail.
"""

import argparse
import ctypes
import dataclasses
import ctypes.util
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import annexb  # noqa: E402
import generate  # noqa: E402
import make_cases  # noqa: E402
import syntax  # noqa: E402
import trace  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WAITING_FOR_INPUT = 13
DPB_SIZE = 6
POC_BITS = 8
NAL_TRAIL_R = 1


# BIT WRITER
class BitWriter:
    def __init__(self):
        self.bits = []

    def u(self, count, value):
        for shift in range(count - 1, -1, -1):
            self.bits.append((value >> shift) & 1)

    def ue(self, value):
        code = value + 1
        length = code.bit_length()
        self.u(length - 1, 0)
        self.u(length, code)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def align(self):
        self.u(1, 1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def bytes(self):
        assert len(self.bits) % 8 == 0
        return bytes(int("".join(map(str, self.bits[k:k + 8])), 2) for k in range(0, len(self.bits), 8))


def nal_unit(nal_type, payload):
    header = bytes(((nal_type << 1) & 0x7E, 1))
    return b"\x00\x00\x00\x01" + annexb.insert_emulation_prevention(header + payload)


# PARAMETER SETS
def profile_tier_level(writer, p):
    profile = 2 if max(p.bit_depth_luma, p.bit_depth_chroma) > 8 else 1
    writer.u(2, 0)
    writer.u(1, 0)
    writer.u(5, profile)
    for index in range(32):
        writer.u(1, int(index == profile or (profile == 1 and index == 2)))
    writer.u(4, 0b1001)                  # progressive, frame only
    writer.u(44, 0)
    writer.u(8, 186)                     # level 6.2


def vps(p):
    writer = BitWriter()
    writer.u(4, 0)
    writer.u(2, 3)
    writer.u(6, 0)
    writer.u(3, 0)
    writer.u(1, 1)
    writer.u(16, 0xFFFF)
    profile_tier_level(writer, p)
    writer.u(1, 1)
    writer.ue(DPB_SIZE - 1)
    writer.ue(0)
    writer.ue(0)
    writer.u(6, 0)
    writer.ue(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.align()
    return nal_unit(annexb.NAL_VPS, writer.bytes())


def sps(p):
    writer = BitWriter()
    writer.u(4, 0)
    writer.u(3, 0)
    writer.u(1, 1)
    profile_tier_level(writer, p)
    writer.ue(0)
    writer.ue(1)
    writer.ue(p.width)
    writer.ue(p.height)
    writer.u(1, 0)
    writer.ue(p.bit_depth_luma - 8)
    writer.ue(p.bit_depth_chroma - 8)
    writer.ue(POC_BITS - 4)
    writer.u(1, 1)
    writer.ue(DPB_SIZE - 1)
    writer.ue(0)
    writer.ue(0)
    writer.ue(p.min_cb_log2 - 3)
    writer.ue(p.ctb_log2 - p.min_cb_log2)
    writer.ue(p.min_tb_log2 - 2)
    writer.ue(min(p.max_tb_log2, p.ctb_log2) - p.min_tb_log2)
    writer.ue(p.depth_inter)
    writer.ue(p.depth_intra)
    writer.u(1, 0)
    writer.u(1, p.amp)
    writer.u(1, int(bool(p.sao_luma or p.sao_chroma)))
    writer.u(1, p.pcm)
    if p.pcm:
        writer.u(4, p.pcm_bit_depth_luma - 1)
        writer.u(4, p.pcm_bit_depth_chroma - 1)
        writer.ue(p.pcm_min_log2 - 3)
        writer.ue(p.pcm_max_log2 - p.pcm_min_log2)
        writer.u(1, 1)                   # pcm_loop_filter_disabled_flag
    writer.ue(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.align()
    return nal_unit(annexb.NAL_SPS, writer.bytes())


def pps(p):
    writer = BitWriter()
    writer.ue(0)
    writer.ue(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(3, 0)
    writer.u(1, p.sign_hiding)
    writer.u(1, 1)
    writer.ue(0)
    writer.ue(0)
    writer.se(0)
    writer.u(1, 0)
    writer.u(1, p.transform_skip)
    writer.u(1, p.cu_qp_delta)
    if p.cu_qp_delta:
        writer.ue(p.diff_cu_qp_delta_depth)
    writer.se(0)
    writer.se(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.u(1, p.transquant_bypass)
    writer.u(1, 0)                       # tiles
    writer.u(1, 1)                       # entropy coding sync
    writer.u(1, 0)
    writer.u(1, 1)                       # deblocking control present
    writer.u(1, 0)
    writer.u(1, 1)                       # deblocking disabled
    writer.u(1, 0)
    writer.u(1, 0)
    writer.ue(0)
    writer.u(1, 0)
    writer.u(1, 0)
    writer.align()
    return nal_unit(annexb.NAL_PPS, writer.bytes())


def slice_segment(p, stored, lengths, poc=0, references=0):
    """One slice segment NAL unit. POC 0 is an IDR picture. Other pictures
    keep the references previous pictures (POC - 1 down to POC - references)
    in their reference picture set."""
    writer = BitWriter()
    first = p.first_row == 0
    writer.u(1, int(first))
    if poc == 0:
        writer.u(1, 0)
    writer.ue(0)
    if not first:
        ctbs = p.width_ctbs * p.height_ctbs
        writer.u((ctbs - 1).bit_length(), p.first_row * p.width_ctbs)
    writer.ue(p.slice_type)
    if poc:
        writer.u(POC_BITS, poc)
        writer.u(1, 0)
        writer.ue(references)
        writer.ue(0)
        for _ in range(references):
            writer.ue(0)
            writer.u(1, 1)
    if p.sao_luma or p.sao_chroma:
        writer.u(1, p.sao_luma)
        writer.u(1, p.sao_chroma)
    if p.slice_type != syntax.SLICE_I:
        writer.u(1, 1)
        writer.ue(p.num_ref_l0 - 1)
        if p.slice_type == syntax.SLICE_B:
            writer.ue(p.num_ref_l1 - 1)
            writer.u(1, p.mvd_l1_zero)
        writer.u(1, p.cabac_init_flag)
        writer.ue(5 - p.max_merge_cand)
    writer.se(p.slice_qp - 26)
    writer.ue(len(lengths) - 1)
    if len(lengths) > 1:
        bits = max(length - 1 for length in lengths[:-1]).bit_length() or 1
        writer.ue(bits - 1)
        for length in lengths[:-1]:
            writer.u(bits, length - 1)
    writer.align()
    nal_type = annexb.NAL_IDR_N_LP if poc == 0 else NAL_TRAIL_R
    header = bytes(((nal_type << 1) & 0x7E, 1)) + writer.bytes()
    data = b"".join(data[:length] for data, length in zip(stored, lengths))
    return b"\x00\x00\x00\x01" + annexb.insert_emulation_prevention(header) + data


def reference_pictures(p, count, seed):
    """Slice segments of count small I pictures of the same sequence, the
    first an IDR picture, for the inter slices to refer to."""
    stream = b""
    intra = dataclasses.replace(p, slice_type=syntax.SLICE_I, cabac_init_flag=0, first_row=0,
                                row_count=p.height_ctbs)
    for poc in range(count):
        generated = generate.generate_slice(intra, "tiny", seed + poc)
        stream += slice_segment(intra, generated.substreams, generated.lengths, poc, poc)
    return stream


# LIBDE265
class De265:
    def __init__(self):
        name = ctypes.util.find_library("de265") or "libde265.so.0"
        lib = ctypes.CDLL(name)
        lib.de265_new_decoder.restype = ctypes.c_void_p
        lib.de265_push_data.argtypes = [ctypes.c_void_p, ctypes.c_char_p, ctypes.c_int, ctypes.c_int64,
                                        ctypes.c_void_p]
        lib.de265_flush_data.argtypes = [ctypes.c_void_p]
        lib.de265_decode.argtypes = [ctypes.c_void_p, ctypes.POINTER(ctypes.c_int)]
        lib.de265_get_next_picture.argtypes = [ctypes.c_void_p]
        lib.de265_get_next_picture.restype = ctypes.c_void_p
        lib.de265_get_image_plane.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.POINTER(ctypes.c_int)]
        lib.de265_get_image_plane.restype = ctypes.POINTER(ctypes.c_uint8)
        lib.de265_get_image_width.argtypes = [ctypes.c_void_p, ctypes.c_int]
        lib.de265_get_image_height.argtypes = [ctypes.c_void_p, ctypes.c_int]
        lib.de265_get_bits_per_pixel.argtypes = [ctypes.c_void_p, ctypes.c_int]
        lib.de265_get_warning.argtypes = [ctypes.c_void_p]
        lib.de265_get_error_text.restype = ctypes.c_char_p
        lib.de265_free_decoder.argtypes = [ctypes.c_void_p]
        self.lib = lib

    def decode(self, stream):
        """The planes of the one picture in stream (lists of rows), and every
        error and warning text."""
        lib = self.lib
        context = lib.de265_new_decoder()
        problems = []
        error = lib.de265_push_data(context, stream, len(stream), 0, None)
        if error:
            problems.append(lib.de265_get_error_text(error).decode())
        lib.de265_flush_data(context)
        more = ctypes.c_int(1)
        planes = None
        while more.value:
            more.value = 0
            error = lib.de265_decode(context, ctypes.byref(more))
            if error and error != WAITING_FOR_INPUT:
                problems.append(lib.de265_get_error_text(error).decode())
                break
            image = lib.de265_get_next_picture(context)
            if image:
                planes = [self._plane(image, channel) for channel in range(3)]
        while True:
            warning = lib.de265_get_warning(context)
            if not warning:
                break
            problems.append(lib.de265_get_error_text(warning).decode())
        lib.de265_free_decoder(context)
        return planes, problems

    def _plane(self, image, channel):
        lib = self.lib
        stride = ctypes.c_int()
        data = lib.de265_get_image_plane(image, channel, ctypes.byref(stride))
        width = lib.de265_get_image_width(image, channel)
        height = lib.de265_get_image_height(image, channel)
        wide = lib.de265_get_bits_per_pixel(image, channel) > 8
        rows = []
        for y in range(height):
            line = ctypes.string_at(ctypes.addressof(data.contents) + y * stride.value, width * (2 if wide else 1))
            if wide:
                rows.append([line[2 * x] | (line[2 * x + 1] << 8) for x in range(width)])
            else:
                rows.append(list(line))
        return rows


# PCM COMPARISON
def pcm_mismatches(p, results, planes):
    """PCM samples of the model's records that differ in the decoded planes,
    and the count of samples compared."""
    wrong = []
    compared = 0
    for result in results:
        x_ctb = y_ctb = 0
        unit = None
        for record in result.records:
            kind = record >> 60
            if kind == syntax.RECORD_CTU:
                x_ctb = ((record >> 51) & 0x1FF) << p.ctb_log2
                y_ctb = ((record >> 42) & 0x1FF) << p.ctb_log2
            elif kind == syntax.RECORD_CU and (record >> 37) & 1:
                unit = (x_ctb + ((record >> 54) & 63), y_ctb + ((record >> 48) & 63), 1 << ((record >> 45) & 7))
                seen = [0, 0, 0]
            elif kind == syntax.RECORD_PCM:
                cidx = (record >> 58) & 3
                x0, y0, size = unit
                if cidx:
                    x0, y0, size = x0 // 2, y0 // 2, size // 2
                shift = (p.bit_depth_chroma - p.pcm_bit_depth_chroma if cidx
                         else p.bit_depth_luma - p.pcm_bit_depth_luma)
                for k in range((record >> 55) & 7):
                    value = (record >> (40 - 10 * k)) & 0x3FF
                    index = seen[cidx]
                    seen[cidx] += 1
                    x = x0 + index % size
                    y = y0 + index // size
                    compared += 1
                    if planes[cidx][y][x] != value << shift:
                        wrong.append((cidx, x, y, planes[cidx][y][x], value << shift))
    return wrong, compared


# CASES
def stored_slices(folder):
    """Parameters, stored substreams, entry lengths and expected error code of
    each slice of a case folder."""
    _, memory = trace.read_words(os.path.join(folder, "memory.hex"))
    words, _ = trace.read_words(os.path.join(folder, "slices.hex"))
    slices = []
    for index in range(words[0]):
        descriptor = words[1 + 11 * index: 12 + 11 * index]
        params = make_cases.params_from_registers(descriptor)
        entry_base = descriptor[0] | (descriptor[1] << 32)
        stored = []
        lengths = []
        for row in range(params.row_count):
            entry = int.from_bytes(trace.read_bytes(memory, entry_base + 8 * row, 8), "little")
            stored.append(bytearray(trace.read_bytes(memory, entry & ((1 << 40) - 1), entry >> 40)))
            lengths.append(entry >> 40)
        slices.append((params, stored, lengths, descriptor[9]))
    return slices


def pictures(slices):
    """Groups of slice indices that together cover a whole picture in row
    order, with one SPS and one PPS, no expected fault and in scope."""
    groups = []
    current = []
    for index, (p, _, _, code) in enumerate(slices):
        usable = not code and not p.out_of_scope()
        if usable and p.first_row == 0:
            current = [index]
        elif usable and current:
            last = slices[current[-1]][0]
            if (sps(p) == sps(last) and pps(p) == pps(last) and p.width == last.width
                    and p.first_row == last.first_row + last.row_count):
                current.append(index)
            else:
                current = []
        else:
            current = []
        if current and p.first_row + p.row_count == p.height_ctbs:
            groups.append(current)
            current = []
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("cases", nargs="*", default=sorted(make_cases.CASES), help="case names (default: all)")
    parser.add_argument("--corrupt-case", help="CASE:SLICE:ROW:BYTE")
    args = parser.parse_args()
    corrupt = None
    if args.corrupt_case:
        name, *numbers = args.corrupt_case.split(":")
        corrupt = (name, *(int(number) for number in numbers))
    decoder = De265()

    checked = 0
    failures = 0
    for name in args.cases:
        slices = stored_slices(os.path.join(ROOT, "tests", "cases", name))
        for group in pictures(slices):
            first = slices[group[0]][0]
            references = 0
            for index in group:
                p = slices[index][0]
                if p.slice_type != syntax.SLICE_I:
                    references = max(references, p.num_ref_l0)
                if p.slice_type == syntax.SLICE_B:
                    references = max(references, p.num_ref_l1)
            stream = vps(first) + sps(first) + pps(first) + reference_pictures(first, references, 7000 + group[0])
            for index in group:
                p, stored, lengths, _ = slices[index]
                if corrupt and corrupt[:2] == (name, index):
                    stored[corrupt[2]][corrupt[3]] ^= 0x10
                stream += slice_segment(p, stored, lengths, references, references)
            planes, problems = decoder.decode(stream)

            wrong = []
            compared = 0
            faults = []
            for index in group:
                p, stored, lengths, _ = slices[index]
                views = [generate.reader_view(data, length) for data, length in zip(stored, lengths)]
                results = syntax.decode_slice(p, views)
                faults += [result.fault for result in results if result.fault]
                if planes is not None:
                    slice_wrong, slice_compared = pcm_mismatches(p, results, planes)
                    wrong += slice_wrong
                    compared += slice_compared
            status = "PASS" if planes and not problems and not wrong and not faults else "FAIL"
            failures += status == "FAIL"
            checked += 1
            kinds = "".join("BPI"[slices[index][0].slice_type] for index in group)
            print(f"{status} {name} slices {', '.join(map(str, group))} ({kinds}): {first.width}x{first.height} "
                  f"CTB {first.ctb_size} {first.bit_depth_luma} bit, {references} reference pictures, "
                  f"{len(stream)} bytes, {compared} PCM samples compared, {len(wrong)} differ"
                  + (f", model faults {faults}" if faults else ""))
            for problem in sorted(set(problems)):
                print(f"    libde265: {problem}")
            for cidx, x, y, got, expected in wrong[:5]:
                print(f"    component {cidx} ({x}, {y}): decoded {got}, model {expected}")
            if planes is None:
                print("    no picture decoded")
    if not checked:
        print("FAIL: no picture checked")
        return 1
    if failures:
        print(f"FAIL: {failures} of {checked} pictures")
        return 1
    print(f"PASS: {checked} pictures decoded by libde265 as the model decodes them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
