#!/usr/bin/env python3
"""Turn the model's host.txt and dac.txt into the top-level testbench's inputs."""

import argparse
import os
import sys

MAX_BLOCK = 256
OUT_CONTROL = 0x0002
COMMIT = 0x0008
OFFSET_BINARY_BIT = 1 << 2
SAMPLE_NS = 4
DAC_LIMIT = 8192


class VectorError(Exception):
    pass


def number(token, where):
    try:
        return int(token, 0)
    except ValueError:
        raise VectorError(f"{where}: '{token}' is not a number") from None


def content_lines(path):
    """Yields (where, fields) for every line that is not blank or a comment."""
    try:
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    yield f"{path}:{line_number}", fields
    except OSError as error:
        raise VectorError(str(error)) from None


def header_values(path):
    """Numbers given as 'name value' pairs in the comment lines."""
    values = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            fields = line[1:].split()
            for name, value in zip(fields, fields[1:]):
                if value.lstrip("-").isdigit():
                    values[name] = int(value)
    return values


def read_host(path):
    """Host operations with writes to consecutive addresses merged into blocks."""
    operations = []
    offset_binary = None
    commits = 0
    for where, fields in content_lines(path):
        kind = fields[0]
        if kind == "write":
            if len(fields) != 3:
                raise VectorError(f"{where}: expected 'write ADDR DATA'")
            address = number(fields[1], where)
            data = number(fields[2], where)
            if not 0 <= address < 1 << 32 or not -(1 << 31) <= data < 1 << 32:
                raise VectorError(f"{where}: write out of range")
            if address == COMMIT:
                raise VectorError(f"{where}: COMMIT is written by 'commit FRAME' only")
            if address == OUT_CONTROL:
                bit = bool(data & OFFSET_BINARY_BIT)
                if commits and bit != offset_binary:
                    raise VectorError(f"{where}: the output format changes after the first commit")
                offset_binary = bit
            data &= 0xFFFFFFFF
            last = operations[-1] if operations else None
            if (last and last[0] == "write" and len(last[2]) < MAX_BLOCK
                    and last[1] + len(last[2]) == address):
                last[2].append(data)
            else:
                operations.append(["write", address, [data]])
        elif kind == "commit":
            if len(fields) != 2:
                raise VectorError(f"{where}: expected 'commit FRAME'")
            frame = number(fields[1], where)
            if not 0 <= frame < 1 << 24:
                raise VectorError(f"{where}: commit frame {frame} out of range")
            operations.append(["commit", frame])
            commits += 1
        else:
            raise VectorError(f"{where}: unknown operation '{kind}'")
    return operations, bool(offset_binary)


def read_dac(path):
    """DAC words from the first non-zero sample on, and the run length."""
    header = header_values(path)
    words = []
    for where, fields in content_lines(path):
        if len(fields) != 4:
            raise VectorError(f"{where}: expected 'n I Q clip'")
        sample, i_word, q_word, _ = (number(field, where) for field in fields)
        if sample != len(words):
            raise VectorError(f"{where}: sample {sample} out of order")
        if not (-DAC_LIMIT <= i_word < DAC_LIMIT and -DAC_LIMIT <= q_word < DAC_LIMIT):
            raise VectorError(f"{where}: word outside 14 bits")
        words.append((i_word, q_word))

    for name in ("samples", "first_nonzero"):
        if name not in header:
            raise VectorError(f"{path}: header has no '{name}'")
    if header["samples"] != len(words):
        raise VectorError(f"{path}: header says {header['samples']} samples, file has {len(words)}")
    first = next((n for n, (i_word, q_word) in enumerate(words) if i_word or q_word), -1)
    if first != header["first_nonzero"]:
        raise VectorError(f"{path}: header says first_nonzero {header['first_nonzero']}, data says {first}")
    if first < 0:
        raise VectorError(f"{path}: every word is zero, so there is nothing to align on")
    return first, words


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors", help="folder written by python3 -m model.vectors")
    parser.add_argument("work", help="folder for ops.txt, expected.txt and plusargs")
    args = parser.parse_args(argv)

    try:
        operations, offset_binary = read_host(os.path.join(args.vectors, "host.txt"))
        first, words = read_dac(os.path.join(args.vectors, "dac.txt"))
    except VectorError as error:
        print(f"prepare_vectors: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.work, exist_ok=True)
    ops_path = os.path.join(args.work, "ops.txt")
    with open(ops_path, "w") as handle:
        handle.write("# generated by tb/top/prepare_vectors.py\n")
        for operation in operations:
            if operation[0] == "write":
                data = " ".join(f"{word:08x}" for word in operation[2])
                handle.write(f"write {operation[1]:08x} {len(operation[2])} {data}\n")
            else:
                handle.write(f"commit {operation[1]}\n")

    expected_path = os.path.join(args.work, "expected.txt")
    with open(expected_path, "w") as handle:
        handle.write("# generated by tb/top/prepare_vectors.py\n# n I Q\n")
        for sample in range(first, len(words)):
            handle.write(f"{sample} {words[sample][0]} {words[sample][1]}\n")

    # Time limit: start-up, a generous allowance per request, word and
    # commit for the table loads, then the whole run twice over.
    blocks = sum(1 for operation in operations if operation[0] == "write")
    commits = len(operations) - blocks
    written = sum(len(operation[2]) for operation in operations if operation[0] == "write")
    run_us = len(words) * SAMPLE_NS // 1000
    limit_us = 300 + 5 * blocks + written + 50 * commits + 2 * run_us
    with open(os.path.join(args.work, "plusargs"), "w") as handle:
        handle.write(f"+ops={ops_path} +expected={expected_path} +offset_binary={int(offset_binary)} "
                     f"+timeout_us={limit_us}\n")

    print(f"prepare_vectors: {blocks} write blocks, {commits} commits, {len(words) - first} words to compare "
          f"from sample {first}, time limit {limit_us} us")
    return 0


if __name__ == "__main__":
    sys.exit(main())
