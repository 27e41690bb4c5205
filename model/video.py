from dataclasses import dataclass, field

import numpy as np

from lilac_gc_model import SIGNS

LINE = 858
HALF_LINE = LINE // 2
HSYNC = 63
BROAD = 370
EQUALIZING = 31
SYNC_CODE = 40
BLANK_CODE = 300
VERTICAL_LINES = 3                     # one of equalizing pulses, two of broad pulses
ACTIVE_START = 122
ACTIVE_END = 842
COMPACT_KEEP = 700                     # samples of the GCR line that a compact field keeps
COMPACT_LINE = 70
FIELD_HSYNCS = 4                       # the count that lets a broad pulse start a field


def gcr_waveform(amplitude=150.0, flat=4, edge=4):
    """A bar with raised-cosine edges, so short that its autocorrelation falls within one cluster."""
    rise = 0.5 - 0.5 * np.cos(np.pi * (np.arange(edge) + 0.5) / edge)
    return amplitude * np.concatenate([rise, np.ones(flat), rise[::-1]])


@dataclass
class VideoSpec:
    fields: int = 20
    lines: object = 20                 # lines of every field, or a list with one count a field
    start_position: int = 1            # sequence position of the first field's GCR
    gcr_line: int = 5                  # line count of the GCR line
    gcr_offset: int = 130
    bar_at: int = 60                   # window index of the bar's first sample
    bar_amplitude: float = 150.0
    bar_flat: int = 4
    bar_edge: int = 4
    ghosts: list = field(default_factory=list)       # (delay in samples, amplitude)
    noise: float = 0.0
    seed: int = 1
    jumps: dict = field(default_factory=dict)        # field index: new sequence position
    picture: bool = True
    lead_in: int = 0                   # samples at mid scale before the first field
    compact: int = 0                   # leading fields cut short after their GCR line
    blank: int = BLANK_CODE
    sync: int = SYNC_CODE


def picture_line(line, rng_phase):
    samples = np.zeros(LINE)
    span = np.arange(ACTIVE_START, ACTIVE_END)
    steps = ((span - ACTIVE_START) // 90) % 8
    samples[span] = 40.0 * steps + 60.0 * np.sin(2 * np.pi * (span + 37 * line + rng_phase) / 211.0) + 80.0
    return samples


def field_lines(spec, field_index):
    return spec.lines if isinstance(spec.lines, int) else spec.lines[field_index]


def clean_field(spec, field_index, sign):
    """One field relative to blanking, before ghosts and noise.

    A field of fewer than 12 lines has a vertical interval of half a line with
    one broad pulse, enough for the field count, and is half a line short.
    """
    lines = field_lines(spec, field_index)
    short = lines < 12
    video = np.zeros(lines * LINE - (HALF_LINE if short else 0))
    sync = spec.sync - spec.blank

    # vertical interval
    if short:
        video[:BROAD] = sync
        vertical = 1
        offset = -HALF_LINE
    else:
        vertical = VERTICAL_LINES
        offset = 0
        for pulse in range(2):
            start = pulse * HALF_LINE
            video[start:start + EQUALIZING] = sync
        for line in range(vertical - 2, vertical):
            for pulse in range(2):
                start = line * LINE + pulse * HALF_LINE
                video[start:start + BROAD] = sync

    # lines with horizontal sync
    bar = gcr_waveform(spec.bar_amplitude, spec.bar_flat, spec.bar_edge)
    for line in range(vertical, lines):
        start = line * LINE + offset
        video[start:start + HSYNC] = sync
        count = line - vertical + 1
        if count == spec.gcr_line:
            at = start + spec.gcr_offset + spec.bar_at
            video[at:at + len(bar)] += sign * bar
        elif spec.picture:
            video[start:start + LINE] += picture_line(count, 0)
    return video


def compact_field(spec, field_index, sign):
    """A short field cut after the first COMPACT_KEEP samples of its GCR line.

    Up to that point it equals the short field, so a window that opens there
    has the same adapt-range sum. The hsyncs that the next field start needs
    follow on lines of COMPACT_LINE samples, inside the window's tail.
    """
    video = clean_field(spec, field_index, sign)
    gcr_start = spec.gcr_line * LINE - HALF_LINE
    tail = np.zeros(COMPACT_LINE * (FIELD_HSYNCS - spec.gcr_line))
    for line in range(FIELD_HSYNCS - spec.gcr_line):
        tail[line * COMPACT_LINE:line * COMPACT_LINE + HSYNC] = spec.sync - spec.blank
    return np.concatenate([video[:gcr_start + COMPACT_KEEP], tail])


def delayed(signal, delay):
    """signal delayed by a possibly fractional number of samples, linear interpolation."""
    whole = int(np.floor(delay))
    fraction = delay - whole
    out = np.zeros_like(signal)
    if whole < len(signal):
        out[whole:] += (1.0 - fraction) * signal[:len(signal) - whole]
    if whole + 1 < len(signal):
        out[whole + 1:] += fraction * signal[:len(signal) - whole - 1]
    return out


@dataclass
class Stream:
    adc: np.ndarray
    signs: list                        # GCR sign of each field
    positions: list                    # sequence position of each field
    field_starts: list                 # sample index of each field's first line
    transmitted: np.ndarray = None     # in codes before the channel, unrounded


def make_stream(spec):
    parts = [np.zeros(spec.lead_in)]
    signs = []
    positions = []
    field_starts = []
    position = spec.start_position
    offset = spec.lead_in
    for index in range(spec.fields):
        if index in spec.jumps:
            position = spec.jumps[index]
        sign = SIGNS[position - 1]
        signs.append(sign)
        positions.append(position)
        field_starts.append(offset)
        part = compact_field(spec, index, sign) if index < spec.compact else clean_field(spec, index, sign)
        parts.append(part)
        offset += len(part)
        position = position % 8 + 1
    video = np.concatenate(parts)
    received = video.copy()
    for delay, amplitude in spec.ghosts:
        received += amplitude * delayed(video, delay)
    if spec.noise:
        received += np.random.default_rng(spec.seed).normal(0.0, spec.noise, len(received))
    codes = np.rint(spec.blank + received)
    codes[:spec.lead_in] = 512
    transmitted = spec.blank + video
    transmitted[:spec.lead_in] = 512
    return Stream(np.clip(codes, 0, 1023).astype(np.int64), signs, positions, field_starts, transmitted)


def reference_words(spec):
    """The ideal GCR for u_ref: the bar at its window index, as 10-bit words."""
    words = [0] * 1024
    bar = np.rint(gcr_waveform(spec.bar_amplitude, spec.bar_flat, spec.bar_edge)).astype(int)
    for i, value in enumerate(bar):
        words[spec.bar_at + i] = int(value) & 0x3FF
    return words
