import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lilac_gc_model import (  # noqa: E402
    CHIP_IDS, CLUSTER_TAPS, CORRELATION_START, CTRL_ADAPT_EN, CTRL_CORR_EN, CTRL_LOAD_TAPS, CTRL_REF_VALID, FIR_TAPS,
    NUM_CLUSTERS, REG_CTRL, REG_DELAY0, REG_GCR_LINE, REG_ID, REG_IIR_CLAMP, REG_SEQ_COUNT, REG_STATUS, REG_STEP,
    REG_SYNC_LEVEL, REG_UPDATE_COUNT, SIGNS, STATUS_ADAPTER_BUSY, STATUS_CLAMPED, STATUS_CORRELATOR_BUSY,
    TAPS_DELAY_BASE, TAPS_IIR_BASE, TARGET_REF, TARGET_TAPS, WINDOW, WRITABLE, Chip, Event, Timing, correlate,
    correlation_cycles, decide_cycles, front_end, initial_taps, place, sat, signed, tap_update, tap_value,
)
from video import HALF_LINE, LINE, VideoSpec, make_stream, reference_words  # noqa: E402

MID_SCALE = {"blank": 512, "sync": 252}
MID_SCALE_REGISTERS = {REG_SYNC_LEVEL: 400, REG_GCR_LINE: 2}


def window_errors(record, stream, spec):
    """Error energy of each confirmed window, with ref = g, the level and the field sign."""
    ref = np.array([signed(word, 10) for word in reference_words(spec)])
    errors = []
    for index, window in enumerate(record.windows):
        if not window.field_ok:
            continue
        y = record.y[window.window.start:window.window.start + 1024]
        sign = -1 if window.field_sign else 1
        error = y[16:528] - window.level - sign * ref[16:528]
        errors.append((sign, int(np.sum(error * error))))
    return errors


def output_level_errors(record, spec):
    """Error energy of each confirmed window about its own output level, and that level less the input level."""
    ref = np.array([signed(word, 10) for word in reference_words(spec)])
    errors = []
    for window in record.windows:
        if not window.field_ok:
            continue
        y = record.y[window.window.start:window.window.start + 1024]
        sign = -1 if window.field_sign else 1
        difference = y[16:528] - sign * ref[16:528]
        output_level = int(np.sum(difference)) >> 9
        error = difference - output_level
        errors.append((sign, int(np.sum(error * error)), output_level - window.level))
    return errors


# ADAPTATION
def ghost_run(levels, registers, ghosts=((12, 0.25), (105, -0.2)), seed=3):
    spec = VideoSpec(fields=56, lines=5, start_position=2, gcr_line=2, ghosts=list(ghosts),
                     noise=1.0, seed=seed, bar_flat=24, bar_edge=8, **levels)
    stream = make_stream(spec)
    chip = Chip(registers={**registers, REG_GCR_LINE: 2, REG_STEP: 4, REG_CTRL: CTRL_ADAPT_EN | CTRL_REF_VALID},
                memories={TARGET_REF: reference_words(spec)})
    return spec, stream, chip.run(stream.adc)


def check_ghosts_shrink(levels, registers):
    spec, stream, record = ghost_run(levels, registers)
    errors = window_errors(record, stream, spec)
    assert len(record.updates) == len(errors) > 30
    for sign in (1, -1):
        energy = [value for s, value in errors if s == sign]
        first = np.mean(energy[:3])
        last = np.mean(energy[-3:])
        assert last < 0.5 * first, (sign, first, last)


def test_adaptation_shrinks_ghosts_over_both_polarities():
    check_ghosts_shrink(MID_SCALE, MID_SCALE_REGISTERS)


# Blanking at code 300 and the sync tip at 40, sliced at the reset SYNC_LEVEL.
def test_adaptation_shrinks_ghosts_at_a_realistic_blanking_level():
    check_ghosts_shrink({"blank": 300, "sync": 40}, {})


