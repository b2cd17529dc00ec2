#!/usr/bin/env python3
"""Random wavefront-parallel slices for the row engine.

The generator runs the syntax walker of syntax.py with a bin source that
chooses every bin (the syntax follows from the bins) and encodes it, one
substream per CTU row. Contexts are initialized at the slice's first row, in
one-CTB-wide pictures and below a row that stopped before its save, and
otherwise restored from the row above after its CTU 1. The substreams are
stored with emulation prevention bytes, and every slice is decoded back from
what the slice-data reader would deliver. The model decoder must give the
same bins and records.
"""

import argparse
import dataclasses
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import annexb  # noqa: E402
from cabac_engine import ArithEncoder, copy_contexts, init_contexts  # noqa: E402
import syntax  # noqa: E402
from syntax import SLICE_B, SLICE_I, SLICE_P, SliceParams  # noqa: E402

# BIN MIX PROFILES
# Each value is the probability of a bin equal to 1. Unary prefixes also have
# a cap on their run of ones, which keeps levels, motion vector differences
# and QP deltas inside their legal ranges.
BASE = {
    "split_cu": (0.7, 0.5, 0.35, 0.2),
    "tq_bypass": 0.1,
    "skip": 0.3,
    "pred_mode": 0.15,
    "part_mode": 0.6,
    "prev_intra": 0.6,
    "mpm_idx": 0.4,
    "rem_intra": 0.5,
    "chroma_mode": 0.3,
    "rqt_root_cbf": 0.7,
    "merge_flag": 0.4,
    "merge_idx": 0.4,
    "inter_pred": 0.4,
    "ref_idx": 0.3,
    "mvp": 0.5,
    "mvd_g0": 0.7,
    "mvd_g1": 0.6,
    "mvd_eg_prefix": 0.5,
    "split_tu": 0.4,
    "cbf_luma": 0.7,
    "cbf_chroma": 0.45,
    "qp_prefix": 0.35,
    "qp_eg_prefix": 0.3,
    "qp_sign": 0.5,
    "tskip": 0.2,
    "last_prefix": 0.55,
    "csbf": 0.6,
    "sig": 0.45,
    "g1": 0.35,
    "g2": 0.4,
    "rem_prefix": 0.45,
    "sao_merge": 0.4,
    "sao_type": 0.6,
    "sao_offset": 0.5,
    "pcm_flag": 0.3,
    "pcm_low": 0.0,
    "mps": 0.0,               # share of context bins forced to the MPS
    "bypass_one": None,       # chance of a one for every bypass bin, if set
    "caps": {"rem_prefix": 7, "mvd_eg_prefix": 6, "qp_eg_prefix": 2},
}

