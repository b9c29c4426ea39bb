from .fixed import saturate, wrap

HALF = 1 << 31
ONE = 1 << 32
INTEGRATOR_LIMIT = 1 << 24


def frequency_step(error, shift):
    magnitude = (abs(error) + (1 << shift) - 1) >> shift
    return magnitude if error >= 0 else -magnitude


class TrackingLoop:
    def __init__(self, settings, delay=2048):
        self.settings = settings
        self.delay = delay
        self.loaded = None
        self.slips = 0
        self.clear()

    # the delay that the loop works with, which a load replaces before the buffer takes it at the marked slot
    @property
    def base(self):
        return self.delay if self.loaded is None else self.loaded

    def load(self, delay):
        self.loaded = saturate(delay, 64, 4000)
        self.clear()

    def clear(self):
        self.phase = 0
        self.integrator = 0
        self.pending = 0
        self.frequency = 0
        self.previous_phases = None
        self.previous_qualified = False

    def accumulate(self, value):
        total = self.phase + value
        if total >= HALF:
            if self.pending < 1:
                total -= ONE
                self.pending += 1
            else:
                total = HALF - 1
        elif total < -HALF:
            if self.pending > -1:
                total += ONE
                self.pending -= 1
            else:
                total = -HALF
        assert -HALF <= total < HALF
        self.phase = total

    def prediction(self, marker_slot):
        symbols = self.settings.frame_symbols
        return (8 * marker_slot - self.base + self.pending) % symbols

    def update(self, record, marker_slot):
        settings = self.settings
        predicted = self.prediction(marker_slot)
        offset = wrap(record.position - predicted, settings.frame_symbols)
        qualified = record.metric >= settings.track_threshold and abs(offset) <= 4
        result = {'predicted': predicted, 'offset': offset, 'qualified': qualified,
                  'error': None, 'frequency_error': None}
        if not qualified:
            self.previous_qualified = False
            return result

        error = (offset << 32) - self.phase
        self.accumulate(saturate(error >> settings.kp_shift, -HALF, HALF - 1))
        self.integrator = saturate(self.integrator + (error >> settings.ki_shift),
                                   -INTEGRATOR_LIMIT, INTEGRATOR_LIMIT)
        result['error'] = error

        phases = (record.phase_x, record.phase_y)
        if self.previous_qualified:
            change_x = wrap(phases[0] - self.previous_phases[0], 1024)
            change_y = wrap(phases[1] - self.previous_phases[1], 1024)
            frequency_error = 32 * (change_x + change_y) - self.frequency
            self.frequency = saturate(self.frequency + frequency_step(frequency_error, settings.kf_shift),
                                      -32768, 32767)
            result['frequency_error'] = frequency_error
        self.previous_phases = phases
        self.previous_qualified = True
        return result

    def step(self, record, marker_slot):
        result = None
        if record is not None:
            result = self.update(record, marker_slot)
            if result['qualified']:
                return result
        self.accumulate(self.integrator)
        return result

    def slip(self):
        delay = self.base
        if self.pending:
            delay -= self.pending
            self.slips += 1
            self.pending = 0
        self.delay = delay
        self.loaded = None


class Peak:
    def __init__(self, position, metric, phase_x=0, phase_y=0):
        self.position = position
        self.metric = metric
        self.phase_x = phase_x
        self.phase_y = phase_y


def state(loop):
    return (loop.phase, loop.integrator, loop.pending, loop.frequency, loop.delay)


def run_frames(settings, peaks, marker_slot, delay, update_slot):
    loop = TrackingLoop(settings, delay)
    log = []
    for cycle in range(len(peaks) * settings.frame_cycles):
        frame, frame_slot = divmod(cycle, settings.frame_cycles)
        if frame_slot == marker_slot:
            loop.slip()
        if frame_slot == update_slot:
            before = state(loop)
            result = loop.step(peaks[frame], marker_slot)
            result['before'] = before
            result['after'] = state(loop)
            result['slips'] = loop.slips
            log.append(result)
        else:
            loop.step(None, marker_slot)
    return loop, log
