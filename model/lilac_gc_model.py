import heapq
from dataclasses import dataclass, field

import numpy as np

# SIZES
NUM_CLUSTERS = 3
FIR_TAPS = 48
CLUSTER_TAPS = 16
WINDOW = 1024
ADAPT_LEN = 512
HIST_WORDS = 1024
TAPS_IIR_BASE = 48
TAPS_DELAY_BASE = 128
MAIN_TAP = 1
DELAY_MIN = 2
DELAY_MAX = 1008
SIGNS = (1, -1, 1, -1, -1, 1, -1, 1)          # positions 1 to 8
LOAD_COUNT = NUM_CLUSTERS + FIR_TAPS + CLUSTER_TAPS * NUM_CLUSTERS + 1
LOAD_OFFSET = 255                              # load address of the level offset, not a u_taps word
CHIP_IDS = {"1.0": 0x4C470001, "1.1": 0x4C470002, "1.2": 0x4C470003}  # ID of each release

# REGISTERS
REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_SYNC_LEVEL = 0x03
REG_GCR_LINE = 0x04
REG_GCR_OFFSET = 0x05
REG_ADAPT_FIRST = 0x06
REG_STEP = 0x07
REG_LEAK_SHIFT = 0x08
REG_IIR_CLAMP = 0x09
REG_GHOST_MIN = 0x0A
REG_FIELD_COUNT = 0x0B
REG_UPDATE_COUNT = 0x0C
REG_SEQ_COUNT = 0x0D
REG_MAIN_LAG = 0x0E
REG_LEVEL = 0x0F
REG_DELAY0 = 0x10

CTRL_ADAPT_EN = 1 << 0
CTRL_CORR_EN = 1 << 1
CTRL_REF_VALID = 1 << 2
CTRL_CORE_RESET = 1 << 3
CTRL_LOAD_TAPS = 1 << 4
CTRL_BIST_RUN = 1 << 5

STATUS_ADAPTER_BUSY = 1 << 1
STATUS_CORRELATOR_BUSY = 1 << 2
STATUS_CLAMPED = 1 << 6                        # from release 1.1

# Writable registers: reset value and the bits that are kept.
WRITABLE = {
    REG_CTRL: (0, 0x0F),
    REG_SYNC_LEVEL: (128, 0x3FF),
    REG_GCR_LINE: (19, 0x3FF),
    REG_GCR_OFFSET: (130, 0x3FF),
    REG_ADAPT_FIRST: (16, 0x3FF),
    REG_STEP: (4, 0x3F),
    REG_LEAK_SHIFT: (12, 0x1F),
    REG_IIR_CLAMP: (768, 0xFFF),
    REG_GHOST_MIN: (0x4000, 0xFFFFFFFF),
}

# SPI TARGETS
TARGET_REGS = 0
TARGET_HIST = 1
TARGET_REF = 2
TARGET_CAP_IN = 3
TARGET_CAP_OUT = 4
TARGET_ACC_A = 5
TARGET_ACC_B = 6
TARGET_EST = 7
TARGET_TAPS = 8
MEMORY_SHAPE = {                               # words, bits
    TARGET_HIST: (1024, 16),
    TARGET_REF: (1024, 16),
    TARGET_CAP_IN: (1024, 16),
    TARGET_CAP_OUT: (1024, 16),
    TARGET_ACC_A: (1024, 32),
    TARGET_ACC_B: (1024, 32),
    TARGET_EST: (1024, 32),
    TARGET_TAPS: (256, 32),
}


