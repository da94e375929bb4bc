"""Golden vectors of a scenario for the unit and top-level testbenches."""

import argparse
import copy
import os
import sys

import numpy as np

from model import comb, control, link, scenario

FIRST_COMMIT = 30
COMMIT_SETTLE = 25
FRAMES_PER_REQUEST = 4
BLOCK_WORDS = 256


def shadow_writes(case):
    """Shadow words and write requests ahead of each commit, since the previous one.

    Consecutive addresses travel in one block request of up to 256 words, as the
    top-level testbench sends them.
    """
    counts = []
    words = requests = run = 0
    last = None
    for operation in case.operations:
        if operation[0] == "commit":
            counts.append((words, requests))
            words = requests = run = 0
            last = None
        elif operation[1] >= scenario.TONE_BASE:
            words += 1
            if last is None or operation[1] != last + 1 or run == BLOCK_WORDS:
                requests += 1
                run = 0
            run += 1
            last = operation[1]
    return counts


def check_commit_spacing(case):
    """The testbench writes a commit's shadow words only after the previous commit has landed."""
    frames = [frame for frame, _ in case.commits]
    if frames and frames[0] < FIRST_COMMIT:
        raise scenario.ScenarioError(
            f"{case.name}: first commit at frame {frames[0]}, the testbench needs {FIRST_COMMIT} or later")
    writes = shadow_writes(case)
    for index in range(1, len(frames)):
        words, requests = writes[index]
        gap = COMMIT_SETTLE + FRAMES_PER_REQUEST * requests + (words + 1) // 2
        if frames[index] - frames[index - 1] < gap:
            raise scenario.ScenarioError(
                f"{case.name}: commit at frame {frames[index]} follows frame {frames[index - 1]} with "
                f"{words} shadow words in {requests} requests, the testbench needs {gap} frames")


def check_silent_start(case, result):
    """The comb must be exactly zero before the first commit, so that the testbench may shift every commit."""
    if case.mode != comb.MODE_COMB:
        return
    end = case.commits[0][0] * comb.HOP if case.commits else result.i_word.size
    early = np.flatnonzero((result.i_word[:end] != 0) | (result.q_word[:end] != 0))
    if early.size:
        raise scenario.ScenarioError(
            f"{case.name}: sample {early[0]} is not zero although the first commit lands at sample {end}")


def _write(path, columns, rows, extra_header=None):
    header = " ".join(columns)
    if extra_header:
        header += "\n" + extra_header
    np.savetxt(path, rows, fmt="%d", delimiter=" ", header=header, comments="# ")


def write_host(path, case, unit_only=False):
    with open(path, "w") as handle:
        handle.write("# operation address data\n")
        if unit_only:
            handle.write("# unit testbenches only: commit spacing was not checked, so the top-level "
                         "testbench cannot load these commits in time\n")
        for operation in case.host_operations():
            handle.write(" ".join(str(field) for field in operation) + "\n")


def write_table(path, landings):
    rows = []
    for _, frame, shadow in landings:
        table = comb.HostTable.from_shadow(shadow)
        tone = np.arange(comb.TONES)
        rows.append(np.column_stack([np.full(comb.TONES, frame), tone, table.en, table.freq,
                                     comb.signed(table.phase, 32), table.a, table.b, table.delta]))
    rows = np.vstack(rows) if rows else np.zeros((0, 8), dtype=np.int64)
    _write(path, ["frame", "t", "en", "freq", "phase", "a", "b", "delta"], rows)


def _run_frame(result):
    """Frame numbers of a result's frames, counted from each synthesis start."""
    return getattr(result, "run_frame", np.arange(result.frames))


def write_tone(path, result):
    frame = np.repeat(_run_frame(result), comb.TONES)
    tone = np.tile(np.arange(comb.TONES), result.frames)
    columns = [frame, tone, result.home.ravel(), result.other.ravel(), result.other_valid.ravel()]
    for name in ("home_u", "home_v", "other_u", "other_v"):
        columns.extend(part.ravel() for part in result.parts[name])
    _write(path, ["f", "t", "home", "other", "other_valid", "home_u_re", "home_u_im", "home_v_re",
                  "home_v_im", "other_u_re", "other_u_im", "other_v_re", "other_v_im"],
           np.column_stack(columns))


