#!/usr/bin/env python3
# Reference model self-check

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import swe_model as model


# Plain transcription of the specification's arithmetic, one pixel at a time

def plain_beat(rows, line, d, threshold):
    """rows: three lists of 64 traces of 12-bit samples."""
    inside = 0 <= line + d <= 63
    m = min(63, max(0, line + d))
    c = {}
    ey = {}
    for k in range(-8, 8):
        c[k] = sum(q[line][n] * q[m][n + k] for q in rows for n in range(8, 24))
        ey[k] = sum(q[m][n + k] ** 2 for q in rows for n in range(8, 24))
    ex = sum(q[line][n] ** 2 for q in rows for n in range(8, 24))
    et = sum(q[m][j] ** 2 for q in rows for j in range(32))

    sx = 2 * math.ceil(max(0, ex.bit_length() - 20) / 2)
    se = 2 * math.ceil(max(0, et.bit_length() - 20) / 2)
    exr = ex >> sx
    eyr = {k: ey[k] >> se for k in c}
    cr = {k: c[k] >> ((sx + se) // 2) for k in c}
    r = {k: math.isqrt(exr) * math.isqrt(eyr[k]) for k in c}

    cm = {k: cr[k] >> 10 for k in c}
    em = {k: eyr[k] >> 8 for k in c}
    p = {k: cm[k] * abs(cm[k]) for k in c}
    best = -8
    for k in range(-7, 8):
        if p[k] * em[best] > p[best] * em[k]:
            best = k

    def rho(k):
        if r[k] == 0:
            return 0
        value = min(32767, (abs(cr[k]) * 2 ** 15) // r[k])
        return value if cr[k] >= 0 else -value

    if not inside:
        return 0, 0, 0
    if ex < threshold or (eyr[best] << se) < threshold:
        return 0, 0, best * 256
    if best in (-8, 7):
        return 1, 0, best * 256
    num = rho(best - 1) - rho(best + 1)
    den = rho(best - 1) - 2 * rho(best) + rho(best + 1)
    if den >= 0:
        delta = 0
    else:
        delta = -(1 if num > 0 else -1 if num < 0 else 0) * min(128, (abs(num) * 128) // abs(den))
    return 0, max(0, rho(best)), best * 256 + delta


def plain_pixel(rows, line, energy_min, pitch_rate):
    beats = [plain_beat(rows, line, d, energy_min * 256) for d in model.OFFSETS]
    t = {d: beat[2] for d, beat in zip(model.OFFSETS, beats)}
    w8 = {d: beat[1] >> 7 for d, beat in zip(model.OFFSETS, beats)}
    if w8[-1] > 0 and w8[1] > 0:
        s2 = t[1] - t[-1]
    elif w8[1] > 0:
        s2 = 2 * t[1]
    elif w8[-1] > 0:
        s2 = -2 * t[-1]
    else:
        s2 = None
    for d in model.OFFSETS:
        if s2 is None or d * s2 < -3584 or d * s2 > 3072:
            w8[d] = 0
    n = sum(1 for d in model.OFFSETS if w8[d] > 0)
    s0 = sum(w8.values())
    s1 = sum(w8[d] * d for d in w8)
    s2_sum = sum(w8[d] * d * d for d in w8)
    t0 = sum(w8[d] * t[d] for d in w8)
    t1 = sum(w8[d] * d * t[d] for d in w8)
    t2 = sum(w8[d] * t[d] * t[d] for d in w8)
    db = s0 * s2_sum - s1 ** 2
    nb = s0 * t1 - s1 * t0
    vn = s0 * t2 - t0 ** 2
    if n < 2:
        return 65535, 0, beats, (db, nb, vn, 0)
    b = (abs(nb) * 256) // db
    if nb == 0 or b == 0:
        return 65535, 0, beats, (db, nb, vn, b)
    speed = min(65535, (pitch_rate * 65536) // b)
    confidence = 0 if n == 2 else min(255, (255 * b * abs(nb)) // (256 * vn))
    return speed, confidence, beats, (db, nb, vn, b)


def plain_round12(sample):
    return max(-2048, min(2047, (sample + 8) >> 4))


def row_beats(traces):
    """The 512 beats of a row, four samples a beat, sample 4w in bits 15:0."""
    beats = []
    for trace in traces:
        for word in range(8):
            beats.append(sum((trace[4 * word + lane] & 0xFFFF) << (16 * lane) for lane in range(4)))
    return beats


# Random rows: delayed pulses, noise, full-scale values and flat or zero traces

def random_row(rng, kind):
    traces = []
    slope = rng.uniform(-3.5, 3.5)
    start = rng.uniform(6, 26)
    amplitude = rng.choice([200, 2000, 20000, 40000])
    for line in range(64):
        if kind == 'full':
            trace = [rng.randint(-32768, 32767) for _ in range(32)]
        elif kind == 'flat':
            value = rng.choice([0, 0, 700, -32768, 32767])
            trace = [value] * 32
        else:
            centre = start + slope * (line % 9)
            trace = [int(amplitude * math.exp(-((n - centre) / 1.7) ** 2)) + rng.randint(-300, 300)
                     for n in range(32)]
        if rng.random() < 0.03:
            trace = [0] * 32
        traces.append([max(-32768, min(32767, v)) for v in trace])
    return traces


# Halt on error: the same maps and error bits as without the halt, with beats held meanwhile

def fault_stream(rng):
    """Beats of a few rows, with marker faults of every kind put in at random."""
    beats = []
    row = 0
    for _ in range(rng.randint(2, 5)):
        fault = rng.random()
        for index in range(model.BEATS_PER_ROW):
            mark = row | (0x80 if row == 0 and index == 0 else 0)
            beats.append((mark, len(beats)))
            if index == 100 and fault < 0.6:
                kind = rng.choice(['row', 'outside', 'start_row', 'early_start', 'early_bad_start',
                                   'row_then_start'])
                extra = {'row': [(row + 1) & 0x7F], 'outside': [row + 1, row, row],
                         'start_row': [0x80 | 5], 'early_start': [0x80],
                         'early_bad_start': [0x80 | 3], 'row_then_start': [(row + 1) & 0x7F, 0x80]}[kind]
                beats.extend((mark, len(beats) + i) for i, mark in enumerate(extra))
                if kind in ('early_start', 'row_then_start'):
                    row = 0
                    break
        row = (row + 1) & 0x7F
    return beats


def map_shape(block):
    return ([(segment.result.row_beats, segment.length, segment.minimum, segment.final)
             for segment in block.segments], block.abandoned)


def run_halted(beats):
    """Feed beats with the halt on, clearing ERRORS whenever the block takes no more."""
    block = model.Block()
    block.write(0x04, model.CTRL_ENABLE | model.CTRL_HALT_ON_ERROR)
    seen = 0
    faults = []
    halting = None
    halts = {None: 0, True: 0, False: 0, 'start': 0}
    for index, (mark, data) in enumerate(beats):
        while True:
            running = block.running()
            early = (mark & 0xFF) == 0x80 and block.receiving is not None
            try:
                block.beat(mark, data)
            except ValueError:
                # the block took all it can: after a fresh beat halted it, one beat checked and
                # two held, or one held behind a map start that waits for the drain
                expected = {None: (1, 2), True: (1,), False: (2,), 'start': (1,)}[halting]
                if len(block.input_buffer) not in expected:
                    faults.append('%d beats held after a halt, early start %s' % (len(block.input_buffer), halting))
                halts[halting] += 1
                seen |= block.errors
                block.write(0x14, 0xF)
                halting = None
                continue
            if running and not block.running():
                halting = early
                if not early and index + 1 < len(beats) and beats[index + 1][0] == 0x80:
                    halting = 'start'
            break
    while block.errors:
        seen |= block.errors
        block.write(0x14, 0xF)
    if block.input_buffer:
        faults.append('beats left in the input buffer')
    return block, seen, faults, halts


def check_halt(rng):
    """Compare the halt with a plain run of the same beats, and check its register effects."""
    failures = []

    # registers: version, CTRL read-back and reset
    block = model.Block()
    if block.read(0x04, 8) != 0 or block.read(0x00, 8) != 0x53570308 or block.read(0x00, 4) != 0x53570304:
        failures.append('ID or CTRL at reset')
    block.write(0x04, 0xFFFFFFFF)
    if block.read(0x04, 8) != 3:
        failures.append('CTRL reads %x after writing all ones' % block.read(0x04, 8))

    # a wrong row in a stream without gaps: the next beat is discarded before the halt, two are held
    def halted_on_row():
        block = model.Block()
        block.write(0x04, 3)
        try:
            for index, mark in enumerate([0x80, 0x00, 0x05, 0x00, 0x00, 0x00]):
                block.beat(mark, index)
        except ValueError as error:
            failures.append('row error: %s' % error)
        return block

    block = halted_on_row()
    if block.errors != model.ERR_ROW | model.ERR_OUTSIDE_MAP or len(block.input_buffer) != 2:
        failures.append('row error: ERRORS %x, %d held' % (block.errors, len(block.input_buffer)))
    try:
        block.beat(0x00, 6)
        failures.append('a fourth beat taken after the halt')
    except ValueError:
        pass

    # halt_on_error cleared while halted: goes on, ERRORS kept
    block = halted_on_row()
    block.write(0x04, 1)
    if block.input_buffer or not block.running() or block.errors != 5:
        failures.append('halt_on_error cleared while halted')

    # enable cleared while halted: clearing ERRORS does not start it, enable does
    block = halted_on_row()
    block.write(0x04, 2)
    block.write(0x14, 0xF)
    held_while_disabled = len(block.input_buffer)
    block.write(0x04, 3)
    if held_while_disabled != 2 or block.input_buffer or block.errors != model.ERR_OUTSIDE_MAP:
        failures.append('enable cleared while halted')

    # core reset while halted: the held beats are lost and every register is at reset
    block = halted_on_row()
    block.core_reset()
    if block.input_buffer or block.read(0x04, 8) != 0 or block.errors or block.running():
        failures.append('core reset while halted')

    # random streams with faults, halted against plain
    streams = 60
    halts = {None: 0, True: 0, False: 0, 'start': 0}
    for trial in range(streams):
        beats = fault_stream(rng)
        plain = model.Block()
        plain.enable = 1
        for mark, data in beats:
            plain.beat(mark, data)
        halted, seen, faults, counts = run_halted(beats)
        for key in halts:
            halts[key] += counts[key]
        if map_shape(halted) != map_shape(plain) or seen != plain.errors or faults:
            failures.append('stream %d: ERRORS %x against %x, %s' % (trial, seen, plain.errors, faults[:2]))
    for failure in failures[:5]:
        print('halt mismatch: %s' % failure)
    print('halt: %d streams with %d halts on a fresh beat (%d on an early map start, %d before a map start) '
          'and %d on a held one, 6 register cases, %d failures'
          % (streams, halts[False] + halts[True] + halts['start'], halts[True], halts['start'], halts[None],
             len(failures)))
    return streams + 6, len(failures)


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    pixels = 0
    mismatches = 0
    widest = {'C': 0, 'Ex': 0, 'Et': 0, 'Db': 0, 'Nb': 0, 'Vn': 0, 'B': 0}
    for trial in range(40):
        kind = ['pulse', 'pulse', 'full', 'flat'][trial % 4]
        rows16 = [random_row(rng, kind) for _ in range(3)]
        rows12 = [[[plain_round12(v) for v in trace] for trace in row] for row in rows16]
        sums = [model.RowSums(model.row_traces(row_beats(row))) for row in rows16]
        energy_min = rng.choice([0, 1, 16, 200, 4000])
        pitch_rate = rng.choice([1, 3000, 65535])
        for line in rng.sample(range(64), 12) + [0, 63]:
            pixels += 1
            beats = [model.offset_beat(sums, line, d, energy_min * 256) for d in model.OFFSETS]
            words = [model.beat_word(*beat) for beat in beats]
            speed, confidence, _ = model.regression(words, pitch_rate)
            plain_speed, plain_confidence, plain_beats, fit = plain_pixel(rows12, line, energy_min, pitch_rate)
            # mask the speed of a confidence below CONF_MIN, at and around the pixel's confidence
            masking = []
            for conf_min in sorted({0, max(0, plain_confidence - 1), plain_confidence,
                                    min(255, plain_confidence + 1), 255}):
                sent = model.pixel_word(speed, confidence, 0, line, conf_min) >> 16
                plain_sent = 65535 if plain_confidence < conf_min else plain_speed
                if sent != plain_sent:
                    masking.append((conf_min, sent, plain_sent))

            if beats != plain_beats or (speed, confidence) != (plain_speed, plain_confidence) or masking:
                mismatches += 1
                if mismatches <= 5:
                    print('mismatch in trial %d line %d: %s %s against %s %s, CONF_MIN %s' % (
                        trial, line, beats, (speed, confidence), plain_beats, (plain_speed, plain_confidence),
                        masking))

            # record the widest values seen, against the widths that the specification states
            for d in model.OFFSETS:
                m = min(63, max(0, line + d))
                for k in range(-8, 8):
                    c = sum(q[line][n] * q[m][n + k] for q in rows12 for n in range(8, 24))
                    widest['C'] = max(widest['C'], (c if c >= 0 else ~c).bit_length() + 1)
                widest['Ex'] = max(widest['Ex'], sum(q[line][n] ** 2 for q in rows12 for n in range(8, 24)).bit_length())
                widest['Et'] = max(widest['Et'], sum(q[m][j] ** 2 for q in rows12 for j in range(32)).bit_length())
            db, nb, vn, b = fit
            widest['Db'] = max(widest['Db'], db.bit_length())
            widest['Nb'] = max(widest['Nb'], (nb if nb >= 0 else ~nb).bit_length() + 1)
            widest['Vn'] = max(widest['Vn'], vn.bit_length())
            widest['B'] = max(widest['B'], b.bit_length())
        print('trial %2d (%s): %d pixels, %d mismatches' % (trial, kind, pixels, mismatches))

    print('widest values seen (bits): %s' % widest)
    halt_checks, halt_failures = check_halt(rng)
    checks = pixels + halt_checks
    failed = mismatches + halt_failures
    print('%d passed, %d failed' % (checks - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
