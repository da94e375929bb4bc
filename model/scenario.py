"""Plain-text scenarios: output settings, shadow-table writes and timed commits."""

import copy

import numpy as np

from model import comb

OUT_CONTROL = 0x0002
OUT_GAIN = 0x0003
TEST_WORD = 0x0004
TONE_BASE = 0x1000
TONE_STRIDE = 8
TONE_FREQ, TONE_PHASE, TONE_AMP, TONE_IQ, TONE_CONTROL = range(5)

TIMED_FRAME_LIMIT = 1 << 24

TONE_FIELDS = {
    "freq": (-(1 << 31), (1 << 32) - 1),
    "phase": (-(1 << 31), (1 << 32) - 1),
    "amp": (0, 65535),
    "delta": (-32768, 32767),
    "gamma": (-32768, 32767),
    "enable": (0, 1),
}
SHADOW_FIELDS = ("enable", "freq", "phase", "amp", "gamma", "delta")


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

    def out_control(self):
        return self.mode | (int(self.offset_binary) << 2) | (self.pattern << 4)

    def schedule(self):
        return comb.Schedule((frame, comb.HostTable.from_shadow(shadow))
                             for frame, shadow in self.commits)

    def run(self, **options):
        return comb.run(self.schedule(), self.frames, self.gain, self.mode, self.pattern,
                        self.test_word, **options)

    def host_operations(self):
        """Register writes and timed commits in host order."""
        operations = [("write", OUT_CONTROL, self.out_control()), ("write", OUT_GAIN, self.gain)]
        if self.mode == comb.MODE_PATTERN and self.pattern == comb.PATTERN_FIXED:
            word = (self.test_word[0] & 0x3FFF) | ((self.test_word[1] & 0x3FFF) << 16)
            operations.append(("write", TEST_WORD, word))
        operations.extend(self.operations)
        return operations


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


def _mode(scenario, arguments):
    _before_commits(scenario, "mode")
    usage = "mode comb|mute|pattern ramp|pattern alternating|pattern fixed I Q"
    if arguments == ["comb"]:
        scenario.mode = comb.MODE_COMB
    elif arguments == ["mute"]:
        scenario.mode = comb.MODE_MUTE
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
    if "enable" in fields:
        scenario.operations.append(("write", base + TONE_CONTROL, fields["enable"]))


def _commit(scenario, arguments):
    _expect(arguments, 1, "commit FRAME")
    frame = _number(arguments[0], 0, TIMED_FRAME_LIMIT - 1, "commit frame")
    if scenario.commits and frame <= scenario.commits[-1][0]:
        raise ValueError(f"commit at frame {frame} does not follow frame {scenario.commits[-1][0]}")
    scenario.commits.append((frame, copy.deepcopy(scenario.shadow)))
    scenario.operations.append(("commit", frame))


COMMANDS = {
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
    return scenario


def load(path):
    with open(path) as handle:
        return parse(handle.read(), path)
