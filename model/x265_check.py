#!/usr/bin/env python3
"""Cross-check of the model's tables and syntax against x265 streams.

A synthetic 4:2:0 sequence (moving gradients and noise) is encoded by x265
with wavefront parallel processing, one slice per picture. Every substream of
every picture is decoded by the model decoder, which must reach the
substream's last byte exactly, with the stop bit or alignment bit and zero
bits after the final terminate bin. Any stream fault is a mismatch and the
script exits with status 1.

--corrupt-init INDEX:INITTYPE:VALUE replaces one init value before decoding,
to see the check fail.
"""

import argparse
import collections
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import annexb  # noqa: E402
import cabac_engine  # noqa: E402
import cabac_tables  # noqa: E402
import syntax  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

RUNS = (
    ("ctu16", 16, 8, ["--min-cu-size", "8", "--max-tu-size", "16", "--tu-intra-depth", "2", "--tu-inter-depth", "2",
                      "--rect", "--amp", "--max-merge", "5", "--ref", "2"]),
    ("ctu32", 32, 8, ["--min-cu-size", "8", "--max-tu-size", "32", "--tu-intra-depth", "3", "--tu-inter-depth", "1",
                      "--rect", "--max-merge", "2", "--tskip", "--qg-size", "16"]),
    ("ctu64", 64, 8, ["--min-cu-size", "16", "--max-tu-size", "32", "--tu-intra-depth", "1", "--tu-inter-depth", "3",
                      "--rect", "--amp", "--max-merge", "3", "--no-signhide", "--ref", "3"]),
    ("ctu32_10bit", 32, 10, ["--min-cu-size", "8", "--max-tu-size", "8", "--tu-intra-depth", "1",
                             "--tu-inter-depth", "2", "--max-merge", "4", "--cu-lossless", "--tskip"]),
    ("ctu64_nosao", 64, 8, ["--min-cu-size", "8", "--max-tu-size", "4", "--tu-intra-depth", "1",
                            "--tu-inter-depth", "1", "--no-sao", "--aq-mode", "0", "--max-merge", "1"]),
    ("ctu16_lossless", 16, 8, ["--min-cu-size", "8", "--lossless", "--tskip", "--max-merge", "2"]),
)

WIDTH = 208
HEIGHT = 136
FRAMES = 9