def write_bins(path, result):
    half = comb.BINS // 2
    frame = np.repeat(_run_frame(result), half)
    beat = np.tile(np.arange(half), result.frames)
    re, im = result.xs
    _write(path, ["f", "k", "e", "low_re", "low_im", "high_re", "high_im"],
           np.column_stack([frame, beat, np.repeat(result.exponent, half), re[:, :half].ravel(), im[:, :half].ravel(),
                            re[:, half:].ravel(), im[:, half:].ravel()]))


def write_ifft(path, result):
    frame = np.repeat(_run_frame(result), comb.BINS)
    index = np.tile(np.arange(comb.BINS), result.frames)
    re, im = result.x
    _write(path, ["f", "d", "e", "re", "im"],
           np.column_stack([frame, index, np.repeat(result.exponent, comb.BINS), re.ravel(), im.ravel()]))


def write_filter(path, result):
    n = np.arange(result.y[0].size)
    _write(path, ["n", "re", "im", "live"], np.column_stack([n, result.y[0], result.y[1], result.live]))


def first_nonzero(result):
    nonzero = np.flatnonzero((result.i_word != 0) | (result.q_word != 0))
    return int(nonzero[0]) if nonzero.size else -1


def write_dac(path, result):
    n = np.arange(result.i_word.size)
    _write(path, ["n", "I", "Q", "clip"], np.column_stack([n, result.i_word, result.q_word, result.clip]),
           f"samples {n.size} first_nonzero {first_nonzero(result)}")


def combined(card):
    """Frame files of every synthesis run one after the other, each run numbered from frame 0."""
    results = [result for _, result in card.runs if result.frames]
    if len(results) == 1:
        joined = results[0]
    else:
        joined = comb.Result()
        joined.frames = sum(result.frames for result in results)
        for name in ("home", "other", "other_valid", "exponent", "live"):
            setattr(joined, name, np.concatenate([getattr(result, name) for result in results]))
        joined.parts = {name: tuple(np.concatenate([result.parts[name][part] for result in results])
                                    for part in (0, 1)) for name in results[0].parts}
        for name in ("xs", "x", "y"):
            setattr(joined, name, tuple(np.concatenate([getattr(result, name)[part] for result in results])
                                        for part in (0, 1)))
        joined.run_frame = np.concatenate([np.arange(result.frames) for result in results])
    if not hasattr(joined, "run_frame"):
        joined.run_frame = np.arange(joined.frames)
    return joined


def write_link_out(path, card):
    rows = [np.concatenate(([time, comb.signed(frame_header, 32), comb.signed(crc, 32)], freq))
            for time, frame_header, freq, crc in card.outbound]
    rows = np.array(rows, dtype=np.int64).reshape(-1, 3 + comb.TONES)
    _write(path, ["time", "header", "crc"] + [f"freq{tone}" for tone in range(comb.TONES)], rows)


LINK_KIND_CODES = {kind: code for code, kind in enumerate(scenario.LINK_KINDS)}


def write_link_in(path, case, card):
    """Inbound frames as the testbench sends them. A bad-CRC frame carries the true CRC with bit 0 inverted."""
    accepted = {index: int(taken) for _, index, _, taken in card.inbound}
    rows = []
    for index, (time, kind, words) in enumerate(case.link_frames):
        frame_header = link.header(index, link.TYPE_ERRORS)
        crc = link.frame_crc(frame_header, words, 16) ^ (1 if kind == "badcrc" else 0)
        rows.append(np.concatenate(([time, LINK_KIND_CODES[kind], accepted.get(index, 0),
                                     frame_header, comb.signed(crc, 32)], words)))
    rows = np.array(rows, dtype=np.int64).reshape(-1, 5 + comb.TONES)
    _write(path, ["time", "kind", "accepted", "header", "crc"] + [f"word{tone}" for tone in range(comb.TONES)],
           rows)


def write_events(path, case, card):
    lines = [(time, f"write {address} {value}") for time, address, value in case.timed_writes()]
    lines += [(time, f"sync {time}") for time in case.sync_edges]
    for name, times in (("linkloss", case.link_losses), ("linkup", case.link_ups),
                        ("refloss", case.reference_losses), ("relock", case.relocks)):
        lines += [(time, f"{name} {time}") for time in times]
    for window in card.windows:
        frame = -1 if window.frame is None else window.frame
        lines.append((window.start, f"window {window.start} {window.end} {frame}"))
    for lost, restart in card.outages:
        lines.append((lost, f"muted_by {lost + control.MUTE_BOUND_CLOCKS}"))
        if restart is not None:
            lines.append((restart, f"restart {restart}"))
    with open(path, "w") as handle:
        handle.write("# time event arguments, in control clocks from frame 0\n")
        for time, text in sorted(lines, key=lambda line: line[0]):
            handle.write(f"{time} {text}\n")


