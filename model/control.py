"""Control domain of the card: sync windows, tracking loops, commit events, link and reference loss.

Time is counted in control clocks (16 ns) from the start of frame 0 of the
first synthesis run, and a frame is exactly 32 control clocks. Events are
handled in time order. The tone stage is stepped frame by frame between
them, after every event that comes before the frame's start, so the
outputs do not depend on P.
"""

import heapq

import numpy as np

from model import comb, link

FRAME_CLOCKS = 32
SAMPLES_PER_CLOCK = comb.HOP // FRAME_CLOCKS
SYNCHRONIZER_CLOCKS = 2
GUARD_CLOCKS = 6 * FRAME_CLOCKS
MINIMUM_WINDOW = FRAME_CLOCKS + 2 * GUARD_CLOCKS
UPDATE_CLOCKS = 130
OUTBOUND_DELAY = 32
FREE_RUNNING_PERIOD = 500
RESTART_CLOCKS = 64
LINK_ACQUIRE_CLOCKS = 256
FROZEN_PERIODS = 2
MUTE_BOUND_CLOCKS = 625
SLEW = 1 << 19

REGISTERS = {
    "OUT_CONTROL": (0x0002, 0, (1 << 32) - 1),
    "SINGLE_FREQ": (0x0010, -(1 << 31), (1 << 32) - 1),
    "SINGLE_AMP": (0x0011, 0, 65535),
    "SINGLE_IQ": (0x0012, -(1 << 31), (1 << 32) - 1),
    "SYNC_CONTROL": (0x0020, 0, 1),
    "SYNC_DELAY": (0x0021, 0, 65535),
    "WINDOW_LENGTH": (0x0022, 0, 65535),
}

# Order of events that fall on one control clock
(ORDER_WRITE, ORDER_REFERENCE, ORDER_LINK_STATE, ORDER_SYNC, ORDER_INBOUND, ORDER_REQUEST, ORDER_READY,
 ORDER_OPEN, ORDER_CUTOFF, ORDER_OUTBOUND, ORDER_TIMER) = range(11)


class ScheduleError(ValueError):
    pass


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def loop_update(integrator, committed, error, kp, ki, limit):
    """One update of the proportional-integral loops, all arrays of 128 tones.

    The slew limit counts from the offset that the latest commit event took, so
    that every commit is an ordinary step even when two validated frames fall
    between events.
    """
    error = comb.signed(error, 16)
    integrator = clamp(integrator + ((comb.signed(ki, 16) * error) >> 4), -limit, limit)
    target = clamp(integrator + ((comb.signed(kp, 16) * error) >> 4), -limit, limit)
    offset = committed + clamp(target - committed, -SLEW, SLEW)
    return integrator, offset


