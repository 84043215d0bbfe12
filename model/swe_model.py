#!/usr/bin/env python3
# swe_mapper reference model

import argparse
import math
import sys

LINES = 64
ROWS = 128
SAMPLES = 32
BEATS_PER_LINE = 8
BEATS_PER_ROW = LINES * BEATS_PER_LINE
PIXELS_PER_MAP = ROWS * LINES
OFFSETS = (-4, -3, -2, -1, 1, 2, 3, 4)
LAGS = range(-8, 8)

PITCH_RATE_RESET = 3000
ENERGY_MIN_RESET = 16
CONF_MIN_RESET = 0

ID_NAME = 0x5357
ID_VERSION = 0x03

CTRL_ENABLE = 1
CTRL_HALT_ON_ERROR = 2

# beats that the input buffer holds during a halt
INPUT_BUFFER = 2

ERR_ROW = 1
ERR_EARLY_START = 2
ERR_OUTSIDE_MAP = 4
ERR_START_ROW = 8


def clamp(value, low, high):
    return max(low, min(high, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def round12(sample16):
    return clamp((sample16 + 8) >> 4, -2048, 2047)


def bitlen(value):
    return value.bit_length()


def sign(value):
    return (value > 0) - (value < 0)


# Per-row correlator sums

class RowSums:
    """Window sums of one depth row, cached per line pair."""

    def __init__(self, traces):
        self.traces = traces
        self.window_energy = [sum(v * v for v in trace[8:24]) for trace in traces]
        self.total_energy = [sum(v * v for v in trace) for trace in traces]
        self.lag_energy = []
        for trace in traces:
            squares = [v * v for v in trace]
            self.lag_energy.append([sum(squares[8 + k:24 + k]) for k in LAGS])
        self.cross = {}

    def correlation(self, line, neighbour):
        key = (line, neighbour)
        sums = self.cross.get(key)
        if sums is None:
            x = self.traces[line][8:24]
            y = self.traces[neighbour]
            sums = [sum(a * b for a, b in zip(x, y[8 + k:24 + k])) for k in LAGS]
            self.cross[key] = sums
        return sums


def row_traces(beats):
    """Round the 512 beats of one row into 64 traces of 32 twelve-bit samples."""
    traces = [[0] * SAMPLES for _ in range(LINES)]
    for index, data in enumerate(beats):
        line = index // BEATS_PER_LINE
        word = index % BEATS_PER_LINE
        for lane in range(4):
            traces[line][4 * word + lane] = round12(signed16(data >> (16 * lane)))
    return traces


# Correlator arithmetic

def rho(cr, r):
    if r == 0:
        return 0
    return sign(cr) * min(32767, (abs(cr) << 15) // r)


def offset_beat(rows, line, offset, threshold, detail=None):
    """Result beat of one offset: (end_lag, weight, delay)."""
    inside = 0 <= line + offset < LINES
    neighbour = clamp(line + offset, 0, LINES - 1)

    c = [0] * 16
    ey = [0] * 16
    ex = 0
    et = 0
    for row in rows:
        cross = row.correlation(line, neighbour)
        lag_energy = row.lag_energy[neighbour]
        for i in range(16):
            c[i] += cross[i]
            ey[i] += lag_energy[i]
        ex += row.window_energy[line]
        et += row.total_energy[neighbour]

    # reduce to 20 bits with even shifts
    sx = 2 * ((max(0, bitlen(ex) - 20) + 1) // 2)
    se = 2 * ((max(0, bitlen(et) - 20) + 1) // 2)
    exr = ex >> sx
    eyr = [v >> se for v in ey]
    cr = [v >> ((sx + se) // 2) for v in c]
    sq_x = math.isqrt(exr)
    r = [sq_x * math.isqrt(v) for v in eyr]

    # peak search by cross-multiplication
    cm = [v >> 10 for v in cr]
    em = [v >> 8 for v in eyr]
    p = [v * abs(v) for v in cm]
    best = 0
    for i in range(1, 16):
        if p[i] * em[best] > p[best] * em[i]:
            best = i
    k0 = best - 8

    if detail is not None:
        detail.update(offset=offset, inside=inside, neighbour=neighbour, ex=ex, et=et,
                      sx=sx, se=se, c=c, ey=ey, cr=cr, eyr=eyr, r=r, p=p, em=em, k0=k0)

    if not inside:
        return 0, 0, 0
    if ex < threshold or (eyr[best] << se) < threshold:
        return 0, 0, k0 * 256
    if k0 in (-8, 7):
        return 1, 0, k0 * 256

    rho_low = rho(cr[best - 1], r[best - 1])
    rho_peak = rho(cr[best], r[best])
    rho_high = rho(cr[best + 1], r[best + 1])
    num = rho_low - rho_high
    den = rho_low - 2 * rho_peak + rho_high
    if den >= 0:
        delta = 0
    else:
        delta = -sign(num) * min(128, (abs(num) * 128) // abs(den))
    if detail is not None:
        detail.update(rho=(rho_low, rho_peak, rho_high), num=num, den=den, delta=delta)
    return 0, max(0, rho_peak), k0 * 256 + delta


def beat_word(end_lag, weight, delay):
    return (end_lag << 31) | (weight << 16) | (delay & 0xFFFF)


def split_beat(word):
    return (word >> 31) & 1, (word >> 16) & 0x7FFF, signed16(word)


# Regression arithmetic

def regression(beats, pitch_rate, detail=None):
    """Speed and confidence of one pixel from its eight result beats."""
    delay = {}
    w8 = {}
    for offset, word in zip(OFFSETS, beats):
        _, weight, t = split_beat(word)
        delay[offset] = t
        w8[offset] = weight >> 7

    # slope prediction from the offsets -1 and +1
    if w8[-1] > 0 and w8[1] > 0:
        s2 = delay[1] - delay[-1]
    elif w8[1] > 0:
        s2 = 2 * delay[1]
    elif w8[-1] > 0:
        s2 = -2 * delay[-1]
    else:
        s2 = None
    for d in OFFSETS:
        if s2 is None or d * s2 < -3584 or d * s2 > 3072:
            w8[d] = 0
    n = sum(1 for d in OFFSETS if w8[d] > 0)

    s0 = sum(w8[d] for d in OFFSETS)
    s1 = sum(w8[d] * d for d in OFFSETS)
    s2_sum = sum(w8[d] * d * d for d in OFFSETS)
    t0 = sum(w8[d] * delay[d] for d in OFFSETS)
    t1 = sum(w8[d] * d * delay[d] for d in OFFSETS)
    t2 = sum(w8[d] * delay[d] * delay[d] for d in OFFSETS)
    db = s0 * s2_sum - s1 * s1
    nb = s0 * t1 - s1 * t0
    vn = s0 * t2 - t0 * t0
    b = (abs(nb) * 256) // db if n >= 2 else 0

    if n < 2:
        speed, confidence = 65535, 0
    elif nb == 0 or b == 0:
        speed, confidence = 65535, 0
    elif n == 2:
        speed, confidence = min(65535, (pitch_rate * 65536) // b), 0
    else:
        speed = min(65535, (pitch_rate * 65536) // b)
        confidence = min(255, (255 * b * abs(nb)) // (256 * vn))

    if detail is not None:
        detail.update(w8=dict(w8), s2=s2, n=n, S0=s0, S1=s1, S2=s2_sum, T0=t0, T1=t1, T2=t2,
                      Db=db, Nb=nb, Vn=vn, B=b, speed=speed, confidence=confidence)
    return speed, confidence, n


def id_word(lag_lanes):
    return (ID_NAME << 16) | (ID_VERSION << 8) | lag_lanes


def pixel_word(speed, confidence, row, line, conf_min=CONF_MIN_RESET):
    first_of_map = 1 if row == 0 and line == 0 else 0
    first_of_row = 1 if line == 0 else 0

    # mask the speed below the least confidence
    if confidence < conf_min:
        speed = 65535
    return (speed << 16) | (confidence << 8) | (first_of_map << 7) | (first_of_row << 6) | line


class MapResult:
    """Pixels of one map, computed row by row as its rows arrive."""

    def __init__(self):
        self.row_beats = []
        self.sums = {}
        self.pixels = []

    def add_row(self, beats):
        self.row_beats.append(beats)

    def row_sums(self, row):
        sums = self.sums.get(row)
        if sums is None:
            sums = RowSums(row_traces(self.row_beats[row]))
            self.sums[row] = sums
        return sums

    def dispatchable(self):
        complete = len(self.row_beats)
        if complete >= ROWS:
            return PIXELS_PER_MAP
        return LINES * max(0, complete - 1)

    def pixel(self, index, energy_min, pitch_rate, conf_min=CONF_MIN_RESET):
        """(output word, end-lag beats, result beats) of pixel index in raster order."""
        row, line = divmod(index, LINES)
        rows = [self.row_sums(clamp(q, 0, ROWS - 1)) for q in (row - 1, row, row + 1)]
        threshold = energy_min * 256
        beats = [beat_word(*offset_beat(rows, line, d, threshold)) for d in OFFSETS]
        speed, confidence, _ = regression(beats, pitch_rate)
        end_lags = sum(word >> 31 for word in beats)
        return pixel_word(speed, confidence, row, line, conf_min), end_lags, beats

    def explain(self, index, energy_min, pitch_rate, conf_min=CONF_MIN_RESET):
        row, line = divmod(index, LINES)
        rows = [self.row_sums(clamp(q, 0, ROWS - 1)) for q in (row - 1, row, row + 1)]
        lines = ['pixel row %d line %d' % (row, line)]
        beats = []
        for d in OFFSETS:
            detail = {}
            beat = beat_word(*offset_beat(rows, line, d, energy_min * 256, detail))
            beats.append(beat)
            lines.append('  offset %+d beat %08x k0 %d Ex %d Et %d sx %d se %d %s' % (
                d, beat, detail['k0'], detail['ex'], detail['et'], detail['sx'], detail['se'],
                'rho %s delta %s' % (detail.get('rho'), detail.get('delta')) if 'rho' in detail else ''))
        detail = {}
        regression(beats, pitch_rate, detail)
        lines.append('  fit %s' % detail)
        lines.append('  CONF_MIN %d, word %08x' % (conf_min, pixel_word(detail['speed'], detail['confidence'], row,
                                                                         line, conf_min)))
        return '\n'.join(lines)


# Map-level behaviour

class Segment:
    """Output words of one map: the first `minimum` are certain, up to `length` may be sent."""

    def __init__(self, energy_min, pitch_rate, conf_min=CONF_MIN_RESET):
        self.result = MapResult()
        self.settings = [(0, energy_min, pitch_rate)]
        self.conf_settings = [(0, conf_min)]
        self.minimum = 0
        self.length = 0
        self.final = False
        self.words = []
        self.end_lags = []

    def settings_at(self, index):
        chosen = self.settings[0]
        for entry in self.settings:
            if entry[0] <= index:
                chosen = entry
        return chosen[1], chosen[2]

    def conf_min_at(self, index):
        chosen = self.conf_settings[0]
        for entry in self.conf_settings:
            if entry[0] <= index:
                chosen = entry
        return chosen[1]

    def fill(self, count):
        while len(self.words) < count:
            energy_min, pitch_rate = self.settings_at(len(self.words))
            conf_min = self.conf_min_at(len(self.words))
            word, end_lags, _ = self.result.pixel(len(self.words), energy_min, pitch_rate, conf_min)
            self.words.append(word)
            self.end_lags.append(end_lags)


class Block:
    """Beat-level behaviour of swe_mapper: markers, maps, pixels and registers."""

    def __init__(self):
        self.segments = []
        self.waited = 0
        self.held = None
        self.abandoned = []
        self.reset_core()

    def reset_core(self):
        self.pitch_rate = PITCH_RATE_RESET
        self.energy_min = ENERGY_MIN_RESET
        self.conf_min = CONF_MIN_RESET
        self.enable = 0
        self.halt_on_error = 0
        self.errors = 0
        self.input_buffer = []
        self.buffer_room = 0
        self.checked_before_halt = 0
        self.receiving = None
        self.expected_row = 0
        self.beat_in_row = 0
        self.row_buffer = []
        self.counter_origin = len(self.segments)

    # input beats

    def running(self):
        return bool(self.enable) and not (self.halt_on_error and self.errors)

    def beat(self, mark, data):
        """A beat taken at in_*, in order. During a halt it waits in the input buffer.

        Beats are taken back to back around a halt, so the beat after the one that halts the
        block is checked before the halt takes effect, unless the halting beat is an early map
        start, which holds the buffer's head until the drain.
        """
        if self.checked_before_halt:
            self.checked_before_halt = 0
            self.check_after_halt(mark, data)
        elif self.running() and not self.input_buffer:
            self.check_and_halt(mark, data)
        elif len(self.input_buffer) < self.buffer_room:
            self.input_buffer.append((mark, data))
        else:
            raise ValueError('beat taken while the block is stopped and its input buffer is full')

    def check_and_halt(self, mark, data):
        early_start = (mark & 0xFF) == 0x80 and self.receiving is not None
        self.check(mark, data)
        if not self.running():
            self.checked_before_halt = 0 if early_start else 1
            self.buffer_room = 1 if early_start else INPUT_BUFFER

    def check_after_halt(self, mark, data):
        # a map start waits at the buffer's head for the drain, so one beat fits behind it
        self.check(mark, data)
        if (mark & 0xFF) == 0x80:
            self.buffer_room = 1

    def go_on(self):
        """Check the held beats once the block runs again, up to the next halt."""
        self.checked_before_halt = 0
        while self.input_buffer and self.running():
            self.check_and_halt(*self.input_buffer.pop(0))
            if self.checked_before_halt and self.input_buffer:
                self.check_after_halt(*self.input_buffer.pop(0))
            self.checked_before_halt = 0

    def check(self, mark, data):
        start = (mark >> 7) & 1
        row = mark & 0x7F
        if start and row != 0:
            self.errors |= ERR_START_ROW
            if self.receiving is not None:
                self.errors |= ERR_EARLY_START
                self.abandon()
            return
        if start:
            if self.receiving is not None:
                self.errors |= ERR_EARLY_START
                self.abandon()
            self.start_map()
        elif self.receiving is None:
            self.errors |= ERR_OUTSIDE_MAP
            return
        elif row != self.expected_row:
            self.errors |= ERR_ROW
            self.abandon()
            return

        self.row_buffer.append(data)
        self.beat_in_row += 1
        if self.beat_in_row < BEATS_PER_ROW:
            return
        segment = self.receiving
        segment.result.add_row(self.row_buffer)
        self.row_buffer = []
        self.beat_in_row = 0
        self.expected_row += 1
        segment.length = segment.result.dispatchable()
        segment.minimum = segment.length
        if self.expected_row == ROWS:
            segment.final = True
            self.receiving = None

    def start_map(self):
        segment = Segment(self.energy_min, self.pitch_rate, self.conf_min)
        self.segments.append(segment)
        self.receiving = segment
        self.expected_row = 0
        self.beat_in_row = 0
        self.row_buffer = []

    def abandon(self):
        segment = self.receiving
        segment.minimum = min(segment.minimum, self.sent_bound(segment))
        segment.final = True
        self.receiving = None
        self.abandoned.append(self.segments.index(segment))

    def sent_bound(self, segment):
        """Pixels of a segment that are certain to have been sent, from the last wait."""
        before = 0
        for other in self.segments:
            if other is segment:
                break
            before += other.length
        return max(0, min(segment.minimum, self.waited - before))

    # bench events

    def wait_out(self, total):
        if self.held is not None and total > self.held:
            raise ValueError('waiting for pixel %d while out_* is held at %d' % (total, self.held))
        self.waited = max(self.waited, total)

    def drain(self):
        if self.held is not None:
            raise ValueError('drain while out_* is held')
        self.waited = max(self.waited, self.certain_total())
        return self.certain_total()

    def certain_total(self):
        return sum(segment.minimum for segment in self.segments)

    def hold_out(self, total):
        """out_ready is held low once `total` pixels are out, with the next one offered."""
        if total >= self.certain_total():
            raise ValueError('out_* held at pixel %d, but only %d are certain' % (total, self.certain_total()))
        self.waited = max(self.waited, total)
        self.held = total

    def release_out(self):
        self.held = None

    def locate(self, total):
        """Segment and index of the pixel that follows the first `total` of the run."""
        before = 0
        for segment in self.segments:
            if total < before + segment.length:
                return segment, total - before
            if segment.minimum != segment.length:
                raise ValueError('pixel %d lies behind a map whose length depends on timing' % total)
            before += segment.length
        return None, 0

    def write_conf_min(self, value):
        # A pixel offered on a held out_* has its word, so the value applies from the one after
        # it; with nothing in flight it applies from the next pixel of the map being received.
        self.conf_min = value
        segment = None
        if self.held is not None:
            segment, index = self.locate(self.held + 1)
        elif self.waited < self.certain_total():
            raise ValueError('CONF_MIN written while pixels may be in flight and out_* is not held')
        if segment is None:
            segment = self.receiving
            if segment is None:
                return
            index = segment.length
        segment.conf_settings.append((index, value))
        for later in self.segments[self.segments.index(segment) + 1:]:
            later.conf_settings.append((0, value))

    def core_reset(self):
        for segment in self.segments:
            segment.minimum = self.sent_bound(segment)
            segment.final = True
        self.reset_core()

    def write(self, address, data):
        was_running = self.running()
        self.apply_write(address, data)
        if was_running and not self.running():
            # a write that stops the block holds the beats that follow it
            self.checked_before_halt = 0
            self.buffer_room = INPUT_BUFFER
        elif self.running():
            self.go_on()

    def apply_write(self, address, data):
        if address == 0x04:
            self.enable = data & CTRL_ENABLE
            self.halt_on_error = (data & CTRL_HALT_ON_ERROR) >> 1
        elif address in (0x08, 0x0C):
            if self.waited < self.certain_total():
                raise ValueError('PITCH_RATE or ENERGY_MIN written while pixels may be in flight')
            if address == 0x08:
                self.pitch_rate = data & 0xFFFF
            else:
                self.energy_min = data & 0xFFFF
            if self.receiving is not None:
                self.receiving.settings.append((self.receiving.length, self.energy_min, self.pitch_rate))
        elif address == 0x14:
            self.errors &= ~data & 0xF
        elif address == 0x24:
            self.write_conf_min(data & 0xFF)

    def read(self, address, lag_lanes):
        """Value of a register that the model holds; None for the status and counters."""
        values = {
            0x00: id_word(lag_lanes),
            0x04: self.halt_on_error << 1 | self.enable,
            0x08: self.pitch_rate,
            0x0C: self.energy_min,
            0x14: self.errors,
            0x24: self.conf_min,
        }
        if address in values:
            return values[address]
        if address in (0x10, 0x18, 0x1C, 0x20):
            return None
        return 0

    def end_lag_range(self):
        low = 0
        high = 0
        for segment in self.segments[self.counter_origin:]:
            segment.fill(segment.length)
            low += sum(segment.end_lags[:segment.minimum])
            high += sum(segment.end_lags[:segment.length])
        return low, high

    def finish(self):
        for segment in self.segments:
            segment.fill(segment.length)
        return self.segments


def expected_words(beats, pitch_rate=PITCH_RATE_RESET, energy_min=ENERGY_MIN_RESET, conf_min=CONF_MIN_RESET):
    """Output segments for a beat stream with fixed register settings, and the ERRORS bits.

    Each segment is (certain words, words that may follow them), one segment a map.
    """
    block = Block()
    block.pitch_rate = pitch_rate
    block.energy_min = energy_min
    block.conf_min = conf_min
    block.enable = 1
    for mark, data in beats:
        block.beat(mark, data)
    segments = []
    for segment in block.finish():
        segments.append((segment.words[:segment.minimum], segment.words[segment.minimum:segment.length]))
    return segments, block.errors


def read_beats(path):
    beats = []
    with open(path) as handle:
        for text in handle:
            text = text.split('//')[0].split('#')[0].strip()
            if text:
                mark, data = text.split()
                beats.append((int(mark, 16), int(data, 16)))
    return beats


def main(argv=None):
    parser = argparse.ArgumentParser(description='swe_mapper reference model')
    commands = parser.add_subparsers(dest='command', required=True)

    stream = commands.add_parser('beats', help='output words for a file of beats ("MARK DATA" in hex a line)')
    stream.add_argument('file')
    stream.add_argument('--pitch-rate', type=int, default=PITCH_RATE_RESET)
    stream.add_argument('--energy-min', type=int, default=ENERGY_MIN_RESET)
    stream.add_argument('--conf-min', type=int, default=CONF_MIN_RESET)

    bench = commands.add_parser('case', help='expected outputs of a bench case in tests/cases')
    bench.add_argument('name')
    bench.add_argument('--dir', default='tests/cases')
    bench.add_argument('--explain', type=int, metavar='PIXEL', help='print the arithmetic of one pixel')
    bench.add_argument('--segment', type=int, default=0, help='map (output segment) of --explain')

    args = parser.parse_args(argv)
    if args.command == 'beats':
        segments, errors = expected_words(read_beats(args.file), args.pitch_rate, args.energy_min, args.conf_min)
        for certain, possible in segments:
            for word in certain:
                print('%08x' % word)
            if possible:
                print('// the map was abandoned: up to %d more of its words may follow' % len(possible))
                for word in possible:
                    print('// %08x' % word)
        print('// ERRORS %x' % errors)
        return 0

    # the bench's file formats live beside this file
    import bench_case
    case = bench_case.load(args.dir, args.name)
    if args.explain is not None:
        block = bench_case.replay(case)
        segment = block.segments[args.segment]
        energy_min, pitch_rate = segment.settings_at(args.explain)
        conf_min = segment.conf_min_at(args.explain)
        print(segment.result.explain(args.explain, energy_min, pitch_rate, conf_min))
        return 0
    return 0 if bench_case.check_written(case, args.dir) else 1


if __name__ == '__main__':
    sys.exit(main())
