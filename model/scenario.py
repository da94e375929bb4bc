"""Plain-text scenarios: register writes, commits, sync edges, link frames and reference loss."""

import copy

import numpy as np

from model import comb, control

OUT_CONTROL = 0x0002
OUT_GAIN = 0x0003
TEST_WORD = 0x0004
TONE_BASE = 0x1000
TONE_STRIDE = 8
TONE_FREQ, TONE_PHASE, TONE_AMP, TONE_IQ, TONE_CONTROL, TONE_LOOP, TONE_LIMIT = range(7)

TIMED_FRAME_LIMIT = 1 << 24

TONE_FIELDS = {
    "freq": (-(1 << 31), (1 << 32) - 1),
    "phase": (-(1 << 31), (1 << 32) - 1),
    "amp": (0, 65535),
    "delta": (-32768, 32767),
    "gamma": (-32768, 32767),
    "enable": (0, 1),
    "kp": (-32768, 32767),
    "ki": (-32768, 32767),
    "limit": (0, (1 << 27) - 1),
    "loop": (0, 1),
}
SHADOW_FIELDS = ("enable", "freq", "phase", "amp", "gamma", "delta", "kp", "ki", "limit", "loop")
LINK_KINDS = ("good", "badcrc", "misaligned")
TIME_LIMIT = 1 << 40
# A frame on the line plus the 64 idle symbols that alignment needs
LINK_SPACING = control.link.INBOUND_CLOCKS + 32


class ScenarioError(ValueError):
    pass


def parse_number(token):
    text = token.lower()
    sign = -1 if text.startswith("-") else 1
    digits = text.lstrip("+-")
    try:
        if digits.startswith("0x"):
            return sign * int(digits[2:], 16)
        if digits.isdigit():
            return sign * int(digits, 10)
    except ValueError:
        pass
    raise ValueError(f"'{token}' is not a number")


class Scenario:
    def __init__(self, name="scenario"):
        self.name = name
        self.frames = None
        self.gain = 4096
        self.offset_binary = False
        self.mode = comb.MODE_COMB
        self.pattern = comb.PATTERN_RAMP
        self.test_word = (0, 0)
        self.shadow = {field: np.zeros(comb.TONES, dtype=np.int64) for field in SHADOW_FIELDS}
        self.operations = []
        self.commits = []
        self.writes = []
        self.sync_edges = []
        self.link_frames = []
        self.link_losses = []
        self.link_ups = []
        self.reference_losses = []
        self.relocks = []

    def out_control(self):
        return self.mode | (int(self.offset_binary) << 2) | (self.pattern << 4)

    def schedule(self):
        return comb.Schedule((frame, comb.HostTable.from_shadow(shadow))
                             for frame, shadow in self.commits)

    def plain(self):
        """True when nothing but output settings and timed commits is used."""
        return not (self.writes or self.sync_edges or self.link_frames or self.link_losses or self.link_ups
                    or self.reference_losses or self.relocks or self.mode == comb.MODE_SINGLE)

    def run(self, **options):
        return comb.run(self.schedule(), self.frames, self.gain, self.mode, self.pattern,
                        self.test_word, **options)

    def run_card(self):
        return control.run(self)

    def host_operations(self):
        """Register writes and timed commits in host order."""
        operations = [("write", OUT_CONTROL, self.out_control()), ("write", OUT_GAIN, self.gain)]
        if self.mode == comb.MODE_PATTERN and self.pattern == comb.PATTERN_FIXED:
            word = (self.test_word[0] & 0x3FFF) | ((self.test_word[1] & 0x3FFF) << 16)
            operations.append(("write", TEST_WORD, word))
        operations.extend(("write", control.REGISTERS[name][0], value)
                          for time, name, value in self.writes if time == 0)
        operations.extend(self.operations)
        return operations

    def timed_writes(self):
        return [(time, control.REGISTERS[name][0], value) for time, name, value in self.writes if time > 0]


# Commands

def _expect(arguments, count, usage):
    if len(arguments) != count:
        raise ValueError(f"usage: {usage}")


def _number(token, low, high, what):
    value = parse_number(token)
    if not low <= value <= high:
        raise ValueError(f"{what} {value} is outside {low} to {high}")
    return value


def _before_commits(scenario, command):
    if scenario.commits:
        raise ValueError(f"'{command}' must come before the first commit")


def _frames(scenario, arguments):
    _expect(arguments, 1, "frames N")
    scenario.frames = _number(arguments[0], 1, TIMED_FRAME_LIMIT - 1, "frame count")


def _gain(scenario, arguments):
    _expect(arguments, 1, "gain G")
    _before_commits(scenario, "gain")
    scenario.gain = _number(arguments[0], 0, 65535, "gain")