PROFILES = {
    # Broadcast mix: residual-heavy intra CTUs, inter CTUs with motion and
    # residual, and static inter CTUs that are mostly skipped.
    "broadcast": {
        "base": {"split_cu": (0.97, 0.9, 0.3, 0.15), "sig": 0.38, "last_prefix": 0.36},
        "kinds": (
            (0.5, {"pred_mode": 0.06, "skip": 0.35, "cbf_luma": 0.5, "cbf_chroma": 0.25, "rqt_root_cbf": 0.6,
                   "last_prefix": 0.38}),
            (0.2, {"pred_mode": 0.9, "skip": 0.05, "sig": 0.45, "last_prefix": 0.5, "split_cu": (0.97, 0.9, 0.25, 0.2)}),
            (0.3, {"skip": 0.9, "pred_mode": 0.05, "split_cu": (0.97, 0.9, 0.15, 0.1), "cbf_luma": 0.3,
                   "cbf_chroma": 0.2, "last_prefix": 0.35, "sig": 0.35}),
            (0.0, {"sig": 0.33, "last_prefix": 0.32, "split_cu": (0.97, 0.8, 0.25, 0.2)}),
        ),
        "weights": {SLICE_I: (0.0, 0.0, 0.0, 1.0), SLICE_P: (0.55, 0.15, 0.3, 0.0), SLICE_B: (0.45, 0.05, 0.5, 0.0)},
    },
    # Mostly skipped or small CTUs.
    "light": {
        "base": {"split_cu": (0.3, 0.2, 0.15, 0.1), "skip": 0.8, "pred_mode": 0.1, "cbf_luma": 0.4,
                 "cbf_chroma": 0.2, "last_prefix": 0.35, "sig": 0.3, "rqt_root_cbf": 0.4},
        "kinds": ((1.0, {}),),
    },
    # Skipped or tiny CTUs, for short rows.
    "tiny": {
        "base": {"split_cu": (0.15, 0.1, 0.1, 0.1), "skip": 0.95, "pred_mode": 0.05, "cbf_luma": 0.2,
                 "cbf_chroma": 0.1, "last_prefix": 0.2, "sig": 0.2, "rqt_root_cbf": 0.2, "sao_merge": 0.8},
        "kinds": ((1.0, {}),),
    },
    # Intra CUs of every size, a third of the eligible ones PCM, with runs of
    # low samples.
    "pcm": {
        "base": {"split_cu": (0.6, 0.5, 0.5, 0.3), "part_mode": 0.7, "pcm_flag": 0.35, "sig": 0.4, "pcm_low": 0.3},
        "kinds": ((1.0, {}),),
    },
    # Context bins mostly MPS and bypass bins mostly zero, so that the
    # arithmetic coder writes long runs of zero bits.
    "zeros": {
        "base": {"split_cu": (0.7, 0.6, 0.5, 0.3), "sig": 0.7, "mps": 0.95, "bypass_one": 0.02},
        "kinds": ((1.0, {}),),
    },
    # Inter CUs that are rarely merged, with large reference indices.
    "references": {
        "base": {"split_cu": (0.6, 0.5, 0.4, 0.2), "skip": 0.1, "pred_mode": 0.05, "merge_flag": 0.15,
                 "inter_pred": 0.5, "ref_idx": 0.65},
        "kinds": ((1.0, {}),),
    },
    # Intra CUs with nearly every coefficient coded and few greater1 flags, so
    # that sub-blocks carry long runs of remainders. Their prefixes follow
    # rem_runs, which puts a prefix of three after a run of one-bin remainders.
    "levels": {
        "base": {"split_cu": (0.5, 0.5, 0.3, 0.2), "cbf_luma": 1.0, "cbf_chroma": 0.8, "split_tu": 0.5,
                 "last_prefix": 0.9, "csbf": 1.0, "sig": 0.9, "g1": 0.1, "g2": 0.5, "rem_runs": (0, 0, 0, 3)},
        "kinds": ((1.0, {}),),
    },
    # Every syntax element often, for feature coverage.
    "full": {
        "base": {"split_cu": (0.5, 0.4, 0.4, 0.3), "part_mode": 0.4, "tq_bypass": 0.2, "tskip": 0.4, "split_tu": 0.5,
                 "pred_mode": 0.4, "skip": 0.2, "merge_flag": 0.3, "sig": 0.5},
        "kinds": ((1.0, {}),),
    },
}


# Intra CTU of 8x8 CUs split into 4x4 leaves, nearly every coefficient
# significant, for CTUs that must take long on their engine.
HEAVY = {"split_cu": (1.0, 1.0, 1.0, 1.0), "tq_bypass": 0.0, "skip": 0.0, "pred_mode": 1.0, "part_mode": 0.0,
         "cbf_luma": 1.0, "cbf_chroma": 1.0, "last_prefix": 0.95, "csbf": 1.0, "sig": 0.95, "g1": 0.8, "g2": 0.8,
         "rem_prefix": 0.7, "tskip": 0.0}


