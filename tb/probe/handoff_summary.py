#!/usr/bin/env python3
"""Ranges of the handoff probe's rows over one or more runs."""

import argparse
import re
import sys

OFFSET = r"(none|[+-]\d+)"
EVENTS = ("save_begin", "save", "last_word", "lag", "issue", "limit", "first_restored", "restored", "above_request",
          "above", "ready", "ctu0", "first_bin", "status_first_bin")
HEAD = r"HANDOFF slice (\d+) row (\d+) upper (u_row[0-3]) lower (u_row[0-3]) sao (on|off)"
ROW = re.compile(HEAD + r" last_bin (\d+) " + " ".join(f"{name} {OFFSET}" for name in EVENTS)
                 + r" span (\d+) register (-?\d+) design (\d+|none) "
                 r"(clean|contended|limit_held|late_issue|substream_wait)(, .*)?$")
UNMATCHED = re.compile(HEAD + r" no CTU 1 finish of the row above$")
SILENT = re.compile(HEAD + r" last_bin (\d+) no first bin below$")
FIGURE = re.compile(r"PROBE handoff figure sao (on|off) (\w+) min (-?\d+) max (-?\d+)$")
TOTALS = re.compile(r"PROBE handoff restoring_rows (\d+) .* status_mismatch (\d+) save_mismatch (\d+) "
                    r"count_mismatch (\d+) handoff_max (\d+) register_max (\d+)$")
SLICE = re.compile(r"slice (\d+) seed (\d+) type ([IPB]) ctb (\d+) min_cb (\d+) sao (on|off) pcm ([01]) "
                   r"first_row (\d+) width (\d+) height (\d+) profile (\w+)$")

# Steps of the save and restore, counted from save_begin
STEPS = ("save", "last_word", "lag", "first_restored", "restored", "limit", "above_request", "above", "ctu0",
         "first_bin", "status_first_bin")


class SummaryError(Exception):
    pass


def offset(text, what):
    if text == "none":
        raise SummaryError(f"{what} has no cycle")
    return int(text)


def figures_of(fields, where):
    """Figures of one clean row, in core cycles."""
    at = {name: offset(fields[name], f"{where}: {name}") for name in EVENTS if name != "issue"}
    values = {
        "last_bin_to_save_begin": at["save_begin"],
        "ctu0_to_first_bin": at["first_bin"] - at["ctu0"],
        "handoff_count": int(fields["register"]),
        "span": int(fields["span"]),
    }
    for step in STEPS:
        values[f"save_begin_to_{step}"] = at[step] - at["save_begin"]
    if fields["design"] != fields["register"]:
        raise SummaryError(f"{where}: the scoreboard counts {fields['design']}, the probe {fields['register']}")
    if values["span"] != at["first_bin"]:
        raise SummaryError(f"{where}: span {values['span']} is not first_bin {at['first_bin']}")
    return values


def read_slices(path):
    slices = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = SLICE.match(line.strip())
            if not match:
                raise SummaryError(f"{path}:{number}: unparsed slice line {line.strip()!r}")
            slices[int(match.group(1))] = match.groups()
    return slices