def commit_boundary(start, end, origin):
    """First frame b of a synthesis run starting at origin with b - G at or after start and b + G at or before end."""
    frame = -(-(start + GUARD_CLOCKS - origin) // FRAME_CLOCKS)
    if origin + frame * FRAME_CLOCKS + GUARD_CLOCKS > end:
        return None
    return frame


class Window:
    def __init__(self, edge, start, end):
        self.edge = edge
        self.start = start
        self.end = end
        self.frame = None
        self.run = None


class Card:
    """One run of a scenario through the control domain and the comb path."""

    def __init__(self, case):
        self.case = case
        self.end_time = case.frames * FRAME_CLOCKS
        self.queue = []
        self.sequence = 0
        self.registers = {name: 0 for name in REGISTERS}
        self.registers["OUT_CONTROL"] = case.out_control()
        self.register_log = {name: [(0, value)] for name, value in self.registers.items()}
        self.sync_edges = []
        self.windows = []
        self.busy_until = -1

        # Loops
        zeros = lambda: np.zeros(comb.TONES, dtype=np.int64)
        self.staged_i = zeros()
        self.staged_o = zeros()
        self.current_o = zeros()
        self.taken_o = zeros()
        self.loop_settings = {name: zeros() for name in ("kp", "ki", "limit", "loop", "enable")}
        self.fade_end = np.full(comb.TONES, -1, dtype=np.int64)
        self.link_down = []
        self.link_up = []
        self.inbound = []

        # Commits
        self.request = None
        self.landings = []
        self.timed = {}
        self.events_at = {}
        self.latest = (0, zeros())
        self.outbound = []
        self.timer_origin = 0

        # Synthesis runs
        self.runs = []
        self.stepped = []
        self.stage = None
        self.origin = None
        self.frame = 0
        self.run_frames = []
        self.record = None
        self.active = comb.HostTable()
        self.generation = 0
        self.lost_at = None
        self.relocked = None
        self.outages = []

    # Event queue

    def post(self, time, order, kind, data=None):
        heapq.heappush(self.queue, (time, order, self.sequence, kind, data))
        self.sequence += 1

    def load(self):
        case = self.case
        for time, name, value in case.writes:
            self.post(time, ORDER_WRITE, "write", (name, value))
        for time in case.sync_edges:
            self.post(time + SYNCHRONIZER_CLOCKS, ORDER_SYNC, "sync", time)
        for index, (time, kind, words) in enumerate(case.link_frames):
            self.post(time, ORDER_INBOUND, "inbound", (index, kind, words))
        for time in case.link_losses:
            self.post(time, ORDER_LINK_STATE, "linkloss")
        for time in case.link_ups:
            self.post(time, ORDER_LINK_STATE, "linkup")
        for time in case.reference_losses:
            self.post(time, ORDER_REFERENCE, "refloss")
        for time in case.relocks:
            self.post(time, ORDER_REFERENCE, "relock")
        for frame, shadow in case.commits:
            self.post(frame * FRAME_CLOCKS, ORDER_REQUEST, "request", (frame, shadow))
        self.post(FREE_RUNNING_PERIOD, ORDER_TIMER, "timer", 0)

    def register_at(self, name, time):
        value = 0
        for when, written in self.register_log[name]:
            if when <= time:
                value = written
        return value

    # Synthesis

    def start_run(self, origin):
        self.origin = origin
        self.frame = 0
        self.stage = comb.ToneStage()
        frames = max(0, -(-(self.end_time - origin) // FRAME_CLOCKS))
        self.record = comb.BeatRecord(frames)
        self.runs.append((origin, self.record))
        self.stepped.append(0)
        for name in ("staged_i", "staged_o", "current_o", "taken_o"):
            getattr(self, name)[:] = 0
        self.fade_end[:] = -1
        self.events_at = {}

    def frame_time(self, frame):
        return self.origin + frame * FRAME_CLOCKS

    def running(self):
        return self.stage is not None and self.lost_at is None

    def step_frame(self):
        frame = self.frame
        time = self.frame_time(frame)
        landed = False
        event = self.events_at.pop(frame, None)
        if event is not None:
            self.current_o = event["offset"].copy()
            if event["shadow"] is not None:
                self.land(event["shadow"], frame)
            landed = True
        if frame in self.timed:
            self.land(self.timed.pop(frame), frame)
            landed = True

        stage = self.stage
        beats = stage.step(self.active, self.generation, frame, self.current_o)
        self.record.record(frame, stage, beats)
        self.stepped[-1] = frame + 1

        # Loops of a tone that switches are cleared, and pending events follow
        switched = stage.switched
        for array in (self.staged_i, self.staged_o, self.current_o, self.taken_o):
            array[switched] = 0
        for pending in self.events_at.values():
            pending["offset"][switched] = 0

        ended = (stage.frame_fade == comb.FADE_IN) & (stage.frame_fcount == comb.CROSSFADE_FRAMES)
        self.fade_end[ended] = time + FRAME_CLOCKS
        if landed or (frame == 0):
            self.latest = (frame, stage.frame_freq.copy())
        self.frame += 1

    def land(self, shadow, frame):
        self.active = comb.HostTable.from_shadow(shadow)
        self.generation = (self.generation + 1) & 0xFF
        for name in self.loop_settings:
            self.loop_settings[name] = np.asarray(shadow[name], dtype=np.int64).copy()
        self.landings.append((len(self.runs) - 1, frame, shadow))

    # Loops

    def frozen(self, time):
        """Tones whose loop ignores error words that complete at this time."""
        frame = (time - self.origin - 1) // FRAME_CLOCKS if self.stage is not None else -1
        fading = np.zeros(comb.TONES, dtype=bool)
        if self.running() and 0 <= frame < self.frame:
            fading = self.record_fade(frame)
        edges = np.array(self.sync_edges, dtype=np.int64)
        settled = np.array([(edges > end).sum() >= FROZEN_PERIODS + 1 if end >= 0 else True
                            for end in self.fade_end])
        return fading | ~settled

    def record_fade(self, frame):
        return self.fade_log[frame] != comb.FADE_NONE

    def link_is_down(self, time):
        down = [t for t in self.link_down if t <= time]
        if not down:
            return False
        last_down = max(down)
        ups = [t for t in self.link_up if last_down <= t]
        return not ups or time < min(ups) + LINK_ACQUIRE_CLOCKS

    # Main loop

    def run(self):
        self.fade_log = {}
        self.load()
        self.start_run(0)
        while True:
            next_frame = self.frame_time(self.frame) if self.running() and self.frame < self.record.frames else None
            next_event = self.queue[0][0] if self.queue else None
            if next_frame is None and next_event is None:
                break
            if next_event is None or (next_frame is not None and next_frame < next_event):
                self.step_frame()
                self.fade_log[self.frame - 1] = self.stage.frame_fade.copy()
                continue
            time, _, _, kind, data = heapq.heappop(self.queue)
            if time >= self.end_time:
                continue
            getattr(self, "on_" + kind)(time, data)
        return self.finish()

    def on_write(self, time, data):
        name, value = data
        if name == "SYNC_CONTROL":
            if value == 0 and self.registers[name] == 1:
                if self.request is not None:
                    raise ScheduleError(f"SYNC_CONTROL is cleared at {time} while a host commit waits for a window")
                self.timer_origin = time
                self.post(time + FREE_RUNNING_PERIOD, ORDER_TIMER, "timer", time)
        self.registers[name] = value
        self.register_log[name].append((time, value))

    def on_sync(self, time, pin_time):
        self.sync_edges.append(time)
        if self.relocked is not None and self.lost_at is not None:
            self.post(time + RESTART_CLOCKS, ORDER_REFERENCE, "restart")
            self.relocked = None
        if not self.registers["SYNC_CONTROL"] or time < self.busy_until:
            return
        length = max(self.registers["WINDOW_LENGTH"], MINIMUM_WINDOW)
        start = time + self.registers["SYNC_DELAY"]
        window = Window(pin_time, start, start + length)
        self.windows.append(window)
        self.busy_until = window.end
        self.post(start, ORDER_OPEN, "open", window)
        self.post(window.end + OUTBOUND_DELAY, ORDER_OUTBOUND, "outbound", window)

    def on_open(self, time, window):
        if not self.running():
            return
        window.frame = commit_boundary(window.start, window.end, self.origin)
        window.run = len(self.runs) - 1
        self.post(self.frame_time(window.frame) - GUARD_CLOCKS, ORDER_CUTOFF, "cutoff", window)

    def on_cutoff(self, time, window):
        if not self.running() or window.run != len(self.runs) - 1:
            window.frame = None
            return
        shadow = self.request[1] if self.request is not None else None
        self.request = None
        self.events_at[window.frame] = {"offset": self.staged_o.copy(), "shadow": shadow}
        self.taken_o = self.staged_o.copy()

    def on_request(self, time, data):
        frame, shadow = data
        if self.register_at("SYNC_CONTROL", time):
            self.request = data
            return
        if len(self.runs) > 1 or self.lost_at is not None:
            raise ScheduleError(f"timed commit at frame {frame} after a reference loss; use the sync")
        self.timed[frame] = shadow

    def on_inbound(self, time, data):
        index, kind, words = data
        accepted = kind == "good" and not self.link_is_down(time)
        self.inbound.append((time, index, kind, accepted))
        if not accepted:
            return
        settings = self.loop_settings
        active = (settings["loop"] == 1) & (settings["enable"] == 1) & ~self.frozen(time)
        gains = {name: settings[name].copy() for name in ("kp", "ki", "limit")}
        self.post(time + UPDATE_CLOCKS, ORDER_READY, "ready",
                  (active, gains, np.asarray(words, dtype=np.int64), len(self.runs)))

    def on_ready(self, time, data):
        active, gains, words, run = data
        if run != len(self.runs):
            return
        integrator, offset = loop_update(self.staged_i, self.taken_o, words, gains["kp"], gains["ki"],
                                         gains["limit"])
        self.staged_i = np.where(active, integrator, self.staged_i)
        self.staged_o = np.where(active, offset, self.staged_o)

    def on_linkloss(self, time, data):
        self.link_down.append(time)

    def on_linkup(self, time, data):
        self.link_up.append(time)

    def on_refloss(self, time, data):
        if self.lost_at is None:
            self.lost_at = time
            self.outages.append([time, None])
            self.events_at = {}

    def on_relock(self, time, data):
        if self.lost_at is not None:
            self.relocked = time

    def on_restart(self, time, data):
        self.outages[-1][1] = time
        self.lost_at = None
        self.fade_log = {}
        self.start_run(time)

    def on_outbound(self, time, window):
        self.send(time)

    def on_timer(self, time, origin):
        if origin != self.timer_origin or self.register_at("SYNC_CONTROL", time):
            return
        self.send(time)
        self.post(time + FREE_RUNNING_PERIOD, ORDER_TIMER, "timer", origin)

    def send(self, time):
        frame, freq = self.latest
        frame_header = link.header(frame, link.TYPE_FREQUENCIES)
        crc = link.frame_crc(frame_header, freq, 32)
        self.outbound.append((time, frame_header, comb.signed(freq, 32).copy(), crc))

    # Outputs

    def finish(self):
        case = self.case
        samples = case.frames * comb.HOP
        i_word = np.zeros(samples, dtype=np.int64)
        q_word = np.zeros(samples, dtype=np.int64)
        clip = np.zeros(samples, dtype=np.int64)
        comb_mode = comb.MODE_PATTERN if case.mode == comb.MODE_PATTERN else comb.MODE_COMB
        results = []
        for index, (origin, record) in enumerate(self.runs):
            record.truncate(self.stepped[index])
            result = record.finish(case.gain, comb_mode, case.pattern, case.test_word)
            results.append((origin, result))
            first = origin * SAMPLES_PER_CLOCK
            stop = samples
            if index < len(self.outages):
                stop = min(stop, self.outages[index][0] * SAMPLES_PER_CLOCK)
            count = max(0, min(stop - first, result.i_word.size))
            i_word[first:first + count] = result.i_word[:count]
            q_word[first:first + count] = result.q_word[:count]
            clip[first:first + count] = result.clip[:count]

        # Output mode and single-tone settings of every sample
        n = np.arange(samples)
        settings = {}
        for name in ("OUT_CONTROL", "SINGLE_FREQ", "SINGLE_AMP", "SINGLE_IQ"):
            values = np.zeros(samples, dtype=np.int64)
            for time, value in self.register_log[name]:
                values[n >= time * SAMPLES_PER_CLOCK] = value
            settings[name] = values
        mode = settings["OUT_CONTROL"] & 3
        single = mode == comb.MODE_SINGLE
        if single.any():
            segment = np.cumsum(np.concatenate(([single[0]], single[1:] & ~single[:-1])))
            for number in np.unique(segment[single]):
                where = single & (segment == number)
                iq = settings["SINGLE_IQ"][where]
                words = comb.single_tone(settings["SINGLE_FREQ"][where], settings["SINGLE_AMP"][where],
                                         iq & 0xFFFF, (iq >> 16) & 0xFFFF)
                i_word[where], q_word[where], clip[where] = words
        silent = mode == comb.MODE_MUTE
        for lost, restart in self.outages:
            end = samples if restart is None else (restart + comb.MUTED_FRAMES * FRAME_CLOCKS) * SAMPLES_PER_CLOCK
            silent |= (n >= lost * SAMPLES_PER_CLOCK) & (n < end)
        i_word[silent] = q_word[silent] = clip[silent] = 0

        card = comb.Result()
        card.runs = results
        card.frames = case.frames
        card.i_word, card.q_word, card.clip = i_word, q_word, clip
        card.outbound = self.outbound
        card.inbound = self.inbound
        card.windows = self.windows
        card.landings = self.landings
        card.outages = self.outages
        return card


def run(case):
    return Card(case).run()
