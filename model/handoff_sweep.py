#!/usr/bin/env python3
"""Write a case of random two-row slices of four CTUs for the handoff sweep."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate  # noqa: E402
import make_cases  # noqa: E402
from make_cases import SliceSpec  # noqa: E402
from syntax import SLICE_B, SLICE_I, SLICE_P, SliceParams  # noqa: E402

TYPE_NAMES = {SLICE_I: "I", SLICE_P: "P", SLICE_B: "B"}


def draw_slice(rng):
    """Legal SPS, PPS and slice header fields of one slice, picked at random."""
    ctb_log2 = rng.choice((4, 5, 6))
    min_cb_log2 = rng.randint(3, ctb_log2)
    min_tb_log2 = rng.randint(2, min_cb_log2 - 1)
    max_tb_log2 = rng.randint(min_tb_log2, min(ctb_log2, 5))
    slice_type = rng.choice((SLICE_I, SLICE_P, SLICE_B))
    bit_depth_luma = rng.choice((8, 10))
    bit_depth_chroma = rng.choice((8, 10))
    fields = dict(
        slice_type=slice_type, slice_qp=rng.randint(0, 51), ctb_log2=ctb_log2, min_cb_log2=min_cb_log2,
        min_tb_log2=min_tb_log2, max_tb_log2=max_tb_log2,
        depth_intra=rng.randint(0, ctb_log2 - min_tb_log2), depth_inter=rng.randint(0, ctb_log2 - min_tb_log2),
        amp=rng.randint(0, 1), sign_hiding=rng.randint(0, 1), transquant_bypass=rng.randint(0, 1),
        transform_skip=rng.randint(0, 1), cu_qp_delta=rng.randint(0, 1),
        sao_luma=rng.randint(0, 1), sao_chroma=rng.randint(0, 1),
        bit_depth_luma=bit_depth_luma, bit_depth_chroma=bit_depth_chroma)
    if fields["cu_qp_delta"]:
        fields["diff_cu_qp_delta_depth"] = rng.randint(0, ctb_log2 - min_cb_log2)
    if slice_type != SLICE_I:
        fields.update(cabac_init_flag=rng.randint(0, 1), num_ref_l0=rng.randint(1, 15),
                      max_merge_cand=rng.randint(1, 5))
    if slice_type == SLICE_B:
        fields.update(num_ref_l1=rng.randint(1, 15), mvd_l1_zero=rng.randint(0, 1))
    if rng.random() < 0.3:
        pcm_min_log2 = rng.randint(min(min_cb_log2, 5), min(ctb_log2, 5))
        fields.update(pcm=1, pcm_min_log2=pcm_min_log2, pcm_max_log2=rng.randint(pcm_min_log2, min(ctb_log2, 5)),
                      pcm_bit_depth_luma=rng.randint(1, bit_depth_luma),
                      pcm_bit_depth_chroma=rng.randint(1, bit_depth_chroma))

    # Four CTUs a row, the last one often partial. The slice starts on any
    # engine and ends either above the picture's last CTB row or on it,
    # which may be partial too.
    ctb = 1 << ctb_log2
    min_cb = 1 << min_cb_log2
    first_row = rng.randint(0, 3)
    width = 3 * ctb + min_cb * rng.randint(1, ctb // min_cb)
    if rng.random() < 0.5:
        height = (first_row + 2 + rng.randint(0, 2)) * ctb
    else:
        height = (first_row + 1) * ctb + min_cb * rng.randint(1, ctb // min_cb)
    return SliceParams(width=width, height=height, first_row=first_row, row_count=2, **fields)


def sweep_specs(seed, count):
    rng = random.Random(seed)
    specs = []
    for index in range(count):
        params = draw_slice(rng)
        assert not params.out_of_scope(), f"slice {index} out of scope: {params}"
        specs.append(SliceSpec(params, rng.choice(sorted(generate.PROFILES)), seed * 100_000 + index))
    return specs


def describe(index, spec):
    p = spec.params
    return (f"slice {index} seed {spec.seed} type {TYPE_NAMES[p.slice_type]} ctb {p.ctb_size} "
            f"min_cb {1 << p.min_cb_log2} sao {'on' if p.sao_luma or p.sao_chroma else 'off'} "
            f"pcm {p.pcm} first_row {p.first_row} width {p.width} height {p.height} profile {spec.profile}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--out", required=True, help="folder of the case")
    args = parser.parse_args()

    name = f"sweep_{args.seed}"
    specs = sweep_specs(args.seed, args.slices)
    generated_slices, refused, _ = make_cases.build_case(name, specs, args.seed, args.out)
    with open(os.path.join(args.out, "slices.txt"), "w") as handle:
        for index, spec in enumerate(specs):
            handle.write(describe(index, spec) + "\n")
    print(make_cases.summary(name, specs, generated_slices, refused))


if __name__ == "__main__":
    main()
