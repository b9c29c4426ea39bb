#!/usr/bin/env python3
import math
import random
from fractions import Fraction

from harness import expect, finish

from model.loop import HALF, INTEGRATOR_LIMIT, ONE, Peak, TrackingLoop, frequency_step, run_frames
from model.partition import Subcarrier
from model.settings import Settings, Timing

MARKER_SLOT = 238
DELAY = 1798


def pilot_position(settings, delay=DELAY):
    return (8 * MARKER_SLOT - delay) % settings.frame_symbols


def check_carry_rules():
    settings = Settings()
    cases = [
        (HALF - 1, 0, 0, HALF - 1, 0),
        (HALF - 1, 1, 0, -HALF, 1),
        (-HALF, 0, 0, -HALF, 0),
        (-HALF, -1, 0, HALF - 1, -1),
        (HALF - 10, 20, 1, HALF - 1, 1),
        (-HALF + 10, -20, -1, -HALF, -1),
        (HALF - 10, 20, -1, -HALF + 10, 0),
        (-HALF + 10, -20, 1, HALF - 10, 0),
    ]
    for phase, step, pending, expected_phase, expected_pending in cases:
        loop = TrackingLoop(settings)
        loop.phase = phase
        loop.pending = pending
        loop.accumulate(step)
        expect((loop.phase, loop.pending) == (expected_phase, expected_pending),
               f'carry {phase}+{step} pending {pending}: {loop.phase}, {loop.pending}')

    loop = TrackingLoop(settings)
    loop.pending = 1
    loop.slip()
    expect((loop.delay, loop.pending, loop.slips) == (2047, 0, 1), 'slip to a later pilot lowers D')
    loop.pending = -1
    loop.slip()
    expect((loop.delay, loop.pending, loop.slips) == (2048, 0, 2), 'slip to an earlier pilot raises D')


def check_proportional_limit():
    symbols = Settings().frame_symbols
    cases = [
        (1, 4, -HALF, -1, 0),
        (1, -4, HALF - 1, -1, 0),
        (3, 4, 0, HALF - 1, 0),
        (3, -4, 0, -HALF, 0),
        (3, 4, 1, -HALF, 1),
        (1, 1, HALF - 1, -HALF + (1 << 30) - 1, 1),
        (8, 4, HALF - 100, -HALF - 100 + (1 << 26) - (1 << 23), 1),
    ]
    for kp_shift, offset, phase, expected_phase, expected_pending in cases:
        settings = Settings(kp_shift=kp_shift)
        loop = TrackingLoop(settings, DELAY)
        loop.phase = phase
        loop.update(Peak((pilot_position(settings) + offset) % symbols, 200), MARKER_SLOT)
        expect((loop.phase, loop.pending) == (expected_phase, expected_pending),
               f'kp {kp_shift} offset {offset} phase {phase}: {loop.phase}, {loop.pending}')

    generator = random.Random(4)
    for _ in range(2000):
        settings = Settings(kp_shift=generator.randint(1, 8))
        offset = generator.randint(-4, 4)
        phase = generator.randrange(-HALF, HALF)
        pending = generator.randint(-1, 1)
        loop = TrackingLoop(settings, DELAY)
        loop.phase = phase
        loop.pending = pending
        position = (8 * MARKER_SLOT - DELAY + pending + offset) % symbols
        result = loop.update(Peak(position, 200), MARKER_SLOT)
        error = (offset << 32) - phase
        step = max(-HALF, min(HALF - 1, error >> settings.kp_shift))
        total = phase + step
        if total >= HALF:
            expected = (total - ONE, pending + 1) if pending < 1 else (HALF - 1, pending)
        elif total < -HALF:
            expected = (total + ONE, pending - 1) if pending > -1 else (-HALF, pending)
        else:
            expected = (total, pending)
        expect(result['error'] == error and (loop.phase, loop.pending) == expected,
               f'kp {settings.kp_shift} offset {offset} phase {phase} pending {pending}')


def check_integrator_limit():
    settings = Settings(ki_shift=8, kp_shift=8)
    position = pilot_position(settings)
    peaks = [Peak((position + 4) % settings.frame_symbols, 200) for _ in range(3)]
    loop, log = run_frames(settings, peaks, MARKER_SLOT, DELAY, 40)
    expect(max(abs(entry['after'][1]) for entry in log) == INTEGRATOR_LIMIT, 'integrator held at 2^24')


