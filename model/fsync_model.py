"""Whole-block reference model, stepped one slot at a time."""

from .fixed import wrap
from .partition import Subcarrier
from .peak import PeakSearch
from .settings import Settings, Timing
from .top import (CONFIRM, HUNT, LOCK, Deskew, FusedRecord, follow_deskews, hunt_deskews,
                  lock_delays, scaled_frequency)


class FrameStatus:
    def __init__(self, **fields):
        self.__dict__.update(fields)


class Block:
    def __init__(self, settings=None, timing=None, restart_frames=()):
        self.settings = settings or Settings()
        self.timing = timing or Timing()
        self.settings.check()
        assert self.timing.peak_latency < self.timing.decision_latency < self.settings.frame_cycles
        assert self.timing.update_latency < self.settings.frame_cycles
        self.subcarriers = [Subcarrier(self.settings, self.timing, x, y)
                            for x, y in self.settings.pilots]
        self.deskews = [Deskew() for _ in range(4)]
        self.search = PeakSearch()
        self.fused = []
        self.deskew_schedule = {0: (0, 0, 0, 0)}
        self.expected = {}
        self.restart_frames = set(restart_frames)
        self.state = HUNT
        self.matched = 0
        self.misses = 0
        self.last_position = None
        self.marker_slot = 0
        self.delays = [2048] * 4
        self.following = False
        self.frames = []
        self.slot = 0

    def deskews_for(self, frame):
        while frame not in self.deskew_schedule:
            frame -= 1
        return self.deskew_schedule[frame]

    def step(self, words):
        settings = self.settings
        slot = self.slot
        frame_cycles = settings.frame_cycles
        frame_slot = slot % frame_cycles
        frame = slot // frame_cycles

        # partitions
        outputs = [subcarrier.step(slot, data, valid)
                   for subcarrier, (data, valid) in zip(self.subcarriers, words)]

        # deskew, lag rotation and fusion
        deskews = self.deskews_for(frame)
        fused = [0] * 8
        for deskew, output, amount in zip(self.deskews, outputs, deskews):
            for lag, value in enumerate(deskew.step(slot, output.metric, amount)):
                fused[lag] += value

        # running peak search
        if frame_slot == 0:
            self.search.start()
        self.search.offer(slot, fused)
        if frame_slot == frame_cycles - 1:
            self.fused.append(FusedRecord(frame, self.search, settings, deskews))

        # joint estimator and lock state machine
        if frame_slot == self.timing.decision_latency - 1 and frame >= 1:
            self.decide(frame - 1)

        self.slot += 1
        return outputs

    def decide(self, frame):
        settings = self.settings
        symbols = settings.frame_symbols
        peaks = [subcarrier.records[frame] for subcarrier in self.subcarriers]
        fused = self.fused[frame]

        # delays that follow the loops
        if self.state == LOCK and all(peak.after_marker for peak in peaks):
            self.following = True
        if self.state == LOCK and self.following:
            self.delays = [peak.delay for peak in peaks]

        # state transition
        old = self.state
        found = fused.metric >= settings.fused_threshold
        new = old
        if not settings.enable or frame in self.restart_frames:
            new = HUNT
        elif old == HUNT:
            if found:
                new = CONFIRM
                self.matched = 0
                self.last_position = fused.position
        elif old == CONFIRM:
            if not found or abs(wrap(fused.position - self.last_position, symbols)) > 1:
                new = HUNT
            else:
                self.matched += 1
                self.last_position = fused.position
                if self.matched >= settings.confirm_frames:
                    new = LOCK
        elif old == LOCK:
            expected = self.expected[frame]
            missed = not found or abs(wrap(fused.position - expected, symbols)) > 1
            self.misses = self.misses + 1 if missed else 0
            if any(subcarrier.limit for subcarrier in self.subcarriers):
                new = HUNT
            elif self.misses >= settings.miss_frames:
                new = HUNT

        # deskews and delays
        if old in (HUNT, CONFIRM):
            previous = self.deskews_for(frame + 1)
            self.deskew_schedule[frame + 2] = hunt_deskews(peaks, previous, settings)
        else:
            self.expected[frame + 2] = (8 * self.marker_slot - min(self.delays)) % symbols
            self.deskew_schedule[frame + 2] = follow_deskews(self.delays)
        if old == CONFIRM and new == LOCK:
            self.marker_slot, delays = lock_delays(fused.position, fused.deskews, settings)
            self.delays = list(delays)
            self.following = False
            self.misses = 0
            expected = (8 * self.marker_slot - min(delays)) % symbols
            self.expected[frame + 1] = expected
            self.expected[frame + 2] = expected
            self.deskew_schedule[frame + 2] = follow_deskews(delays)
            for subcarrier, delay in zip(self.subcarriers, delays):
                subcarrier.marker_slot = self.marker_slot
                subcarrier.loop.load(delay)
                subcarrier.marked = False
        for subcarrier in self.subcarriers:
            subcarrier.track = int(new == LOCK)
        self.state = new

        self.frames.append(FrameStatus(
            frame=frame,
            state=new,
            expected=self.expected.get(frame) if old == LOCK else None,
            misses=self.misses,
            fused_position=fused.position,
            fused_metric=fused.metric,
            fused_deskews=fused.deskews,
            positions=[peak.position for peak in peaks],
            metrics=[peak.metric for peak in peaks],
            phases=[(peak.phase_x, peak.phase_y) for peak in peaks],
            correlations=[peak.correlation for peak in peaks],
            peak_delays=[peak.delay for peak in peaks],
            delays=[subcarrier.delay for subcarrier in self.subcarriers],
            deskews=self.deskews_for(frame + 2),
            limits=[subcarrier.limit for subcarrier in self.subcarriers],
            marker_slot=self.marker_slot,
            frequencies=[scaled_frequency(subcarrier.output_frequency, settings.freq_scale)
                         for subcarrier in self.subcarriers]))

    def run(self, stream):
        return [self.step(words) for words in stream]


