"""Line scripts and verdicts of the demodulator link testbenches."""

import argparse
import os
import sys

import numpy as np

from model import link

IDLE = 0x15
SYMBOL = link.SYMBOL_BITS
HOLD_OFF_MARGIN = 600
TICK_PERIOD = 500
# Send-to-marker latencies may differ by the ctrl to link_tx crossing
LATENCY_SPREAD = 2

# Frame kinds in the expected event stream
GOOD, BAD, CUT, NOGOOD, MAYBE, NONE, CTRLCUT = "good", "bad", "cut", "nogood", "maybe", "none", "ctrlcut"


def idle_bit(position):
    """Bit of the idle pattern at a stream position, so that padding continues the idle symbol."""
    return (IDLE >> (SYMBOL - 1 - position % SYMBOL)) & 1


def bits_of(value, width):
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


def frame_bits(count, words, kind=link.TYPE_ERRORS, size=link.WORDS, crc_flip=None, word_flip=None):
    """Marker, header, words and CRC of an inbound frame; a flip is applied after the CRC is taken."""
    words = [int(w) & 0xFFFF for w in words]
    header = ((count & 0xFFFF) << 16) | (kind << 8) | size
    crc = link.frame_crc(header, words, 16)
    if word_flip is not None:
        index, bit = word_flip
        words = list(words)
        words[index] ^= 1 << bit
    if crc_flip is not None:
        crc ^= 1 << crc_flip
    bits = bits_of(link.MARKER, 32) + bits_of(header, 32)
    for word in words:
        bits += bits_of(word, 16)
    return bits + bits_of(crc, 32)


def received_words(bits):
    """Words that a receiver takes from the 128 word slots of a frame's bits."""
    payload = bits[64:64 + 16 * link.WORDS]
    return [int("".join(map(str, payload[16 * k:16 * k + 16])), 2) for k in range(link.WORDS)]