class Oracle:
    """Chooses bins by syntax element name. A kind of content is drawn for every
    16x16 quadtree node and every CTU, so a CTU mixes several kinds and the
    CTUs of a row stay close in bins."""

    def __init__(self, profile, seed, fault=None):
        self.rng = random.Random(seed)
        self.profile = PROFILES[profile]
        self.table = dict(BASE)
        self.table.update(self.profile["base"])
        self.current = self.table
        self.column = None
        self.row = None
        self.region = None
        self.fault = fault or {}
        self.forcing_prefix = False
        self.remainders = 0

    def _new_ctu(self, walker):
        if (walker.row, walker.column, walker.region) == (self.row, self.column, self.region):
            return
        self.row = walker.row
        self.column = walker.column
        self.region = walker.region
        weights = [weight for weight, _ in self.profile["kinds"]]
        if "weights" in self.profile:
            weights = self.profile["weights"][walker.p.slice_type]
        _, overrides = self.rng.choices(self.profile["kinds"], weights)[0]
        self.current = dict(self.table)
        self.current.update(overrides)
        if (walker.row, walker.column) in self.fault.get("heavy", ()):
            self.current.update(HEAVY)

    def pick(self, name, walker, mps=None):
        self._new_ctu(walker)
        fault = self.fault
        if name == "end_of_slice_segment_flag":
            if fault.get("kind") == "end_flag" and (walker.row, walker.column) == (fault["row"], fault["column"]):
                return 1 - walker.expected_end
            return walker.expected_end
        if name == "end_of_subset_one_bit":
            if fault.get("kind") == "end_bit" and walker.row == fault["row"]:
                return 0
            return 1
        if name == "rem_prefix" and fault.get("kind") == "prefix" and walker.row == fault["row"] \
                and walker.column >= fault["column"] and walker.bins >= fault.get("after", 0) \
                and walker.level_index >= fault.get("lead", 0):
            return 1
        if walker.column in fault.get("pcm_columns", ()) and name in ("pcm_flag", "pred_mode", "skip"):
            return int(name != "skip")
        table = self.current
        if name == "rem_prefix" and "rem_runs" in table:
            runs = table["rem_runs"]
            if walker.unary_run < runs[self.remainders % len(runs)]:
                return 1
            self.remainders += 1
            return 0
        if name == "split_cu":
            chance = table["split_cu"][min(walker.depth, 3)]
        elif name in table:
            chance = table[name]
        else:
            chance = 0.5
        cap = table["caps"].get(name)
        if cap is not None and walker.unary_run >= cap:
            return 0
        if mps is not None and table["mps"] and self.rng.random() < table["mps"]:
            return mps
        if mps is None and table["bypass_one"] is not None:
            chance = table["bypass_one"]
        return int(self.rng.random() < chance)

    def sample(self, bits, walker):
        """A PCM sample: zero or one of the lowest four values with the
        profile's pcm_low chance, otherwise uniform."""
        self._new_ctu(walker)
        if self.rng.random() < self.current["pcm_low"]:
            return self.rng.randrange(min(4, 1 << bits)) if self.rng.random() < 0.3 else 0
        return self.rng.randrange(1 << bits)


class OracleSource:
    def __init__(self, oracle):
        self.oracle = oracle

    def start(self, contexts):
        self.contexts = contexts
        self.encoder = ArithEncoder()

    def context(self, index, name, walker):
        value = self.oracle.pick(name, walker, self.contexts[index][1])
        self.encoder.encode_decision(self.contexts[index], value)
        return value

    def bypass(self, name, walker):
        value = self.oracle.pick(name, walker)
        self.encoder.encode_bypass(value)
        return value

    def terminate(self, name, walker):
        value = self.oracle.pick(name, walker)
        self.encoder.encode_terminate(value)
        return value

    def pcm_align(self):
        self.encoder.align_zero()

    def pcm_sample(self, bits, walker):
        value = self.oracle.sample(bits, walker)
        self.encoder.write_bits(value, bits)
        return value

    def pcm_restart(self):
        self.encoder.restart()

    def trailing_ok(self):
        return True

    def substream(self):
        if not self.encoder.flushed:
            self.encoder.flush()
        return self.encoder.finish_bytes()


@dataclasses.dataclass
class GeneratedSlice:
    params: SliceParams
    substreams: list          # bytes of each row as stored, with emulation prevention
    lengths: list             # lengths given in the entry-point table
    rows: list                # decoded RowResult of each row
    expected_fault: int
    inserted: int = 0         # emulation prevention bytes in the stored substreams


def reader_view(stored, length):
    """What the engine receives of a stored substream: its first length bytes
    with the emulation prevention bytes removed, and their count."""
    payload, _ = annexb.remove_emulation_prevention(stored[:length])
    return payload, len(payload)


