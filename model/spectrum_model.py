from collections import deque

NUM_BINS = 32
POINTS = 128
RESET_MARKER = 63 << 58

ADDRESS = {
    "ID": 0x000,
    "LINK_STATUS": 0x004,
    "CTRL": 0x010,
    "STATUS": 0x014,
    "ROI_LENGTH": 0x020,
    "CAL_C0": 0x024,
    "CAL_C1": 0x028,
    "CAL_C2": 0x02C,
    "BIN_ORIGIN": 0x030,
    "BIN_SCALE": 0x034,
    "SHOT_LIMIT": 0x038,
    "ID_WINDOW": 0x03C,
    "NUM_BINS": 0x040,
    "SHOTS_ACCEPTED": 0x080,
    "DROP_META": 0x084,
    "DROP_FRAME": 0x088,
    "DROP_ID_ERROR": 0x08C,
    "DROP_OUT_OF_RANGE": 0x090,
    "DROP_FULL_BIN": 0x094,
    "DROP_FLUSHED": 0x098,
    "FRAME_ERRORS": 0x09C,
}

COUNTERS = ["SHOTS_ACCEPTED", "DROP_META", "DROP_FRAME", "DROP_ID_ERROR",
            "DROP_OUT_OF_RANGE", "DROP_FULL_BIN", "DROP_FLUSHED", "FRAME_ERRORS"]
LOSS_COUNTERS = COUNTERS[1:]   # any count here sets STATUS.DROPPED

FIELD_BITS = {"ROI_LENGTH": 8, "CAL_C0": 24, "CAL_C1": 24, "CAL_C2": 16, "BIN_ORIGIN": 26,
              "BIN_SCALE": 16, "SHOT_LIMIT": 16, "ID_WINDOW": 16}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def valid_roi(value):
    return 8 <= value <= 128 and value % 4 == 0


class Config:
    def __init__(self, roi=128, c0=0, c1=0, c2=0, origin=0, scale=1, shot_limit=0xFFFF,
                 id_window=256, num_bins=NUM_BINS):
        self.roi = roi
        self.c0 = c0
        self.c1 = c1
        self.c2 = c2
        self.origin = origin
        self.scale = scale
        self.shot_limit = shot_limit
        self.id_window = id_window
        self.num_bins = num_bins

    def rows(self):
        return self.roi // 4

    def register_writes(self):
        """Register values as written over APB, fields in their low bits."""
        values = {
            "ROI_LENGTH": self.roi,
            "CAL_C0": self.c0,
            "CAL_C1": self.c1,
            "CAL_C2": self.c2,
            "BIN_ORIGIN": self.origin,
            "BIN_SCALE": self.scale,
            "SHOT_LIMIT": self.shot_limit,
            "ID_WINDOW": self.id_window,
        }
        return [(ADDRESS[name], value & ((1 << FIELD_BITS[name]) - 1)) for name, value in values.items()]


# METADATA

def metadata_word(pulse_id, nominal, edge, arrival):
    return ((pulse_id & 0xFFFFFFFF) << 64) | ((nominal & 0xFFFFFF) << 40) | ((edge & 0xFFFF) << 24) | (arrival & 0xFFFFFF)


def metadata_fields(word):
    return (word >> 64) & 0xFFFFFFFF, signed(word >> 40, 24), (word >> 24) & 0xFFFF, signed(word, 24)


def edge_time(edge, config):
    q = (config.c2 * edge) >> 16
    s = config.c1 + q
    return config.c0 + ((edge * s) >> 16)


def full_delay(word, config):
    _, nominal, edge, arrival = metadata_fields(word)
    return nominal + arrival + edge_time(edge, config)


def correct(word, config):
    """(in_range, delay, bin) of one metadata word. The delay is None when it does not fit 26 bits."""
    full = full_delay(word, config)
    if not -(1 << 25) <= full < (1 << 25):
        return False, None, None
    offset = full - config.origin
    if offset < 0:
        return False, full, None
    bin_index = (offset * config.scale) >> 24
    return bin_index < config.num_bins, full, bin_index


def metadata_for_delay(pulse_id, full, config, edges):
    """A metadata word whose full-precision delay is full, trying the given edge positions in turn."""
    for edge in edges:
        rest = full - edge_time(edge, config)
        nominal = max(-(1 << 23), min((1 << 23) - 1, rest))
        arrival = rest - nominal
        if -(1 << 23) <= arrival < (1 << 23):
            return metadata_word(pulse_id, nominal, edge, arrival)
    raise ValueError(f"no metadata word reaches delay {full}")


