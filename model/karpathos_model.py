import math

STATIONS = 8
BEAMS = 4
CHANNELS = 4
STATION_BEAMS = STATIONS * BEAMS
FRAME_BEATS = 16
BASELINES = 36
DUMP_WORDS = CHANNELS * BEAMS * BASELINES
FRAMES_PER_CHANNEL = 256
COUNTER_MAX = 0xFFFF

QUARTER = [round(127 * math.sin(2 * math.pi * (k + 0.5) / 256)) for k in range(64)]

PAIRS = [(a, b) for a in range(STATIONS) for b in range(a, STATIONS)]


class ModelError(Exception):
    pass


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def phasor(phase):
    quadrant = (phase >> 6) & 3
    k = phase & 63
    cos = QUARTER[63 - k]
    sin = QUARTER[k]
    return [(cos, sin), (-sin, cos), (-cos, -sin), (sin, -cos)][quadrant]


def requantize(value):
    return max(-7, min(7, (value + 1024) >> 11))


def rotate(sample, phase):
    real, imag = sample
    cos, sin = phasor(phase)
    return (requantize(real * cos + imag * sin),
            requantize(imag * cos - real * sin))


def product(x, y):
    return (x[0] * y[0] + x[1] * y[1],
            x[1] * y[0] - x[0] * y[1])


def baseline_index(a, b):
    return 8 * a - a * (a - 1) // 2 + (b - a)


def dump_address(n):
    channel = n // 144
    slot = (n % 144) // 8
    bank = n % 8
    return channel, bank // 2, 18 * (bank % 2) + slot


def unpack_samples(tdata):
    samples = []
    for half in (tdata & 0xFFFF, (tdata >> 16) & 0xFFFF):
        samples.append((signed(half, 8), signed(half >> 8, 8)))
    return samples


def pack_word(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# SETTINGS

class Settings:
    def __init__(self, phase, rate, length):
        if len(phase) != STATION_BEAMS or len(rate) != STATION_BEAMS:
            raise ModelError("settings need 32 phases and 32 rates")
        self.phase = [p & 0xFFFFFF for p in phase]
        self.rate = [r & 0xFFFF for r in rate]
        self.length = length & 0xFF

    @property
    def frames(self):
        return 4 * (self.length + 1)


# CORRELATOR

class Correlator:
    def __init__(self):
        self.valid = False
        self.phase = [0] * STATION_BEAMS
        self.rate = [0] * STATION_BEAMS
        self.length = 0
        self.pending = None
        self.pending_restart = False
        self.refused = False
        self.open = False
        self.frame = []
        self.dropped_frames = 0
        self.discarded_frames = 0
        self.closed = 0
        self.dumps = []

    def counters(self):
        return {"DROPPED_FRAMES": self.dropped_frames,
                "DISCARDED_FRAMES": self.discarded_frames,
                "REFUSED": int(self.refused),
                "CLOSED": self.closed & 0xFFFF}

    # Input stream

    def beat(self, tdata, tuser, tlast):
        if not self.valid:
            raise ModelError("beat offered while settings are invalid (s_axis_tready low)")
        if not self.open:
            self._open()
        self.frame.append((tdata & 0xFFFFFFFF, tuser & 3))
        if tlast:
            self._end_frame()

    def _open(self):
        self.open = True
        self.well_formed = 0
        self.channel_frames = [0] * CHANNELS

        # Zeroed sums give what the hardware gets by letting a channel's first frame overwrite
        self.sums = [[[[0, 0] for _ in range(BASELINES)] for _ in range(BEAMS)]
                     for _ in range(CHANNELS)]

    def _end_frame(self):
        beats = self.frame
        self.frame = []
        channel = beats[0][1]
        if len(beats) == FRAME_BEATS and all(user == channel for _, user in beats):
            self.well_formed += 1
            if self.channel_frames[channel] < FRAMES_PER_CHANNEL:
                self.channel_frames[channel] += 1
                self._accumulate(channel, beats)
            else:
                self.discarded_frames = min(self.discarded_frames + 1, COUNTER_MAX)
        else:
            self.dropped_frames = min(self.dropped_frames + 1, COUNTER_MAX)

        for i in range(STATION_BEAMS):
            self.phase[i] = (self.phase[i] + signed(self.rate[i], 16)) & 0xFFFFFF

        if self.well_formed == 4 * (self.length + 1) or self.pending_restart:
            self._close()

    def _accumulate(self, channel, beats):
        samples = []
        for tdata, _ in beats:
            samples.extend(unpack_samples(tdata))

        # Sample s belongs to station-beam s, phase read before the advance
        rotated = [rotate(samples[s], self.phase[s] >> 16) for s in range(STATION_BEAMS)]

        for beam in range(BEAMS):
            stations = rotated[STATIONS * beam:STATIONS * (beam + 1)]
            for baseline, (a, b) in enumerate(PAIRS):
                real, imag = product(stations[a], stations[b])
                total = self.sums[channel][beam][baseline]
                total[0] = signed(total[0] + real, 16)
                total[1] = signed(total[1] + imag, 16)

    def _close(self):
        words = []
        for n in range(DUMP_WORDS):
            channel, beam, baseline = dump_address(n)
            real, imag = self.sums[channel][beam][baseline]
            words.append(pack_word(real, imag))
        self.dumps.append(words)
        self.open = False
        self.closed += 1
        if self.pending is not None:
            self._apply(self.pending)

    # Register ring

    def commit(self, settings, restart=False):
        if self.pending is not None:
            self.refused = True
            return False
        if not self.open:
            self._apply(settings)
            return True
        self.pending = settings
        self.pending_restart = restart
        if restart and not self.frame:
            self._close()
        return True

    def _apply(self, settings):
        self.phase = list(settings.phase)
        self.rate = list(settings.rate)
        self.length = settings.length
        self.valid = True
        self.pending = None
        self.pending_restart = False


def run(events):
    model = Correlator()
    for event in events:
        kind = event[0]
        if kind == "beat":
            model.beat(*event[1:])
        elif kind == "commit":
            model.commit(*event[1:])
        elif kind == "idle":
            # Gaps in the stream change no result, only the timing
            continue
        else:
            raise ModelError("unknown event %r" % (kind,))
    return model.dumps, model.counters()


# READ SIDE

class ReadSide:
    """The clk_rd counter, which only rst_rd_n clears."""

    def __init__(self):
        self.padded_words = 0

    def pad(self, words):
        self.padded_words = min(self.padded_words + words, COUNTER_MAX)

    def reset(self):
        self.padded_words = 0