# Judged about the output level, as the adapter's own error is
def test_adaptation_shrinks_ghosts_about_the_output_level_at_a_realistic_blanking_level():
    spec, stream, record = ghost_run({"blank": 300, "sync": 40}, {})
    errors = output_level_errors(record, spec)
    assert len(record.updates) == len(errors) > 30
    for sign in (1, -1):
        energy = [value for s, value, _ in errors if s == sign]
        first = np.mean(energy[:3])
        last = np.mean(energy[-3:])
        assert last < 0.5 * first, (sign, first, last)
    offsets = [offset for _, _, offset in errors]
    assert max(abs(offset) for offset in offsets) < 40, offsets


# AGAINST THE TRANSMITTED VIDEO
# Sync stays at code 40 while blanking moves, as with an ADC clamped at the sync tip.
TRANSMITTED_CASES = [(blank, ghosts) for blank in (240, 260, 280, 300)
                     for ghosts in (((12, 0.25), (105, -0.2)), ((9.5, -0.15), (110.5, 0.1)))]


def transmitted_errors(record, stream, spec):
    """Sign, blanking error, ghost energy and peak error of each confirmed window against the transmitted video."""
    fields = []
    for window in record.windows:
        if not window.field_ok:
            continue
        span = slice(window.window.start + 16, window.window.start + 528)
        difference = record.y[span] + 512 - stream.transmitted[span]
        blanking = float(np.median(difference[stream.transmitted[span] == spec.blank]))
        residual = difference - blanking
        fields.append((-1 if window.field_sign else 1, blanking, float(np.sum(residual * residual)),
                       float(np.max(np.abs(residual)))))
    return fields


# The canceller works about the line level and cancels a channel whose DC gain
# about blanking is 1 + sum(amplitudes), so blanking should move from 0 toward
# (blank - 512 - level) * (1 / gain - 1) and not beyond. The tolerance is one
# code for the rounding of y and of the median, plus the distance of blanking
# from the level over the bar amplitude, because the adapter sees the
# canceller's low-frequency gain only through the bar and resolves the bar to
# about one code.
def test_adaptation_meets_the_transmitted_video_at_realistic_blanking_levels():
    misses = []
    print("case | energy before after | blanking before after expected overshoot | peak before after",
          file=sys.stderr)
    for index, (blank, ghosts) in enumerate(TRANSMITTED_CASES):
        spec, stream, record = ghost_run({"blank": blank, "sync": 40}, {}, ghosts, seed=20 + index)
        fields = transmitted_errors(record, stream, spec)
        assert len(record.updates) == len(fields) > 30
        gain = 1 + sum(amplitude for _, amplitude in ghosts)
        level = [window.level for window in record.windows if window.field_ok][-1]
        expected = (blank - 512 - level) * (1 / gain - 1)
        tolerance = 1 + abs(blank - 512 - level) / spec.bar_amplitude
        delays = "whole" if all(delay == int(delay) for delay, _ in ghosts) else "fractional"
        for sign in (1, -1):
            own = np.array([field[1:] for field in fields if field[0] == sign])
            before = own[:3].mean(axis=0)
            after = own[-3:].mean(axis=0)
            overshoot = max(0.0, own[:, 0].max() - max(0.0, expected), min(0.0, expected) - own[:, 0].min())
            case = f"{blank} {delays} {sign:+d}"
            print(f"{case} | {before[1]:.0f} {after[1]:.0f} | {before[0]:.1f} {after[0]:.1f} {expected:.1f} "
                  f"{overshoot:.1f} | {before[2]:.1f} {after[2]:.1f}", file=sys.stderr)
            if not after[1] < 0.5 * before[1]:
                misses.append(f"{case} energy {before[1]:.0f} to {after[1]:.0f}")
            if abs(after[0] - expected) > tolerance:
                misses.append(f"{case} blanking {after[0]:.1f} against {expected:.1f} +- {tolerance:.1f}")
            if overshoot > tolerance:
                misses.append(f"{case} overshoot {overshoot:.1f} over {tolerance:.1f}")
    assert not misses, "; ".join(misses)