def read_stimulus(path):
    stream = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            fields = line.split()
            stream.append([(int(fields[2 * index + 1], 16), int(fields[2 * index], 16))
                           for index in range(4)])
    return stream


def write_results(block, outputs, prefix):
    with open(prefix + '_slots.txt', 'w') as handle:
        columns = []
        for index in range(4):
            columns += [f'cr_valid_{index}[0:0]', f'cr_marker_{index}[0:0]',
                        f'cr_freq_{index}[15:0]', f'cr_data_{index}[255:0]']
        handle.write('# ' + ' '.join(columns) + '\n')
        for slot_outputs in outputs:
            fields = []
            for output in slot_outputs:
                data = 'x' * 64 if output.data is None else format(output.data, '064x')
                fields += [str(int(output.valid)), str(int(output.marker)),
                           format(output.frequency & 0xFFFF, '04x'), data]
            handle.write(' '.join(fields) + '\n')

    with open(prefix + '_frames.txt', 'w') as handle:
        columns = ['frame[15:0]', 'state[1:0]', 'fused_position[11:0]', 'fused_metric[9:0]',
                   'marker_slot[8:0]']
        for index in range(4):
            columns += [f'position_{index}[11:0]', f'metric_{index}[7:0]', f'phase_x_{index}[9:0]',
                        f'phase_y_{index}[9:0]', f'delay_{index}[11:0]', f'deskew_{index}[8:0]',
                        f'limit_{index}[0:0]', f'freq_{index}[15:0]']
        handle.write('# ' + ' '.join(columns) + '\n')
        for status in block.frames:
            fields = [format(status.frame, '04x'), str(status.state), format(status.fused_position, '03x'),
                      format(status.fused_metric, '03x'), format(status.marker_slot, '03x')]
            for index in range(4):
                fields += [format(status.positions[index], '03x'), format(status.metrics[index], '02x'),
                           format(status.phases[index][0], '03x'), format(status.phases[index][1], '03x'),
                           format(status.peak_delays[index], '03x'),
                           format(status.fused_deskews[index], '03x'), str(int(status.limits[index])),
                           format(status.frequencies[index] & 0xFFFF, '04x')]
            handle.write(' '.join(fields) + '\n')


def main():
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument('stimulus', help='one slot a line: eq_valid_i and eq_data_i in hex, i = 0 to 3')
    parser.add_argument('prefix', help='writes PREFIX_slots.txt and PREFIX_frames.txt')
    parser.add_argument('--set', action='append', default=[], metavar='NAME=VALUE',
                        help='a setting or a timing offset, for example frame_cycles=128')
    arguments = parser.parse_args()

    settings = Settings()
    timing = Timing()
    for item in arguments.set:
        name, value = item.split('=')
        target = settings if hasattr(settings, name) else timing
        if not hasattr(target, name):
            parser.error(f'unknown name {name}')
        setattr(target, name, int(value, 0))

    block = Block(settings, timing)
    outputs = block.run(read_stimulus(arguments.stimulus))
    write_results(block, outputs, arguments.prefix)


if __name__ == '__main__':
    main()