def _overrun_cut(params, stored, lengths, index, column, share):
    """Shortest entry length of row index whose overrun comes after share of
    the bins of CTU column."""
    views = [reader_view(data, length) for data, length in zip(stored[:index + 1], lengths[:index + 1])]
    whole = syntax.decode_slice(params, views)[index]
    marks = whole.ctu_bins + [whole.bins]
    target = marks[column] + share * (marks[column + 1] - marks[column])
    low, high = 1, lengths[index]
    while low < high:
        middle = (low + high) // 2
        views[index] = reader_view(stored[index], middle)
        if syntax.decode_slice(params, views)[index].bins >= target:
            high = middle
        else:
            low = middle + 1
    views[index] = reader_view(stored[index], low)
    result = syntax.decode_slice(params, views)[index]
    assert result.fault == syntax.FAULT_OVERRUN and (result.records[-1] >> 47) & 0x1FF == column, \
        "the overrun misses its CTU"
    return low


def _block_end_cut(params, stored, lengths, index, share, gap):
    """Shortest entry length of row index whose overrun comes after share of
    the row's bins and on one of the first gap + 1 bins after a residual
    block, with no other block started in between. The parser decodes these
    bins while the block's records still drain."""
    views = [reader_view(data, length) for data, length in zip(stored[:index + 1], lengths[:index + 1])]
    whole = syntax.decode_slice(params, views)[index]
    starts = whole.block_starts
    low, high = 1, lengths[index]
    while low < high:
        middle = (low + high) // 2
        views[index] = reader_view(stored[index], middle)
        if syntax.decode_slice(params, views)[index].bins >= share * whole.bins:
            high = middle
        else:
            low = middle + 1
    for length in range(low, lengths[index]):
        views[index] = reader_view(stored[index], length)
        result = syntax.decode_slice(params, views)[index]
        if result.fault != syntax.FAULT_OVERRUN:
            continue
        for end in whole.block_ends:
            if 0 <= result.bins - end <= gap and not any(end <= start <= result.bins for start in starts):
                return length
    raise AssertionError("no overrun falls just after a residual block")


@dataclasses.dataclass
class BinNote:
    kind: str
    name: str
    start: int                # first bit read for the bin
    end: int = 0              # bit after the last one read
    value: int = 0
    column: int = 0
    bins: int = 0             # bins counted before it


class NotingSource(syntax.DecoderSource):
    """DecoderSource that notes every bin with the bits that it reads."""

    def __init__(self, data, length, notes):
        super().__init__(data, length)
        self.notes = notes

    def _note(self, kind, name, walker, decode):
        note = BinNote(kind, name, self.engine.position, column=walker.column, bins=walker.bins)
        self.notes.append(note)
        note.value = decode()
        note.end = self.engine.position
        return note.value

    def context(self, index, name, walker):
        return self._note("C", name, walker, lambda: super(NotingSource, self).context(index, name, walker))

    def bypass(self, name, walker):
        return self._note("B", name, walker, lambda: super(NotingSource, self).bypass(name, walker))

    def terminate(self, name, walker):
        return self._note("T", name, walker, lambda: super(NotingSource, self).terminate(name, walker))


def _bin_notes(params, views, index):
    """Bin notes of row index, decoded whole below rows that end normally."""
    picture = syntax.PictureState(params)
    saved = None
    for k, (data, length) in enumerate(views[:index + 1]):
        if k == 0 or params.width_ctbs == 1:
            contexts = init_contexts(params.init_type, params.slice_qp)
        else:
            contexts = copy_contexts(saved)
        notes = []
        result = syntax.decode_row(params, params.first_row + k, NotingSource(data, length, notes), picture,
                                   contexts)
        saved = result.saved
    return notes, result


# CUT TARGETS
LEVEL_BINS = ("sign", "rem_prefix", "rem_suffix")


def _level_run(notes, at):
    """First and last index of the sign and remainder bins of the sub-block of bin at."""
    first = last = at
    while first > 0 and notes[first - 1].name in LEVEL_BINS:
        first -= 1
    while last + 1 < len(notes) and notes[last + 1].name in LEVEL_BINS:
        last += 1
    return first, last


def _last_suffix(params, notes, at, whole):
    """A suffix bin of the last remainder of a block's last sub-block, which has two or more signs."""
    if notes[at].name != "rem_suffix":
        return False
    first, last = _level_run(notes, at)
    return (notes[last].bins + 1 in whole.block_ends
            and not any(note.name == "rem_prefix" for note in notes[at:last + 1])
            and sum(note.name == "sign" for note in notes[first:last + 1]) >= 2)