# LOCK
def lock_run(start_position, jumps=None, fields=16):
    spec = VideoSpec(fields=fields, lines=5, start_position=start_position, gcr_line=2, jumps=jumps or {},
                     picture=False, **MID_SCALE)
    stream = make_stream(spec)
    record = Chip(registers=MID_SCALE_REGISTERS).run(stream.adc)
    return stream, record


def test_lock_from_each_starting_field():
    for start in range(1, 9):
        stream, record = lock_run(start)
        windows = record.windows
        assert len(windows) == 16
        # polarity needs eight windows and a lock needs eight polarities
        assert not any(w.locked_after for w in windows[:14])
        assert windows[14].locked_after
        assert windows[14].next_position == stream.positions[15]
        assert windows[15].field_ok
        assert windows[15].field_sign == (1 if SIGNS[stream.positions[15] - 1] < 0 else 0)


def test_relock_after_a_source_change():
    for jump in range(1, 9):
        stream, record = lock_run(3, {17: jump}, fields=34)
        windows = record.windows
        assert windows[16].locked_after
        unlocked = [i for i in range(17, 34) if not windows[i].locked_after]
        if jump == stream.positions[16] % 8 + 1:
            assert not unlocked
            continue
        # the first window that contradicts the old phase unlocks, and eight more relock at most
        first = unlocked[0]
        relock = next(i for i in range(first, 34) if windows[i].locked_after)
        assert relock <= first + 8
        for i in range(relock, 33):
            assert windows[i].next_position == stream.positions[i + 1]
            assert windows[i + 1].field_ok


# INITIAL TAPS
def test_initial_taps_and_pass_through():
    spec = VideoSpec(fields=3, lines=20, start_position=1, gcr_line=5)
    stream = make_stream(spec)
    chip = Chip(registers={REG_CTRL: CTRL_ADAPT_EN})
    taps = chip.mem[TARGET_TAPS]
    assert taps[1] == 1 << 22
    assert all(taps[address] == 0 for address in range(48 + 16 * NUM_CLUSTERS) if address != 1)
    assert [taps[TAPS_DELAY_BASE + c] for c in range(NUM_CLUSTERS)] == [100, 300, 500]
    record = chip.run(stream.adc)
    assert np.array_equal(record.y, stream.adc - 512)
    assert not record.updates
    registers = chip.registers()
    assert [registers[REG_DELAY0 + c] for c in range(5)] == [100, 300, 500, 0, 0]


# PLACEMENT
def accumulated_line(ghosts, noise, seed):
    """An 8-field sum of the received GCR window, as the accumulator leaves it."""
    rng = np.random.default_rng(seed)
    start = 2 * LINE - HALF_LINE + 130           # line count 2 after a half-line vertical interval
    received = {}
    for position in (1, 2):
        spec = VideoSpec(fields=1, lines=5, start_position=position, gcr_line=2, picture=False, ghosts=ghosts,
                         **MID_SCALE)
        received[SIGNS[position - 1]] = make_stream(spec).adc[start:start + 1024].astype(float) - 512
    total = np.zeros(1024)
    for sign in SIGNS:
        total += sign * (received[sign] + rng.normal(0.0, noise, 1024))
    return [int(v) & 0xFFFFFFFF for v in np.rint(total)], reference_words(spec)


def settle(ghosts, noise, rounds=6, ghost_min=50000):
    delays = [100, 300, 500]
    history = []
    for seed in range(rounds):
        acc, ref = accumulated_line(ghosts, noise, seed)
        lag0, delays, moved = place(correlate(acc, ref), delays, ghost_min)
        history.append((lag0, list(delays), moved))
    return history