def read_run(log, slices_path):
    """Rows of one probe log as (name, fields) pairs, and its probe figures."""
    names = ("slice", "row", "upper", "lower", "sao", "last_bin") + EVENTS + ("span", "register", "design", "kind",
                                                                               "notes")
    rows = []
    probe_figures = {}
    totals = None
    passed = False
    with open(log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{log}:{number}"
            if line == "BENCH PASS":
                passed = True
            if line.startswith("PROBE handoff figure "):
                match = FIGURE.match(line)
                if not match:
                    raise SummaryError(f"{where}: unparsed figure line {line!r}")
                probe_figures[(match.group(1), match.group(2))] = (int(match.group(3)), int(match.group(4)))
                continue
            if line.startswith("PROBE handoff restoring_rows "):
                totals = TOTALS.match(line)
                if not totals:
                    raise SummaryError(f"{where}: unparsed totals line {line!r}")
                continue
            if not line.startswith("HANDOFF "):
                continue
            match = ROW.match(line)
            if match:
                fields = dict(zip(names, match.groups()))
            elif UNMATCHED.match(line):
                fields = dict(zip(names, UNMATCHED.match(line).groups()), kind="no_finish_above")
            elif SILENT.match(line):
                fields = dict(zip(names, SILENT.match(line).groups()), kind="no_first_bin")
            else:
                raise SummaryError(f"{where}: unparsed row {line!r}")
            fields["where"] = where
            rows.append(fields)
    if not passed:
        raise SummaryError(f"{log}: no BENCH PASS")
    if totals is None:
        raise SummaryError(f"{log}: no totals line of the probe")
    reported, status_mismatch, save_mismatch, count_mismatch, handoff_max, register_max = map(int, totals.groups())
    if reported != len(rows):
        raise SummaryError(f"{log}: the probe reports {reported} restoring rows, the log holds {len(rows)}")
    for name, value in (("status_mismatch", status_mismatch), ("save_mismatch", save_mismatch),
                        ("count_mismatch", count_mismatch)):
        if value:
            raise SummaryError(f"{log}: {name} {value}")
    if handoff_max != register_max:
        raise SummaryError(f"{log}: HANDOFF_MAX {handoff_max}, the probe's count {register_max}")

    slices = read_slices(slices_path) if slices_path else None
    if slices is not None:
        restoring = sorted(index for index, words in slices.items() if int(words[8]) > int(words[3]))
        seen = sorted(int(fields["slice"]) for fields in rows)
        if seen != restoring:
            raise SummaryError(f"{log}: rows reported for slices {seen[:8]}..., restoring slices {restoring[:8]}...")
        for fields in rows:
            words = slices[int(fields["slice"])]
            fields["seed"] = words[1]
            fields["params"] = (f"type {words[2]} ctb {words[3]} min_cb {words[4]} pcm {words[6]} "
                                f"first_row {words[7]} width {words[8]} height {words[9]} profile {words[10]}")
            fields["partial"] = int(words[9]) < (int(words[7]) + 2) * int(words[3])
            if fields["sao"] != words[5]:
                raise SummaryError(f"{fields['where']}: sao {fields['sao']}, the case gives {words[5]}")
    return rows, probe_figures


def side(upper):
    return "back" if upper in ("u_row1", "u_row2") else "front"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True,
                        help="probe log, or LOG:SLICES with the case's slices.txt")
    parser.add_argument("--all-clean", action="store_true", help="fail on any row that is not clean")
    parser.add_argument("--expect", action="append", default=[],
                        help="FIGURE_SAO=LOW:HIGH, the range a figure must have, e.g. span_off=23:31")
    parser.add_argument("--rows", action="store_true", help="list every row with its figures")
    args = parser.parse_args()

    failures = []
    lows = {}
    highs = {}
    counts = {}
    try:
        for run in args.run:
            log, _, slices_path = run.partition(":")
            rows, probe_figures = read_run(log, slices_path)
            run_ranges = {}
            for fields in rows:
                kind = fields["kind"]
                counts[kind] = counts.get(kind, 0) + 1
                if kind != "clean":
                    text = f"{fields['where']}: slice {fields['slice']} {kind}"
                    if "seed" in fields:
                        text += f" (seed {fields['seed']}, {fields['params']})"
                    if args.all_clean:
                        failures.append(text)
                    else:
                        print(f"CLASSED APART {text}")
                    continue
                values = figures_of(fields, fields["where"])
                groups = [fields["sao"], f"{fields['sao']}_{side(fields['upper'])}"]
                if fields.get("partial"):
                    groups.append(f"{fields['sao']}_partial")
                for name, value in values.items():
                    low, high = run_ranges.get((fields["sao"], name), (value, value))
                    run_ranges[(fields["sao"], name)] = (min(low, value), max(high, value))
                    for group in groups:
                        key = (group, name)
                        if key not in lows or value < lows[key][0]:
                            lows[key] = (value, fields)
                        if key not in highs or value > highs[key][0]:
                            highs[key] = (value, fields)
                if args.rows:
                    print(f"ROW {fields['where']} slice {fields['slice']} {fields.get('params', '')} sao "
                          f"{fields['sao']} upper {fields['upper']} "
                          + " ".join(f"{name} {value}" for name, value in values.items()))

            # The probe's own ranges of the run must be those read from its rows.
            probe_keys = {(sao, name) for sao, name in probe_figures}
            for key, (low, high) in run_ranges.items():
                if key[1] in ("last_bin_to_save_begin", "ctu0_to_first_bin", "handoff_count", "span",
                              "save_begin_to_save", "save_begin_to_first_bin", "save_begin_to_status_first_bin"):
                    probe_name = {"save_begin_to_save": "save_begin_to_first_word"}.get(key[1], key[1])
                    probe = probe_figures.get((key[0], probe_name))
                    if probe != (low, high):
                        raise SummaryError(f"{log}: sao {key[0]} {key[1]} reads {low} to {high} from the rows, "
                                           f"{probe} from the probe")
                    probe_keys.discard((key[0], probe_name))
            if probe_keys:
                raise SummaryError(f"{log}: probe figures without clean rows: {sorted(probe_keys)}")
    except SummaryError as error:
        print(f"HANDOFF SUMMARY FAIL {error}")
        sys.exit(1)

    print("HANDOFF SUMMARY rows " + " ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    for key in sorted(lows):
        print(f"HANDOFF SUMMARY sao {key[0]} {key[1]} {lows[key][0]} to {highs[key][0]}")

    for expect in args.expect:
        match = re.fullmatch(r"(\w+)_(on|off)=(-?\d+):(-?\d+)", expect)
        if not match:
            failures.append(f"unparsed expectation {expect!r}")
            continue
        name, sao, low, high = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if (sao, name) not in lows:
            failures.append(f"{name} with sao {sao}: no clean row, expected {low} to {high}")
            continue
        measured = (lows[(sao, name)][0], highs[(sao, name)][0])
        if measured != (low, high):
            ends = [f"{value} at slice {fields['slice']} of {fields['where'].split(':')[0]}"
                    for value, fields in (lows[(sao, name)], highs[(sao, name)])]
            failures.append(f"{name} with sao {sao}: {measured[0]} to {measured[1]}, expected {low} to {high} "
                            f"({', '.join(ends)})")

    for failure in failures:
        print(f"HANDOFF SUMMARY FAIL {failure}")
    if failures:
        sys.exit(1)
    print("HANDOFF SUMMARY PASS")


if __name__ == "__main__":
    main()