# NUMBER FORMATS
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def signed(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def tap_word(value):
    """A 24-bit tap as stored in u_taps, sign-extended to 32 bits."""
    return value & 0xFFFFFFFF


def tap_value(word):
    return signed(word, 24)


def working_tap(word):
    return tap_value(word) >> 12


@dataclass
class Timing:
    """Where the specification leaves a latency free, one choice of it.

    Every figure is in samples. A load takes effect for the output whose index
    is the given sample index and every later one.
    """
    update_loads_after: int = 1        # window end to the first load of an update
    load_spacing: int = 1              # between consecutive loads
    load_taps_after: int = 1           # LOAD_TAPS write, or a start after a placement, to the first load
    placement_after: int = 16384       # seq_done to placement
    exact_placement: bool = False      # placement at the run time of a correlation alone, in cycles


# Bounds that the bench assumes where the specification gives none.
UPDATE_LOADS_EARLIEST = 1024           # the update streams the captures for about 30,000 cycles first
UPDATE_LOADS_LATEST = 8580             # half of the shortest accepted field
LOAD_TAPS_LATEST = 48
PLACEMENT_EARLIEST = 8192
PLACEMENT_LATEST = 40960


def timing_variants():
    """The choices that the case generator runs to find what a bench can check."""
    spread = max(1, (UPDATE_LOADS_LATEST - UPDATE_LOADS_EARLIEST) // LOAD_COUNT)
    variants = [
        Timing(UPDATE_LOADS_EARLIEST, 1, 1, PLACEMENT_EARLIEST),
        Timing(UPDATE_LOADS_LATEST - LOAD_COUNT, 1, LOAD_TAPS_LATEST - LOAD_COUNT // 8, PLACEMENT_LATEST),
        Timing(UPDATE_LOADS_EARLIEST, spread, 1, PLACEMENT_EARLIEST),
        Timing(UPDATE_LOADS_LATEST // 3, 7, LOAD_TAPS_LATEST // 2, PLACEMENT_LATEST),
    ]
    return variants


# CORRELATION RUN TIME
# Cycles of a correlation alone on its memories with the adapter idle
# (Lilac-GC specification, Correlator, Run time). Edge 8n starts the slot
# of sample n.
CORRELATION_START = 19                 # edge that starts phase 3 of slot n + 2
LANES = 4
PASSES = WINDOW // LANES
FIRST_READS = 6
PASS_PIPELINE = 9                      # multiply-accumulate stages and four u_est writes
SEARCH_FLUSH = 3
SCAN_FLUSH = 5
ACQUIRE = 2
WORDS_PER_MOVE = CLUSTER_TAPS + 1      # zeroed taps and the delay


def scan_read_cycles(clusters=NUM_CLUSTERS):
    """From the start edge to the edge that ends the scan's delay reads."""
    estimate = FIRST_READS + sum(WINDOW - LANES * p + PASS_PIPELINE for p in range(PASSES))
    return estimate + SEARCH_FLUSH + clusters + 2


def decide_cycles(lag0, delays, clusters=NUM_CLUSTERS):
    """From the start edge to the edge that ends DECIDE, on which placing rises."""
    first = lag0 + 47
    last = min(lag0 + 1012, WINDOW - 1)
    candidates = last - first + 1 if first < WINDOW else 0
    spans = sum(min(CLUSTER_TAPS, WINDOW - lag0 - d) if lag0 + d < WINDOW else 0 for d in delays)
    choice = clusters * clusters + clusters * (clusters + 1) + 1
    scan = 1 + candidates + clusters + spans + SCAN_FLUSH
    return scan_read_cycles(clusters) + scan + choice


def correlation_cycles(lag0, delays, moved, clusters=NUM_CLUSTERS):
    """From the edge that sets STATUS bit 2 to the edge that clears it."""
    writes = sum(WORDS_PER_MOVE if c in moved else 1 for c in range(clusters)) + 1 if moved else 0
    return decide_cycles(lag0, delays, clusters) + ACQUIRE + clusters + 2 + writes + 1


# FRONT END
@dataclass
class Window:
    start: int                         # sample index of w = 0
    field: int                         # field count when the window began
    adapt_first: int = 16


@dataclass
class FrontEndResult:
    line_flag: np.ndarray
    field_starts: list
    windows: list
    field_count: np.ndarray           # field count after each sample


def front_end(adc, sync_level=128, gcr_line=19, gcr_offset=130, adapt_first=16):
    """Sync slicer, line and field counts and GCR windows over a whole stream."""
    count = len(adc)
    line_flag = np.zeros(count, dtype=np.int8)
    field_count_trace = np.zeros(count, dtype=np.int64)
    low = np.asarray(adc) < sync_level
    run = 0
    run_start = 0
    line_count = 0
    hsync_since_field = 0
    field_count = 0
    windows = []
    field_starts = []
    window_end = -1
    field_has_window = False
    for n in range(count):
        if low[n]:
            if run == 0:
                run_start = n
            run = min(run + 1, 1023)
        elif run:
            if 48 <= run <= 127:
                line_flag[n] = 1
                line_count = min(line_count + 1, 1023)
                hsync_since_field += 1
                # a window that would open while another is still open is dropped
                if line_count == gcr_line and not field_has_window and n > window_end:
                    start = run_start + gcr_offset
                    windows.append(Window(start, field_count, adapt_first))
                    window_end = start + WINDOW - 1
                    field_has_window = True
            elif run >= 256 and hsync_since_field >= 4:
                field_count += 1
                field_starts.append(n)
                line_count = 0
                hsync_since_field = 0
                field_has_window = False
            run = 0
        field_count_trace[n] = field_count & 0xFFFF
    return FrontEndResult(line_flag, field_starts, windows, field_count_trace)


# ACCUMULATOR AND SEQUENCE LOCK
@dataclass
class WindowResult:
    window: Window
    end: int                           # sample index of w = 1023
    total: int = 0
    polarity: int = 0                  # +1, -1 or 0 while undefined
    level: int | None = None
    locked_before: bool = False
    locked_after: bool = False
    next_position: int | None = None   # 1 to 8 while locked
    field_ok: bool = False
    field_sign: int = 0                # 1 for minus
    seq_done: bool = False
    seq_buffer: int = 0                # 0 for u_acc_a
    accumulated: bool = False
    written: tuple | None = None       # buffer and contents written in the window


class Accumulator:
    def __init__(self):
        self.sums = []
        self.polarities = []
        self.locked = False
        self.position = None           # position of the next window
        self.accumulating = False
        self.active = 0
        self.buffers = [np.zeros(WINDOW, dtype=np.int64), np.zeros(WINDOW, dtype=np.int64)]
        self.partial = np.zeros(WINDOW, dtype=np.int64)
        self.level = 0

    def window(self, window, x):
        samples = np.asarray(x[window.start:window.start + WINDOW], dtype=np.int64)
        if len(samples) < WINDOW:
            samples = np.concatenate([samples, np.zeros(WINDOW - len(samples), dtype=np.int64)])
        result = WindowResult(window, window.start + WINDOW - 1)
        first = window.adapt_first
        total = int(samples[first:first + ADAPT_LEN].sum())
        result.total = total
        self.sums = (self.sums + [total])[-8:]
        result.locked_before = self.locked

        # accumulate with the expected sign while locked
        result.written = None
        if self.locked:
            position = self.position
            if position == 1:
                self.accumulating = True
            if self.accumulating:
                contribution = SIGNS[position - 1] * samples
                if position == 1:
                    self.partial = contribution.copy()
                else:
                    self.partial = self.partial + contribution
                result.written = (self.active, self.partial.copy())

        # A polarity needs eight sums, and a lock eight polarities, so the
        # first lock after a reset comes at the fifteenth window.
        if len(self.sums) == 8:
            eight = sum(self.sums)
            polarity = 1 if 8 * total > eight else -1
            self.level = eight >> 12
            result.level = self.level
            result.polarity = polarity
            self.polarities = (self.polarities + [polarity])[-8:]

            if self.locked:
                expected = SIGNS[self.position - 1]
                if polarity == expected:
                    result.field_ok = True
                    result.field_sign = 1 if polarity < 0 else 0
                    if self.accumulating:
                        result.accumulated = True
                        if self.position == 8:
                            self.buffers[self.active] = self.partial.copy()
                            result.seq_done = True
                            result.seq_buffer = self.active
                            self.active ^= 1
                    self.position = self.position % 8 + 1
                else:
                    self.locked = False
                    self.accumulating = False
                    self.position = None
            if not self.locked:
                self._try_lock()
        else:
            self.polarities = []
        result.locked_after = self.locked
        result.next_position = self.position
        return result

    def _try_lock(self):
        if len(self.polarities) < 8:
            return
        for rotation in range(8):
            pattern = [SIGNS[(rotation + i) % 8] for i in range(8)]
            if pattern == self.polarities:
                self.locked = True
                self.accumulating = False
                # the newest polarity sits at position rotation + 8, so the next one follows it
                self.position = (rotation + 8) % 8 + 1
                return


def acc_word(value):
    return int(value) & 0xFFFFFFFF


# CORRELATOR
def correlate(acc_words, ref_words):
    """Channel estimate E[0..1023] from an accumulated line and the reference."""
    acc = np.array([sat(signed(word, 32), 16) for word in acc_words], dtype=np.int64)
    ref = np.array([signed(word, 10) for word in ref_words], dtype=np.int64)
    full = np.correlate(acc, ref, mode="full")          # full[k] = sum acc[m + lag] * ref[m]
    lags = full[WINDOW - 1:]
    return [sat(int(value) >> 2, 32) for value in lags]


def main_lag(estimate):
    # |-2^31| is taken as 2^31
    magnitude = [abs(value) for value in estimate]
    best = max(magnitude)
    return magnitude.index(best)


def place(estimate, delays, ghost_min, num_clusters=NUM_CLUSTERS):
    """Cluster placement: returns the main lag, the new delays and the moved clusters."""
    magnitude = [abs(value) for value in estimate]
    lag0 = main_lag(estimate)
    first = lag0 + 47
    last = min(lag0 + 1012, WINDOW - 1)
    peaks = []
    for block in range(first, last + 1, 16):
        lags = range(block, min(block + 16, last + 1))
        best = max(lags, key=lambda lag: (magnitude[lag], -lag))
        if magnitude[best] >= ghost_min:
            peaks.append((magnitude[best], best - lag0))
    peaks.sort(key=lambda peak: (-peak[0], peak[1]))
    peaks = peaks[:num_clusters]

    def strength(delay):
        values = [magnitude[lag0 + delay + j] if lag0 + delay + j < WINDOW else 0 for j in range(CLUSTER_TAPS)]
        return max(values)

    strengths = [strength(delay) for delay in delays]
    held = [False] * num_clusters
    remaining = []
    for magnitude_peak, delay in peaks:
        covering = [c for c in range(num_clusters) if delays[c] <= delay <= delays[c] + 15]
        if covering:
            held[covering[0]] = True
        else:
            remaining.append((magnitude_peak, delay))
    new_delays = list(delays)
    moved = []
    for magnitude_peak, delay in remaining:
        if any(new_delays[c] <= delay <= new_delays[c] + 15 for c in moved):
            continue
        free = [c for c in range(num_clusters) if not held[c]]
        if not free:
            break
        target = min(free, key=lambda c: (strengths[c], c))
        if magnitude_peak > 2 * strengths[target]:
            new_delays[target] = min(max(delay - 4, DELAY_MIN), DELAY_MAX)
            held[target] = True
            moved.append(target)
    return lag0, new_delays, moved


# ADAPTER
# A ghost scales the blanking level along with the picture, so the error is
# taken about the field's own output level and not about the input level.
def field_output_level(cap_out, ref, field_sign, adapt_first):
    sign = -1 if field_sign else 1
    total = 0
    for w in range(adapt_first, adapt_first + ADAPT_LEN):
        total += signed(cap_out[w], 10) - sign * signed(ref[w], 10)
    return total >> 9


def error_signs(cap_out, ref, output_level, field_sign, adapt_first):
    signs = np.zeros(WINDOW, dtype=np.int64)
    sign = -1 if field_sign else 1
    for w in range(adapt_first, adapt_first + ADAPT_LEN):
        error = signed(cap_out[w], 10) - output_level - sign * signed(ref[w], 10)
        signs[w] = (error > 0) - (error < 0)
    return signs


def sign_code(sign):
    return {1: 0b01, -1: 0b11, 0: 0b00}[int(sign)]


def tap_update(taps, cap_in, cap_out, signs, level, output_level, adapt_first, step, leak_shift,
               iir_clamp, num_clusters=NUM_CLUSTERS):
    """One sign-LMS update of every tap word.

    Returns the new u_taps contents, each tap's step term and the cluster
    taps that the clamp held at +-IIR_CLAMP, with +1 or -1 for the side.
    """
    new = list(taps)
    terms = {}
    clamped = {}
    xc = np.array([signed(word, 10) - level for word in cap_in], dtype=np.int64)
    yc = np.array([signed(word, 10) - output_level for word in cap_out], dtype=np.int64)
    pad = 1100
    xc_pad = np.concatenate([np.zeros(pad, dtype=np.int64), xc, np.zeros(pad, dtype=np.int64)])
    yc_pad = np.concatenate([np.zeros(pad, dtype=np.int64), yc, np.zeros(pad, dtype=np.int64)])
    w = np.arange(adapt_first, adapt_first + ADAPT_LEN)
    sgn = signs[w]
    limit = iir_clamp << 12
    for k in range(FIR_TAPS):
        gradient = int(np.dot(sgn, xc_pad[w + 1 - k + pad]))
        term = (gradient * step) >> 4
        terms[k] = term
        new[k] = tap_word(sat(tap_value(taps[k]) - term, 24))
    for c in range(num_clusters):
        delay = taps[TAPS_DELAY_BASE + c] & 0x3FF
        for j in range(CLUSTER_TAPS):
            address = TAPS_IIR_BASE + CLUSTER_TAPS * c + j
            gradient = int(np.dot(sgn, yc_pad[w - delay - j + pad]))
            term = (gradient * step) >> 4
            terms[address] = term
            value = tap_value(taps[address])
            leaked = value - (value >> leak_shift) if leak_shift else value
            updated = sat(leaked - term, 24)
            if updated > limit:
                clamped[address] = 1
            elif updated < -limit:
                clamped[address] = -1
            updated = min(max(updated, -limit), limit)
            new[address] = tap_word(updated)
    return new, terms, clamped


def updated_tap(address, word, term, leak_shift, iir_clamp):
    """The word that an update with this step term leaves for a tap that held word."""
    value = tap_value(word)
    if address < FIR_TAPS:
        return tap_word(sat(value - term, 24))
    leaked = value - (value >> leak_shift) if leak_shift else value
    limit = iir_clamp << 12
    return tap_word(min(max(sat(leaked - term, 24), -limit), limit))


def initial_taps(taps=None, num_clusters=NUM_CLUSTERS):
    taps = list(taps) if taps is not None else [0] * 256
    for address in range(TAPS_IIR_BASE + CLUSTER_TAPS * num_clusters):
        taps[address] = 0
    taps[MAIN_TAP] = 1 << 22
    for c in range(num_clusters):
        taps[TAPS_DELAY_BASE + c] = 100 + 200 * c
    return taps


def load_list(taps, num_clusters=NUM_CLUSTERS, level=0):
    """The loads of an update or of LOAD_TAPS, in their order: (address, value)."""
    loads = [(TAPS_DELAY_BASE + c, taps[TAPS_DELAY_BASE + c] & 0x3FF) for c in range(num_clusters)]
    for address in range(TAPS_IIR_BASE + CLUSTER_TAPS * num_clusters):
        loads.append((address, working_tap(taps[address])))

    # level offset
    taps_sum = sum(value for _, value in loads[num_clusters:])
    loads.append((LOAD_OFFSET, sat(level * (1024 - taps_sum), 24)))
    return loads


# CANCELLER
class Canceller:
    """Output y[n] for every sample, with the working taps changed at given sample indices."""

    def __init__(self, x, num_clusters=NUM_CLUSTERS):
        self.num_clusters = num_clusters
        self.count = len(x)
        self.pad = 1100
        self.x = np.concatenate([np.zeros(self.pad, dtype=np.int64), np.asarray(x, dtype=np.int64),
                                 np.zeros(2, dtype=np.int64)])
        self.y = np.zeros(self.pad + self.count + 2, dtype=np.int64)
        self.done = 0
        self.h = np.zeros(FIR_TAPS, dtype=np.int64)
        self.h[MAIN_TAP] = 1024
        self.g = np.zeros((num_clusters, CLUSTER_TAPS), dtype=np.int64)
        self.delay = [100 + 200 * c for c in range(num_clusters)]
        self.active_from = [0] * num_clusters
        self.offset = 0

    def outputs(self):
        return self.y[self.pad:self.pad + self.count]

    def run_to(self, end):
        """Compute y[done .. end-1] with the taps as they are now."""
        end = min(end, self.count)
        while self.done < end:
            start = self.done
            stop = end
            live = []
            for c in range(self.num_clusters):
                if self.active_from[c] > start:
                    stop = min(stop, self.active_from[c])
                elif self.g[c].any():
                    live.append(c)
            # Short delays are summed sample by sample, the rest a block at a time.
            near = [c for c in live if self.delay[c] < 64]
            far = [c for c in live if c not in near]
            if far:
                stop = min(stop, start + min(self.delay[c] for c in far))
            index = np.arange(start, stop)
            segment = self.x[start + 1 - (FIR_TAPS - 1) + self.pad:stop + 1 + self.pad]
            acc = np.convolve(segment, self.h, mode="valid") + self.offset
            for c in far:
                for j in range(CLUSTER_TAPS):
                    if self.g[c, j]:
                        acc = acc + self.g[c, j] * self.y[index - self.delay[c] - j + self.pad]
            if near:
                y = self.y
                pad = self.pad
                taps = [(self.delay[c], [int(v) for v in self.g[c]]) for c in near]
                base = [int(v) for v in acc]
                for i, n in enumerate(range(start, stop)):
                    total = base[i]
                    for delay, g in taps:
                        newest = n - delay + pad
                        window = y[newest - CLUSTER_TAPS + 1:newest + 1].tolist()
                        total += sum(g[j] * window[CLUSTER_TAPS - 1 - j] for j in range(CLUSTER_TAPS))
                    y[n + pad] = min(max((total + 512) >> 10, -512), 511)
            else:
                self.y[start + self.pad:stop + self.pad] = np.clip((acc + 512) >> 10, -512, 511)
            self.done = stop

    def load(self, index, address, value):
        """A load that takes effect from output index on."""
        self.run_to(index)
        if address == LOAD_OFFSET:
            self.offset = signed(value, 24)
        elif address >= TAPS_DELAY_BASE:
            c = address - TAPS_DELAY_BASE
            if c < self.num_clusters and value != self.delay[c]:
                self.delay[c] = value
                self.g[c] = 0
                self.active_from[c] = index + 16
        elif address < FIR_TAPS:
            self.h[address] = signed(value, 12)
        else:
            c, j = divmod(address - TAPS_IIR_BASE, CLUSTER_TAPS)
            if c < self.num_clusters:
                self.g[c, j] = signed(value, 12)


# CHIP
@dataclass
class Update:
    index: int                         # window end
    before: list
    after: list
    terms: dict
    cap_out: list                      # with the error signs in bits 15:14
    clamped: dict = field(default_factory=dict)       # cluster tap address: +1 or -1


@dataclass
class Event:
    index: int
    kind: str
    args: tuple = ()
    cycle: int | None = None           # of a LOAD_TAPS write: the edge on which it can start the adapter


@dataclass
class Record:
    """What a run of the model leaves for the bench and for the tests."""
    y: np.ndarray = None
    line_flag: np.ndarray = None
    field_count: np.ndarray = None
    windows: list = field(default_factory=list)
    updates: list = field(default_factory=list)       # Update of each tap update
    correlations: list = field(default_factory=list)  # (placement index, estimate, lag0, delays, moved)
    loads: list = field(default_factory=list)         # (first index, last index)
    ignored: list = field(default_factory=list)       # (index, request) refused while busy or in reset
    hung: int | None = None                           # index at which the adapter and the correlator hung


class Chip:
    """The datapath from one datapath reset on, over one stream of ADC codes.

    Register and memory writes are events at sample indices. Every read of a
    memory word or a register takes it as it is at the index of its event.
    A later stream after reset() starts from that reset.
    """

    def __init__(self, registers=None, memories=None, num_clusters=NUM_CLUSTERS, timing=None, revision="1.0"):
        self.num_clusters = num_clusters
        self.timing = timing or Timing()
        self.revision = revision
        self.regs = {address: reset for address, (reset, _) in WRITABLE.items()}
        if registers:
            self.regs.update(registers)
        self.mem = {target: [0] * words for target, (words, _) in MEMORY_SHAPE.items()}
        if memories:
            for target, words in memories.items():
                self.mem[target] = list(words)
        if not memories or TARGET_TAPS not in memories:
            self.mem[TARGET_TAPS] = initial_taps(self.mem[TARGET_TAPS], num_clusters)
        self.update_count = 0
        self.seq_count = 0
        self.main_lag = 0
        self.level = 0
        self.locked = False
        self.position = None
        self.field_count = 0
        self.clamped = False
        self.hung = False
        self.canceller = None

    def ctrl(self, bit):
        return bool(self.regs[REG_CTRL] & bit)

    def run(self, adc, events=()):
        """Simulate a stream. events: Event list of kinds reg, mem and load."""
        adc = np.asarray(adc, dtype=np.int64)
        x = adc - 512
        regs = self.regs
        fe = front_end(adc, regs[REG_SYNC_LEVEL], regs[REG_GCR_LINE], regs[REG_GCR_OFFSET],
                       regs[REG_ADAPT_FIRST])
        canceller = Canceller(x, self.num_clusters)
        self.canceller = canceller
        accumulator = Accumulator()
        record = Record(line_flag=fe.line_flag, field_count=fe.field_count)
        queue = []
        sequence = [0]

        # Loads come first at an index, then everything else in the order it was queued.
        def push(event):
            sequence[0] += 1
            heapq.heappush(queue, (event.index, event.kind != "load", sequence[0], event))

        for event in events:
            if event.cycle is not None and event.index != event.cycle // 8:
                raise ValueError(f"event at {event.index} has its edge {event.cycle} in another slot")
            push(event)
        for window in fe.windows:
            push(Event(window.start + WINDOW - 1, "window", (window,)))
        correlator_busy = False
        adapter_busy_until = -1
        placing = None                 # exact placement from its scan on

        while queue:
            index, _, _, event = heapq.heappop(queue)
            if event.kind == "load":
                canceller.load(index, *event.args)
            elif event.kind == "window":
                canceller.run_to(index + 1)
                window = event.args[0]
                self._capture(window, x, canceller)
                result = accumulator.window(window, x)
                record.windows.append(result)
                if result.level is not None:
                    self.level = result.level
                self.locked = result.locked_after
                self.position = result.next_position
                if result.written is not None:
                    buffer, contents = result.written
                    self.mem[TARGET_ACC_A + buffer] = [acc_word(v) for v in contents]
                if result.field_ok and self.ctrl(CTRL_ADAPT_EN) and self.ctrl(CTRL_REF_VALID):
                    if index <= adapter_busy_until:
                        record.ignored.append((index, "field_ok"))
                    else:
                        adapter_busy_until = self._update(result, index, push, record)
                if (result.seq_done and self.ctrl(CTRL_CORR_EN) and self.ctrl(CTRL_REF_VALID)
                        and not correlator_busy):
                    estimate = correlate(self.mem[TARGET_ACC_A + result.seq_buffer], self.mem[TARGET_REF])
                    correlator_busy = True
                    if self.timing.exact_placement:
                        start = 8 * index + CORRELATION_START
                        end = start + scan_read_cycles(self.num_clusters)
                        push(Event(end // 8, "scan", (estimate, start)))
                    else:
                        push(Event(index + self.timing.placement_after, "place", (estimate,)))
            elif event.kind == "scan":
                estimate, start = event.args
                scanned = self._delays()
                decide = start + decide_cycles(main_lag(estimate), scanned, self.num_clusters)
                placing = {"decide": decide, "scanned": scanned, "estimate": estimate, "done": False}
                push(Event(decide // 8, "place", (estimate, placing)))
            elif event.kind == "place":
                if self.hung or (len(event.args) > 1 and event.args[1]["done"]):
                    continue
                if index <= adapter_busy_until:
                    push(Event(adapter_busy_until + 1, "place", event.args))
                    continue
                self._place(index, event.args[0], record)
                placing = None
                correlator_busy = False
            elif event.kind == "reg":
                address, value = event.args
                if address == REG_CTRL and value & CTRL_LOAD_TAPS:
                    first = index + self.timing.load_taps_after
                    if index <= adapter_busy_until or (self.regs[REG_CTRL] | value) & CTRL_CORE_RESET:
                        record.ignored.append((index, "load_taps"))
                        first = None
                    elif placing and event.cycle is not None and event.cycle >= placing["decide"]:
                        # A start on the edge that ends DECIDE, or while placing, meets the placement.
                        # Release 1.2 lets the placement go first, unless the delays read again
                        # under the lock differ from the scan's: the correlator then rescans and
                        # its repeated placement waits for this load.
                        decide = placing["decide"]
                        if event.cycle == decide and self.revision < "1.2":
                            self.hung = True
                            record.hung = index
                            adapter_busy_until = float("inf")
                            first = None
                        elif self._delays() == placing["scanned"]:
                            moved = self._place(index, placing["estimate"], record)
                            writes = sum(WORDS_PER_MOVE if c in moved else 1 for c in range(self.num_clusters))
                            end = decide + ACQUIRE + self.num_clusters + 2 + (writes + 1 if moved else 0) + 1
                            first = max(first, end // 8 + self.timing.load_taps_after)
                            placing["done"] = True
                            placing = None
                            correlator_busy = False
                    if first is not None:
                        adapter_busy_until = self._schedule_loads(first, push, record)
                if address in WRITABLE:
                    self.regs[address] = value & WRITABLE[address][1]
            elif event.kind == "mem":
                target, address, value = event.args
                words, bits = MEMORY_SHAPE[target]
                self.mem[target][address % words] = value & ((1 << bits) - 1)
        canceller.run_to(len(adc))
        self.field_count = int(fe.field_count[-1]) if len(adc) else 0
        record.y = canceller.outputs().copy()
        return record

    def _delays(self):
        return [self.mem[TARGET_TAPS][TAPS_DELAY_BASE + c] & 0x3FF for c in range(self.num_clusters)]

    def _place(self, index, estimate, record):
        lag0, new_delays, moved = place(estimate, self._delays(), self.regs[REG_GHOST_MIN], self.num_clusters)
        self.mem[TARGET_EST] = [value & 0xFFFFFFFF for value in estimate]
        for c in moved:
            self.mem[TARGET_TAPS][TAPS_DELAY_BASE + c] = new_delays[c]
            for j in range(CLUSTER_TAPS):
                self.mem[TARGET_TAPS][TAPS_IIR_BASE + CLUSTER_TAPS * c + j] = 0
        self.main_lag = lag0
        self.seq_count += 1
        record.correlations.append((index, estimate, lag0, new_delays, moved))
        return moved

    # The canceller's word keeps bits 15:14 zero for the signs, so y is taken
    # as sign-extended through bit 13.
    def _capture(self, window, x, canceller):
        y = canceller.outputs()
        for w in range(WINDOW):
            n = window.start + w
            self.mem[TARGET_CAP_IN][w] = (int(x[n]) if n < len(x) else 0) & 0xFFFF
            self.mem[TARGET_CAP_OUT][w] = (int(y[n]) if n < len(y) else 0) & 0x3FFF

    def _update(self, result, index, push, record):
        first = self.regs[REG_ADAPT_FIRST]
        output_level = field_output_level(self.mem[TARGET_CAP_OUT], self.mem[TARGET_REF], result.field_sign,
                                          first)
        signs = error_signs(self.mem[TARGET_CAP_OUT], self.mem[TARGET_REF], output_level, result.field_sign,
                            first)
        for w in range(first, first + ADAPT_LEN):
            self.mem[TARGET_CAP_OUT][w] = (self.mem[TARGET_CAP_OUT][w] & 0x3FFF) | (sign_code(signs[w]) << 14)
        before = list(self.mem[TARGET_TAPS])
        self.mem[TARGET_TAPS], terms, clamped = tap_update(
            before, self.mem[TARGET_CAP_IN], self.mem[TARGET_CAP_OUT], signs, self.level, output_level, first,
            self.regs[REG_STEP], self.regs[REG_LEAK_SHIFT], self.regs[REG_IIR_CLAMP], self.num_clusters)
        self.clamped = bool(clamped)              # cleared as the update starts, then set by any clamped tap
        self.update_count += 1
        record.updates.append(Update(index, before, list(self.mem[TARGET_TAPS]), terms,
                                     list(self.mem[TARGET_CAP_OUT]), clamped))
        return self._schedule_loads(index + self.timing.update_loads_after, push, record)

    def _schedule_loads(self, first, push, record):
        loads = load_list(self.mem[TARGET_TAPS], self.num_clusters, self.level)
        for i, (address, value) in enumerate(loads):
            push(Event(first + i * self.timing.load_spacing, "load", (address, value)))
        last = first + (len(loads) - 1) * self.timing.load_spacing
        record.loads.append((first, last))
        return last

    def registers(self):
        """Register words as an SPI read returns them.

        STATUS holds only the lock, the position, both busy bits after a hang
        and, from release 1.1, the clamp flag.
        """
        delays = self.canceller.delay if self.canceller else [100 + 200 * c for c in range(self.num_clusters)]
        values = {address: value for address, value in self.regs.items()}
        values[REG_ID] = CHIP_IDS[self.revision]
        values[REG_FIELD_COUNT] = self.field_count & 0xFFFF
        values[REG_UPDATE_COUNT] = self.update_count & 0xFFFF
        values[REG_SEQ_COUNT] = self.seq_count & 0xFFFF
        values[REG_MAIN_LAG] = self.main_lag & 0x3FF
        values[REG_LEVEL] = self.level & 0x3FF
        for c in range(5):
            values[REG_DELAY0 + c] = delays[c] if c < self.num_clusters else 0
        values[REG_STATUS] = int(self.locked) | (((self.position or 1) - 1) << 8)
        if self.hung:
            values[REG_STATUS] |= STATUS_ADAPTER_BUSY | STATUS_CORRELATOR_BUSY
        if self.revision != "1.0" and self.clamped:
            values[REG_STATUS] |= STATUS_CLAMPED
        return values

    # RESETS
    # Every reset restarts the datapath, whose adapter then writes the
    # initial taps. A chip reset also restores the registers. BIST leaves
    # every memory at zero and clears REF_VALID, and the other resets keep
    # the memories as they are.
    def reset(self, kind):
        if kind not in ("chip", "core", "bist"):
            raise ValueError(f"unknown reset {kind}")
        if kind == "chip":
            self.regs = {address: reset for address, (reset, _) in WRITABLE.items()}
        if kind == "bist":
            self.mem = {target: [0] * words for target, (words, _) in MEMORY_SHAPE.items()}
            self.regs[REG_CTRL] &= ~CTRL_REF_VALID
        self.mem[TARGET_TAPS] = initial_taps(self.mem[TARGET_TAPS], self.num_clusters)
        self.update_count = 0
        self.seq_count = 0
        self.main_lag = 0
        self.level = 0
        self.locked = False
        self.position = None
        self.field_count = 0
        self.clamped = False
        self.hung = False
        self.canceller = None