def test_fractional_ghost_moves_one_cluster_once():
    history = settle([(230.5, 0.3)], noise=6.0)
    lag0, delays, moved = history[0]
    assert lag0 == 0 and len(moved) == 1
    assert delays[moved[0]] in (226, 227)
    assert all(not entry[2] and entry[1] == delays for entry in history[1:])


def test_two_equal_ghosts_hold_their_clusters_under_noise():
    history = settle([(180, 0.25), (420, 0.25)], noise=8.0)
    lag0, delays, moved = history[0]
    assert len(moved) == 2
    spans = sorted(delays[c] for c in moved)
    assert spans[0] <= 180 <= spans[0] + 15 and spans[1] <= 420 <= spans[1] + 15
    assert all(not entry[2] and entry[1] == delays for entry in history[1:])


def test_stronger_uncovered_ghost_moves_the_weakest_cluster():
    acc, ref = accumulated_line([(180, 0.25), (614, 0.35)], noise=0.0, seed=0)
    lag0, delays, moved = place(correlate(acc, ref), [176, 300, 500], 60000)
    assert lag0 == 0
    assert moved == [1]
    assert delays == [176, 610, 500]


def test_peak_that_straddles_two_blocks_moves_one_cluster():
    estimate = [0] * 1024
    estimate[0] = 10 ** 7
    estimate[62] = 400000                        # last lag of the first block
    estimate[63] = -390000                       # first lag of the next one
    lag0, delays, moved = place(estimate, [100, 300, 500], 50000)
    assert lag0 == 0
    assert moved == [0]
    assert delays == [58, 300, 500]


def test_estimate_saturates_its_terms():
    acc = [0] * 1024
    acc[0] = 70000
    ref = [511] + [0] * 1023
    assert correlate(acc, ref)[0] == (sat(70000, 16) * 511) >> 2



# CLAMP FLAG
# A ghost on cluster 1's span and a small clamp, as in the bench's clamp case
CLAMP = 4
CLAMP_REGISTERS = {REG_GCR_LINE: 1, REG_IIR_CLAMP: CLAMP, REG_STEP: 63, REG_CTRL: CTRL_ADAPT_EN | CTRL_REF_VALID}


def clamp_run(revision, update_fields, events_after_first=()):
    """The chip after a lock and one update per long field; events are given after the first update."""
    lines = [5] * 15 + [20] * update_fields
    spec = VideoSpec(fields=len(lines), lines=lines, start_position=1, gcr_line=1, ghosts=[(300, 0.3)],
                     picture=False, compact=15)
    adc = make_stream(spec).adc
    first = front_end(adc, gcr_line=1).windows[15].start + WINDOW - 1
    events = [Event(first + 100, kind, args) for kind, args in events_after_first]
    chip = Chip(registers=CLAMP_REGISTERS, memories={TARGET_REF: reference_words(spec)}, revision=revision)
    return chip, chip.run(adc, events)


def clamped_flag(chip):
    return bool(chip.registers()[REG_STATUS] & STATUS_CLAMPED)


def test_clamp_flag_is_set_by_an_update_that_clamps():
    chip, record = clamp_run("1.1", 1)
    assert len(record.updates) == 1
    update = record.updates[0]
    assert update.clamped and clamped_flag(chip)
    cluster_taps = range(TAPS_IIR_BASE, TAPS_IIR_BASE + CLUSTER_TAPS * NUM_CLUSTERS)
    for address in cluster_taps:
        value = tap_value(update.after[address])
        if address in update.clamped:
            assert value == update.clamped[address] * (CLAMP << 12), (address, value)
        else:
            assert abs(value) <= CLAMP << 12, (address, value)


