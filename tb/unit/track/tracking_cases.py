"""Stimulus for the tracking testbench from a model run, and the verdict on what the bench recorded."""

import argparse
import os
import sys

import numpy as np

from model import comb, control, link, scenario

# Words of an inbound frame are spread over the clocks between its header and CRC events
WORD_SPACING = 1.3
# With the sync off the bench writes a timed COMMIT this many clocks ahead of its frame
STRAIGHT_LEAD = 800

CASE_TEXT = """
frames 460
set SYNC_CONTROL 1
set SYNC_DELAY 20

tone 0 freq 0x03000000 amp 12000 enable 1 loop 1 kp 256 ki 64 limit 0x400000
tone 1 freq -0x1A7F0000 phase 0x40000000 amp 12000 enable 1 loop 1 kp -512 ki 32 limit 0x200000
tone 2 freq 0x40100000 amp 9000 enable 1 loop 1 kp 4096 ki 4096 limit 0x100000
tone 3 freq 0x20000000 amp 9000 enable 1 loop 1 kp 1000 ki -700 limit 0x7FFFFFF
tone 4 freq 0x10000000 amp 9000 enable 1 loop 0 kp 3000 ki 3000 limit 0x400000
tone 5 freq 0x11000000 amp 9000 enable 0 loop 1 kp 3000 ki 3000 limit 0x400000
tone 6 freq -0x50000000 amp 9000 enable 1 loop 1 kp 32767 ki -32768 limit 0x7FFFFFF
commit 20

# Tone 3 retunes far, so its loop freezes through the fades and three sync edges after
tone 3 freq 0x23000000
commit 150

# Sync every 500 clocks, with an edge inside a window that must be ignored
sync 400 every 500 count 8
sync 650

# One good frame per period. The CRC at 1431 is validated at the cutoff of frame 50 and counts for it, the one
# at 1944 is validated a clock after the cutoff of frame 66 and waits, and 2200 builds on it before frame 81.
link 620 every 500 count 2 good all 900 tone 1 -3000 tone 2 32767 tone 6 -32768 tone 3 -4000
link 1431 good all 400 tone 0 1000
link 1944 good all -600 tone 2 -7000
link 2200 good all 250 tone 1 9000 tone 6 100
link 2640 badcrc all -20000
link 2900 good all -1500 tone 3 2500 tone 6 32767
link 3120 good all 700 tone 0 -32768 tone 3 -2500
link 3640 every 500 count 3 good all 300 tone 3 1200 tone 2 -32768

# Longer window and delay
set WINDOW_LENGTH 480 at 4000
set SYNC_DELAY 140 at 4000
sync 4400 every 500 count 4
link 5140 every 500 count 3 good all -800 tone 3 -900 tone 5 1000

# Sync off: no events and an outbound frame every 16th frame, host commits go straight through
set SYNC_CONTROL 0 at 6500
tone 0 freq 0x03010000
commit 230
link 6640 every 500 count 2 good all 50

# Sync on again
set SYNC_CONTROL 1 at 8200
sync 8400 every 500 count 11
link 8640 every 500 count 10 good all 77 tone 4 -5 tone 3 -30000
tone 1 freq -0x1A7E0000
commit 300

# Reference loss: the synthesis restarts 64 clocks after the first sync edge after the relock, at 12466, the
# clock at which the header of the frame whose CRC comes at 12640 arrives
refloss 11800
relock 12300
"""


class RecordingCard(control.Card):
    """The model's card, also keeping each frame's status as the tone stage reports it."""

    def __init__(self, case):
        super().__init__(case)
        self.status = []

    def step_frame(self):
        super().step_frame()
        stage = self.stage
        fade_in_end = (stage.frame_fade == comb.FADE_IN) & (stage.frame_fcount == comb.CROSSFADE_FRAMES)
        self.status.append((len(self.runs) - 1, self.frame - 1, stage.frame_fade.copy(), stage.switched.copy(),
                            fade_in_end.copy()))