def synthetic_sequence(path, depth, seed):
    rng = random.Random(seed)
    frames = bytearray()
    for frame in range(FRAMES):
        for plane, (width, height) in enumerate(((WIDTH, HEIGHT), (WIDTH // 2, HEIGHT // 2), (WIDTH // 2, HEIGHT // 2))):
            for y in range(height):
                for x in range(width):
                    scale = 2 if plane else 1
                    value = ((x * scale + 3 * frame) * 3 + (y * scale - 2 * frame) * 2) % 200 + 20
                    if plane == 0 and ((x // 16 + y // 16 + frame) % 5 == 0):
                        value += rng.randrange(-40, 40)
                    else:
                        value += rng.randrange(-6, 6)
                    if plane == 0 and (x - 4 * frame) % 64 < 20 and 30 < y < 90:
                        value = 235 - value // 3
                    value = max(0, min(255, value))
                    if depth == 10:
                        value <<= 2
                        frames += bytes((value & 255, value >> 8))
                    else:
                        frames.append(value)
    with open(path, "wb") as handle:
        handle.write(frames)


def encode(name, ctb, depth, options, folder):
    source = os.path.join(folder, f"source_{depth}.yuv")
    if not os.path.exists(source):
        synthetic_sequence(source, depth, 5)
    output = os.path.join(folder, f"{name}.hevc")
    command = ["x265", "--input", source, "--input-res", f"{WIDTH}x{HEIGHT}", "--fps", "25", "--input-depth",
               str(depth), "--output-depth", str(depth), "--frames", str(FRAMES), "--ctu", str(ctb), "--wpp",
               "--slices", "1", "--pools", "1", "--frame-threads", "1", "--lookahead-threads", "0",
               "--no-weightp", "--no-weightb", "--keyint", "8", "--bframes", "3", "--crf", "24",
               "--log-level", "error", "--no-progress", "--output", output] + options
    subprocess.run(command, check=True)
    return output


def stream_features(segment, results):
    params = segment.params
    seen = collections.Counter()
    seen["slice_type_" + "BPI"[params.slice_type]] += 1
    for name in ("amp", "sign_hiding", "transquant_bypass", "transform_skip", "cu_qp_delta", "sao_luma",
                 "sao_chroma", "mvd_l1_zero", "cabac_init_flag"):
        if getattr(params, name):
            seen[name] += 1
    for result in results:
        for record in result.records:
            kind = record >> 60
            if kind == syntax.RECORD_CU:
                seen["part_mode_%d" % ((record >> 39) & 7)] += 1
                if (record >> 44) & 1:
                    seen["cu_transquant_bypass"] += 1
                if (record >> 43) & 1:
                    seen["skip"] += 1
            elif kind == syntax.RECORD_RESID:
                seen["scan_idx_%d" % ((record >> 53) & 3)] += 1
                if (record >> 52) & 1:
                    seen["transform_skip_flag"] += 1
            elif kind == syntax.RECORD_TU and (record >> 38) & 1:
                seen["cu_qp_delta_abs"] += 1
            elif kind == syntax.RECORD_MVD:
                seen["mvd"] += 1
            elif kind == syntax.RECORD_SAO:
                seen["sao_record"] += 1
    return seen


def check_stream(path, label):
    with open(path, "rb") as handle:
        segments = annexb.parse_stream(handle.read())
    failures = 0
    features = collections.Counter()
    bins = 0
    for number, segment in enumerate(segments):
        params = segment.params
        outside = []
        if params.out_of_scope():
            outside.append("descriptor")
        if len(segment.substreams) != params.row_count:
            outside.append("entry points %d for %d rows" % (len(segment.substreams) - 1, params.row_count))
        if outside:
            print(f"{label} picture {number}: outside the scope: {', '.join(outside)}")
            failures += 1
            continue
        results = syntax.decode_slice(params, segment.substreams)
        for result in results:
            bins += result.bins
            if result.fault:
                print(f"{label} picture {number} ({'BPI'[params.slice_type]}) row {result.row}: "
                      f"fault {result.fault} after {result.bins} bins")
                failures += 1
        if len(results) != params.row_count:
            failures += 1
        features.update(stream_features(segment, results))
    return len(segments), failures, features, bins, segments


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--folder", default=os.path.join(ROOT, "build", "model", "x265"))
    parser.add_argument("--corrupt-init", help="INDEX:INITTYPE:VALUE")
    parser.add_argument("--stream", action="append", help="check this Annex B file instead of encoding")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    if args.corrupt_init:
        index, init_type, value = (int(field) for field in args.corrupt_init.split(":"))
        tables = [list(table) for table in cabac_tables.INIT_VALUES]
        tables[init_type][index] = value
        cabac_engine.INIT_VALUES = tuple(tuple(table) for table in tables)

    if args.stream:
        streams = [(path, os.path.basename(path)) for path in args.stream]
    else:
        streams = []
        for name, ctb, depth, options in RUNS:
            streams.append((encode(name, ctb, depth, options, args.folder), name))

    total_failures = 0
    for path, label in streams:
        count, failures, features, bins, segments = check_stream(path, label)
        total_failures += failures
        params = segments[0].params if segments else None
        size = f"{params.width}x{params.height} CTB {params.ctb_size} bit depth {params.bit_depth_luma}" if params else ""
        status = "PASS" if failures == 0 else "FAIL"
        print(f"{status} {label}: {count} pictures, {size}, {bins} bins, {failures} mismatches")
        print("    " + ", ".join(f"{key} {value}" for key, value in sorted(features.items())))
    if total_failures:
        print(f"FAIL: {total_failures} mismatches")
        return 1
    print("PASS: every substream decoded to its exact end")
    return 0


if __name__ == "__main__":
    sys.exit(main())