def test_clamp_flag_is_cleared_when_the_next_update_starts():
    chip, record = clamp_run("1.1", 2, [("reg", (REG_STEP, 0))])
    assert len(record.updates) == 2
    assert record.updates[0].clamped and not record.updates[1].clamped
    assert not clamped_flag(chip)

    # with the step kept, the second update clamps again
    chip, record = clamp_run("1.1", 2)
    assert record.updates[1].clamped and clamped_flag(chip)


def test_clamp_flag_is_cleared_by_every_reset():
    for kind in ("chip", "core", "bist"):
        chip, _ = clamp_run("1.1", 1)
        assert clamped_flag(chip)
        chip.reset(kind)
        registers = chip.registers()
        assert not registers[REG_STATUS] & STATUS_CLAMPED, kind
        assert registers[REG_UPDATE_COUNT] == 0
        assert chip.mem[TARGET_TAPS][:TAPS_IIR_BASE + CLUSTER_TAPS * NUM_CLUSTERS] == \
            initial_taps()[:TAPS_IIR_BASE + CLUSTER_TAPS * NUM_CLUSTERS]
        if kind == "chip":
            assert registers[REG_IIR_CLAMP] == WRITABLE[REG_IIR_CLAMP][0]
        else:
            assert registers[REG_IIR_CLAMP] == CLAMP
        assert bool(registers[REG_CTRL] & CTRL_REF_VALID) == (kind == "core")
        if kind == "bist":
            assert not any(chip.mem[TARGET_REF])


def test_core_reset_leaves_the_flag_to_the_next_update():
    chip, _ = clamp_run("1.1", 1)
    chip.reset("core")
    lines = [5] * 15 + [20]
    spec = VideoSpec(fields=len(lines), lines=lines, start_position=3, gcr_line=1, ghosts=[(300, 0.3)],
                     picture=False, compact=15)
    assert not clamped_flag(chip)
    record = chip.run(make_stream(spec).adc)
    assert len(record.updates) == 1 and record.updates[0].clamped and clamped_flag(chip)


def test_release_1_0_has_no_clamp_flag():
    chip, record = clamp_run("1.0", 1)
    assert record.updates[0].clamped
    assert not clamped_flag(chip)
    assert chip.registers()[REG_ID] == CHIP_IDS["1.0"] == 0x4C470001
    chip, _ = clamp_run("1.1", 1)
    assert chip.registers()[REG_ID] == 0x4C470002


# A tap that ends exactly at the limit is not clamped.
def test_clamp_counts_only_taps_beyond_the_limit():
    limit = CLAMP << 12
    taps = initial_taps()
    first = TAPS_IIR_BASE
    for offset, value in enumerate((limit, limit + 1, -limit, -limit - 1, sat(1 << 23, 24))):
        taps[first + offset] = value & 0xFFFFFFFF
    captures = [0] * WINDOW
    new, terms, clamped = tap_update(taps, captures, captures, np.zeros(WINDOW, dtype=np.int64), 0, 0, 16, 4, 0,
                                     CLAMP)
    assert not any(terms.values())
    assert clamped == {first + 1: 1, first + 3: -1, first + 4: 1}
    assert [tap_value(new[first + offset]) for offset in range(5)] == [limit, limit, -limit, -limit, limit]
    assert new[:FIR_TAPS] == taps[:FIR_TAPS]