def check_update_skips_addition():
    settings = Settings()
    loop = TrackingLoop(settings, DELAY)
    loop.integrator = 1000
    peak = Peak(pilot_position(settings), 200)
    for _ in range(settings.frame_cycles - 1):
        loop.accumulate(loop.integrator)
    before = loop.phase
    loop.update(peak, MARKER_SLOT)
    error = -before
    expect(loop.phase == before + (error >> settings.kp_shift), 'update adds only the proportional step')
    expect(loop.integrator == 1000 + (error >> settings.ki_shift), 'integrator step')

    loop = TrackingLoop(settings, DELAY)
    loop.integrator = 1000
    loop.step(Peak(pilot_position(settings), 0), MARKER_SLOT)
    expect(loop.phase == 1000, 'a frame that does not qualify keeps the addition of its cycle')


def check_frequency_rounding():
    for shift in range(1, 9):
        for error in list(range(-1200, 1201)) + [-65535, -32768, 32767, 65472]:
            exact = Fraction(error, 1 << shift)
            expected = math.ceil(exact) if error >= 0 else math.floor(exact)
            expect(frequency_step(error, shift) == expected, f'step of {error} at kf {shift}')
            if error:
                expect(abs(frequency_step(error, shift)) >= 1, f'step of {error} at kf {shift} moves f')


def phase_track(segments):
    peaks = []
    phase = 0
    for advance, frames in segments:
        for _ in range(frames):
            phase += advance
            peaks.append((phase % 1024, (phase + 517) % 1024))
    return peaks


def check_frequency(segments, kf_shift, side):
    settings = Settings(kf_shift=kf_shift)
    position = pilot_position(settings)
    peaks = [Peak(position, 144, x, y) for x, y in phase_track(segments)]
    loop, log = run_frames(settings, peaks, MARKER_SLOT, DELAY, 40)
    history = [entry['after'][3] for entry in log]
    final_advance, final_frames = segments[-1]
    target = 64 * final_advance
    label = f'{segments} kf {kf_shift} from {side}'

    # the last segment approaches its target from one side only
    start = len(history) - final_frames
    before = history[start - 1] if start else 0
    direction = 1 if side == 'below' else -1
    tail = history[start:]
    expect(direction * (target - before) > 0, f'{label}: starts at {before}')
    expect(all(direction * (b - a) >= 0 for a, b in zip([before] + tail, tail)), f'{label}: monotonic')
    expect(all(direction * (target - value) >= 0 for value in tail), f'{label}: no overshoot')
    reached = next((index for index, value in enumerate(tail) if value == target), None)
    expect(reached is not None and final_frames - reached >= 20,
           f'{label}: reaches {target} exactly and holds it (reached after {reached}, final {tail[-1]})')
    if reached is not None:
        expect(all(value == target for value in tail[reached:]), f'{label}: stays at {target}')
    expect(loop.slips == 0 and loop.delay == DELAY, f'{label}: frequency never moves the delay')