def stimulus_lines(case, card):
    lines = []

    # Register levels
    for time, name, value in case.writes:
        if name in ("SYNC_CONTROL", "SYNC_DELAY", "WINDOW_LENGTH"):
            lines.append((time, 0, f"reg {time} {name} {value}"))

    # Reference loss as the level that the reference monitor gives, synchronized to ctrl
    for time in case.reference_losses:
        lines.append((time, 0, f"ref {time} 1"))
    for time in case.relocks:
        lines.append((time, 0, f"ref {time} 0"))

    # Sync pin, sampled by the first synchronizer flop at the clock given
    for time in case.sync_edges:
        lines.append((time, 1, f"pin {time}"))

    # Inbound frames as the receiver reports them
    for time, kind, words in case.link_frames:
        header = time - control.HEADER_LEAD
        lines.append((header, 2, f"rx {header} 0 0 {0x1234}"))
        for index, word in enumerate(words):
            at = header + 1 + int(index * WORD_SPACING)
            lines.append((at, 2, f"rx {at} 1 {index} {int(word) & 0xFFFF}"))
        lines.append((time, 2, f"rx {time} {2 if kind == 'good' else 3} 0 0"))

    # Host commits: a COMMIT write at the frame's clock, which the bench copies like the register file. With the
    # sync off the model lands a timed commit at its frame, so the bench writes it well ahead.
    for frame, shadow in case.commits:
        time = frame * control.FRAME_CLOCKS
        synced = card.register_at("SYNC_CONTROL", time)
        if not synced:
            time -= STRAIGHT_LEAD
        fields = " ".join(str(int(shadow[name][tone])) for tone in range(comb.TONES)
                          for name in ("kp", "ki", "limit", "loop", "enable"))
        lines.append((time, 3, f"host {time} {int(not synced)} {frame} {fields}"))
    lines.sort(key=lambda line: (line[0], line[1]))
    return [text for _, _, text in lines]


def write_case(directory):
    case = scenario.parse(CASE_TEXT, "tracking_unit")
    card = RecordingCard(case)
    result = card.run()
    os.makedirs(directory, exist_ok=True)

    with open(os.path.join(directory, "stimulus.txt"), "w") as handle:
        handle.write(f"# tracking stimulus, frames {case.frames}\n")
        handle.write(f"end {case.frames * control.FRAME_CLOCKS}\n")
        handle.write("\n".join(stimulus_lines(case, card)) + "\n")

    with open(os.path.join(directory, "status.txt"), "w") as handle:
        handle.write("# run, frame, then fade, switched and fade_in_end of every tone\n")
        for run, frame, fade, switched, ended in card.status:
            handle.write(f"{run} {frame} " + " ".join(f"{int(a)} {int(b)} {int(c)}"
                                                      for a, b, c in zip(fade, switched, ended)) + "\n")

    with open(os.path.join(directory, "expect.txt"), "w") as handle:
        for time, frame, host, targets in result.events:
            handle.write(f"event {time} {frame} {int(host)} {int(targets is not None)}\n")
            if targets is not None:
                value, updated = targets
                handle.write("targets " + " ".join(f"{int(v)} {int(u)}" for v, u in zip(value, updated)) + "\n")
        for time, _, _, _ in result.outbound:
            handle.write(f"send {time}\n")
        for window in result.windows:
            handle.write(f"window {window.edge} {window.start} {window.end}\n")
        for time in sorted(set(case.sync_edges)):
            handle.write(f"tick {time + control.SYNCHRONIZER_CLOCKS}\n")
        for _, frame, _ in result.landings:
            handle.write(f"landing {frame}\n")
        for _, restart in result.outages:
            handle.write(f"restart {restart}\n")
    return result


# Verdict

