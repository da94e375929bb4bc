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
# Settling guard measured by model/measure/settling.py, in control clocks
SETTLING_SAMPLES = 641
GUARD_CLOCKS = -(-SETTLING_SAMPLES // SAMPLES_PER_CLOCK)
MINIMUM_WINDOW = FRAME_CLOCKS + 2 * GUARD_CLOCKS
# Inbound frame: header event ahead of the CRC event, CRC to validated
HEADER_LEAD = 174
VALIDATE_CLOCKS = 8
STATUS_LAG = 6
SETTLED_EDGES = 3
# Host commit with the sync enabled: copy time, and bank release after a landing
HOST_COPY_CLOCKS = 256
HOST_RELEASE_CLOCKS = 128
OUTBOUND_DELAY = 32
# With the sync off, an outbound frame at the start of every 16th frame of the run
FREE_RUNNING_FRAMES = 16
FREE_RUNNING_PERIOD = FREE_RUNNING_FRAMES * FRAME_CLOCKS
RESTART_CLOCKS = 64
MUTE_BOUND_CLOCKS = 625
SLEW = comb.ORDINARY_STEP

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
(ORDER_WRITE, ORDER_REFERENCE, ORDER_LINK_STATE, ORDER_STATUS, ORDER_SYNC, ORDER_INBOUND, ORDER_VALIDATE,
 ORDER_REQUEST, ORDER_OPEN, ORDER_CUTOFF, ORDER_OFFER, ORDER_OUTBOUND, ORDER_TIMER) = range(13)


class ScheduleError(ValueError):
    pass


def clamp(value, low, high):
    return np.minimum(np.maximum(value, low), high)


def loop_update(integrator, error, kp, ki, limit):
    """Integrator and unslewed target of the proportional-integral loops, all arrays of 128 tones."""
    error = comb.signed(error, 16)
    integrator = clamp(integrator + ((comb.signed(ki, 16) * error) >> 4), -limit, limit)
    target = clamp(integrator + ((comb.signed(kp, 16) * error) >> 4), -limit, limit)
    return integrator, target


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
        self.integrator = zeros()
        self.target = zeros()
        self.updated = zeros()
        self.validated = False
        self.settings_log = [(0, {name: zeros() for name in ("kp", "ki", "limit", "loop", "enable")})]
        self.fade_log = {}
        self.fade_in_ends = []
        self.link = link.LinkMonitor(self.register_log["SYNC_CONTROL"])
        self.inbound = []
        self.validations = []
        self.events = []

        # Commits
        self.request = None
        self.copy_serial = 0
        self.copying = False
        self.release = 0
        self.landings = []
        self.timed = {}
        self.events_at = {}
        self.latest = (0, zeros())
        self.outbound = []
        self.timer_grids = []

        # Synthesis runs
        self.runs = []
        self.stepped = []
        self.stage = None
        self.origin = None
        self.frame = 0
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
        self.start_timer(0)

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
        self.integrator[:] = 0
        self.validated = False
        self.fade_log = {}
        self.fade_in_ends = [[] for _ in range(comb.TONES)]
        self.events_at = {}

    def frame_time(self, frame):
        return self.origin + frame * FRAME_CLOCKS

    def running(self):
        return self.stage is not None and self.lost_at is None

    def step_frame(self):
        frame = self.frame
        landed = False
        targets = None
        event = self.events_at.pop(frame, None)
        if event is not None:
            if event["shadow"] is not None:
                self.land(event["shadow"], frame)
            targets = event["targets"]
            landed = True
        if frame in self.timed:
            self.land(self.timed.pop(frame), frame)
            landed = True

        stage = self.stage
        beats = stage.step(self.active, self.generation, frame, targets)
        self.record.record(frame, stage, beats)
        self.stepped[-1] = frame + 1

        # Status as the control domain learns it, STATUS_LAG frames later
        self.fade_log[frame] = stage.frame_fade.copy()
        ended = (stage.frame_fade == comb.FADE_IN) & (stage.frame_fcount == comb.CROSSFADE_FRAMES)
        for tone in np.flatnonzero(ended):
            self.fade_in_ends[tone].append(frame)
        if stage.switched.any():
            self.post(self.frame_time(frame + STATUS_LAG), ORDER_STATUS, "switch",
                      (len(self.runs), stage.switched.copy()))

        if landed or (frame == 0):
            self.latest = (frame, stage.frame_freq.copy())
        self.frame += 1

    def land(self, shadow, frame):
        self.active = comb.HostTable.from_shadow(shadow)
        self.generation = (self.generation + 1) & 0xFF
        settings = {name: np.asarray(shadow[name], dtype=np.int64).copy() for name in self.settings_log[0][1]}
        self.settings_log.append((self.frame_time(frame), settings))
        self.landings.append((len(self.runs) - 1, frame, shadow))

    # Loops

    def settings_at(self, time):
        return [settings for when, settings in self.settings_log if when <= time][-1]

    def frozen(self, header):
        """Tones whose loop ignores the words of a frame whose header arrives at this clock.

        The control domain sees the fade state of frame f from the start of
        frame f + STATUS_LAG, and the end of a fade-in at frame f from the end
        of frame f + STATUS_LAG. Sync edges count from that clock on, up to the
        clock before the header.
        """
        frame = (header - self.origin) // FRAME_CLOCKS
        fading = np.zeros(comb.TONES, dtype=bool)
        if frame - STATUS_LAG in self.fade_log:
            fading = self.fade_log[frame - STATUS_LAG] != comb.FADE_NONE
        edges = np.array(self.sync_edges, dtype=np.int64)
        settled = np.ones(comb.TONES, dtype=bool)
        for tone, ends in enumerate(self.fade_in_ends):
            known = [self.frame_time(end + 1 + STATUS_LAG) for end in ends]
            known = [time for time in known if time <= header]
            if known:
                count = ((edges >= known[-1]) & (edges < header)).sum()
                settled[tone] = count >= SETTLED_EDGES
        return fading | ~settled

    # Main loop

    def run(self):
        self.load()
        self.start_run(0)
        while True:
            next_frame = self.frame_time(self.frame) if self.running() and self.frame < self.record.frames else None
            next_event = self.queue[0][0] if self.queue else None
            if next_frame is None and next_event is None:
                break
            if next_event is None or (next_frame is not None and next_frame < next_event):
                self.step_frame()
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
                if self.request is not None or self.copying:
                    raise ScheduleError(f"SYNC_CONTROL is cleared at {time} while a host commit waits for a window")
        self.registers[name] = value
        self.register_log[name].append((time, value))

    def on_sync(self, time, pin_time):
        self.sync_edges.append(time)
        self.link.tick(time)
        if self.relocked is not None and self.lost_at is not None:
            self.post(time + RESTART_CLOCKS, ORDER_REFERENCE, "restart")
            self.start_timer(time + RESTART_CLOCKS)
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
        shadow = self.request
        self.request = None
        targets = (self.target.copy(), self.updated.copy()) if self.validated else None
        self.validated = False
        self.events_at[window.frame] = {"targets": targets, "shadow": shadow}
        self.events.append((time, window.frame, shadow is not None, targets))
        if shadow is not None:
            self.release = self.frame_time(window.frame) + HOST_RELEASE_CLOCKS

    def on_request(self, time, data):
        frame, shadow = data
        if self.register_at("SYNC_CONTROL", time):
            # A new request replaces a waiting one, whose bank the copy overwrites
            self.request = None
            self.copying = True
            self.copy_serial += 1
            start = max(time, self.release)
            self.post(start + HOST_COPY_CLOCKS, ORDER_OFFER, "offer", (self.copy_serial, shadow))
            return
        if len(self.runs) > 1 or self.lost_at is not None:
            raise ScheduleError(f"timed commit at frame {frame} after a reference loss; use the sync")
        self.timed[frame] = shadow

    def on_offer(self, time, data):
        serial, shadow = data
        if serial == self.copy_serial:
            self.request = shadow
            self.copying = False

    def on_inbound(self, time, data):
        index, kind, words = data
        passed = kind == "good" and self.link.arrives(time)
        accepted = passed and self.link.accepting(time)
        if passed:
            self.link.passed(time)
        self.inbound.append((time, index, kind, accepted))
        header = time - HEADER_LEAD
        if not accepted or not self.running() or header < self.origin:
            return
        settings = self.settings_at(header)
        active = (settings["loop"] == 1) & (settings["enable"] == 1) & ~self.frozen(header)
        gains = {name: settings[name].copy() for name in ("kp", "ki", "limit")}
        self.post(time + VALIDATE_CLOCKS, ORDER_VALIDATE, "validate",
                  (len(self.runs), active, gains, np.asarray(words, dtype=np.int64)))

    def on_validate(self, time, data):
        run, active, gains, words = data
        if run != len(self.runs) or not self.running():
            return
        integrator, target = loop_update(self.integrator, words, gains["kp"], gains["ki"], gains["limit"])
        self.integrator = np.where(active, integrator, self.integrator)
        self.target = np.where(active, target, 0)
        self.updated = active.astype(np.int64)
        self.validated = True
        self.validations.append((time, self.integrator.copy(), self.target.copy(), self.updated.copy()))

    def on_switch(self, time, data):
        """A far-retune switch reaches the control domain: clear i, and drop a validated frame that updated the tone."""
        run, switched = data
        if run != len(self.runs) or not self.running():
            return
        self.integrator[switched] = 0
        if self.validated and (self.updated[switched] == 1).any():
            self.validated = False

    def on_linkloss(self, time, data):
        self.link.clock_stopped(time)

    def on_linkup(self, time, data):
        self.link.clock_started(time)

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
        self.release = time
        self.start_run(time)

    def on_outbound(self, time, window):
        self.send(time)

    def start_timer(self, origin):
        """Free-running sends on the frame grid of a run, which replaces the grid before it at origin - 64."""
        if self.timer_grids:
            self.timer_grids[-1][1] = origin - RESTART_CLOCKS
        self.timer_grids.append([origin, None])
        self.post(origin + FREE_RUNNING_PERIOD, ORDER_TIMER, "timer", len(self.timer_grids) - 1)

    def on_timer(self, time, grid):
        last = self.timer_grids[grid][1]
        if last is not None and time > last:
            return
        if not self.register_at("SYNC_CONTROL", time):
            self.send(time)
        self.post(time + FREE_RUNNING_PERIOD, ORDER_TIMER, "timer", grid)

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
        card.validations = self.validations
        card.events = self.events
        card.windows = self.windows
        card.landings = self.landings
        card.outages = self.outages
        return card


def run(case):
    return Card(case).run()