def _second_sign(params, notes, at, whole):
    """The second sign bin of a sub-block with two or more remainders after its signs."""
    if notes[at].name != "sign":
        return False
    first, last = _level_run(notes, at)
    remainders = sum(note.name == "rem_prefix" and note.value == 0 for note in notes[at:last + 1])
    return at - first == 1 and notes[first].name == "sign" and remainders >= 2


def _end_flag(params, notes, at, whole):
    """end_of_slice_segment_flag of a CTU other than the row's last."""
    return notes[at].name == "end_of_slice_segment_flag" and notes[at].column < params.width_ctbs - 1


def _last_root_cbf(params, notes, at, whole):
    """rqt_root_cbf equal to 0 of the last CU of the row's last CTU."""
    return (notes[at].name == "rqt_root_cbf" and notes[at].value == 0 and at + 1 < len(notes)
            and notes[at + 1].name == "end_of_slice_segment_flag" and notes[at].column == params.width_ctbs - 1)


def _skip_end_flag(params, notes, at, whole):
    """end_of_slice_segment_flag after a skipped CU, in a CTU other than the row's last."""
    if not _end_flag(params, notes, at, whole):
        return False
    before = at - 1
    while before > 0 and notes[before].name == "merge_idx":
        before -= 1
    return notes[before].name == "skip" and notes[before].value == 1


def _merge_end_flag(params, notes, at, whole):
    """end_of_slice_segment_flag after a CU whose last PU is merged and whose
    rqt_root_cbf is 0, in a CTU other than the row's last."""
    if not _end_flag(params, notes, at, whole) or notes[at - 1].name != "rqt_root_cbf" or notes[at - 1].value:
        return False
    before = at - 2
    while before > 0 and notes[before].name == "merge_idx":
        before -= 1
    return notes[before].name == "merge_flag" and notes[before].value == 1


def _cu_before(notes, skip):
    """Last bin ahead of the CU whose cu_skip_flag is at skip."""
    before = skip - 1
    while before > 0 and notes[before].name == "split_cu":
        before -= 1
    return before


def _skip_after_skip(params, notes, at, whole):
    """A merge_idx bin of a skipped CU that follows a skipped CU, which in turn
    follows a residual block whose last sub-block has eight or more sign bins,
    so that the block's records are still draining around the two CUs."""
    if notes[at].name != "merge_idx":
        return False
    skip = at
    while notes[skip].name == "merge_idx":
        skip -= 1
    earlier = _cu_before(notes, skip)
    if notes[skip].name != "skip" or notes[skip].value != 1 or notes[earlier].name != "merge_idx":
        return False
    while notes[earlier].name == "merge_idx":
        earlier -= 1
    if notes[earlier].name != "skip" or notes[earlier].value != 1:
        return False
    block = _cu_before(notes, earlier)
    if notes[block].name not in LEVEL_BINS:
        return False
    first, last = _level_run(notes, block)
    return sum(note.name == "sign" for note in notes[first:last + 1]) >= 8


def _split_after_skip(params, notes, at, whole):
    """The split_cu_flag right after the last merge_idx bin of a skipped CU,
    when the bin after it is the next CU's cu_skip_flag."""
    if notes[at].name != "split_cu" or notes[at - 1].name != "merge_idx" or at + 1 >= len(notes) \
            or notes[at + 1].name != "skip":
        return False
    skip = at - 1
    while notes[skip].name == "merge_idx":
        skip -= 1
    return notes[skip].name == "skip" and notes[skip].value == 1


LUMA_MODE_BINS = ("prev_intra", "mpm_idx", "rem_intra")


def _luma_partitions(notes, chroma):
    """prev_intra_luma_pred_flag bins of the CU whose chroma_mode context bin is at chroma."""
    first = chroma
    while first > 0 and notes[first - 1].name in LUMA_MODE_BINS:
        first -= 1
    return sum(note.name == "prev_intra" for note in notes[first:chroma])


def _chroma_context(params, notes, at, whole):
    """The context bin of intra_chroma_pred_mode of a 2Nx2N CU."""
    return notes[at].name == "chroma_mode" and notes[at].kind == "C" and _luma_partitions(notes, at) == 1