def write_all(case, outdir, check_spacing=True):
    if check_spacing:
        check_commit_spacing(case)
    card = case.run_card()
    check_silent_start(case, card)
    result = combined(card)
    os.makedirs(outdir, exist_ok=True)
    write_host(os.path.join(outdir, "host.txt"), case, unit_only=not check_spacing)
    write_table(os.path.join(outdir, "table.txt"), card.landings)
    write_tone(os.path.join(outdir, "tone.txt"), result)
    write_bins(os.path.join(outdir, "bins.txt"), result)
    write_ifft(os.path.join(outdir, "ifft.txt"), result)
    write_filter(os.path.join(outdir, "filter.txt"), result)
    write_dac(os.path.join(outdir, "dac.txt"), card)
    write_link_out(os.path.join(outdir, "link_out.txt"), card)
    write_link_in(os.path.join(outdir, "link_in.txt"), case, card)
    write_events(os.path.join(outdir, "events.txt"), case, card)
    if any(name == "OUT_CONTROL" and time > 0 for time, name, _ in case.writes):
        write_underlying_comb(os.path.join(outdir, "dac_comb.txt"), case)
    return card


TIMED_COMMANDS = ("sync", "link", "linkloss", "linkup", "refloss", "relock")


def shifted_text(text, offset, move_events=False):
    """Scenario text with every commit and the run length moved by offset frames.

    The comb is exactly zero before the first commit, so the DAC stream only
    moves, except for the read-out dither, which follows the frame number; the
    top-level testbench therefore takes vectors made at the offset it uses.
    With move_events, sync edges, link events, reference events and timed
    register writes move by the same time. Register writes without a time
    stay at clock 0, because the testbench sends them first.
    """
    clocks = offset * control.FRAME_CLOCKS
    lines = []
    for number, line in enumerate(text.splitlines(), start=1):
        code, _, comment = line.partition("#")
        words = code.split()
        timed = words and (words[0] in TIMED_COMMANDS or (words[0] in ("set", "mode") and "at" in words))
        if timed and offset and not move_events:
            raise scenario.ScenarioError(f"line {number}: '{words[0]}' events move only with --move-events")
        if words and offset:
            if words[0] in ("commit", "frames") and len(words) == 2:
                words[1] = str(scenario.parse_number(words[1]) + offset)
            elif words[0] in TIMED_COMMANDS and len(words) >= 2:
                words[1] = str(scenario.parse_number(words[1]) + clocks)
            elif words[0] in ("set", "mode") and len(words) >= 2 and words[-2] == "at":
                words[-1] = str(scenario.parse_number(words[-1]) + clocks)
            line = " ".join(words) + (f"  #{comment}" if comment else "")
        lines.append(line)
    return "\n".join(lines) + "\n"


def write_underlying_comb(path, case):
    """DAC words with every timed mode switch left out, for a testbench that finds the switch points itself."""
    plain = copy.copy(case)
    plain.writes = [write for write in case.writes if not (write[1] == "OUT_CONTROL" and write[0] > 0)]
    card = plain.run_card()
    write_dac(path, card)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="scenario file (.scn)")
    parser.add_argument("outdir", help="folder for the vector files")
    parser.add_argument("--no-spacing-check", action="store_true",
                        help="skip the top-level commit spacing rule (vectors for unit testbenches only)")
    parser.add_argument("--frame-offset", type=int, default=0,
                        help="move every commit and the run length by this many frames")
    parser.add_argument("--move-events", action="store_true",
                        help="with --frame-offset, move the timed events and register writes as well")
    args = parser.parse_args(argv)
    try:
        if args.frame_offset:
            with open(args.case) as handle:
                case = scenario.parse(shifted_text(handle.read(), args.frame_offset, args.move_events), args.case)
        else:
            case = scenario.load(args.case)
        result = write_all(case, args.outdir, check_spacing=not args.no_spacing_check)
    except (OSError, scenario.ScenarioError, control.ScheduleError, comb.HeadroomError) as error:
        print(f"vectors: {error}", file=sys.stderr)
        return 1
    print(f"{args.case}: {case.frames} frames, {len(result.landings)} commits, "
          f"{int(result.clip.sum())} clipped samples, first nonzero sample {first_nonzero(result)}, "
          f"{len(result.outbound)} outbound frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
