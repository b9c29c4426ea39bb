#!/usr/bin/env python3
from harness import expect, finish

from model.correlator import pilot_symbols
from model.fsync_model import Block
from model.settings import Settings, Timing
from model.stimulus import symbol_stream, words
from model.loop import Peak
from model.top import CONFIRM, HUNT, LOCK, follow_deskews, hunt_deskews, scaled_frequency
from model.word import lane_code, pack

AMPLITUDE = 100


def run(settings, positions, invalid_slots=(), turns=(0, 0, 0, 0), restart_frames=(), poke=None, noise=0.0):
    streams = []
    for index, (pilot_x, pilot_y) in enumerate(settings.pilots):
        stream = symbol_stream(pilot_x, pilot_y, settings.frame_cycles, positions[index],
                               amplitude=AMPLITUDE, seed=index + 1, turns_per_symbol=turns[index],
                               noise=noise)
        streams.append(words(stream, invalid_slots))
    block = Block(settings, Timing(), restart_frames)
    outputs = []
    for slot, slot_words in enumerate(zip(*streams)):
        if poke:
            poke(block, slot)
        outputs.append(block.step(slot_words))
    return block, outputs, streams


def pilot_code(settings, index):
    (a, b), = pilot_symbols(settings.pilots[index][0])[:1]
    (c, d), = pilot_symbols(settings.pilots[index][1])[:1]
    return lane_code(pack([(a * AMPLITUDE, b * AMPLITUDE, c * AMPLITUDE, d * AMPLITUDE)]), 0)


def lock_frame(block):
    return next((status.frame for status in block.frames if status.state == LOCK), None)