# FRAMES

def beat_word(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= (sample & 0xFFFF) << (16 * lane)
    return word


def beat_samples(word):
    return [signed(word >> (16 * lane), 16) for lane in range(4)]


class Frame:
    def __init__(self, pulse_id, beats):
        self.pulse_id = pulse_id & 0xFFFFFFFF
        self.beats = list(beats)


# ACCUMULATOR

class SpectrumAccumulator:
    def __init__(self, config):
        self.config = config
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.dropped = False
        self.metadata = deque()
        self.frames = deque()
        self.accepted_bins = []
        self.clear()

    def clear(self):
        bins = self.config.num_bins
        self.sums = [[0] * POINTS for _ in range(bins)]
        self.squares = [[0] * POINTS for _ in range(bins)]
        self.counts = [0] * bins
        self.delay_sums = [0] * bins

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.dropped = False

    def _count(self, name, events=1):
        self.counters[name] += events
        if events and name in LOSS_COUNTERS:
            self.dropped = True

    def take_metadata(self, word):
        self.metadata.append(((word >> 64) & 0xFFFFFFFF, correct(word, self.config)))
        self._pair()

    def take_frame(self, frame):
        self.frames.append(frame)
        self._pair()

    def _count_frame(self, frame):
        if len(frame.beats) != self.config.rows():
            self._count("FRAME_ERRORS")

    def _pair(self):
        window = self.config.id_window
        while self.metadata and self.frames:
            pulse_id, corrected = self.metadata[0]
            frame = self.frames[0]
            difference = signed(frame.pulse_id - pulse_id, 32)
            if difference == 0:
                self.metadata.popleft()
                self.frames.popleft()
                self._shot(corrected, frame)
            elif 0 < difference <= window:
                self.metadata.popleft()
                self._count("DROP_META")
            elif -window <= difference < 0:
                self.frames.popleft()
                self._count("DROP_FRAME")
                self._count_frame(frame)
            else:
                self.metadata.popleft()
                self.frames.popleft()
                self._count("DROP_ID_ERROR")
                self._count_frame(frame)

    def _shot(self, corrected, frame):
        in_range, delay, bin_index = corrected
        self._count_frame(frame)
        if not in_range:
            self._count("DROP_OUT_OF_RANGE")
            return
        if self.counts[bin_index] >= self.config.shot_limit:
            self._count("DROP_FULL_BIN")
            return
        self._count("SHOTS_ACCEPTED")
        self.accepted_bins.append(bin_index)
        self.counts[bin_index] += 1
        self.delay_sums[bin_index] += delay
        for row, word in enumerate(frame.beats[:self.config.rows()]):
            for lane, sample in enumerate(beat_samples(word)):
                point = 4 * row + lane
                self.sums[bin_index][point] = (self.sums[bin_index][point] + sample) & 0xFFFFFFFF
                self.squares[bin_index][point] = (self.squares[bin_index][point] + sample * sample) & ((1 << 48) - 1)

    def flush(self):
        """Clearing ENABLE: every metadata word still unpaired and the frame waiting at the input are flushed."""
        self._count("DROP_FLUSHED", len(self.metadata) + len(self.frames))
        for frame in self.frames:
            self._count_frame(frame)
        self.metadata.clear()
        self.frames.clear()

    def readout(self):
        """The packet as (data, last) beats. The histograms are cleared."""
        beats = []
        for bin_index in range(self.config.num_bins):
            header = (bin_index << 58) | ((self.counts[bin_index] & 0xFFFF) << 42) | (self.delay_sums[bin_index] & ((1 << 42) - 1))
            beats.append(header)
            for row in range(self.config.rows()):
                sums = self.sums[bin_index][4 * row:4 * row + 4]
                squares = self.squares[bin_index][4 * row:4 * row + 4]
                beats.append((sums[1] << 32) | sums[0])
                beats.append((sums[3] << 32) | sums[2])
                beats.extend(squares)
        self.clear()
        return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]

    def counter_values(self):
        return [(ADDRESS[name], self.counters[name] & 0xFFFFFFFF) for name in COUNTERS]
