"""Host commits, offset-target events and the tone stage's expected beats and status, from the model."""

import argparse
import os

import numpy as np

from model import comb

FRAMES = 168
BIN = 1 << 24


def host_tables(rng):
    """Tables of the three host commits, as {frame: HostTable arguments}."""
    en = np.zeros(comb.TONES, dtype=np.int64)
    freq = np.zeros(comb.TONES, dtype=np.int64)
    phase = rng.integers(0, 1 << 32, comb.TONES)
    amp = rng.integers(2000, 30000, comb.TONES)
    gamma = rng.integers(-2000, 2000, comb.TONES)
    delta = rng.integers(-600, 600, comb.TONES)

    en[:12] = 1
    freq[0] = 0x03199999
    freq[1] = 5 * BIN + int(0.45 * BIN)
    freq[2] = -37 * BIN + 12345
    freq[3] = 20 * BIN
    en[3] = 0
    freq[4] = -128 * BIN + 3 * (1 << 20)
    freq[5:12] = rng.integers(-120 * BIN, 120 * BIN, 7)
    first = dict(en=en.copy(), freq=freq.copy(), phase=phase.copy(), amp=amp.copy(), gamma=gamma.copy(),
                 delta=delta.copy())

    # Far retune of tone 2 and an ordinary host step of tone 0
    freq[2] += 3 * BIN
    freq[0] += 1 << 18
    second = dict(first, freq=freq.copy())

    # Tone 3 starts from its committed offset, tone 5 stops, and tones 8 and 9 start far retunes
    en[3] = 1
    en[5] = 0
    freq[8] += 5 * BIN
    freq[9] -= 7 * BIN
    third = dict(second, en=en.copy(), freq=freq.copy())

    # Both are disabled while they fade out, so that they stop at their switch in frame 118
    en[8:10] = 0
    fourth = dict(third, en=en.copy())

    # They start again from the offsets they took while stopped
    en[8:10] = 1
    fifth = dict(fourth, en=en.copy())
    return {30: first, 70: second, 102: third, 112: fourth, 136: fifth}


def targets(rng, event, frame):
    """Offset targets t and updated flags of one event."""
    target = rng.integers(-(1 << 22), 1 << 22, comb.TONES)
    updated = (rng.random(comb.TONES) < 0.8).astype(np.int64)
    target[6] = rng.choice([-1, 1]) * (1 << 26)
    target[7] = (1 << 28) - 1 if event % 2 else -(1 << 28)
    target[1] = 0x00180000 * (1 + event % 3)
    updated[1] = 1
    updated[2] = 1
    target[2] = 1 << 21
    if frame == 119:
        # Just after tones 8 and 9 stop: one target within an ordinary step of 0 and one beyond
        target[8:10] = (300_000, -3_000_000)
        updated[8:10] = 1
    return target, updated


def table_of(arguments):
    a, b = comb.amplitude_terms(arguments["amp"], arguments["gamma"])
    return comb.HostTable(arguments["en"], arguments["freq"], arguments["phase"], a, b, arguments["delta"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)

    hosts = host_tables(rng)
    # 40 to 52 are four frames apart, 70 and 112 come with host commits, 76 and 86 fall in tone 2's fades, and 119
    # follows tone 8's switch to a stop in the same superframe at both P
    event_frames = [40, 44, 48, 52, 60, 70, 76, 86, 98, 112, 119, 128, 146]
    events = {frame: targets(rng, number, frame) for number, frame in enumerate(event_frames)}

    schedule = comb.Schedule([(frame, table_of(hosts[frame])) for frame in sorted(hosts)])
    landings = set(hosts) | set(events) | {0}
    stage = comb.ToneStage()
    tone_rows, status_rows = [], []
    for frame in range(FRAMES):
        table, generation = schedule.active(frame)
        beats = stage.step(table, generation, frame, events.get(frame))
        tone = np.arange(comb.TONES)
        tone_rows.append(np.column_stack([np.full(comb.TONES, frame), tone, beats["home"], beats["other"],
                                          beats["other_valid"], *beats["home_u"], *beats["home_v"],
                                          *beats["other_u"], *beats["other_v"]]))
        fade_in_end = (stage.frame_fade == comb.FADE_IN) & (stage.frame_fcount == comb.CROSSFADE_FRAMES)
        status_rows.append(np.column_stack([np.full(comb.TONES, frame), tone, stage.frame_fade,
                                            stage.switched.astype(np.int64), fade_in_end.astype(np.int64),
                                            np.full(comb.TONES, int(frame in landings)),
                                            comb.signed(stage.frame_freq, 32)]))

    np.savetxt(os.path.join(arguments.directory, "tone.txt"), np.vstack(tone_rows), fmt="%d",
               header="f t home other other_valid home_u_re home_u_im home_v_re home_v_im other_u_re other_u_im "
                      "other_v_re other_v_im", comments="# ")
    np.savetxt(os.path.join(arguments.directory, "status.txt"), np.vstack(status_rows), fmt="%d",
               header="f t fade switched fade_in_end landed freq", comments="# ")

    # One request per landing frame, with its host table and its targets
    with open(os.path.join(arguments.directory, "requests.txt"), "w") as handle:
        handle.write("# request frame host offsets, then 128 host entries and 128 targets as present\n")
        for frame in sorted(set(hosts) | set(events)):
            host = frame in hosts
            handle.write(f"request {frame} {int(host)} {int(frame in events)}\n")
            if host:
                table = table_of(hosts[frame])
                for t in range(comb.TONES):
                    handle.write(f"{table.en[t]} {table.freq[t]} {comb.signed(table.phase[t], 32)} {table.a[t]} "
                                 f"{table.b[t]} {table.delta[t]}\n")
            if frame in events:
                target, updated = events[frame]
                for t in range(comb.TONES):
                    handle.write(f"{target[t]} {updated[t]}\n")
    crossing = int(np.vstack(tone_rows)[:, 4].sum())
    print(f"{FRAMES} frames, {len(hosts)} host commits, {len(events)} offset events, {crossing} crossing beats")


if __name__ == "__main__":
    main()