def read_expect(path):
    events, sends, ticks, landings = [], [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "event":
                events.append(dict(time=int(fields[1]), frame=int(fields[2]), host=int(fields[3]),
                                   offsets=int(fields[4]), targets=None))
            elif fields[0] == "targets":
                numbers = [int(x) for x in fields[1:]]
                events[-1]["targets"] = (numbers[0::2], numbers[1::2])
            elif fields[0] == "send":
                sends.append(int(fields[1]))
            elif fields[0] == "tick":
                ticks.append(int(fields[1]))
            elif fields[0] == "landing":
                landings.append(int(fields[1]))
    return events, sends, ticks, landings


def read_log(path):
    requests, sends, ticks, notes, host_done = [], [], [], [], []
    finished = False
    if not os.path.exists(path):
        return requests, sends, ticks, [f"no log {path}"], finished, host_done
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "request":
                requests.append(dict(time=int(fields[1]), frame=int(fields[2]), timed=int(fields[3]),
                                     host=int(fields[4]), offsets=int(fields[5]), bank=int(fields[6]), targets=None))
            elif fields[0] == "bank":
                numbers = [int(x) for x in fields[1:]]
                requests[-1]["targets"] = (numbers[0::2], numbers[1::2])
            elif fields[0] == "send":
                sends.append(int(fields[1]))
            elif fields[0] == "tick":
                ticks.append(int(fields[1]))
            elif fields[0] == "host_done":
                host_done.append(tuple(int(x) for x in fields[1:5]))
            elif fields[0] == "error":
                notes.append(line.strip())
            elif fields[0] == "done":
                finished = True
    return requests, sends, ticks, notes, finished, host_done


def check(directory, log_path, slack):
    expected, want_sends, want_ticks, landings = read_expect(os.path.join(directory, "expect.txt"))
    requests, sends, ticks, errors, finished, host_done = read_log(log_path)
    if not finished:
        errors.append("the bench did not finish")

    # Requests with the sync off are the host's own timed commits, the others are events
    events = [r for r in requests if not (r["host"] and r["timed"] and not r["offsets"] and
                                          r["frame"] not in [e["frame"] for e in expected])]
    if len(events) != len(expected):
        errors.append(f"{len(events)} commit events, the model has {len(expected)}: "
                      f"frames {[r['frame'] for r in events]} against {[e['frame'] for e in expected]}")
    for number, (got, want) in enumerate(zip(events, expected)):
        label = f"event {number} (frame {want['frame']}, cutoff {want['time']})"
        if got["frame"] != want["frame"] or not got["timed"]:
            errors.append(f"{label}: request for frame {got['frame']} timed {got['timed']} at clock {got['time']}")
            continue
        if not 0 <= got["time"] - want["time"] <= slack:
            errors.append(f"{label}: requested at clock {got['time']}")
        if got["host"] != want["host"] or got["offsets"] != want["offsets"]:
            errors.append(f"{label}: host {got['host']} offsets {got['offsets']}, expected {want['host']} "
                          f"{want['offsets']}")
            continue
        if want["offsets"]:
            got_value, got_updated = got["targets"]
            want_value, want_updated = want["targets"]
            wrong = [tone for tone in range(comb.TONES)
                     if got_updated[tone] != want_updated[tone]
                     or (want_updated[tone] and got_value[tone] != want_value[tone])]
            for tone in wrong[:4]:
                errors.append(f"{label}: tone {tone} target {got_value[tone]} updated {got_updated[tone]}, "
                              f"expected {want_value[tone]} updated {want_updated[tone]}")
    host_frames = set(landings)
    straight = [r for r in requests if r not in events]
    for request in straight:
        if request["frame"] not in host_frames:
            errors.append(f"host request for frame {request['frame']} at clock {request['time']} is not a landing")

    # The register file sees a host commit done 128 clocks into its landing frame when an event carried it
    if [frame for _, frame, _, _ in host_done] != landings:
        errors.append(f"host commits done for frames {[frame for _, frame, _, _ in host_done]}, the model lands "
                      f"{landings}")
    carried = {event["frame"] for event in expected if event["host"]}
    for number, (time, frame, late, generation) in enumerate(host_done):
        if late or generation != (number + 1) & 0xFF:
            errors.append(f"host commit for frame {frame}: late {late}, generation {generation}")
        if frame in carried and time != frame * control.FRAME_CLOCKS + control.HOST_RELEASE_CLOCKS:
            errors.append(f"host commit for frame {frame} done at clock {time}")

    if sends != want_sends:
        extra = sorted(set(sends) ^ set(want_sends))[:6]
        errors.append(f"{len(sends)} send pulses, the model has {len(want_sends)}; differing clocks {extra}")
    if ticks != want_ticks:
        extra = sorted(set(ticks) ^ set(want_ticks))[:6]
        errors.append(f"{len(ticks)} sync ticks, the model has {len(want_ticks)}; differing clocks {extra}")
    return errors, len(expected), len(want_sends), len(landings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("vectors")
    make.add_argument("directory")
    verdict = commands.add_parser("check")
    verdict.add_argument("directory")
    verdict.add_argument("log")
    verdict.add_argument("--name", default="tracking")
    verdict.add_argument("--slack", type=int, default=0, help="clocks a request may follow its cutoff")
    arguments = parser.parse_args()
    if arguments.command == "vectors":
        result = write_case(arguments.directory)
        print(f"{len(result.events)} events, {len(result.outbound)} outbound frames, "
              f"{len(result.validations)} validated frames")
        return 0
    errors, events, sends, hosts = check(arguments.directory, arguments.log, arguments.slack)
    for error in errors[:14]:
        print(error)
    if errors:
        print(f"FAIL {arguments.name}: {len(errors)} errors")
        return 1
    print(f"PASS {arguments.name}: {events} commit events with their targets, {hosts} host commits, "
          f"{sends} send pulses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