# HANDSHAKE
# One sequence after the lock, then a field longer than the correlation. The
# correlator runs alone, so the model places it at its exact run time.
def handshake_run(revision, load_offset=None, delay_write=None):
    lines = [5] * 22 + [26]
    spec = VideoSpec(fields=len(lines), lines=lines, start_position=2, gcr_line=1, ghosts=[(174.5, 0.3)],
                     picture=False, compact=15)
    adc = make_stream(spec).adc
    taps = initial_taps()
    taps[TAPS_IIR_BASE] = 60 << 12
    registers = {REG_GCR_LINE: 1, REG_CTRL: CTRL_CORR_EN | CTRL_REF_VALID}
    chip = Chip(registers=registers, memories={TARGET_REF: reference_words(spec), TARGET_TAPS: taps},
                timing=Timing(exact_placement=True), revision=revision)
    windows = front_end(adc, gcr_line=1).windows
    end = windows[-1].start + WINDOW - 1
    events = []
    if load_offset is not None or delay_write is not None:
        probe = Chip(registers=registers, memories={TARGET_REF: reference_words(spec), TARGET_TAPS: taps},
                     timing=Timing(exact_placement=True)).run(adc)
        lag0 = probe.correlations[0][2]
        decide = 8 * end + CORRELATION_START + decide_cycles(lag0, [100, 300, 500])
        if delay_write is not None:
            events.append(Event((decide - 400) // 8, "mem", (TARGET_TAPS, TAPS_DELAY_BASE + 2, delay_write)))
        if load_offset is not None:
            edge = decide + load_offset
            events.append(Event(edge // 8, "reg", (REG_CTRL, CTRL_CORR_EN | CTRL_REF_VALID | CTRL_LOAD_TAPS), edge))
    return chip, chip.run(adc, events)


def test_correlation_run_time_of_the_specification_example():
    assert correlation_cycles(12, [100, 300, 500], [0]) == 134974
    assert correlation_cycles(12, [100, 300, 500], []) - decide_cycles(12, [100, 300, 500]) == 2 + 3 + 2 + 1


def test_release_1_1_hangs_on_a_load_at_the_end_of_decide():
    chip, record = handshake_run("1.1", 0)
    assert record.hung is not None and not record.correlations and not record.loads
    status = chip.registers()[REG_STATUS]
    assert status & STATUS_ADAPTER_BUSY and status & STATUS_CORRELATOR_BUSY
    assert chip.registers()[REG_SEQ_COUNT] == 0


def test_release_1_2_places_before_a_load_at_the_end_of_decide():
    chip, record = handshake_run("1.2", 0)
    assert record.hung is None
    placed_at, _, _, delays, moved = record.correlations[0]
    assert moved == [0] and placed_at < record.loads[0][0]
    registers = chip.registers()
    assert [registers[REG_DELAY0 + c] for c in range(NUM_CLUSTERS)] == delays
    assert chip.mem[TARGET_TAPS][TAPS_IIR_BASE] == 0
    assert not registers[REG_STATUS] & (STATUS_ADAPTER_BUSY | STATUS_CORRELATOR_BUSY)
    assert registers[REG_ID] == CHIP_IDS["1.2"] == 0x4C470003


def test_a_load_one_cycle_later_waits_for_the_placement_in_every_release():
    for revision in ("1.0", "1.1", "1.2"):
        chip, record = handshake_run(revision, 1)
        assert record.hung is None and record.correlations[0][0] < record.loads[0][0], revision
        assert chip.registers()[REG_DELAY0] == record.correlations[0][3][0]


def test_a_load_one_cycle_earlier_goes_first_and_the_placement_waits():
    for revision in ("1.1", "1.2"):
        chip, record = handshake_run(revision, -1)
        assert record.hung is None and record.loads[0][1] < record.correlations[0][0], revision
        assert chip.registers()[REG_DELAY0] == 100
        assert chip.mem[TARGET_TAPS][TAPS_DELAY_BASE] == record.correlations[0][3][0]


def test_a_delay_written_during_the_scan_lets_the_colliding_load_go_first():
    chip, record = handshake_run("1.2", 0, 700)
    assert record.hung is None and record.loads[0][1] < record.correlations[0][0]
    registers = chip.registers()
    assert [registers[REG_DELAY0 + c] for c in range(NUM_CLUSTERS)] == [100, 300, 700]
    assert chip.mem[TARGET_TAPS][TAPS_DELAY_BASE + 2] == 700
    chip, record = handshake_run("1.1", 0, 700)
    assert record.hung is not None


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"pass {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    sys.exit(1 if failed else 0)