def check_skews_and_lock():
    settings = Settings()
    symbols = settings.frame_symbols
    base = 1500
    skews = (0, 3, 5, 6)
    frames = 16
    positions = [[base + skew] * frames for skew in skews]
    block, outputs, _ = run(settings, positions)
    status = block.frames

    expect(status[0].fused_metric < sum(status[0].metrics), 'unaligned fusion loses energy')
    expect(status[2].fused_deskews == (6, 3, 1, 0), f'deskews {status[2].fused_deskews}')
    for frame in range(2, len(status)):
        expect(status[frame].fused_metric == sum(status[frame].metrics),
               f'frame {frame}: fused peak is the sum of the four peaks')
        expect(status[frame].fused_position == base + 6, f'frame {frame}: fused position')
    expect([s.state for s in status[:6]] == [HUNT, HUNT, CONFIRM, CONFIRM, CONFIRM, LOCK],
           f'lock sequence {[s.state for s in status[:6]]}')

    locked = lock_frame(block)
    expect(locked is not None, 'locks')
    if locked is None:
        return
    marker_slot = status[locked].marker_slot
    expect((marker_slot * 8 - (1792 + (-(base + 6)) % 8)) % symbols == base + 6, 'marker slot formula')
    for frame in range(locked + 2, len(status)):
        for index in range(4):
            delay = status[frame].peak_delays[index]
            expect((8 * marker_slot - delay) % symbols == positions[index][frame],
                   f'frame {frame} subcarrier {index}: D = 8 M - p')
    for frame in range(locked, len(status)):
        expect(status[frame].deskews == (6, 3, 1, 0), f'frame {frame}: deskews follow the delays')
        expect(status[frame].misses == 0, f'frame {frame}: no miss')
    for frame in range(locked + 1, len(status)):
        expect(status[frame].expected == base + 6, f'frame {frame}: expected position {status[frame].expected}')

    first_marker = None
    for slot, slot_outputs in enumerate(outputs):
        for index, output in enumerate(slot_outputs):
            if output.marker:
                first_marker = slot if first_marker is None else first_marker
                expect(slot % settings.frame_cycles == marker_slot, f'marker at slot {slot}')
                expect(lane_code(output.data, 0) == pilot_code(settings, index),
                       f'slot {slot} subcarrier {index}: lane 0 of a marked word is pilot symbol 0')
            if slot >= 512:
                expect(output.valid, f'slot {slot} subcarrier {index}: valid after fill')
            else:
                expect(not output.valid and not output.marker, f'slot {slot}: nothing during fill')
    frame_cycles = settings.frame_cycles
    expect(first_marker is not None and first_marker // frame_cycles in (locked + 1, locked + 2),
           'markers start with LOCK')
    expect(sum(output.marker for slot in outputs for output in slot) == 4 * ((len(outputs) - first_marker - 1) // frame_cycles + 1),
           'one marker a frame per subcarrier')


def check_misses():
    settings = Settings()
    for missing, expected in ((settings.miss_frames - 1, LOCK), (settings.miss_frames, HUNT)):
        positions = [[700 + 2 * index] * 24 for index in range(4)]
        for index in range(4):
            for frame in range(12, 12 + missing):
                positions[index][frame] = None
        block, _, _ = run(settings, positions)
        states = [status.state for status in block.frames]
        expect(states[12 + missing - 1] == expected, f'{missing} missed frames give state {states[12 + missing - 1]}')
        if expected == LOCK:
            expect(states[-1] == LOCK, f'{missing} missed frames: still locked at the end')
        else:
            expect(states[-1] in (CONFIRM, LOCK), 'relocks after the pilots return')


def check_confirm_failure():
    settings = Settings()
    positions = [[900 + index] * 12 for index in range(4)]
    for index in range(4):
        for frame in range(4, 12):
            positions[index][frame] = 900 + index + 3 * (frame - 3)
    block, _, _ = run(settings, positions)
    states = [status.state for status in block.frames]

    # a failed frame goes back to HUNT even though its own peak would start CONFIRM
    expected = [HUNT, HUNT, CONFIRM, CONFIRM] + [HUNT, CONFIRM] * 4
    expect(states == expected[:len(states)], f'confirm breaks {states}')
    expect(LOCK not in states, 'a moving peak never locks')


def check_drift_while_confirming():
    settings = Settings()
    symbols = settings.frame_symbols
    frames = 12
    skews = (0, 9, 2, 17)
    positions = [[600 + skew + min(frame, 5) for frame in range(frames)] for skew in skews]
    block, _, _ = run(settings, positions)
    status = block.frames
    states = [s.state for s in status]
    expect(states[:7] == [HUNT, HUNT, CONFIRM, CONFIRM, CONFIRM, LOCK, LOCK], f'drift locks {states}')
    locked = lock_frame(block)
    if locked is None:
        return
    latest = 600 + 17 + locked
    expect(status[locked].fused_position == latest,
           f'lock takes P of the completing frame {status[locked].fused_position}')
    for frame in range(locked + 2, len(status)):
        for index in range(4):
            expect((8 * status[frame].marker_slot - status[frame].peak_delays[index]) % symbols
                   == positions[index][frame], f'frame {frame} subcarrier {index}: D = 8 M - p')
    expect(all(subcarrier.loop.slips == 0 for subcarrier in block.subcarriers), 'no slip after the drift stops')
    expect(all(s.state == LOCK and s.misses == 0 for s in status[locked:]), 'no miss')


def check_estimator_rules():
    settings = Settings()
    threshold = settings.track_threshold
    previous = (7, 8, 9, 10)
    peaks = [Peak(0, threshold - 1), Peak(900, threshold), Peak(1100, 255), Peak(5, 0)]
    expect(hunt_deskews(peaks, previous, settings) == (7, 0, 511, 10),
           f'p0 is the reference below the threshold {hunt_deskews(peaks, previous, settings)}')
    peaks = [Peak(2040, 200), Peak(3, 200), Peak(2046, 200), Peak(1, threshold - 1)]
    expect(hunt_deskews(peaks, previous, settings) == (11, 0, 5, 10), 'wrap around the frame')
    peaks = [Peak(100 * index, threshold - 1) for index in range(4)]
    expect(hunt_deskews(peaks, previous, settings) == previous, 'no peak above the threshold keeps every deskew')
    expect(follow_deskews((2000, 1300, 1811, 1800)) == (511, 0, 511, 500), 'following rule limited to 511')

    # FREQ_i rounds down and saturates
    table = [(100, 256, 100), (-100, 384, -150), (-1, 1, -1), (255, 1, 0), (-3, 100, -2),
             (32767, 65535, 32767), (-32768, 65535, -32768), (-32768, 256, -32768), (5, 0, 0)]
    for frequency, scale, expected in table:
        expect(scaled_frequency(frequency, scale) == expected,
               f'FREQ of {frequency} at scale {scale}: {scaled_frequency(frequency, scale)}')


def check_step_while_locked(moved):
    settings = Settings()
    symbols = settings.frame_symbols
    frames = 30
    base = 680
    positions = [[base + 8 * index] * frames for index in range(4)]
    for frame in range(12, frames):
        positions[moved][frame] += 1
    block, _, _ = run(settings, positions)
    status = block.frames
    loops = [subcarrier.loop for subcarrier in block.subcarriers]
    label = f'step of subcarrier {moved}'
    expect([loop.slips for loop in loops] == [int(index == moved) for index in range(4)],
           f'{label}: slips {[loop.slips for loop in loops]}')
    locked = lock_frame(block)
    expect(locked == 5 and all(s.state == LOCK and s.misses == 0 for s in status[5:]),
           f'{label}: lock held through a one-symbol step')
    if locked is None:
        return

    # the first peak after the lock still shows the old delay
    expect(status[locked].marker_slot == 56, f'{label}: marker slot {status[locked].marker_slot}')
    expect(status[locked + 1].peak_delays == [2048] * 4, f'{label}: old delay shown {status[locked + 1].peak_delays}')
    for frame in range(locked, 12):
        aligned = status[frame].fused_metric == sum(status[frame].metrics)
        expect(status[frame].fused_deskews == (24, 16, 8, 0) and aligned,
               f'{label}: frame {frame} fused with the deskews chosen at the lock')
    for frame in range(locked + 1, len(status)):
        if status[frame].fused_metric == sum(status[frame].metrics):
            expect(status[frame].expected == status[frame].fused_position,
                   f'{label}: frame {frame} expected {status[frame].expected} at {status[frame].fused_position}')

    final = status[-1]
    deskews = [24, 16, 8, 0]
    if moved == 3:
        deskews = [value + 1 for value in deskews[:3]] + [0]
    else:
        deskews[moved] -= 1
    for index in range(4):
        expect((8 * final.marker_slot - final.peak_delays[index]) % symbols == positions[index][-1],
               f'{label}: subcarrier {index}: D = 8 M - p after the step')
    expect(final.fused_metric == sum(final.metrics), f'{label}: fusion aligned after the step')
    expect(final.fused_deskews == tuple(deskews), f'{label}: deskews follow the step {final.fused_deskews}')
    expect(final.fused_position == base + 24 + (moved == 3), f'{label}: fused position {final.fused_position}')


def check_step_after_lock():
    # every pilot moves one symbol later in the first frame seen in LOCK, whose update comes before the marked
    # slot of the loads, so the slip that it asks for lands on the load
    settings = Settings(kp_shift=1)
    frame_cycles = settings.frame_cycles
    frames = 14
    base = 789
    positions = [[base + 8 * index] * frames for index in range(4)]
    for index in range(4):
        for frame in range(6, frames):
            positions[index][frame] += 1
    block, outputs, _ = run(settings, positions)
    status = block.frames
    locked = lock_frame(block)
    expect(locked == 5, f'lock decided on frame {locked}')
    if locked != 5:
        return
    marker_slot = status[locked].marker_slot
    loads = [1792 + (-(base + 24)) % 8 + 8 * (3 - index) for index in range(4)]
    first = (locked + 2) * frame_cycles + marker_slot
    expect(marker_slot == 70, f'marker slot {marker_slot}')
    expect(not any(output.marker for slot in outputs[:first] for output in slot), 'no marker before the loads')
    for index, subcarrier in enumerate(block.subcarriers):
        output = outputs[first][index]
        expect(outputs[first - 1][index].delay == 2048 and output.delay == loads[index] - 1,
               f'subcarrier {index}: delay {output.delay} at the first marked slot, load {loads[index]}')
        expect(subcarrier.loop.slips == 1 and subcarrier.delay == loads[index] - 1,
               f'subcarrier {index}: {subcarrier.loop.slips} slips, delay {subcarrier.delay}')
    for slot in range(first, len(outputs), frame_cycles):
        for index, output in enumerate(outputs[slot]):
            expect(output.marker and lane_code(output.data, 0) == pilot_code(settings, index),
                   f'slot {slot} subcarrier {index}: lane 0 of a marked word is pilot symbol 0')
    expect(all(s.state == LOCK and s.misses == 0 for s in status[locked:]), 'lock held')


def check_invalid_words():
    settings = Settings()
    invalid = {600, 601, 777, 1800 + 1}
    positions = [[400 + index] * 10 for index in range(4)]
    block, outputs, _ = run(settings, positions, invalid_slots=invalid)
    delays = {}
    for slot, slot_outputs in enumerate(outputs):
        for index, output in enumerate(slot_outputs):
            delay = output.delay
            sources = {(8 * slot + lane - delay) // 8 for lane in range(8)}
            expected = slot >= 512 and not (sources & invalid)
            expect(output.valid == expected, f'slot {slot} subcarrier {index}: valid {output.valid}')
            if sources & invalid and slot >= 512:
                bad = [lane for lane in range(8) if (8 * slot + lane - delay) // 8 in invalid]
                expect(all(lane_code(output.data, lane) == 0x80808080 for lane in bad),
                       f'slot {slot}: lanes of an invalid word leave as 80808080')
    expect(block.frames[-1].state == LOCK, 'locks with invalid words in mid-frame')


def check_restart_and_enable():
    settings = Settings()
    positions = [[1000 + index] * 18 for index in range(4)]

    # the restart frame is seen in LOCK and shows the slip of subcarrier 2, so
    # its deskews follow the new delays and not the moved peak of subcarrier 1
    moved = [list(row) for row in positions]
    for frame in range(7, 18):
        moved[2][frame] += 1
    for frame in range(12, 18):
        moved[1][frame] += 40
    block, _, _ = run(settings, moved, restart_frames={12})
    status = block.frames
    states = [s.state for s in status]
    expect(states[11] == LOCK and states[12] == HUNT, f'restart {states}')
    expect(status[11].peak_delays[2] - status[12].peak_delays[2] == 1, 'slip shown in the restart frame')
    expect(status[12].deskews == (3, 2, 0, 0), f'restart frame keeps the following rule {status[12].deskews}')
    expect(status[13].deskews == (41, 0, 38, 38), f'next frame uses the HUNT rule {status[13].deskews}')

    block, _, _ = run(settings, positions[:12], restart_frames={8})
    states = [status.state for status in block.frames]
    expect(states[7] == LOCK and states[8] == HUNT and states[9] == CONFIRM, f'restart and relock {states}')

    settings = Settings(enable=0)
    block, outputs, _ = run(settings, positions[:12])
    expect(all(status.state == HUNT for status in block.frames), 'ENABLE at 0 holds HUNT')
    expect(all(status.deskews == (3, 2, 1, 0) for status in block.frames), 'deskews set with ENABLE at 0')
    expect(not any(output.marker for slot in outputs for output in slot), 'no markers without ENABLE')


def check_limit():
    settings = Settings()
    positions = [[1200 + index] * 14 for index in range(4)]

    def poke(block, slot):
        if slot == 10 * settings.frame_cycles:
            block.subcarriers[1].loop.delay = 200

    block, outputs, _ = run(settings, positions, poke=poke)
    states = [status.state for status in block.frames]
    expect(states[8] == LOCK and states[9] == HUNT, f'peak_limit drops the lock {states}')
    expect(block.subcarriers[1].loop.delay == 200, 'delays held after the lock is lost')
    last_slot = len(outputs) - 1
    expect(not any(output.marker for output in outputs[last_slot - settings.frame_cycles]), 'markers stop')


def check_frequency_offset():
    settings = Settings()
    symbols = settings.frame_symbols
    steps = (4, -6, 0, 9)
    turns = [step / (1024 * symbols) for step in steps]
    positions = [[1600 + index] * 60 for index in range(4)]
    block, outputs, _ = run(settings, positions, turns=turns, noise=12.0)
    expect(all(subcarrier.loop.slips == 0 for subcarrier in block.subcarriers), 'frequency offset causes no slip')

    # the 4-bit quantizer moves the pilot phase in lumps, so the estimate is averaged
    frame_cycles = settings.frame_cycles
    for index, step in enumerate(steps):
        samples = [outputs[slot][index].frequency for slot in range(len(outputs) - 20 * frame_cycles, len(outputs), frame_cycles)]
        average = sum(samples) / len(samples)
        expect(abs(average - 64 * step) <= 64, f'subcarrier {index}: cr_freq {average:.1f} for {64 * step}')


def main():
    check_skews_and_lock()
    check_misses()
    check_confirm_failure()
    check_drift_while_confirming()
    check_estimator_rules()
    check_step_while_locked(2)
    check_step_while_locked(3)
    check_step_after_lock()
    check_invalid_words()
    check_restart_and_enable()
    check_limit()
    check_frequency_offset()
    finish('block')


if __name__ == '__main__':
    main()