class Script:
    """Commands for the receive bench and the events and probes they must give."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.lines = []
        self.frames = []
        self.probes = []
        self.position = 0
        self.next_count = 0x0100

    def command(self, text):
        self.lines.append(text)

    def push(self, bits):
        for start in range(0, len(bits), 240):
            self.command("bits " + "".join(map(str, bits[start:start + 240])))
        self.position += len(bits)

    def pad(self):
        """Idle bits to the next symbol boundary."""
        self.push([idle_bit(self.position + k) for k in range(-self.position % SYMBOL)])

    def idle(self, symbols):
        self.pad()
        self.push(bits_of(IDLE, SYMBOL) * symbols)

    def words(self):
        words = self.rng.integers(0, 1 << 16, link.WORDS)
        words[:4] = (0x0000, 0xFFFF, 0x8000, 0x7FFF)
        return [int(w) for w in words]

    def frame(self, expect, offset=0, cut_at=None, **options):
        """One frame starting offset bits into a symbol. cut_at stops the bits there and leaves the rest to the caller."""
        count = self.next_count
        self.next_count = (self.next_count + 0x0101) & 0xFFFF
        words = self.words()
        bits = frame_bits(count, words, **options)
        self.pad()
        self.push([idle_bit(self.position + k) for k in range(offset)])
        if cut_at is not None:
            bits = bits[:cut_at]
        self.push(bits)
        self.frames.append(dict(expect=expect, count=count, words=received_words(frame_bits(count, words, **options))))
        if cut_at is None:
            self.pad()
        return self.frames[-1]

    def truncated(self, keep_words):
        """A frame whose last words never come, so that idle symbols fill its slots and its CRC fails."""
        count = self.next_count
        self.next_count = (self.next_count + 0x0101) & 0xFFFF
        words = self.words()
        bits = frame_bits(count, words)[:64 + 16 * keep_words]
        self.pad()
        start = self.position
        self.push(bits)
        missing = 16 * (link.WORDS - keep_words) + 32
        self.idle(missing // SYMBOL + 2)
        seen = bits + [idle_bit(start + len(bits) + k) for k in range(missing)]
        self.frames.append(dict(expect=BAD, count=count, words=received_words(seen)))

    def probe(self, name, **expected):
        """expected values: an int is absolute, '+n' a change since the previous probe, None not checked."""
        self.command(f"probe {name}")
        self.probes.append((name, expected))

    def wait_ctrl(self, clocks):
        self.command(f"wait_ctrl {clocks}")

    def settle(self, clocks):
        """Wait until the line has sent every bit so far, then for some control clocks."""
        self.command("drain")
        self.wait_ctrl(clocks)

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "script.txt"), "w") as handle:
            handle.write(f"# link_receive script {self.name}\n")
            handle.write("\n".join(self.lines) + "\nend\n")
        with open(os.path.join(directory, "expect.txt"), "w") as handle:
            for frame in self.frames:
                handle.write(f"frame {frame['expect']} {frame['count']} " + " ".join(map(str, frame["words"])) + "\n")
            for name, expected in self.probes:
                fields = " ".join(f"{key}={'-' if value is None else value}" for key, value in expected.items())
                handle.write(f"probe {name} {fields}\n")


def steady(script, frames=1, gap=8):
    for _ in range(frames):
        script.frame(GOOD)
        script.idle(gap)


def main_case(seed):
    script = Script("main", seed)

    # Start-up. The first frame may fall in a hold-off after the reset.
    script.command("reset")
    script.idle(200)
    script.frame(MAYBE)
    script.idle(100)
    script.settle(HOLD_OFF_MARGIN)
    script.probe("start", aligned=1, up=None, crc_errors=0, align_lost=None, frames_good=None)

    # Good frames on a drifting clock, nearly back to back
    steady(script, 3, gap=1)
    script.settle(40)
    script.probe("good", aligned=1, up=1, crc_errors="+0", align_lost="+0", frames_good="+3")

    # Bad CRC from a payload bit and from a CRC bit, then a good frame
    script.frame(BAD, word_flip=(5, 15))
    script.idle(4)
    script.frame(BAD, crc_flip=0)
    script.idle(4)
    steady(script)
    script.settle(40)
    script.probe("crc", aligned=1, up=1, crc_errors="+2", align_lost="+0", frames_good="+1")
    script.command("clear crc")
    script.settle(8)
    script.probe("crc_cleared", crc_errors=0, align_lost="+0", frames_good="+0")

    # A symbol that is neither idle nor a marker drops alignment
    script.idle(10)
    script.push(bits_of(0x3F, SYMBOL))
    script.idle(10)
    script.settle(5)
    script.probe("garbage", aligned=0, crc_errors="+0", align_lost="+1", frames_good="+0")

    # After 63 idle symbols a marker is not yet taken, after 64 it is
    script.push(bits_of(0x3F, SYMBOL))
    script.idle(63)
    script.frame(NONE)
    script.idle(64)
    script.frame(GOOD)
    script.idle(4)
    script.settle(40)
    script.probe("realigned", aligned=1, up=1, crc_errors="+0", align_lost=None, frames_good="+1")
    script.command("clear align")
    script.settle(8)
    script.probe("align_cleared", align_lost=0, crc_errors="+0", frames_good="+0")

    # A pause of the forwarded clock well under the loss time, inside a frame
    paused = script.frame(GOOD, cut_at=900)
    script.command("stop")
    script.command("wait_ns 300")
    script.push(frame_bits(paused["count"], paused["words"])[900:])
    script.command("start")
    script.idle(8)
    script.settle(40)
    script.probe("short_pause", aligned=1, up=1, crc_errors="+0", align_lost="+0", frames_good="+1")

    # A header that is not an error-word frame, then enough idle symbols to align again
    script.frame(NOGOOD, kind=link.TYPE_FREQUENCIES)
    script.idle(100)
    script.frame(NOGOOD, size=64)
    script.idle(100)
    steady(script)
    script.settle(40)
    script.probe("wrong_header", aligned=1, up=1, crc_errors=None, align_lost=None, frames_good=None)

    # A frame cut short by idle symbols
    script.truncated(88)
    script.idle(8)
    steady(script)
    script.settle(40)
    script.probe("truncated", aligned=1, up=1, crc_errors="+1", align_lost="+0", frames_good="+1")

    # The clock stops for 2 us in a frame, and comes back half a clock late
    script.frame(CUT, cut_at=1200)
    script.command("stop")
    script.command("wait_ns 900")
    script.probe("stopped_900ns", up=1)
    script.command("wait_ns 400")
    script.probe("stopped_1300ns", up=0)
    script.command("wait_ns 700")
    script.command("offset 1")
    script.command("start")
    script.position = 0
    script.idle(70)
    script.frame(NOGOOD)
    script.idle(200)
    script.settle(HOLD_OFF_MARGIN)
    steady(script)
    script.settle(40)
    script.probe("clock_back", aligned=1, up=1, crc_errors=None, align_lost=None, frames_good=None)

    # Receive reset in mid-frame, with idle symbols from the first clock after it
    script.frame(CUT)
    script.wait_ctrl(60)
    script.command("rxreset 20")
    script.settle(HOLD_OFF_MARGIN)
    steady(script, 2)
    script.settle(40)
    script.probe("rx_reset", aligned=1, up=1, crc_errors=None, align_lost=None, frames_good=None)

    # Control reset in mid-frame, with a clear pulse in the first clock after it
    script.frame(CTRLCUT)
    script.wait_ctrl(60)
    script.command("ctrlreset 20 crc")
    script.probe("ctrl_reset", crc_errors=0, align_lost=0, frames_good=0)
    script.idle(20)
    script.settle(HOLD_OFF_MARGIN)
    steady(script)
    script.settle(40)
    script.probe("after_ctrl_reset", aligned=1, up=1, crc_errors=0, align_lost=0, frames_good=1)

    # With the sync running, a good frame in every period keeps the link up
    script.command("sync 1")
    for _ in range(3):
        script.command("tick")
        script.frame(GOOD)
        script.wait_ctrl(TICK_PERIOD)
    script.probe("sync_frames", up=1, frames_good="+3")

    # Three empty periods keep it, five lose it
    for _ in range(3):
        script.command("tick")
        script.wait_ctrl(TICK_PERIOD)
    script.probe("three_periods", up=1)
    for _ in range(2):
        script.command("tick")
        script.wait_ctrl(TICK_PERIOD)
    script.probe("five_periods", up=0)
    for expect in (NOGOOD, MAYBE, GOOD, GOOD):
        script.command("tick")
        script.frame(expect)
        script.wait_ctrl(TICK_PERIOD)
    script.probe("sync_back", aligned=1, up=1, frames_good=None)

    # With the sync off the limit is 64 us
    script.command("sync 0")
    script.settle(HOLD_OFF_MARGIN)
    steady(script)
    script.command("drain")
    script.command("wait_ns 60000")
    script.probe("idle_60us", up=1)
    script.command("wait_ns 8000")
    script.probe("idle_68us", up=0)
    for expect in (NOGOOD, MAYBE, GOOD):
        script.frame(expect)
        script.settle(HOLD_OFF_MARGIN)
    script.probe("end", aligned=1, up=1, frames_good=None)
    return script


def offsets_case(seed):
    """Markers that start inside a symbol, at every bit offset and at both clock phases."""
    script = Script("offsets", seed)
    script.command("reset")
    script.idle(200)
    script.frame(MAYBE)
    script.idle(100)
    script.settle(HOLD_OFF_MARGIN)
    for offset in range(SYMBOL):
        script.frame(GOOD, offset=offset)
        script.idle(3)

    # The receiver needs its clock to finish a frame, so the line idles a while before the clock stops
    script.idle(40)
    script.command("stop")
    script.command("wait_ns 2000")
    script.command("offset 1")
    script.command("start")
    script.position = 0
    script.idle(100)
    script.frame(NOGOOD)
    script.idle(100)
    script.settle(HOLD_OFF_MARGIN)
    for offset in range(SYMBOL):
        script.frame(GOOD, offset=offset)
        script.idle(3)
    script.settle(40)
    script.probe("end", aligned=1, up=1, crc_errors=0, align_lost=None, frames_good=None)
    return script


# Verdicts

def read_events(path):
    events, probes, notes = [], [], []
    if not os.path.exists(path):
        return events, probes, [f"error no log {path}"]
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "event":
                events.append(("event", int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4])))
            elif fields[0] == "ctrlreset":
                events.append(("ctrlreset", int(fields[1])))
            elif fields[0] == "probe":
                probes.append((fields[1], int(fields[2]), dict(f.split("=") for f in fields[3:])))
            elif fields[0] in ("done", "error"):
                notes.append(line.strip())
    return events, probes, notes


def read_expect(path):
    frames, probes = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "frame":
                frames.append(dict(expect=fields[1], count=int(fields[2]), words=[int(w) for w in fields[3:]]))
            elif fields[0] == "probe":
                probes.append((fields[1], dict(f.split("=") for f in fields[2:])))
    return frames, probes


def match_frames(frames, events):
    """Walk the event stream frame by frame, returning the errors found."""
    errors = []
    position = 0

    def peek():
        return events[position] if position < len(events) else None

    def is_kind(event, kind):
        return event is not None and event[0] == "event" and event[2] == kind

    for number, frame in enumerate(frames):
        label = f"frame {number} (count 0x{frame['count']:04x}, {frame['expect']})"
        expect = frame["expect"]
        event = peek()
        header_here = is_kind(event, 0) and event[4] == frame["count"]
        if expect == NONE:
            if header_here:
                errors.append(f"{label}: header accepted at clock {event[1]}")
            continue
        if not header_here:
            if expect in (NOGOOD, MAYBE):
                continue
            if expect == CTRLCUT and event is not None and event[0] == "ctrlreset":
                position += 1
                if is_kind(peek(), 3):
                    position += 1
                continue
            found = "end of events" if event is None else str(event)
            errors.append(f"{label}: expected its header, found {found}")
            return errors
        position += 1
        index = 0
        while is_kind(peek(), 1):
            event = peek()
            if index >= len(frame["words"]) or event[3] != index or event[4] != frame["words"][index]:
                want = frame["words"][index] if index < len(frame["words"]) else None
                errors.append(f"{label}: word event {event[3]} value {event[4]}, expected index {index} value {want}")
                return errors
            index += 1
            position += 1
        event = peek()
        if expect == CTRLCUT:
            if event is None or event[0] != "ctrlreset":
                errors.append(f"{label}: expected the control reset after {index} words, found {event}")
                return errors
            position += 1
            if is_kind(peek(), 3):
                position += 1
            continue
        if not (is_kind(event, 2) or is_kind(event, 3)):
            errors.append(f"{label}: after {index} words expected the end of the frame, found {event}")
            return errors
        position += 1
        ended_good = event[2] == 2
        if expect == MAYBE and ended_good and index != link.WORDS:
            errors.append(f"{label}: accepted after {index} words at clock {event[1]}")
        elif expect == GOOD and (index != link.WORDS or not ended_good):
            errors.append(f"{label}: {index} words and kind {event[2]} at clock {event[1]}")
        elif expect == BAD and (index != link.WORDS or ended_good):
            errors.append(f"{label}: {index} words and kind {event[2]} at clock {event[1]}, expected a drop")
        elif expect in (CUT, NOGOOD) and ended_good:
            errors.append(f"{label}: accepted with a good CRC at clock {event[1]}")
    for event in events[position:]:
        errors.append(f"unexpected event {event}")
    return errors


def check_probes(expected, probes):
    errors = []
    if [name for name, _ in expected] != [name for name, _, _ in probes]:
        return [f"probes {[name for name, _, _ in probes]} do not follow the script"]
    previous = {}
    for (name, want), (_, clock, got) in zip(expected, probes):
        for key, value in want.items():
            if key not in got:
                errors.append(f"probe {name}: no field {key}")
                continue
            actual = int(got[key])
            if value == "-":
                pass
            elif value.startswith("+"):
                if key not in previous:
                    errors.append(f"probe {name}: {key} has no baseline")
                elif actual - previous[key] != int(value[1:]):
                    errors.append(f"probe {name} at clock {clock}: {key} changed by {actual - previous[key]}, "
                                  f"expected {value}")
            elif actual != int(value):
                errors.append(f"probe {name} at clock {clock}: {key} is {actual}, expected {value}")
        for key in got:
            previous[key] = int(got[key])
    return errors


def check_receive(directory, log_path):
    frames, expected_probes = read_expect(os.path.join(directory, "expect.txt"))
    events, probes, notes = read_events(log_path)
    errors = [note for note in notes if not note.startswith("done")]
    if not any(note.startswith("done") for note in notes):
        errors.append("the bench did not finish its script")
    errors += match_frames(frames, events)
    errors += check_probes(expected_probes, probes)
    return errors, len(frames), sum(1 for e in events if e[0] == "event"), len(probes)


def expected_outbound(frame, freq):
    header = link.header(frame, link.TYPE_FREQUENCIES)
    crc = link.frame_crc(header, freq, 32)
    bits = bits_of(link.MARKER, 32) + bits_of(header, 32)
    for word in freq:
        bits += bits_of(int(word) & 0xFFFFFFFF, 32)
    return bits + bits_of(crc, 32)


def status_freq(frame, tone):
    """Frequency that the transmit bench drives for a tone in a frame, mirrored in the bench."""
    value = (frame * 0x9E3779B1 + tone * 0x85EBCA77 + (tone << 24)) & 0xFFFFFFFF
    return value ^ ((frame << 16) & 0xFFFFFFFF)


def check_transmit(log_path):
    errors = []
    sends = {}
    captured = {}
    latencies = []
    finished = False
    if not os.path.exists(log_path):
        return [f"no log {log_path}"], 0, latencies
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "send":
                sends[int(fields[1])] = int(fields[2])
            elif fields[0] == "frame":
                captured[int(fields[1])] = fields[2]
            elif fields[0] == "latency":
                latencies.append(int(fields[2]))
            elif fields[0] == "error":
                errors.append(line.strip())
            elif fields[0] == "done":
                finished = True
    if not finished:
        errors.append("the bench did not finish")
    if not sends:
        errors.append("no send in the log")
    for number, frame in sorted(sends.items()):
        if frame < 0:
            continue
        want = expected_outbound(frame, [status_freq(frame, tone) for tone in range(link.WORDS)])
        got = captured.get(number)
        if got is None:
            errors.append(f"send {number}: no frame captured")
            continue
        got_bits = [int(c) for c in got]
        if got_bits != want:
            first = next((k for k, (a, b) in enumerate(zip(got_bits, want)) if a != b), min(len(got_bits), len(want)))
            header = int(got[32:64], 2) if len(got) >= 64 else None
            errors.append(f"send {number} (frame {frame}): first difference at bit {first}, "
                          f"header {header if header is None else hex(header)} expected {hex(link.header(frame, 2))}")
    # The transmitter has a fixed latency, give or take the crossing
    if latencies and max(latencies) - min(latencies) > LATENCY_SPREAD:
        errors.append(f"send-to-marker latency varies from {min(latencies)} to {max(latencies)} control clocks")
    return errors, len(sends), latencies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("receive")
    make.add_argument("case", choices=("main", "offsets"))
    make.add_argument("directory")
    make.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("check-receive")
    verdict.add_argument("directory")
    verdict.add_argument("log")
    outbound = commands.add_parser("check-transmit")
    outbound.add_argument("log")
    outbound.add_argument("--name", default="link_transmit")
    arguments = parser.parse_args()

    if arguments.command == "receive":
        script = main_case(arguments.seed) if arguments.case == "main" else offsets_case(arguments.seed)
        script.write(arguments.directory)
        print(f"{len(script.frames)} frames, {len(script.probes)} probes")
        return 0
    if arguments.command == "check-receive":
        name = os.path.basename(os.path.normpath(arguments.directory))
        errors, frames, events, probes = check_receive(arguments.directory, arguments.log)
        for error in errors[:12]:
            print(error)
        if errors:
            print(f"FAIL link_receive {name}: {len(errors)} errors")
            return 1
        print(f"PASS link_receive {name}: {frames} frames, {events} events, {probes} probes")
        return 0
    errors, sends, latencies = check_transmit(arguments.log)
    for error in errors[:12]:
        print(error)
    if errors:
        print(f"FAIL {arguments.name}: {len(errors)} errors")
        return 1
    print(f"PASS {arguments.name}: {sends} sends bit for bit, send to marker {min(latencies)} to "
          f"{max(latencies)} control clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