def _format(scenario, arguments):
    _expect(arguments, 1, "format twos|offset")
    _before_commits(scenario, "format")
    if arguments[0] not in ("twos", "offset"):
        raise ValueError(f"unknown format '{arguments[0]}'")
    scenario.offset_binary = arguments[0] == "offset"


SWITCHED_MODES = {"comb": comb.MODE_COMB, "single": comb.MODE_SINGLE, "mute": comb.MODE_MUTE}


def _mode(scenario, arguments):
    usage = "mode comb|single|mute [at TIME]|pattern ramp|pattern alternating|pattern fixed I Q"
    if len(arguments) == 3 and arguments[0] in SWITCHED_MODES and arguments[1] == "at":
        if scenario.mode == comb.MODE_PATTERN:
            raise ValueError("a test pattern holds for the whole run")
        time = _time(arguments[2])
        word = (scenario.out_control() & ~3) | SWITCHED_MODES[arguments[0]]
        scenario.writes.append((time, "OUT_CONTROL", word))
        return
    _before_commits(scenario, "mode")
    if scenario.writes and any(name == "OUT_CONTROL" for _, name, _ in scenario.writes):
        raise ValueError("the starting mode must come before any mode switch")
    if len(arguments) == 1 and arguments[0] in SWITCHED_MODES:
        scenario.mode = SWITCHED_MODES[arguments[0]]
    elif arguments[:1] == ["pattern"] and arguments[1:] in (["ramp"], ["alternating"]):
        scenario.mode = comb.MODE_PATTERN
        scenario.pattern = comb.PATTERN_RAMP if arguments[1] == "ramp" else comb.PATTERN_ALTERNATING
    elif arguments[:2] == ["pattern", "fixed"]:
        _expect(arguments, 4, usage)
        scenario.mode = comb.MODE_PATTERN
        scenario.pattern = comb.PATTERN_FIXED
        scenario.test_word = tuple(_number(word, -8192, 16383, "test word") & 0x3FFF
                                   for word in arguments[2:])
    else:
        raise ValueError(f"usage: {usage}")


def _tone(scenario, arguments):
    if len(arguments) < 3 or len(arguments) % 2 == 0:
        raise ValueError("usage: tone T FIELD VALUE [FIELD VALUE ...]")
    tone = _number(arguments[0], 0, comb.TONES - 1, "tone")
    fields = {}
    for field, token in zip(arguments[1::2], arguments[2::2]):
        if field not in TONE_FIELDS:
            raise ValueError(f"unknown tone field '{field}'")
        fields[field] = _number(token, *TONE_FIELDS[field], field)

    base = TONE_BASE + TONE_STRIDE * tone
    shadow = scenario.shadow
    for field, value in fields.items():
        shadow[field][tone] = value
    if "freq" in fields:
        scenario.operations.append(("write", base + TONE_FREQ, int(comb.signed(fields["freq"], 32))))
    if "phase" in fields:
        scenario.operations.append(("write", base + TONE_PHASE, int(comb.signed(fields["phase"], 32))))
    if "amp" in fields:
        scenario.operations.append(("write", base + TONE_AMP, fields["amp"]))
    if "delta" in fields or "gamma" in fields:
        word = ((int(shadow["delta"][tone]) & 0xFFFF) << 16) | (int(shadow["gamma"][tone]) & 0xFFFF)
        scenario.operations.append(("write", base + TONE_IQ, int(comb.signed(word, 32))))
    if "enable" in fields or "loop" in fields:
        word = int(shadow["enable"][tone]) | (int(shadow["loop"][tone]) << 1)
        scenario.operations.append(("write", base + TONE_CONTROL, word))
    if "kp" in fields or "ki" in fields:
        word = ((int(shadow["ki"][tone]) & 0xFFFF) << 16) | (int(shadow["kp"][tone]) & 0xFFFF)
        scenario.operations.append(("write", base + TONE_LOOP, int(comb.signed(word, 32))))
    if "limit" in fields:
        scenario.operations.append(("write", base + TONE_LIMIT, fields["limit"]))


def _commit(scenario, arguments):
    _expect(arguments, 1, "commit FRAME")
    frame = _number(arguments[0], 0, TIMED_FRAME_LIMIT - 1, "commit frame")
    if scenario.commits and frame <= scenario.commits[-1][0]:
        raise ValueError(f"commit at frame {frame} does not follow frame {scenario.commits[-1][0]}")
    scenario.commits.append((frame, copy.deepcopy(scenario.shadow)))
    scenario.operations.append(("commit", frame))


def _time(token):
    return _number(token, 0, TIME_LIMIT, "time")