def _chroma_bypass(params, notes, at, whole):
    """A bypass bin of intra_chroma_pred_mode of a 2Nx2N CU."""
    if notes[at].name != "chroma_mode" or notes[at].kind != "B":
        return False
    context = at - 1 if notes[at - 1].kind == "C" else at - 2
    return _luma_partitions(notes, context) == 1


def _after_chroma(offset):
    """Accepts the bin offset places after the last intra_chroma_pred_mode bin of an NxN CU."""
    def accept(params, notes, at, whole):
        last = at - offset
        if last < 1 or notes[last].name != "chroma_mode" or notes[last + 1].name == "chroma_mode":
            return False
        context = last if notes[last].kind == "C" else last - 2
        return _luma_partitions(notes, context) == 4
    return accept


CUT_TARGETS = {
    "last_suffix": _last_suffix,
    "second_sign": _second_sign,
    "end_flag": _end_flag,
    "last_root_cbf": _last_root_cbf,
    "skip_end_flag": _skip_end_flag,
    "merge_end_flag": _merge_end_flag,
    "skip_after_skip": _skip_after_skip,
    "split_after_skip": _split_after_skip,
    "chroma_context": _chroma_context,
    "chroma_bypass": _chroma_bypass,
    "after_chroma": _after_chroma(1),
    "second_after_chroma": _after_chroma(2),
    "third_after_chroma": _after_chroma(3),
}


def _stored_length(stored, payload_bytes):
    """Entry length whose reader view holds exactly payload_bytes, or None."""
    for length in range(payload_bytes, len(stored) + 1):
        size = reader_view(stored, length)[1]
        if size == payload_bytes:
            return length
        if size > payload_bytes:
            return None
    return None


