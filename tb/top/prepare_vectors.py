#!/usr/bin/env python3
"""Turn the model's vector files into the top-level testbench's inputs."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import control  # noqa: E402

MAX_BLOCK = 256
OUT_CONTROL = 0x0002
COMMIT = 0x0008
SYNC_CONTROL = 0x0020
FRAME_CLOCKS = 32
SNAPSHOT_POINTS = {"tone": 0, "bin": 1, "dac": 2}
RESET_DOMAINS = ("syn", "dac_slow", "ctrl", "eth", "rgmii_rx", "link_tx", "link_rx", "osc")
PIN_EVENTS = ("sync", "linkloss", "linkup", "refloss", "relock", "restart")

# The link clock drifts and crosses into ctrl through a FIFO, so a CRC can
# land a few clocks either side of its model time. An Ethernet write lands
# within about a microsecond of its aim.
LINK_MARGIN = 6
HOST_MARGIN = 100
# A request written at its model clock rather than mid-way between cutoffs
# lands as in the model only if its offer keeps clear of them.
EXACT_MARGIN = 64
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


def read_events(path):
    """Timed register writes and pin events of events.txt, in time order."""
    writes, pins = [], []
    for where, fields in content_lines(path):
        time = number(fields[0], where)
        if fields[1] == "write":
            if len(fields) != 4:
                raise VectorError(f"{where}: expected 'TIME write ADDR DATA'")
            writes.append((time, number(fields[2], where), number(fields[3], where) & 0xFFFFFFFF))
        elif fields[1] in PIN_EVENTS:
            pins.append((fields[1], time))
    return writes, pins


def window_cutoffs(vectors):
    cutoffs = []
    for where, fields in content_lines(os.path.join(vectors, "events.txt")):
        if fields[1] == "window" and int(fields[4]) >= 0:
            cutoffs.append(int(fields[4]) * FRAME_CLOCKS - control.GUARD_CLOCKS)
    return sorted(cutoffs)


def place_request(time, cutoffs, previous):
    """Clock at which to write a commit request so that it lands where the model's does, with most margin.

    A request counts for the first event whose cutoff comes after its copy, so
    any time between the copy ending just after the previous cutoff and just
    before the landing one gives the same result. The previous request's copy
    must have ended first.
    """
    copied = time + control.HOST_COPY_CLOCKS
    later = [cutoff for cutoff in cutoffs if cutoff >= copied]
    if not later:
        return time
    earlier = [cutoff for cutoff in cutoffs if cutoff < copied]
    low = earlier[-1] - control.HOST_COPY_CLOCKS + 1 if earlier else time
    if previous is not None:
        low = max(low, previous + control.HOST_COPY_CLOCKS + control.HOST_RELEASE_CLOCKS)
    high = later[0] - control.HOST_COPY_CLOCKS
    if high - low < 2 * HOST_MARGIN:
        raise VectorError(f"a commit requested at clock {time} can only be written between clocks {low} and {high}")
    return (low + high) // 2


def check_request(time, cutoffs, following):
    """A request written at the model's own clock must be offered well clear of every cutoff.

    A request that the next one replaces within its copy is never offered.
    """
    offered = time + control.HOST_COPY_CLOCKS
    if following is not None and following < offered:
        return time
    near = [cutoff for cutoff in cutoffs if abs(offered - cutoff) < EXACT_MARGIN]
    if near:
        raise VectorError(f"a commit requested at clock {time} is offered {offered - near[0]} clocks from the "
                          f"cutoff at {near[0]}")
    return time


def check_margins(vectors, writes, pins):
    """Every inbound CRC must keep clear of the commit cutoffs, and every timed write of the sync edges."""
    cutoffs = window_cutoffs(vectors)
    problems = []
    for where, fields in content_lines(os.path.join(vectors, "link_in.txt")):
        ready = number(fields[0], where) + control.VALIDATE_CLOCKS
        near = [cutoff for cutoff in cutoffs if abs(ready - cutoff) < LINK_MARGIN]
        if near:
            problems.append(f"inbound frame validated at clock {ready} lies {ready - near[0]} clocks from the "
                            f"cutoff at {near[0]}")
    edges = [time + control.SYNCHRONIZER_CLOCKS for name, time in pins if name == "sync"]
    for time, address, _ in writes:
        near = [edge for edge in edges if abs(time - edge) < HOST_MARGIN]
        if near:
            problems.append(f"write to {address:#x} at clock {time} lies {time - near[0]} clocks from a sync edge")
    if problems:
        raise VectorError("the scenario leaves too little margin for the card: " + "; ".join(problems[:4]))


def parse_request(text, names, what):
    """NAME@CLOCK or NAME@CLOCK:LENGTH."""
    name, _, rest = text.partition("@")
    clock, _, length = rest.partition(":")
    if name not in names or not clock.isdigit() or (length and not length.isdigit()):
        raise VectorError(f"{what} '{text}': expected one of {', '.join(names)}, then @CLOCK")
    return name, int(clock), int(length or 64)


def prepare_system(args, operations, offset_binary, first, words):
    """ops.txt and pins.txt of the system test: host operations and pin events on the model's clock."""
    writes, pins = read_events(os.path.join(args.vectors, "events.txt"))
    sync_enabled = [(0, 0)]
    for operation in operations:
        if operation[0] == "write" and operation[1] <= SYNC_CONTROL < operation[1] + len(operation[2]):
            sync_enabled = [(0, operation[2][SYNC_CONTROL - operation[1]] & 1)]
    sync_enabled += [(time, data & 1) for time, address, data in writes if address == SYNC_CONTROL]

    def enabled_at(time):
        return [state for when, state in sync_enabled if when <= time][-1]

    # Untimed writes follow the timed operation before them
    cutoffs = window_cutoffs(args.vectors)
    requests = [operation[1] * FRAME_CLOCKS for operation in operations
                if operation[0] == "commit" and enabled_at(operation[1] * FRAME_CLOCKS)]
    lines = []
    time = 0
    placed = None
    for operation in operations:
        if operation[0] == "write":
            data = " ".join(f"{word:08x}" for word in operation[2])
            lines.append((time, f"write {operation[1]:08x} {len(operation[2])} {data}"))
        elif enabled_at(operation[1] * FRAME_CLOCKS):
            time = operation[1] * FRAME_CLOCKS
            if args.exact_requests:
                later = [request for request in requests if request > time]
                placed = check_request(time, cutoffs, later[0] if later else None)
            else:
                placed = place_request(time, cutoffs, placed)
            lines.append((time, f"request {placed}"))
        else:
            lines.append((time, f"commit {operation[1]}"))
    lines += [(time, f"at {time} {address:08x} {data:08x}") for time, address, data in writes]
    for text in args.snapshot:
        point, clock, _ = parse_request(text, SNAPSHOT_POINTS, "snapshot")
        lines.append((clock, f"snapshot {clock} {SNAPSHOT_POINTS[point]}"))
    for text in args.reset:
        domain, clock, length = parse_request(text, RESET_DOMAINS, "reset")
        lines.append((clock, f"reset {domain} {clock} {length}"))
    lines.sort(key=lambda line: line[0])

    check_margins(args.vectors, writes, pins)

    end = len(words) // 4
    pin_lines = [f"{name} {time}" for name, time in pins]
    pin_lines.append(f"end {end}")

    with open(os.path.join(args.work, "ops.txt"), "w") as handle:
        handle.write("# generated by tb/top/prepare_vectors.py\n")
        handle.writelines(line + "\n" for _, line in lines)
    with open(os.path.join(args.work, "pins.txt"), "w") as handle:
        handle.write("# generated by tb/top/prepare_vectors.py\n")
        handle.writelines(line + "\n" for line in pin_lines)

    run_us = end * 16 // 1000
    written = sum(len(operation[2]) for operation in operations if operation[0] == "write")
    limit_us = 300 + written + 60 * len(lines) + 2 * run_us + 2000 * len(args.snapshot)
    vectors = args.vectors
    with open(os.path.join(args.work, "plusargs"), "w") as handle:
        handle.write(f"+ops={args.work}/ops.txt +pins={args.work}/pins.txt +link_in={vectors}/link_in.txt "
                     f"+link_out={vectors}/link_out.txt +work={args.work} +offset_binary={int(offset_binary)} "
                     f"+copy_clocks={control.HOST_COPY_CLOCKS} +exact_requests={int(args.exact_requests)} "
                     f"+timeout_us={limit_us}\n")
    print(f"prepare_vectors: {len(lines)} host operations, {len(pin_lines)} pin events, run to clock {end}, "
          f"time limit {limit_us} us")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors", help="folder written by python3 -m model.vectors")
    parser.add_argument("work", help="folder for ops.txt, expected.txt and plusargs")
    parser.add_argument("--system", action="store_true",
                        help="files of the system test, with every event on the model's clock")
    parser.add_argument("--snapshot", action="append", default=[], metavar="POINT@CLOCK",
                        help="arm a snapshot at tone, bin or dac at this model clock (system test)")
    parser.add_argument("--reset", action="append", default=[], metavar="DOMAIN@CLOCK[:LENGTH]",
                        help="hold one domain in reset from this model clock for LENGTH ctrl clocks (system test)")
    parser.add_argument("--exact-requests", action="store_true",
                        help="write each commit request with the sync on at the model's clock, so that a "
                             "request can meet a copy or a waiting request (system test)")
    args = parser.parse_args(argv)

    try:
        operations, offset_binary = read_host(os.path.join(args.vectors, "host.txt"))
        first, words = read_dac(os.path.join(args.vectors, "dac.txt"))
    except VectorError as error:
        print(f"prepare_vectors: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.work, exist_ok=True)
    if args.system:
        try:
            prepare_system(args, operations, offset_binary, first, words)
        except VectorError as error:
            print(f"prepare_vectors: {error}", file=sys.stderr)
            return 1
        return 0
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
