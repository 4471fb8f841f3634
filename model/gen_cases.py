#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases/ from the reference model."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cfe_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, 'tests', 'cases')

# Script operations
CMD = 0x1
SYNC = 0x2
DRAIN = 0x3
LIMIT = 0x4
IDLE = 0x5
READY = 0x6
RESET = 0x7
MARK = 0x8
END = 0xF

# Cycle estimate
PARSE_CYCLES = 4
READ_PHASE = 258 + 5 + 8
LANE_CYCLES = 8192 // 8 + 64
TAIL_CYCLES = 6 + 10 + 6 + 22 + 2
LANE_THRESHOLD = 280
RANDOM_PACE = 3
SETTLE_CYCLES = 8


class Case:
    """One testbench run: its sample stream, command script and expected results.

    Every descriptor's outcome is decided from the window state at the lowest
    (last SYNC) and the highest (LIMIT) sample count the design can have when
    its last word is taken, and the two must agree.
    """

    def __init__(self, name, seed, title, pacing='fast', fast_words=None):
        self.name = name
        self.title = title
        self.notes = []
        self.rng = random.Random(seed)
        self.pacing = pacing
        self.fast_words = fast_words

        # sample stream
        self.blocks = []
        self.first_index = []
        self.epoch = 0
        self.next_index = 0
        self.plants = []
        self.words = None

        # script and results
        self.script = []
        self.expect = []
        self.replay = []
        self.next_tag = 0x10
        self.step = model.BIN_STEP_RESET
        self.low = 0
        self.high = 0
        self.window_low = model.Window(keep_data=False)
        self.window_high = model.Window(keep_data=False)
        self.reading = None
        self.drained = 0
        self.drain_known = True
        self.descriptors = 0

        # cycle estimate
        self.time = 0
        self.arrival = []
        self.lane_end = 0
        self.result_times = []
        self.first_descriptor_words = None

    # Sample stream

    def feed(self, count, sigma=3.0, dc=(0.0, 0.0), quiet_q=False):
        for _ in range(count):
            self.first_index.append((self.epoch, self.next_index))
            self.blocks.append((sigma, dc, quiet_q))
            self.next_index = (self.next_index + 4) & model.INDEX_MASK

    def stream(self, count, **noise):
        self.feed(count, **noise)
        self.limit(len(self.blocks))

    def plant(self, start, seed, delay, increment, amplitude, phase=0.0):
        """Preamble whose chip 0 starts delay samples after start, turning by increment per partial."""
        self.plants.append((self.epoch, start, seed, delay, increment, amplitude, phase))

    def pace(self, word):
        if self.pacing == 'random':
            return RANDOM_PACE
        if self.pacing == 'nominal' and (self.fast_words is None or word >= self.fast_words):
            return 128
        return 1

    # Script steps

    def op(self, code, argument=0):
        assert 0 <= argument < (1 << 44)
        self.script.append((code << 44) | argument)

    def limit(self, count):
        assert self.high <= count <= len(self.blocks)
        if self.reading is not None and count > self.high:
            start, epoch = self.reading
            probe = self.window_high.copy()
            self.advance(probe, self.high, count)
            spare = model.to_signed((start >> 4) - (probe.newest_row - model.WINDOW_ROWS), 20)
            assert epoch == probe.epoch and spare >= 1, \
                '%s: LIMIT %d can overwrite the span at %06x during its reads' % (self.name, count, start)
        for word in range(self.high, count):
            previous = self.arrival[-1] if self.arrival else -1
            self.arrival.append(max(previous + self.pace(word), self.time + 1))
        self.advance(self.window_high, self.high, count)
        self.high = count
        self.op(LIMIT, count)

    def sync(self, count=None):
        count = self.high if count is None else count
        assert count <= self.high
        self.raise_low(count)
        self.op(SYNC, count)
        if count:
            self.time = max(self.time, self.arrival[count - 1] + 1)

        # words taken at the port reach the sample counter a few cycles later
        self.idle(SETTLE_CYCLES)

    def raise_low(self, count):
        if count > self.low:
            self.advance(self.window_low, self.low, count)
            self.low = count

    def advance(self, window, begin, end):
        for word in range(begin, end):
            assert self.first_index[word][0] == window.epoch
            window.take(None)

    def drain(self):
        assert self.drain_known, '%s: DRAIN after a reset that may drop results' % self.name
        count = len([beat for beat in self.expect if beat is not model.RESET_MARKER])
        self.op(DRAIN, count)
        self.drained = count
        self.reading = None
        if self.result_times:
            self.time = max(self.time, self.result_times[-1] + 2)

    def idle(self, cycles):
        self.op(IDLE, cycles)
        self.time += cycles

    def ready(self, level):
        self.op(READY, level)

    def mark(self, which):
        self.op(MARK, which)

    def reset(self, cycles=4):
        assert self.low == self.high == len(self.blocks), 'reset with the sample position open'
        pending = len([beat for beat in self.expect if beat is not model.RESET_MARKER])
        if pending > self.drained:
            self.drain_known = False
        self.op(RESET, cycles)
        self.expect.append(model.RESET_MARKER)
        for window in (self.window_low, self.window_high):
            window.reset()
        self.replay.append(('reset', len(self.blocks)))
        self.epoch += 1
        self.next_index = 0
        self.step = model.BIN_STEP_RESET
        self.reading = None
        self.time += cycles + 3
        self.lane_end = self.time

        # one word offered before the readies rise, taken in the first ready cycle
        self.feed(1)
        self.limit(len(self.blocks))

    def words_out(self, words, last=True):
        for position, word in enumerate(words):
            flag = 1 if last and position == len(words) - 1 else 0
            self.op(CMD, (flag << 32) | word)
        self.time += len(words)

    def tag(self):
        value = self.next_tag
        self.next_tag = (self.next_tag + 1) & 0xFF
        return value

    # Packets

    def send(self, words, expect=None, signal=None, check=None):
        """Sends one packet and records its expected result, if any."""
        parsed = model.parse_packet(words)
        if parsed[0] == 'bad':
            self.words_out(words)
            self.push_result(model.result_beat(parsed[1], model.BAD_PACKET), self.time + 3)
            return model.BAD_PACKET
        if parsed[0] == 'config':
            return self.apply_config(words, parsed)
        return self.send_descriptor(words, parsed, expect, signal, check)

    def apply_config(self, words, parsed):
        _, _, register, value = parsed
        if register == model.REG_BIN_STEP:
            self.words_out(words)
            self.step = value
            return None
        assert self.low == self.high == len(self.blocks), 'index load with the sample position open'
        assert self.reading is None, 'index load while a descriptor may be in its reads'
        self.words_out(words)
        for window in (self.window_low, self.window_high):
            window.load(value)
        self.replay.append(('load', len(self.blocks), value))
        self.epoch += 1
        self.next_index = value
        return None

    def send_descriptor(self, words, parsed, expect, signal, check):
        _, tag, start, coarse, seed = parsed
        status_low = self.window_low.check(start)
        effective_low = self.low
        if status_low == model.WAIT:
            probe = self.window_low.copy()
            while probe.check(start) == model.WAIT:
                assert effective_low < self.high, \
                    '%s: descriptor %02x waits for samples beyond LIMIT' % (self.name, tag)
                probe.take(None)
                effective_low += 1
            status_low = probe.check(start)
        status_high = self.window_high.check(start)
        assert status_low == status_high, '%s: descriptor %02x is %s at %d words and %s at %d' % (
            self.name, tag, model.STATUS_NAMES[status_low], effective_low,
            model.STATUS_NAMES[status_high], self.high)
        status = status_low
        if expect is not None:
            assert status == model.OK
        self.raise_low(effective_low)
        self.descriptors += 1
        if self.first_descriptor_words is None:
            self.first_descriptor_words = self.low

        # acceptance time
        self.words_out(words[:3], last=False)
        accepted = self.time + 1
        if effective_low:
            accepted = max(accepted, self.arrival[effective_low - 1] + 3)
        if status == model.OK:
            accepted = max(accepted, self.lane_end - LANE_THRESHOLD)
        self.words_out(words[3:])
        self.time = accepted + 1

        if status != model.OK:
            self.push_result(model.result_beat(tag, status), accepted + PARSE_CYCLES)
            return status
        lanes_start = max(accepted + PARSE_CYCLES + READ_PHASE, self.lane_end)
        self.lane_end = lanes_start + LANE_CYCLES
        finish = self.lane_end + TAIL_CYCLES
        if expect is not None:
            self.push_result(model.result_beat(tag, expect), finish)
            return expect

        self.reading = (start, self.window_high.epoch)
        slot = len(self.expect)
        self.push_result(None, finish)
        self.replay.append(('read', self.high, slot, tag, start, coarse, seed, self.step, check))
        if signal is not None:
            self.plant(start, seed, signal['delay'],
                       coarse + (signal['bin'] - 16) * self.step,
                       signal['amplitude'], signal.get('phase', 0.0))
        return status

    def push_result(self, beat, when):
        if self.result_times:
            when = max(when, self.result_times[-1] + 1)
        self.result_times.append(when)
        self.expect.append(beat)

    def descriptor(self, start, coarse=0, seed=1, expect=None, signal=None, check=None, filler=(0, 0, 0, 0)):
        words = model.descriptor_packet(self.tag(), start, coarse, seed, filler)
        return self.send(words, expect=expect, signal=signal, check=check)

    def config(self, register, value):
        return self.send(model.config_packet(self.tag(), register, value))

    def bad(self, kind):
        words = bad_packet(kind, self.tag(), self.rng)
        assert self.send(words) == model.BAD_PACKET
        return kind

    # Helpers for choosing spans

    def span_ending_at_newest(self, back=0):
        """Start of a span whose last sample is back samples before the newest written one."""
        return (16 * self.window_low.newest_row - model.SPAN_SAMPLES - back) & model.INDEX_MASK

    def random_signal(self, amplitude=(20, 60)):
        return {
            'delay': self.rng.randrange(8) + self.rng.random(),
            'bin': self.rng.uniform(2.0, 29.0),
            'amplitude': self.rng.uniform(*amplitude),
            'phase': self.rng.uniform(0, 2 * math.pi),
        }

    def end(self):
        self.op(END)
        last = self.result_times[-1] if self.result_times else 0
        self.time = max(self.time, last) + 10

    # Output

    def build_samples(self):
        analog = []
        for sigma, dc, quiet_q in self.blocks:
            for _ in range(4):
                analog.append([dc[0], dc[1]])
        position = {}
        for word, (epoch, index) in enumerate(self.first_index):
            for lane in range(4):
                position[(epoch, (index + lane) & model.INDEX_MASK)] = 4 * word + lane

        for epoch, start, seed, delay, increment, amplitude, phase in self.plants:
            chips = model.code_chips(seed)
            whole = int(math.floor(delay))
            fraction = delay - whole
            omega = 2 * math.pi * increment / 65536.0 / 128.0
            for n in range(2 * model.CHIPS + 1):
                level = 0.0
                if n < 2 * model.CHIPS:
                    level += (1.0 - fraction) * chips[n // 2]
                if n >= 1:
                    level += fraction * chips[(n - 1) // 2]
                where = position.get((epoch, (start + whole + n) & model.INDEX_MASK))
                if where is None or level == 0.0:
                    continue
                rotation = cmath.exp(1j * (phase + omega * (whole + n)))
                analog[where][0] += amplitude * level * rotation.real
                analog[where][1] += amplitude * level * rotation.imag

        words = []
        for word, (sigma, dc, quiet_q) in enumerate(self.blocks):
            samples = []
            for lane in range(4):
                value_i, value_q = analog[4 * word + lane]
                if sigma:
                    value_i += self.rng.gauss(0.0, sigma)
                    if not quiet_q:
                        value_q += self.rng.gauss(0.0, sigma)
                samples.append((quantize(value_i), quantize(value_q)))
            words.append(model.pack_word(samples))
        self.words = words

    def resolve(self):
        window = model.Window()
        taken = 0
        for entry in self.replay:
            count = entry[1]
            while taken < count:
                assert self.first_index[taken][0] == window.epoch
                window.take(self.words[taken])
                taken += 1
            if entry[0] == 'reset':
                window.reset()
            elif entry[0] == 'load':
                window.load(entry[2])
            else:
                _, _, slot, tag, start, coarse, seed, step, check = entry
                span = window.read_span(start)
                values = model.trace(span, seed, coarse, step)
                if check is not None:
                    check(values)
                fields = {key: values[key] for key in
                          ('delay', 'frequency', 'amplitude', 'delay_edge', 'frequency_edge')}
                self.expect[slot] = model.result_beat(tag, model.OK, fields)

    def write(self):
        if self.words is None:
            self.build_samples()
        self.resolve()
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        write_hex(os.path.join(folder, 'samples.hex'), self.words, 16)
        write_hex(os.path.join(folder, 'script.hex'), self.script, 12)
        write_hex(os.path.join(folder, 'expect.hex'), self.expect, 16)
        statuses = {}
        for beat in self.expect:
            if beat is not model.RESET_MARKER:
                name = model.STATUS_NAMES[model.unpack_result(beat)['status']]
                statuses[name] = statuses.get(name, 0) + 1
        self.summary = '%-12s %3d descriptors, %3d result beats (%s), %d resets, %5d sample words, ' \
            '%4d script steps, about %d cycles' % (
                self.name, self.descriptors, sum(statuses.values()),
                ' '.join('%s %d' % item for item in sorted(statuses.items())) or 'none',
                self.expect.count(model.RESET_MARKER), len(self.words), len(self.script),
                self.cycles())
        with open(os.path.join(folder, 'README'), 'w') as handle:
            handle.write(self.readme())
        print(self.summary)

    def cycles(self):
        # every row write after the first descriptor may steal a cycle from an estimate
        steals = (len(self.blocks) - (self.first_descriptor_words or 0)) // 4
        return self.time + steals

    def readme(self):
        pacing = {
            'fast': 'fast pacing',
            'random': 'random pacing at a mean of %d cycles per word' % RANDOM_PACE,
            'nominal': 'fast pacing for the first %d words and nominal pacing after them' % (
                self.fast_words or 0),
        }[self.pacing]
        lines = [
            'Generated by model/gen_cases.py from the reference model; do not edit.',
            'Regenerate every case with: python3 model/gen_cases.py',
            '',
            '%s: %s' % (self.name, self.title),
            '',
        ]
        lines.extend(self.notes)
        if self.notes:
            lines.append('')
        lines.append('Lines: samples.hex %d, script.hex %d, expect.hex %d.' % (
            len(self.words), len(self.script), len(self.expect)))
        lines.append('About %d cycles with %s, from the model\'s cycle estimate.' % (self.cycles(), pacing))
        return '\n'.join(lines) + '\n'


def quantize(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            assert value is not None and 0 <= value < (1 << (4 * digits))
            handle.write('%0*x\n' % (digits, value))


def bad_packet(kind, tag, rng):
    descriptor = model.descriptor_packet(tag, rng.randrange(1 << 24), rng.randrange(1 << 16),
                                         rng.randrange(1 << 32))
    # the S word of a long or short descriptor points far back, so no parser can hold it waiting
    descriptor[1] = 0x800000 | rng.randrange(1 << 16)
    if kind == 'marker':
        return [(0x5A << 24) | (model.TYPE_DESCRIPTOR << 20) | tag] + descriptor[1:]
    if kind == 'type':
        return [model.header(rng.choice((0, 3, 7, 15)), tag)] + descriptor[1:]
    if kind == 'register':
        return [model.header(model.TYPE_CONFIG, tag, register=rng.randrange(2, 16)), 0x0100]
    if kind == 'short descriptor':
        return descriptor[:3]
    if kind == 'long descriptor':
        return descriptor + [rng.randrange(1 << 32)]
    if kind == 'long config':
        return model.config_packet(tag, model.REG_BIN_STEP, 0x0100) + [0x0100]
    if kind == 'short config':
        return model.config_packet(tag, model.REG_BIN_STEP, 0x0100)[:1]
    if kind == 'header only':
        return descriptor[:1]
    raise ValueError(kind)


BAD_KINDS = ('marker', 'type', 'register', 'short descriptor', 'long descriptor',
             'long config', 'short config', 'header only')


def strong(case, amplitude=(35, 45)):
    return case.random_signal(amplitude)


def prefill(case, words):
    case.stream(words)
    case.sync()


# Cases

def smoke():
    case = Case('smoke', 101, 'window prefilled, three descriptors with strong signals')
    prefill(case, 2100)
    oldest = case.window_low.oldest_row
    for row in (oldest + 2, oldest + 110, oldest + 230):
        start = 16 * row + case.rng.randrange(16)
        case.descriptor(start, coarse=case.rng.randrange(-8000, 8000), seed=case.rng.randrange(1, 1 << 23),
                        signal=strong(case))
    case.drain()
    case.end()
    return case


def random_case(name, seed, pacing, plan, title):
    case = Case(name, seed, title, pacing=pacing)
    rng = case.rng
    case.notes.append('Samples stream while the estimates run. LIMIT never admits a row write that')
    case.notes.append('could reach a row an OK span still needs, however long its reads stall.')
    prefill(case, 1300)
    case.stream(rng.randrange(150, 300))
    rng.shuffle(plan)
    if plan[0] == 'bad':
        plan.append(plan.pop(0))

    for item in plan:
        filler = (rng.randrange(16), rng.randrange(256), rng.randrange(256), rng.randrange(1 << 16))
        seed_word = rng.randrange(1 << 32)
        coarse = rng.randrange(-20000, 20000)
        if item in ('ok', 'noise', 'wait'):
            if item == 'wait' and case.window_high.newest_row > case.window_low.newest_row:
                room = 16 * (case.window_high.newest_row - case.window_low.newest_row)
                start = case.span_ending_at_newest(-rng.randrange(1, min(room, model.WAIT_LIMIT) + 1))
            else:
                start = case.span_ending_at_newest(rng.randrange(0, 400))
            signal = None if item == 'noise' else case.random_signal((20, 35))
            case.descriptor(start, coarse=coarse, seed=seed_word, signal=signal, filler=filler)
            if rng.random() < 0.7:
                case.idle(rng.randrange(0, 700))
            case.sync()
            case.stream(rng.randrange(150, 300))
        elif item == 'early':
            start = 16 * case.window_high.newest_row + 513 - model.SPAN_SAMPLES + rng.randrange(0, 3000)
            case.descriptor(start, coarse=coarse, seed=seed_word, filler=filler)
        elif item == 'expired':
            start = 16 * case.window_low.oldest_row - rng.randrange(0, 3000)
            case.descriptor(start, coarse=coarse, seed=seed_word, filler=filler)
        elif item == 'step':
            case.config(model.REG_BIN_STEP, rng.randrange(0x60, 0x300))
        else:
            case.bad(rng.choice(BAD_KINDS))
    case.drain()
    case.end()
    return case


def random1():
    plan = ['ok'] * 8 + ['noise', 'wait'] + ['early'] * 2 + ['expired'] * 2 + ['bad'] * 4 + ['step'] * 3
    return random_case('random1', 201, 'random', plan,
                       'random descriptors, configuration writes, bad packets and early and expired '
                       'spans under streaming samples')


def random2():
    plan = ['ok'] * 8 + ['noise'] * 2 + ['wait'] + ['early'] + ['expired'] * 3 + ['bad'] * 5 + ['step'] * 2
    return random_case('random2', 202, 'fast', plan,
                       'a second random mix with streaming samples')


def errors():
    case = Case('errors', 301, 'every result status, with the samples stopped so each status is exact')
    rng = case.rng
    prefill(case, 2100)
    newest = case.window_low.newest_row
    oldest = case.window_low.oldest_row
    case.notes.append('The first packet is a descriptor, because the parser drops everything up to the')
    case.notes.append('first cmd_last after reset unless the first word is a marked header.')

    # early and expired edges
    case.descriptor(16 * newest + 513 - model.SPAN_SAMPLES, seed=11)
    for kind in BAD_KINDS:
        case.bad(kind)
    case.descriptor(16 * oldest + 7, seed=12)
    case.descriptor(16 * (oldest + 1) + 3, coarse=1500, seed=13, signal=strong(case))
    case.drain()

    # wait at A = 512, released by the next 32 rows
    case.notes.append('The span at A = 512 is offered after LIMIT admits the 128 words it needs, so it')
    case.notes.append('waits for them whatever the pacing.')
    start = 16 * newest + 512 - model.SPAN_SAMPLES
    case.stream(128)
    case.descriptor(start, coarse=-2200, seed=14, signal=strong(case))
    case.sync()
    case.drain()

    # overrun under result back-pressure
    case.notes.append('Back-pressure overrun: READY 0, two bad packets fill the output queue, a span at')
    case.notes.append('the oldest row plus one is accepted with its reads stalled, and eight rows are')
    case.notes.append('written before READY 1.')
    case.ready(0)
    case.bad('type')
    case.bad('register')
    case.idle(16)
    oldest = case.window_high.oldest_row
    case.descriptor(16 * (oldest + 1), seed=15, expect=model.OVERRUN)
    case.stream(32)
    case.sync()
    case.ready(1)
    case.drain()

    # overrun by an index load during the reads
    case.notes.append('Index-load overrun: the SAMPLE_INDEX write is taken about 20 cycles after the')
    case.notes.append('descriptor, during its reads. Four sample words follow the load.')
    oldest = case.window_high.oldest_row
    case.descriptor(16 * (oldest + 40) + 9, seed=16, expect=model.OVERRUN)
    case.idle(20)
    case.config(model.REG_SAMPLE_INDEX, 0x002000)
    case.stream(4)
    case.sync()
    case.drain()
    case.end()
    return case


def window():
    case = Case('window', 401, 'spans at the window edges, the counter wrap and index loads')
    prefill(case, 1200)
    newest = case.window_low.newest_row

    # newest sample, row offsets 0, 10, 11, 15
    case.descriptor(case.span_ending_at_newest(), seed=21, signal=strong(case))
    case.descriptor(16, seed=22, signal=strong(case))
    case.descriptor(16 * 5 + 15, seed=23, signal=strong(case))
    case.descriptor(16 * 20 + 11, seed=24, signal=strong(case))
    case.descriptor(16 * 0 + 4, seed=25)
    case.drain()

    case.notes.append('The span ending one sample after the newest written one is offered after LIMIT')
    case.notes.append('admits one more row, so it waits only while that row is still arriving.')
    start = case.span_ending_at_newest(-1)
    case.stream(4)
    case.descriptor(start, seed=26, signal=strong(case))
    case.sync()
    case.drain()

    # counter wrap
    case.config(model.REG_SAMPLE_INDEX, (1 << 24) - 4096)
    prefill(case, 1600)
    load_row = ((1 << 24) - 4096) >> 4
    case.descriptor((1 << 24) - 2000, seed=27, signal=strong(case))
    case.descriptor(16 * (load_row + 1) + 5, seed=28, signal=strong(case))
    case.descriptor(16 * load_row + 5, seed=29)
    case.descriptor(case.span_ending_at_newest(), seed=30, signal=strong(case))
    case.descriptor(100, seed=31)
    case.drain()

    # load into the middle of a row
    case.notes.append('After the load to 0x123458 the first row holds only two words and is not valid,')
    case.notes.append('so a span at row 0x12346 is EXPIRED and one at row 0x12347 is OK.')
    case.config(model.REG_SAMPLE_INDEX, 0x123458)
    prefill(case, 1100)
    case.descriptor(0x123450, seed=32)
    case.descriptor(0x123460 + 2, seed=33)
    case.descriptor(0x123470 + 1, seed=34, signal=strong(case))
    case.drain()
    case.end()
    return case


def config():
    case = Case('config', 501, 'BIN_STEP changes between descriptors and a SAMPLE_INDEX load')
    prefill(case, 2100)
    oldest = case.window_low.oldest_row
    rows = iter(range(oldest + 5, oldest + 250, 30))

    def next_start():
        return 16 * next(rows) + case.rng.randrange(16)

    case.descriptor(next_start(), coarse=3000, seed=41, signal=strong(case))
    case.config(model.REG_BIN_STEP, 0x0140)
    case.descriptor(next_start(), coarse=-5000, seed=42, signal=strong(case))
    case.descriptor(next_start(), coarse=700, seed=43, signal=strong(case))
    case.config(model.REG_BIN_STEP, 0x00C8)
    case.descriptor(next_start(), coarse=12000, seed=44, signal=strong(case))
    case.config(model.REG_BIN_STEP, 0x0100)
    case.config(model.REG_BIN_STEP, 0x0203)
    case.descriptor(next_start(), coarse=-300, seed=45, signal=strong(case))
    case.drain()

    # new numbering
    case.config(model.REG_SAMPLE_INDEX, 0x400000)
    prefill(case, 1200)
    case.descriptor(0x400000 + 200, coarse=2500, seed=46, signal=strong(case))
    case.descriptor(0x400000 + 16 * 40 + 3, coarse=-900, seed=47, signal=strong(case))
    case.descriptor(0x400000 - 1000, seed=48)
    case.descriptor(300, seed=49)
    case.drain()
    case.end()
    return case


def reset():
    case = Case('reset', 601, 'reset in mid-traffic, a descriptor cut by reset, and stale spans after it')
    rng = case.rng
    case.notes.append('Each FFFFFFFFFFFFFFFF line stands for a RESET step. The results before it may')
    case.notes.append('arrive in part (any prefix), so the script has no DRAIN after the first reset.')
    prefill(case, 1100)
    case.descriptor(16 * 3 + 2, coarse=800, seed=51, signal=strong(case))
    case.descriptor(16 * 9 + 13, coarse=-1200, seed=52, signal=strong(case))
    case.reset(4)

    # spans before sample 0 of the new numbering
    case.descriptor((1 << 24) - 4200, seed=53)
    prefill(case, 1100)
    case.descriptor((1 << 24) - 1000, seed=54)
    case.descriptor(16 * 2 + 7, coarse=4000, seed=55, signal=strong(case))
    case.idle(1600)

    # descriptor cut between its second and third words
    cut = model.descriptor_packet(case.tag(), 16 * 4, 0, 56)
    case.words_out(cut[:2], last=False)
    case.reset(3)
    case.words_out(cut[2:])
    case.notes.append('The descriptor tagged %02x is cut by the second reset after two words. Its' % (
        cut[0] & 0xFF))
    case.notes.append('remaining two words are dropped by the parser and it gets no result.')

    prefill(case, 1100)
    for _ in range(2):
        case.descriptor(16 * rng.randrange(1, 15) + rng.randrange(16), coarse=rng.randrange(-9000, 9000),
                        seed=rng.randrange(1 << 23), signal=strong(case))
    case.end()
    return case


def bist():
    case = Case('bist', 701, 'SRAM test, driven by the testbench itself')
    case.notes.append('The script holds END only. No sample words and no results are expected.')
    case.words = []
    case.end()
    return case


def back_to_back(name, seed, title, count, marks, pacing='fast', extra_words=0, then=None):
    case = Case(name, seed, title, pacing=pacing, fast_words=2100 if pacing == 'nominal' else None)
    rng = case.rng
    prefill(case, 2100)
    if extra_words:
        case.stream(extra_words)
    oldest = case.window_high.oldest_row
    newest = case.window_low.newest_row
    last_first_row = newest - 258
    if marks.get('before'):
        case.mark(0)
    for number in range(count):
        row = oldest + 2 + (last_first_row - oldest - 2) * number // max(1, count - 1)
        case.descriptor(16 * row + rng.randrange(16), coarse=rng.randrange(-20000, 20000),
                        seed=rng.randrange(1 << 23), signal=case.random_signal((18, 30)))
        if marks.get('start_after') == number + 1:
            case.mark(0)
        if marks.get('end_after') == number + 1:
            case.mark(1)
    case.drain()
    if marks.get('after_drain'):
        case.mark(1)
    if then is not None:
        then(case)
    case.end()
    return case


# Cycles from a descriptor's last word to the start of each sample burst in the latency run's second
# part: in the reads, about the last partial writes (reads end about 264 cycles after acceptance and
# the last eight partials follow), in the lane phase and in the peak unit's steps
STALL_BURST_OFFSETS = (120, 248, 256, 262, 268, 700, 1300)
STALL_BURST_WORDS = 24


def isolated_with_bursts(case):
    """One descriptor at a time, each with a burst of sample words at one word per cycle (a row
    write every fourth cycle) at its own offset after the last word, so that the row-write stalls fall
    in a different stage of each estimate."""
    rng = case.rng
    for offset in STALL_BURST_OFFSETS:
        oldest = case.window_high.oldest_row
        newest = case.window_low.newest_row
        row = oldest + 16 + rng.randrange(newest - oldest - 16 - 260)
        case.descriptor(16 * row + rng.randrange(16), coarse=rng.randrange(-20000, 20000),
                        seed=rng.randrange(1 << 23), signal=case.random_signal((18, 30)))
        case.idle(offset)
        case.stream(STALL_BURST_WORDS)
        case.sync()
        case.drain()


def latency():
    case = back_to_back('latency', 901, 'six descriptors back to back with the samples stopped, then seven '
                        'alone, each with a burst of row writes in another stage', 6,
                        {'before': True, 'after_drain': True}, then=isolated_with_bursts)
    case.notes.append('MARK 0 comes before the first descriptor and MARK 1 after the last result.')
    case.notes.append('After MARK 1, seven descriptors one at a time, each followed by %d sample words at' % STALL_BURST_WORDS)
    case.notes.append('one word per cycle, %s cycles after its last word.' % ', '.join(map(str, STALL_BURST_OFFSETS)))
    return case


def workload():
    case = back_to_back('workload', 1001, 'sustained run of fourteen descriptors back to back', 14,
                        {'start_after': 3, 'end_after': 14}, pacing='nominal', extra_words=170)
    case.notes.append('MARK 0 follows the third descriptor\'s last word and MARK 1 the fourteenth\'s,')
    case.notes.append('so the marks enclose eleven acceptance intervals. The window is prefilled with')
    case.notes.append('2,100 words at fast pacing. After them the samples run at nominal pacing, and')
    case.notes.append('LIMIT admits 170 more words than the prefill.')
    return case


def backpressure():
    return back_to_back('backpressure', 1101, 'six descriptors under result back-pressure', 6, {})


def flat():
    case = Case('flat', 1201, 'flat spectra and exact ties')
    zero_words = 1040

    def all_zero(values):
        assert values['max_address'] == 0 and max(values['grid']) == 0
        assert values['delay_edge'] == values['frequency_edge'] == 1 and values['amplitude'] == 0

    def constant(values):
        grid = values['grid']
        assert all(grid[d * 32 + 16] == grid[16] for d in range(8))
        assert values['max_address'] == 16 and values['delay_edge'] == 1
        assert values['peak']['bin_offset'] == 0

    def tie(values):
        grid = values['grid']
        address = values['max_address']
        delay, best_bin = divmod(address, 32)
        assert best_bin == 16 - 6 and grid[delay * 32 + 16 + 6] == grid[address]

    def last_cell(values):
        assert values['max_address'] == 255
        assert values['delay_edge'] == values['frequency_edge'] == 1

    # all zero
    case.feed(zero_words, sigma=0.0)
    case.limit(len(case.blocks))
    case.sync()
    case.descriptor(16 * 1 + 3, coarse=-1234, seed=61, check=all_zero)
    case.drain()

    # constant I and Q, all-ones code
    first = case.window_low.count
    case.feed(zero_words, sigma=0.0, dc=(37.0, -21.0))
    case.limit(len(case.blocks))
    case.sync()
    case.descriptor(first + 16 + 5, coarse=0, seed=0, check=constant)
    case.drain()

    # real tone: bins 10 and 22 tie exactly
    first = case.window_low.count
    case.feed(zero_words, sigma=2.0, quiet_q=True)
    case.limit(len(case.blocks))
    case.sync()
    start = first + 16 + 2
    case.descriptor(start, coarse=0, seed=62, check=tie)
    chips_delay = 3.3
    for sign in (1, -1):
        case.plant(start, 62, chips_delay, sign * 6 * 256, 20.0)
    case.drain()

    # peak in the last grid cell
    first = case.window_low.count
    case.feed(zero_words)
    case.limit(len(case.blocks))
    case.sync()
    case.descriptor(first + 16 + 9, coarse=-700, seed=63, check=last_cell,
                    signal={'delay': 7.0, 'bin': 31.0, 'amplitude': 40.0, 'phase': 0.4})
    case.drain()
    case.end()
    case.notes.append('All-zero samples, then constant samples (37, -21) with seed 0, then a real tone')
    case.notes.append('with Q at zero, whose bins 10 and 22 have exactly equal power, then noise with a')
    case.notes.append('strong preamble at delay 7 and bin 31, whose peak is the grid\'s last address.')
    return case


def main():
    builders = (smoke, random1, random2, errors, window, config, reset, bist, latency, workload,
                backpressure, flat)
    for builder in builders:
        builder().write()


if __name__ == '__main__':
    main()
