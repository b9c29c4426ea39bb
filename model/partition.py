from .buffer import SymbolBuffer
from .correlator import Correlator, metric, metric_word
from .loop import TrackingLoop
from .peak import PeakRecord, PeakSearch
from .quantizer import quantize_word


class SlotOutput:
    __slots__ = ('data', 'valid', 'marker', 'frequency', 'metric', 'delay')

    def __init__(self, data, valid, marker, frequency, metric, delay):
        self.data = data
        self.valid = valid
        self.marker = marker
        self.frequency = frequency
        self.metric = metric
        self.delay = delay


class Subcarrier:
    def __init__(self, settings, timing, pilot_x, pilot_y):
        self.settings = settings
        self.timing = timing
        self.correlator = Correlator(settings.corr_length, settings.pilot_offset, pilot_x, pilot_y)
        self.search = PeakSearch()
        self.buffer = SymbolBuffer(timing.fill_slots)
        self.loop = TrackingLoop(settings)
        self.track = 0
        self.marker_slot = 0
        self.marked = False
        self.output_frequency = 0
        self.records = []
        self.updates = {}
        self.announcements = {}
        self.loop_log = []

    @property
    def delay(self):
        return self.loop.delay

    @property
    def limit(self):
        return not 256 <= self.loop.delay <= 3840

    def step(self, slot, word, valid):
        settings = self.settings
        frame_cycles = settings.frame_cycles
        frame_slot = slot % frame_cycles
        loop = self.loop

        # marked slot
        marked = False
        if frame_slot == self.marker_slot:
            loop.slip()
            if self.track:
                marked = True
                self.marked = True
                self.output_frequency = loop.frequency

        # symbol buffer and rotator
        self.buffer.write(word, valid)
        data, output_valid = self.buffer.read(slot, loop.delay)
        marker = marked and slot >= self.timing.fill_slots

        # correlator, metric and peak
        values = self.correlator.push(quantize_word(word, valid, settings.quant_shift))
        metrics = [metric(value, settings.metric_shift) for value in values]
        if frame_slot == 0:
            self.search.start()
        self.search.offer(slot, metrics, values)
        if frame_slot == frame_cycles - 1:
            record = PeakRecord(len(self.records), self.search, settings)
            self.records.append(record)
            self.updates[slot + self.timing.update_latency] = record
            self.announcements[slot + self.timing.peak_latency] = record

        # tracking loop
        record = self.updates.pop(slot, None)
        if not self.track:
            loop.clear()
        else:
            result = loop.step(record, self.marker_slot)
            if result is not None:
                result['frame'] = record.frame
                result['slot'] = slot
                self.loop_log.append(result)

        # peak fields
        if slot in self.announcements:
            record = self.announcements.pop(slot)
            record.delay = loop.delay
            record.limit = self.limit
            record.after_marker = self.marked

        return SlotOutput(data, output_valid, marker, self.output_frequency,
                          metric_word(metrics), loop.delay)
