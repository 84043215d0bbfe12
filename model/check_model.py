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
            if beats != plain_beats or (speed, confidence) != (plain_speed, plain_confidence):
                mismatches += 1
                if mismatches <= 5:
                    print('mismatch in trial %d line %d: %s %s against %s %s' % (
                        trial, line, beats, (speed, confidence), plain_beats, (plain_speed, plain_confidence)))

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
    print('%d passed, %d failed' % (pixels - mismatches, mismatches))
    return 1 if mismatches else 0


if __name__ == '__main__':
    sys.exit(main())