def _bin_cut(params, stored, lengths, index, target, share):
    """Entry length of row index whose overrun falls on the first bin after
    share of the row's bins that the target accepts. The bin must read a bit
    at a byte boundary, since only then can a cut make it the first bin to
    need a bit past the end."""
    views = [reader_view(data, length) for data, length in zip(stored[:index + 1], lengths[:index + 1])]
    notes, whole = _bin_notes(params, views, index)
    accept = CUT_TARGETS[target]
    for at, note in enumerate(notes):
        if note.bins < share * whole.bins or not accept(params, notes, at, whole):
            continue
        for bit in range(note.start, note.end):
            length = _stored_length(stored[index], bit // 8) if bit % 8 == 0 else None
            if length is None:
                continue
            views[index] = reader_view(stored[index], length)
            result = syntax.decode_slice(params, views)[index]
            if result.fault == syntax.FAULT_OVERRUN and result.bins == note.bins:
                assert (result.records[-1] >> 47) & 0x1FF == note.column, "the ERROR record misses the bin's CTU"
                return length
    raise AssertionError(f"no cut puts the overrun on a {target} bin")


def generate_slice(params, profile, seed, fault=None, keep_trace=False):
    """Encode one slice and decode it back. fault is None or a dict with kind
    'truncate', 'end_bit', 'end_flag', 'prefix' or 'trailing' and the picture
    row. Other keys: heavy, the (row, column) CTUs drawn with the HEAVY mix;
    bytes, the cut of a truncate; column and share, a cut that puts the
    overrun after that share of the column's bins; gap (with share of the
    row's bins), a cut that puts the overrun at most gap bins after the end
    of a residual block; after, the bins of the row
    before a prefix fault may start; lead, the walk index in its sub-block
    that the faulting remainder must have at least, so that coefficients
    without a remainder come before it; padding, random bytes appended to the
    substream of a prefix fault, which the array must discard; bin, a cut
    that puts the overrun on the first bin after share of the row's bins that
    CUT_TARGETS accepts; length, the entry length of a truncate."""
    fault = fault or {}
    oracle = Oracle(profile, seed, fault)
    picture = syntax.PictureState(params)
    substreams = []
    generated = []
    saved = None
    for k in range(params.row_count):
        row = params.first_row + k
        if k == 0 or params.width_ctbs == 1 or saved is None:
            contexts = init_contexts(params.init_type, params.slice_qp)
        else:
            contexts = copy_contexts(saved)
        source = OracleSource(oracle)
        result = syntax.decode_row(params, row, source, picture, contexts, keep_trace=True)
        substreams.append(source.substream())
        generated.append(result)
        saved = result.saved

    expected_fault = 0
    kind = fault.get("kind")
    index = fault["row"] - params.first_row if kind else None
    if kind == "trailing":
        substreams[index] = substreams[index] + b"\x00"
        expected_fault = syntax.FAULT_TRAILING
    elif kind == "prefix" and fault.get("padding"):
        rng = random.Random(seed + 0x5EED)
        substreams[index] = substreams[index] + bytes(
            0 if rng.random() < 0.4 else rng.randrange(1, 256) for _ in range(fault["padding"]))
    stored = [annexb.insert_emulation_prevention(data) for data in substreams]
    inserted = sum(len(data) for data in stored) - sum(len(data) for data in substreams)
    lengths = [len(data) for data in stored]
    if kind == "truncate":
        if "bin" in fault:
            lengths[index] = _bin_cut(params, stored, lengths, index, fault["bin"], fault.get("share", 0.0))
        elif "length" in fault:
            lengths[index] = fault["length"]
        elif "gap" in fault:
            lengths[index] = _block_end_cut(params, stored, lengths, index, fault.get("share", 0.5), fault["gap"])
        elif "column" in fault:
            lengths[index] = _overrun_cut(params, stored, lengths, index, fault["column"], fault.get("share", 0.9))
        else:
            lengths[index] -= fault.get("bytes", 1)
        expected_fault = syntax.FAULT_OVERRUN
    elif kind == "end_bit":
        expected_fault = syntax.FAULT_END_BIT
    elif kind == "end_flag":
        expected_fault = syntax.FAULT_END_FLAG
    elif kind == "prefix":
        expected_fault = syntax.FAULT_PREFIX

    views = [reader_view(data, length) for data, length in zip(stored, lengths)]
    decoded = syntax.decode_slice(params, views, keep_trace=True)
    faults = [result.fault for result in decoded]
    if expected_fault:
        assert expected_fault in faults, (expected_fault, faults)
    else:
        assert not any(faults), faults
    for k, (mine, theirs) in enumerate(zip(generated, decoded)):
        if theirs.open:
            continue
        if faults[k] in (0, syntax.FAULT_END_BIT, syntax.FAULT_END_FLAG, syntax.FAULT_PREFIX):
            assert mine.trace == theirs.trace, f"row {mine.row}: bins or records differ"
            assert mine.records == theirs.records
            assert mine.bins == theirs.bins
    if not keep_trace:
        for result in decoded:
            result.trace = []
    return GeneratedSlice(params, stored, lengths, decoded, expected_fault, inserted)


def bin_mix(slices):
    counts = {"C": 0, "B": 0, "T": 0}
    ctus = 0
    for generated in slices:
        for result in generated.rows:
            for kind in counts:
                counts[kind] += result.counts[kind]
            ctus += generated.params.width_ctbs
    total = sum(counts.values())
    return counts, total, ctus


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--profile", default="broadcast", choices=sorted(PROFILES))
    parser.add_argument("--slice-type", default="I", choices=("I", "P", "B"))
    parser.add_argument("--ctb", type=int, default=64, choices=(16, 32, 64))
    parser.add_argument("--width", type=int, default=640)
    parser.add_argument("--rows", type=int, default=3)
    parser.add_argument("--qp", type=int, default=30)
    args = parser.parse_args()
    params = SliceParams(slice_type={"I": SLICE_I, "P": SLICE_P, "B": SLICE_B}[args.slice_type],
                         slice_qp=args.qp, ctb_log2=args.ctb.bit_length() - 1, width=args.width,
                         height=args.rows * args.ctb, row_count=args.rows, sao_luma=1, sao_chroma=1,
                         cu_qp_delta=1, sign_hiding=1, num_ref_l0=2, num_ref_l1=2)
    generated = generate_slice(params, args.profile, args.seed)
    counts, total, ctus = bin_mix([generated])
    print(f"rows {params.row_count}, CTUs {ctus}, bins {total}, bins per CTU {total / ctus:.0f}")
    for kind, name in (("C", "context"), ("B", "bypass"), ("T", "terminate")):
        print(f"{name:10s} {counts[kind]:8d}  {100.0 * counts[kind] / total:5.1f} %")


if __name__ == "__main__":
    main()
