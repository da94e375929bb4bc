#!/usr/bin/env python3
"""Compare the system test's time-stamped DAC words and snapshots with the model."""

import argparse
import os
import sys
import warnings

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import comb  # noqa: E402

SAMPLE_PS = 4000
CTRL_PS = 16000
FRAME_CLOCKS = 32
GROUP_DELAY_PS = 768 * SAMPLE_PS
OUTPUT_SETTLE_PS = 1_000_000
ALIGN_WORDS = 1024
REALIGN_SAMPLES = 64
OUT_CONTROL = 0x0002
SINGLE_REGISTERS = {0x0010: "freq", 0x0011: "amp", 0x0012: "iq"}
MUTED_FRAMES = 11
MUTE_BOUND_CLOCKS = 625
RESET_SETTLE_PS = 2_000_000

# An asynchronous reset can catch a sample inside the DAC gearing
RESET_ENTRY_PS = 20_000


class CheckError(Exception):
    pass


def read_table(path):
    header = {}
    comments = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                break
            comments.append(line[1:].split())
    for fields in comments:
        for name, value in zip(fields, fields[1:]):
            if value.lstrip("-").isdigit():
                header.setdefault(name, int(value))
    with warnings.catch_warnings():
        warnings.simplefilter("ignore")
        rows = np.loadtxt(path, dtype=np.int64, comments="#", ndmin=2)
    return header, comments, rows


def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                events.append((int(fields[0]), fields[1], [int(value) for value in fields[2:]]))
    return events


class Expected:
    """Model words on the model's sample axis, with mode switches moved to where the card made them."""

    def __init__(self, vectors, events):
        header, _, rows = read_table(os.path.join(vectors, "dac.txt"))
        self.first_nonzero = header["first_nonzero"]
        self.i_word, self.q_word = rows[:, 1].copy(), rows[:, 2].copy()
        self.size = self.i_word.size
        comb_path = os.path.join(vectors, "dac_comb.txt")
        self.switches = []

        # Every mode is muted from a reference loss to output frame 11 of the restart
        losses = [time for time, name, _ in events if name == "refloss"]
        restarts = [time for time, name, _ in events if name == "restart"]
        self.outages = []
        for index, lost in enumerate(losses):
            back = restarts[index] + MUTED_FRAMES * FRAME_CLOCKS if index < len(restarts) else self.size
            self.outages.append((4 * lost, 4 * back))
        if os.path.exists(comb_path):
            _, _, plain = read_table(comb_path)
            self.comb_i, self.comb_q = plain[:, 1], plain[:, 2]
            self.i_word, self.q_word = self.comb_i.copy(), self.comb_q.copy()
            self.settings = {"mode": 0, "freq": 0, "amp": 0, "iq": 0}
            self.read_host(os.path.join(vectors, "host.txt"))
            for time, name, values in events:
                if name == "write" and (values[0] == OUT_CONTROL or values[0] in SINGLE_REGISTERS):
                    self.switches.append([time, values[0], values[1] & 0xFFFFFFFF, 4 * time])

    def read_host(self, path):
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "write":
                    address, value = int(fields[1]), int(fields[2]) & 0xFFFFFFFF
                    if address == OUT_CONTROL:
                        self.settings["mode"] = value & 3
                    elif address in SINGLE_REGISTERS:
                        self.settings[SINGLE_REGISTERS[address]] = value

    def rebuild(self, first=0, stop=None):
        """Words with every switch at its current sample, between first and stop."""
        if not self.switches:
            return
        stop = self.size if stop is None else min(stop, self.size)
        n = np.arange(self.size)
        mode = np.full(self.size, self.settings["mode"], dtype=np.int64)
        for _, address, value, sample in sorted(self.switches, key=lambda switch: switch[3]):
            if address == OUT_CONTROL:
                mode[sample:] = value & 3
        single = mode == comb.MODE_SINGLE
        starts = np.flatnonzero(single & ~np.concatenate(([False], single[:-1])))
        i_word, q_word = self.comb_i[first:stop].copy(), self.comb_q[first:stop].copy()
        for start in starts:
            end = start + int(np.argmin(np.concatenate((single[start:], [False]))))
            if end <= first or start >= stop:
                continue
            span = n[start:min(end, stop)]
            settings = {name: np.full(span.size, self.settings[name], dtype=np.int64) for name in ("freq", "amp", "iq")}
            for _, address, value, sample in sorted(self.switches, key=lambda switch: switch[3]):
                if address in SINGLE_REGISTERS:
                    settings[SINGLE_REGISTERS[address]][span >= sample] = value
            iq = settings["iq"]
            words = comb.single_tone(settings["freq"], settings["amp"], iq & 0xFFFF, (iq >> 16) & 0xFFFF)
            keep = span >= first
            i_word[span[keep] - first], q_word[span[keep] - first] = words[0][keep], words[1][keep]
        silent = mode[first:stop] == comb.MODE_MUTE
        for begin, end in self.outages:
            silent[max(begin - first, 0):max(end - first, 0)] = True
        i_word[silent] = q_word[silent] = 0
        if first == 0 and stop == self.size:
            self.i_word, self.q_word = i_word, q_word
        else:
            self.i_word[first:stop], self.q_word[first:stop] = i_word, q_word


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vectors", help="folder written by python3 -m model.vectors")
    parser.add_argument("work", help="folder of the system test's run")
    parser.add_argument("--case", help="scenario, for snapshots")
    parser.add_argument("--frame-offset", type=int, default=0)
    args = parser.parse_args(argv)
    try:
        return check(args)
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"FAIL tb-top-system-check: {error}")
        return 1


