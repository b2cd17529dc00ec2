#!/usr/bin/env python3
"""Print the bin requests and records of every row of a test case, decoded
by the model from the case's own memory.hex and slices.hex.

Output, one line each, per row in issue order:

  ROW s r          start of picture row r of slice s (slices counted from 0)
  C ctx 1 v        context-coded bin: context index (0 to 153), count 1, value
  B 0 1 v          bypass bin: context field 0, count 1, value
  T 0 1 v          terminate bin: context field 0, count 1, value
  R hhhhhhhhhhhhhhhh
                   a record leaving the packer, 16 hex digits, in the order
                   of the row's output (the last one is ROW_END or ERROR)
  END s r bins n   end of the row with its bin count
  OPEN s r records n
                   a row below a row that faulted before its save, whose
                   records are left open (at most n of them)

Bins are listed in decoding order and every bypass bin has its own line.
Grouping bypass bins is left to the hardware. An R line follows the bin (or
the PCM sample) that completed the record, or the record that held it back.
PCM samples have no lines of their own, since their records carry them.

The decoded records are compared with expect.hex, and the script exits with
status 1 if they differ. Rows of a descriptor out of scope are not listed.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate  # noqa: E402
import make_cases  # noqa: E402
import syntax  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def read_words(path):
    words = []
    address = 0
    memory = {}
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            if line.startswith("@"):
                address = int(line[1:], 16)
                continue
            memory[address] = int(line, 16)
            words.append(int(line, 16))
            address += 1
    return words, memory


def read_bytes(memory, address, count):
    out = bytearray()
    for byte_address in range(address, address + count):
        word = memory.get(byte_address >> 4, 0)
        out.append((word >> (8 * (byte_address & 15))) & 0xFF)
    return bytes(out)


def load_case(folder):
    _, memory = read_words(os.path.join(folder, "memory.hex"))
    words, _ = read_words(os.path.join(folder, "slices.hex"))
    slices = []
    for index in range(words[0]):
        descriptor = words[1 + 11 * index: 12 + 11 * index]
        params = make_cases.params_from_registers(descriptor)
        entry_base = descriptor[0] | (descriptor[1] << 32)
        substreams = []
        for row in range(params.row_count):
            entry = int.from_bytes(read_bytes(memory, entry_base + 8 * row, 8), "little")
            address = entry & ((1 << 40) - 1)
            length = entry >> 40
            substreams.append(generate.reader_view(read_bytes(memory, address, length), length))
        slices.append((params, substreams, descriptor[9]))
    return slices


def load_expect(folder):
    """The total-bins word and, for each row, its count word and records."""
    words, _ = read_words(os.path.join(folder, "expect.hex"))
    rows = []
    position = 2
    for _ in range(words[0]):
        count_word = words[position + 1]
        count = 0 if count_word & make_cases.OPEN else count_word
        rows.append((count_word, words[position + 2: position + 2 + count]))
        position += 2 + count
    return words[1], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("case", help="case name under tests/cases, or a case folder")
    parser.add_argument("--row", type=int, help="list only this picture row")
    parser.add_argument("--slice", type=int, help="list only this slice")
    args = parser.parse_args()
    folder = args.case if os.path.isdir(args.case) else os.path.join(ROOT, "tests", "cases", args.case)

    decoded_rows = []
    total_bins = 0
    any_open = 0
    out = sys.stdout
    for slice_index, (params, substreams, _) in enumerate(load_case(folder)):
        if params.out_of_scope():
            continue
        for result in syntax.decode_slice(params, substreams, keep_trace=True):
            if result.open:
                decoded_rows.append((make_cases.OPEN | syntax.max_row_records(params), []))
                any_open = make_cases.OPEN
            else:
                decoded_rows.append((len(result.records), result.records))
            total_bins += result.bins
            if args.slice is not None and args.slice != slice_index:
                continue
            if args.row is not None and args.row != result.row:
                continue
            if result.open:
                out.write(f"OPEN {slice_index} {result.row} records {syntax.max_row_records(params)}\n")
                continue
            out.write(f"ROW {slice_index} {result.row}\n")
            for item in result.trace:
                if item[0] == "R":
                    out.write(f"R {item[1]:016x}\n")
                else:
                    out.write(f"{item[0]} {item[1]} 1 {item[2]}\n")
            out.write(f"END {slice_index} {result.row} bins {result.bins}\n")

    expected_bins, expected_rows = load_expect(folder)
    if expected_rows != decoded_rows or expected_bins != any_open | total_bins:
        print("mismatch between the decoded records and expect.hex", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