def check_step(step, kp_shift, ki_shift):
    settings = Settings(kp_shift=kp_shift, ki_shift=ki_shift)
    symbols = settings.frame_symbols
    position = pilot_position(settings)
    peaks = [Peak((position + (step if frame >= 10 else 0)) % symbols, 144) for frame in range(160)]
    loop, log = run_frames(settings, peaks, MARKER_SLOT, DELAY, 40)
    label = f'step {step} kp {kp_shift} ki {ki_shift}'
    expect(loop.slips == 1, f'{label}: {loop.slips} slips')
    expect(loop.delay == DELAY - step, f'{label}: final delay {loop.delay}')
    expect((8 * MARKER_SLOT - loop.delay) % symbols == peaks[-1].position, f'{label}: D = 8 M - p')
    expect(all(entry['qualified'] for entry in log), f'{label}: every frame qualified')

    estimates = []
    for entry in log:
        phase, _, pending, _, delay = entry['before']
        estimates.append(((8 * MARKER_SLOT - delay + pending) * ONE + phase))
    jumps = [abs(b - a) for a, b in zip(estimates, estimates[1:])]
    expect(max(jumps) < ONE // 2, f'{label}: estimated position continuous through the slip')


def check_misplaced_peak(offset):
    settings = Settings()
    symbols = settings.frame_symbols
    position = pilot_position(settings)
    drifting = [Peak((position + frame // 16) % symbols, 144, (5 * frame) % 1024, (5 * frame + 40) % 1024)
                for frame in range(140)]
    absent = list(drifting)
    absent[100] = Peak(drifting[100].position, 0, 0, 0)
    disturbed = list(drifting)
    disturbed[100] = Peak((drifting[100].position + offset) % symbols, 255, 333, 901)
    reference, reference_log = run_frames(settings, absent, MARKER_SLOT, DELAY, 40)
    loop, log = run_frames(settings, disturbed, MARKER_SLOT, DELAY, 40)
    label = f'misplaced peak at {offset}'
    expect(reference_log[99]['after'][1] != 0, f'{label}: integrator is moving')
    expect(not log[100]['qualified'], f'{label}: not qualified')
    expect([entry['after'] for entry in log[100:]] == [entry['after'] for entry in reference_log[100:]],
           f'{label}: the loop runs on as if the frame had no peak')
    expect(loop.slips == reference.slips, f'{label}: slips untouched')
    expect(log[101]['after'][3] == log[101]['before'][3], f'{label}: no frequency step in the next frame')


def check_clear():
    settings = Settings()
    position = pilot_position(settings)
    loop = TrackingLoop(settings, DELAY)
    loop.update(Peak(position, 200, 100, 200), MARKER_SLOT)
    loop.update(Peak(position, 200, 110, 210), MARKER_SLOT)
    expect(loop.frequency != 0 and loop.previous_qualified, 'frequency moving before the clear')
    loop.clear()
    expect((loop.phase, loop.integrator, loop.pending, loop.frequency) == (0, 0, 0, 0), 'clear')
    result = loop.update(Peak(position, 200, 120, 220), MARKER_SLOT)
    expect(result['qualified'] and result['frequency_error'] is None and loop.frequency == 0,
           'no frequency step in the first qualified frame after a clear')
    loop.update(Peak(position, 200, 130, 230), MARKER_SLOT)
    expect(loop.frequency == frequency_step(640, settings.kf_shift), 'frequency step in the second frame')


def marked_subcarrier(settings, marker_slot, delay):
    subcarrier = Subcarrier(settings, Timing(), *settings.pilots[0])
    subcarrier.loop.delay = delay
    subcarrier.marker_slot = marker_slot
    subcarrier.track = 1
    return subcarrier


def check_marked_slot():
    settings = Settings()
    frame_cycles = settings.frame_cycles
    marker_slot = 10
    word = 0

    # a load clears the loop when it arrives, and takes effect at the marked slot
    subcarrier = marked_subcarrier(settings, marker_slot, 2000)
    loop = subcarrier.loop
    loop.pending = 1
    loop.phase = 12345
    loop.integrator = 1000
    loop.frequency = 77
    loop.load(1800)
    expect((loop.phase, loop.integrator, loop.pending, loop.frequency) == (0, 0, 0, 0), 'load clears when it arrives')
    expect(loop.prediction(marker_slot) == (8 * marker_slot - 1800) % settings.frame_symbols,
           'loop predicts from the loaded delay')
    outputs = [subcarrier.step(slot, word, 1) for slot in range(marker_slot)]
    expect(all(item.delay == 2000 for item in outputs), 'buffer keeps the old delay until the marked slot')
    output = subcarrier.step(marker_slot, word, 1)
    expect(output.delay == 1800 and loop.slips == 0, 'loaded delay at the marked slot')
    expect(output.frequency == 0 and not any(item.frequency for item in outputs),
           'out_freq takes the cleared estimate at the marked word')

    # a frame that qualifies between the load and the marked slot slips the loaded delay there
    subcarrier = marked_subcarrier(Settings(kp_shift=1), marker_slot + 40, 2000)
    loop = subcarrier.loop
    loop.load(1800)
    peak = Peak((8 * (marker_slot + 40) - 1800 + 1) % settings.frame_symbols, 200)
    peak.frame = 0
    subcarrier.updates[20] = peak
    outputs = [subcarrier.step(slot, word, 1) for slot in range(marker_slot + 40)]
    expect(loop.pending == 1 and all(item.delay == 2000 for item in outputs), 'slip pending before the marked slot')
    output = subcarrier.step(marker_slot + 40, word, 1)
    expect((output.delay, loop.slips, loop.pending) == (1799, 1, 0), 'slip made on the loaded delay')

    # a carry in the marked slot waits for the next one
    subcarrier = marked_subcarrier(settings, marker_slot, 2000)
    loop = subcarrier.loop
    loop.integrator = 10
    loop.phase = HALF - 10 * marker_slot - 5
    for slot in range(marker_slot + 1):
        subcarrier.step(slot, word, 1)
    expect((loop.delay, loop.pending, loop.slips) == (2000, 1, 0), 'slip uses pending from the start of the slot')
    for slot in range(marker_slot + 1, frame_cycles + marker_slot + 1):
        output = subcarrier.step(slot, word, 1)
    expect((loop.delay, loop.pending, output.delay) == (1999, 0, 1999), 'slip at the next marked slot')

    # out_freq holds between marked words and after tracking stops
    subcarrier = marked_subcarrier(settings, marker_slot, 2000)
    loop = subcarrier.loop
    loop.frequency = 77
    seen = []
    for slot in range(3 * frame_cycles):
        if slot == 20:
            loop.frequency = 99
        if slot == frame_cycles + 20:
            subcarrier.track = 0
        seen.append(subcarrier.step(slot, word, 1).frequency)
    expect(seen[:marker_slot] == [0] * marker_slot, 'out_freq before the first marked word')
    expect(set(seen[marker_slot:frame_cycles + marker_slot]) == {77}, 'out_freq held for a frame')
    expect(set(seen[frame_cycles + marker_slot:]) == {99}, 'out_freq held after tracking stops')
    expect(loop.frequency == 0, 'tracking at 0 clears the estimate')


def check_weak_peak():
    settings = Settings()
    position = pilot_position(settings)
    peaks = [Peak(position + 1, settings.track_threshold - 1, 100, 100) for _ in range(6)]
    loop, log = run_frames(settings, peaks, MARKER_SLOT, DELAY, 40)
    expect(not any(entry['qualified'] for entry in log), 'peak below TRACK_THRESHOLD never qualifies')
    expect(loop.phase == 0 and loop.integrator == 0 and loop.frequency == 0, 'weak peaks move nothing')


def check_window():
    settings = Settings()
    symbols = settings.frame_symbols
    position = pilot_position(settings)
    for offset, qualified in ((4, True), (-4, True), (5, False), (-5, False)):
        loop = TrackingLoop(settings, DELAY)
        result = loop.update(Peak((position + offset) % symbols, 200), MARKER_SLOT)
        expect(result['qualified'] == qualified, f'window at offset {offset}')
    loop = TrackingLoop(settings, 100)
    marker_slot = 5
    result = loop.update(Peak(symbols - 62, 200), marker_slot)
    expect(result['qualified'] and result['offset'] == -2, 'window compared modulo N')


def check_guard_limit():
    settings = Settings()
    subcarrier = Subcarrier(settings, Timing(), *settings.pilots[0])
    for delay, limit in ((255, True), (256, False), (2048, False), (3840, False), (3841, True)):
        subcarrier.loop.delay = delay
        expect(subcarrier.limit == limit, f'peak_limit at D = {delay}')


def check_random_sequences():
    generator = random.Random(21)
    for kp_shift in (1, 3, 1, 3, 2):
        settings = Settings(kp_shift=kp_shift)
        symbols = settings.frame_symbols
        position = pilot_position(settings)
        peaks = [Peak((position + generator.randint(-6, 6)) % symbols, generator.randint(0, 255),
                      generator.randrange(1024), generator.randrange(1024)) for _ in range(60)]
        loop, log = run_frames(settings, peaks, MARKER_SLOT, DELAY, 40)
        expect(all(-HALF <= entry['after'][0] < HALF for entry in log), 'phase stays in 32 bits')
        expect(all(abs(entry['after'][2]) <= 1 for entry in log), 'pending stays within one')
        expect(all(abs(a['after'][4] - b['after'][4]) <= 1 for a, b in zip(log, log[1:])),
               'at most one slip a frame')


def main():
    check_carry_rules()
    check_proportional_limit()
    check_integrator_limit()
    check_update_skips_addition()
    check_frequency_rounding()
    for kf_shift in (1, 3, 8):
        settle = 40 + (3 << kf_shift)
        check_frequency([(10, settle)], kf_shift, 'below')
        check_frequency([(20, settle), (10, settle)], kf_shift, 'above')
        check_frequency([(-10, settle)], kf_shift, 'above')
        check_frequency([(-20, settle), (-10, settle)], kf_shift, 'below')
        check_frequency([(3, settle)], kf_shift, 'below')
    for step in (1, -1):
        for kp_shift, ki_shift in ((3, 14), (2, 12), (4, 16), (2, 14)):
            check_step(step, kp_shift, ki_shift)
    for offset in (5, -5, 700):
        check_misplaced_peak(offset)
    check_clear()
    check_marked_slot()
    check_weak_peak()
    check_window()
    check_guard_limit()
    check_random_sequences()
    finish('loop')


if __name__ == '__main__':
    main()