def check(args):
    failures = []
    events = read_events(os.path.join(args.vectors, "events.txt"))
    expected = Expected(args.vectors, events)
    header, comments, rows = read_table(os.path.join(args.work, "captured.txt"))
    origin = header["origin_ps"]
    grade = header.get("P", 0)
    if rows.shape[0] == 0:
        raise CheckError("no DAC words were captured")
    stamp, card_i, card_q = rows[:, 0], rows[:, 1], rows[:, 2]

    # Pipeline delay from the model's first non-zero word
    k = expected.first_nonzero
    if k < 0:
        raise CheckError("the model's words are all zero")
    model_head = np.stack([expected.i_word[k:k + ALIGN_WORDS], expected.q_word[k:k + ALIGN_WORDS]], 1)
    delay = None
    for j in np.flatnonzero((card_i == model_head[0, 0]) & (card_q == model_head[0, 1])):
        window = np.stack([card_i[j:j + ALIGN_WORDS], card_q[j:j + ALIGN_WORDS]], 1)
        if window.shape == model_head.shape and (window == model_head).all():
            delay = int(stamp[j] - origin - k * SAMPLE_PS)
            break
    if delay is None:
        raise CheckError(f"the model's first {ALIGN_WORDS} non-zero words never appear at the DAC pins")

    # Mode and single-tone switches, each found within its write's round trip plus the settling bound
    writes = {}
    write_path = os.path.join(args.work, "writes.txt")
    if os.path.exists(write_path):
        for line in open(write_path):
            if not line.startswith("#"):
                clock, sent, reply, address, value = (int(field) for field in line.split())
                writes.setdefault((clock, address), (sent, reply))
    for switch in expected.switches:
        clock, address = switch[0], switch[1]
        if (clock, address) not in writes:
            failures.append(f"the write to {address:#x} at clock {clock} was never made")
            continue
        sent, reply = writes[(clock, address)]
        low = (sent - origin - delay) // SAMPLE_PS
        high = (reply + OUTPUT_SETTLE_PS - origin - delay) // SAMPLE_PS
        found = None
        position = np.round((stamp - origin - delay) / SAMPLE_PS).astype(np.int64)
        first, stop = max(low - 16, 0), min(high + 512, expected.size)
        inside = (position >= first) & (position < stop)
        for candidate in range(low, high + 1):
            switch[3] = candidate
            expected.rebuild(first, stop)
            if inside.any() and (card_i[inside] == expected.i_word[position[inside]]).all() \
                    and (card_q[inside] == expected.q_word[position[inside]]).all():
                found = candidate
                break
        if found is None:
            failures.append(f"no switch point for the write to {address:#x} at clock {clock} makes the words "
                            f"match between samples {low} and {high}")
            switch[3] = 4 * clock
        else:
            print(f"switch of {address:#x} at clock {clock} found at sample {found}, the model has {4 * clock}")
    expected.rebuild()

    # Excused stretches: around each reference loss, and the resets the model does not know
    excused = []
    muted = []
    losses = [time for time, name, _ in events if name == "refloss"]
    restarts = [time for time, name, _ in events if name == "restart"]
    for index, lost in enumerate(losses):
        back = restarts[index] if index < len(restarts) else None
        unmute = None if back is None else origin + (back + MUTED_FRAMES * FRAME_CLOCKS) * CTRL_PS + delay
        excused.append((origin + lost * CTRL_PS, unmute + 2 * delay if unmute else None))
        muted.append((origin + (lost + MUTE_BOUND_CLOCKS) * CTRL_PS, unmute))
    after_reset = None
    for fields in comments:
        if fields[:1] == ["reset"]:
            domain, start, stop = fields[1], int(fields[2]), int(fields[3])
            if domain in ("syn", "ctrl"):
                after_reset = start if after_reset is None else min(after_reset, start)
            elif domain in ("dac_slow", "osc"):
                excused.append((start - RESET_ENTRY_PS, stop + RESET_SETTLE_PS))

    def in_any(time, spans):
        return any(begin <= time and (end is None or time < end) for begin, end in spans)

    # Unbroken stretches of DAC clock, split again where an excused stretch
    # ends. Each may realign by a few samples.
    breaks = list(np.flatnonzero(np.abs(np.diff(stamp) - SAMPLE_PS) > SAMPLE_PS // 4) + 1)
    breaks += [int(np.searchsorted(stamp, end)) for _, end in excused if end is not None]
    bounds = np.unique(np.array([0] + breaks + [stamp.size], dtype=np.int64))
    compared = mismatched = early = skipped = mute_checked = 0
    reported = 0
    shifts = []
    for first, last in zip(bounds[:-1], bounds[1:]):
        times = stamp[first:last]
        position = np.round((times - origin - delay) / SAMPLE_PS).astype(np.int64)
        usable = (position >= k) & (position < expected.size)
        early += int((position < k).sum())
        usable &= np.array([not in_any(time, excused) for time in times])
        if after_reset is not None:
            usable &= times < after_reset
        shift = 0
        if first > 0 and usable.any():
            probe = np.flatnonzero(usable)[:1024]
            for candidate in sorted(range(-REALIGN_SAMPLES, REALIGN_SAMPLES + 1), key=abs):
                where = position[probe] + candidate
                valid = (where >= 0) & (where < expected.size)
                if valid.all() and (card_i[first + probe] == expected.i_word[where]).all() \
                        and (card_q[first + probe] == expected.q_word[where]).all():
                    shift = candidate
                    break
        shifts.append(shift)
        position = position + shift
        for offset in np.flatnonzero(usable):
            at = first + offset
            s = position[offset]
            if not 0 <= s < expected.size:
                continue
            compared += 1
            if card_i[at] != expected.i_word[s] or card_q[at] != expected.q_word[s]:
                mismatched += 1
                if reported < 10:
                    print(f"  sample {s}: card I {card_i[at]} Q {card_q[at]}, model I {expected.i_word[s]} "
                          f"Q {expected.q_word[s]}")
                    reported += 1
        skipped += int((~usable & (position >= k)).sum())
        for offset, time in enumerate(times):
            if in_any(time, muted):
                mute_checked += 1
                if card_i[first + offset] != 0 or card_q[first + offset] != 0:
                    failures.append(f"word at {time} ps is not muted after a reference loss")
                    break
    if mismatched:
        failures.append(f"{mismatched} of {compared} DAC words differ from the model")
    if compared < expected.size - k - 10 * 128 and not excused and after_reset is None:
        failures.append(f"only {compared} DAC words compared, the model has {expected.size - k}")

    # Commit status at the end of the run
    table = read_table(os.path.join(args.vectors, "table.txt"))[2]
    landings = sorted(set(int(frame) for frame in table[:, 0])) if table.size else []
    if "commit_frame" in header and landings and not restarts and after_reset is None:
        if header["commit_frame"] != landings[-1]:
            failures.append(f"COMMIT_FRAME {header['commit_frame']}, the model's last landing is {landings[-1]}")

    # One generation per landing of a host table, kept across a restart
    if "first_generation" in header and after_reset is None:
        generation = (header["commit_status"] >> 8) & 0xFF
        expected_generation = (header["first_generation"] + table.shape[0] // comb.TONES) & 0xFF
        if generation != expected_generation:
            failures.append(f"COMMIT_STATUS generation {generation}, expected {expected_generation} after "
                            f"{table.shape[0] // comb.TONES} landings from generation {header['first_generation']}")

    if any(fields[:1] == ["reset"] and fields[1] == "ctrl" for fields in comments):
        print("link counters not compared, because a ctrl reset clears them")
    else:
        check_link_counts(args, header, events, failures)
    snapshots = check_snapshots(args, failures)

    for failure in failures[:20]:
        print(f"FAIL tb-top-system-check: {failure}")
    latency = delay + GROUP_DELAY_PS
    print(f"LATENCY tb-top P={grade}: commit-to-DAC {latency / 1000:.0f} ns = {latency / CTRL_PS:.1f} ctrl clocks "
          f"(pipeline {delay / 1000:.0f} ns, group delay {GROUP_DELAY_PS / 1000:.0f} ns)")
    verdict = "PASS" if not failures else "FAIL"
    print(f"{verdict} tb-top-system-check P={grade}: {compared} DAC words compared, {mismatched} differ, "
          f"{early} before the first non-zero word, {skipped} not compared, {mute_checked} checked for mute, {len(shifts)} clock stretches realigned by "
          f"{sorted(set(shifts))}, {snapshots} snapshots, {len(failures)} failures")
    return 0 if not failures else 1


def check_link_counts(args, header, events, failures):
    """LINK_CRC_ERRORS, LINK_ALIGN_LOST and LINK_FRAMES against the frames that went out whole."""
    _, _, frames = read_table(os.path.join(args.vectors, "link_in.txt"))
    if frames.size == 0:
        return
    if "link_frames" not in header:
        failures.append("the link counters were not read")
        return
    stops = []
    for time, name, _ in events:
        if name == "linkloss":
            stops.append([time, None])
        elif name == "linkup" and stops and stops[-1][1] is None:
            stops[-1][1] = time
    frame_clocks = -(-2144 // 12)
    whole = [not any(start < time and (stop is None or time - frame_clocks < stop) for start, stop in stops)
             for time in frames[:, 0]]
    kinds = frames[:, 1]
    # LINK_FRAMES counts the good frames that the card accepted, so a good
    # frame dropped by the loss rule is left out
    good = sum(1 for kind, sent, taken in zip(kinds, whole, frames[:, 2]) if sent and kind == 0 and taken)
    bad = sum(1 for kind, sent in zip(kinds, whole) if sent and kind == 1)
    misaligned = sum(1 for kind, sent in zip(kinds, whole) if sent and kind == 2)
    if header["link_crc_errors"] != bad:
        failures.append(f"LINK_CRC_ERRORS {header['link_crc_errors']}, {bad} bad frames were sent")
    if header["link_frames"] != good:
        failures.append(f"LINK_FRAMES {header['link_frames']}, {good} good frames were sent")
    if header["link_align_lost"] < misaligned:
        failures.append(f"LINK_ALIGN_LOST {header['link_align_lost']}, {misaligned} frames broke alignment")


def check_snapshots(args, failures):
    paths = sorted(name for name in os.listdir(args.work) if name.startswith("snapshot_"))
    if not paths:
        return 0
    from model import scenario, vectors  # noqa: E402

    if not args.case:
        failures.append("snapshots were taken, but no --case was given to rebuild the model")
        return 0
    with open(args.case) as handle:
        case = scenario.parse(vectors.shifted_text(handle.read(), args.frame_offset, True), args.case)
    card = case.run_card()
    for name in paths:
        try:
            compare_snapshot(args, name, card, failures)
        except ValueError as error:
            failures.append(f"{name}: {error}")
    return len(paths)


def dac_entries_at_pins(args, low_words, offset_binary):
    """True when the entries of a DAC capture follow one another somewhere in the captured pin words."""
    _, _, rows = read_table(os.path.join(args.work, "captured.txt"))
    i_pins = comb.pin_word(rows[:, 1], offset_binary)
    q_pins = comb.pin_word(rows[:, 2], offset_binary)
    i_entries = np.array([(word >> 18) & 0x3FFF for word in low_words], dtype=np.int64)
    q_entries = np.array([word & 0x3FFF for word in low_words], dtype=np.int64)
    for first in np.flatnonzero((i_pins == i_entries[0]) & (q_pins == q_entries[0])):
        stop = first + i_entries.size
        if stop <= i_pins.size and (i_pins[first:stop] == i_entries).all() and (q_pins[first:stop] == q_entries).all():
            return True
    return False


def compare_snapshot(args, name, card, failures):
    """One snapshot's SNAP_DATA words against model/snapshot.py."""
    from model import snapshot  # noqa: E402

    header, _, rows = read_table(os.path.join(args.work, name))
    words = [int(value) & 0xFFFFFFFF for value in rows[:, 0]]
    entries = len(words) // 2
    point = header["point"]
    result = card.runs[0][1]
    if point == snapshot.POINT_TONE:
        model_words = snapshot.data_words(snapshot.tone_entries(result, header["first_frame"], header["first_tone"],
                                                                header["tone_count"]))
    elif point == snapshot.POINT_BIN:
        model_words = snapshot.data_words(*snapshot.bin_entries(result, header["first_frame"]))
    else:
        # The DAC point has no frame number, so the capture is found among the model's words
        offset_binary = bool(read_table(os.path.join(args.work, "captured.txt"))[0].get("offset_binary", 0))
        i_pins = comb.pin_word(card.i_word, offset_binary)
        q_pins = comb.pin_word(card.q_word, offset_binary)
        model_words = None
        for first in np.flatnonzero((i_pins == (words[0] >> 18) & 0x3FFF) & (q_pins == words[0] & 0x3FFF)):
            trial = snapshot.data_words(snapshot.dac_entries(card.i_word, card.q_word, int(first), offset_binary))
            if trial[:2 * entries] == words[:2 * entries]:
                model_words = trial
                break
        if model_words is None:
            failures.append(f"{name}: its DAC entries appear nowhere in the model's words (entry 0 reads "
                            f"I {(words[0] >> 18) & 0x3FFF:#06x} Q {words[0] & 0x3FFF:#06x})")
            return
        if not dac_entries_at_pins(args, words[:2 * entries:2], offset_binary):
            failures.append(f"{name}: its DAC entries appear nowhere in the captured pin words")
            return
    wrong = [index for index in range(2 * entries)
             if model_words[index] is not None and model_words[index] != words[index]]
    if wrong:
        failures.append(f"{name}: {len(wrong)} of {2 * entries} SNAP_DATA words differ, first at word {wrong[0]} "
                        f"(card {words[wrong[0]]:#x}, model {model_words[wrong[0]]:#x})")
    else:
        print(f"{name}: point {point}, first frame {header['first_frame']}, {entries} entries equal to "
              f"model/snapshot.py")


if __name__ == "__main__":
    sys.exit(main())