def _times(arguments, usage):
    """TIME [every PERIOD count N], and the arguments that follow."""
    if not arguments:
        raise ValueError(f"usage: {usage}")
    first = _time(arguments[0])
    if len(arguments) >= 5 and arguments[1] == "every" and arguments[3] == "count":
        period = _number(arguments[2], 1, TIME_LIMIT, "period")
        count = _number(arguments[4], 1, 1 << 20, "count")
        return [first + period * index for index in range(count)], arguments[5:]
    return [first], arguments[1:]


def _sync(scenario, arguments):
    usage = "sync TIME [every PERIOD count N]"
    times, rest = _times(arguments, usage)
    _expect(rest, 0, usage)
    scenario.sync_edges.extend(times)


def _link(scenario, arguments):
    usage = "link TIME [every PERIOD count N] good|badcrc|misaligned (W0 ... W127 | [all W] [tone T W] ...)"
    times, rest = _times(arguments, usage)
    if not rest or rest[0] not in LINK_KINDS:
        raise ValueError(f"usage: {usage}")
    kind, rest = rest[0], rest[1:]
    words = np.zeros(comb.TONES, dtype=np.int64)
    if len(rest) == comb.TONES:
        words[:] = [_number(token, -32768, 32767, "error word") for token in rest]
    else:
        while rest:
            if rest[0] == "all" and len(rest) >= 2:
                words[:] = _number(rest[1], -32768, 32767, "error word")
                rest = rest[2:]
            elif rest[0] == "tone" and len(rest) >= 3:
                words[_number(rest[1], 0, comb.TONES - 1, "tone")] = _number(rest[2], -32768, 32767, "error word")
                rest = rest[3:]
            else:
                raise ValueError(f"usage: {usage}")
    scenario.link_frames.extend((time, kind, words.copy()) for time in times)


def _single_time(attribute):
    def handler(scenario, arguments):
        _expect(arguments, 1, f"{attribute} TIME")
        getattr(scenario, attribute).append(_time(arguments[0]))
    return handler


def _set(scenario, arguments):
    usage = "set NAME VALUE [at TIME]"
    if len(arguments) not in (2, 4) or (len(arguments) == 4 and arguments[2] != "at"):
        raise ValueError(f"usage: {usage}")
    name = arguments[0]
    if name not in control.REGISTERS or name == "OUT_CONTROL":
        raise ValueError(f"unknown register '{name}'")
    _, low, high = control.REGISTERS[name]
    value = _number(arguments[1], low, high, name)
    time = _time(arguments[3]) if len(arguments) == 4 else 0
    scenario.writes.append((time, name, value))


COMMANDS = {
    "sync": _sync,
    "link": _link,
    "linkloss": _single_time("link_losses"),
    "linkup": _single_time("link_ups"),
    "refloss": _single_time("reference_losses"),
    "relock": _single_time("relocks"),
    "set": _set,
    "frames": _frames,
    "gain": _gain,
    "format": _format,
    "mode": _mode,
    "tone": _tone,
    "commit": _commit,
}


def parse(text, name="scenario"):
    scenario = Scenario(name)
    for number, line in enumerate(text.splitlines(), start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        handler = COMMANDS.get(words[0])
        if handler is None:
            raise ScenarioError(f"{name}:{number}: unknown command '{words[0]}'")
        try:
            handler(scenario, words[1:])
        except ValueError as error:
            raise ScenarioError(f"{name}:{number}: {error}") from None

    if scenario.frames is None:
        raise ScenarioError(f"{name}: no 'frames' line")
    late = [frame for frame, _ in scenario.commits if frame >= scenario.frames]
    if late:
        raise ScenarioError(f"{name}: commit at frame {late[0]} is beyond the last frame "
                            f"{scenario.frames - 1}")
    end = scenario.frames * control.FRAME_CLOCKS
    times = ([time for time, _, _ in scenario.writes] + scenario.sync_edges
             + [time for time, _, _ in scenario.link_frames] + scenario.link_losses + scenario.link_ups
             + scenario.reference_losses + scenario.relocks)
    if times and max(times) >= end:
        raise ScenarioError(f"{name}: an event at control clock {max(times)} is beyond the run, which ends at {end}")
    scenario.writes.sort(key=lambda write: write[0])
    scenario.link_frames.sort(key=lambda frame: frame[0])
    arrivals = [time for time, _, _ in scenario.link_frames]
    for before, after in zip(arrivals, arrivals[1:]):
        if after - before < LINK_SPACING:
            raise ScenarioError(f"{name}: link frames at {before} and {after} are closer than {LINK_SPACING} "
                                f"control clocks")
    return scenario


def load(path):
    with open(path) as handle:
        return parse(handle.read(), path)
