#!/usr/bin/env python3
# Bench case generator

import math
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bench_case
import swe_model as model
from bench_case import Command, MapDescription, FLAG_NOISE, FLAG_TABLE_B, FLAG_DC

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')

ADDR_CTRL = 0x04
ADDR_PITCH_RATE = 0x08
ADDR_ENERGY_MIN = 0x0C
ADDR_STATUS = 0x10
ADDR_ID = 0x00
ADDR_CONF_MIN = 0x24

GRACE = 300

# ENERGY_MIN after the pause in input_pause; its bit 12 alone is worth 2^20 of window energy
PAUSE_ENERGY_MIN = 0x1000

# ENERGY_MIN of corner_cases; with bit 7 alone set, a zero neighbour is low energy only by that bit
CORNER_ENERGY_MIN = 0x80


# Pulse tables, 256 entries of 1/8 sample over a 32-sample period

def ricker(t, sigma):
    u = (t / sigma) ** 2
    return (1.0 - u) * math.exp(-u / 2.0)


def pulse_pair_table(amplitude=5000, sigma=1.6):
    """A positive pulse at sample 0 and a smaller negative one half a period later."""
    table = []
    for index in range(256):
        t = index / 8.0 - 16.0
        value = ricker(t, sigma) - 0.75 * ricker(t - 16.0, sigma) - 0.75 * ricker(t + 16.0, sigma)
        table.append(int(round(amplitude * value)))
    return table


def sine_table(amplitude=3000, period=16):
    return [int(round(amplitude * math.cos(2 * math.pi * (index / 8.0) / period))) for index in range(256)]


def two_period_table(fast=2000, slow=2500):
    """Periods of 8 and 32 samples, so that a trace matches itself only at lag 0."""
    return [int(round(fast * math.cos(2 * math.pi * (index / 8.0) / 8)
                      + slow * math.cos(2 * math.pi * (index / 8.0) / 32))) for index in range(256)]


def slope_code(samples_per_line):
    return int(round(samples_per_line * 64))


def tissue_map(seed, slope_of_row, noise_mask=0x7F):
    """Rows with their own delay slope, gain and start time, and small noise."""
    description = MapDescription(seed, noise_mask=noise_mask)
    description.table_a = pulse_pair_table()
    description.table_b = sine_table()
    for row in range(model.ROWS):
        gain = 96 + (bench_case.hash32(seed + 7 * row) % 64)
        shift = bench_case.hash32(seed * 3 + row) % 256
        description.set_row(row, gain, slope_code(slope_of_row(row)), FLAG_NOISE, shift)
    return description


def layered(row):
    """Soft tissue near 1 sample per line with a stiffer layer and a softer one."""
    if 40 <= row < 72:
        return 0.45
    if 96 <= row < 112:
        return 2.2
    return 0.9 + 0.3 * math.sin(row / 9.0)


def gradient(row):
    return 0.3 + 2.7 * row / 127.0


# Runs

def workload():
    maps = [tissue_map(0x1A2B3C4D, layered)]
    commands = [
        Command('rows', map=0, first=0, count=12, start=1),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    return bench_case.Case('workload', maps, commands)


def ready_random():
    maps = [tissue_map(0x5EED0001, gradient, noise_mask=0x3FF)]
    commands = [
        Command('traffic', in_gap=30, out_stall=50, enable_toggle=1),
        Command('rows', map=0, first=0, count=10, start=1),
        Command('drain', segments=0, busy=0),
        Command('traffic', in_gap=0, out_stall=0, enable_toggle=0),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    return bench_case.Case('ready_random', maps, commands)


def two_maps():
    maps = [tissue_map(0x0BADCAFE, layered), tissue_map(0x600DF00D, gradient)]
    commands = [
        Command('note', value=1),
        Command('rows', map=0, first=0, count=128, start=1),

        # map B behind A: rows 0 to 4 go into slots that A's last rows release
        Command('note', value=2),
        Command('rows', map=1, first=0, count=5, start=1),
        Command('beats', map=1, row=5, mark=0x05, first=0, count=100),

        # take the last pixels of A and B's first row slowly: pixels then pile up in flight, and
        # B's pixels move down through places of the in-flight list that A's pixels held, so the
        # wrong row in B that follows must discard exactly B's pixels in flight
        Command('wait_out', value=model.PIXELS_PER_MAP - 20),
        Command('trickle', pixels=20 + model.LINES, cycles=2500),
        Command('note', value=3),
        Command('beats', map=1, row=5, mark=0x07, first=100, count=1),
        Command('close', segment=1, grace=GRACE),
        Command('pause', value=10000),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    return bench_case.Case('two_maps', maps, commands)


def abandon():
    maps = [tissue_map(0x00AB0001, layered), tissue_map(0x00AB0002, gradient),
            tissue_map(0x00AB0003, lambda row: 1.3)]
    commands = [
        # beats before any map
        Command('note', value=1),
        Command('beats', map=0, row=0, mark=0x00, first=0, count=4),
        Command('errors', bits=0),

        # map start with a row other than 0, then the rest of that row outside a map
        Command('note', value=2),
        Command('beats', map=0, row=3, mark=0x83, first=0, count=8),
        Command('errors', bits=0),

        # wrong row with pixels in flight
        Command('note', value=3),
        Command('rows', map=0, first=0, count=6, start=1),
        Command('wait_out', value=100),
        Command('beats', map=0, row=6, mark=0x09, first=0, count=1),
        Command('close', segment=0, grace=GRACE),
        Command('beats', map=0, row=6, mark=0x06, first=1, count=20),
        Command('errors', bits=0),

        # short row: row 3 ends after 300 beats
        Command('note', value=4),
        Command('rows', map=1, first=0, count=3, start=1),
        Command('beats', map=1, row=3, mark=0x03, first=0, count=300),
        Command('beats', map=1, row=4, mark=0x04, first=0, count=1),
        Command('close', segment=0, grace=GRACE),
        Command('errors', bits=0),

        # long row: row 2 has 513 beats
        Command('note', value=5),
        Command('rows', map=2, first=0, count=2, start=1),
        Command('beats', map=2, row=2, mark=0x02, first=0, count=513),
        Command('close', segment=0, grace=GRACE),
        Command('errors', bits=0),

        # early map start with pixels in flight; the new map runs to the end
        Command('note', value=6),
        Command('rows', map=0, first=0, count=5, start=1),
        Command('beats', map=2, row=0, mark=0x80, first=0, count=1),
        Command('close', segment=0, grace=GRACE),
        Command('beats', map=2, row=0, mark=0x00, first=1, count=511),
        Command('rows', map=2, first=1, count=3),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    case = bench_case.Case('abandon', maps, commands)
    return case


def error_after_complete():
    maps = [tissue_map(0x0EAC0001, gradient), tissue_map(0x0EAC0002, layered),
            tissue_map(0x0EAC0003, lambda row: 0.7)]
    commands = [
        Command('note', value=1),
        Command('rows', map=0, first=0, count=128, start=1),
        Command('note', value=2),
        Command('rows', map=1, first=0, count=3, start=1),
        Command('beats', map=1, row=5, mark=0x05, first=0, count=1),
        Command('close', segment=0, grace=GRACE),
        Command('note', value=3),
        # the map start waits for map A: STATUS shows busy and draining meanwhile
        Command('read_masked', address=ADDR_STATUS, mask=0x0500, data=0x0500, background=1, delay=8),
        Command('rows', map=2, first=0, count=3, start=1),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    return bench_case.Case('error_after_complete', maps, commands)


def edges_map():
    description = MapDescription(0x0ED6E500, noise_mask=0x3F, dc=-32768, zero_lines=(21,))
    description.table_a = pulse_pair_table()
    description.table_b = sine_table()
    plan = [
        (0, 3, 0, 0, FLAG_DC),                        # flat rows at full scale: Et needs 29 bits
        (3, 6, 128, slope_code(2.0), FLAG_NOISE),     # 2 samples per line: offset +4 sees 8
        (6, 9, 128, slope_code(2.5), FLAG_NOISE),     # two offsets left at the map's edges
        (9, 12, 128, slope_code(3.0), FLAG_NOISE | FLAG_TABLE_B),  # 16-sample period, 3 per line
        (12, 16, 128, slope_code(0.7), FLAG_NOISE),
    ]
    for first, last, gain, slope, flags in plan:
        for row in range(first, last):
            description.set_row(row, gain, slope, flags, (37 * row) % 256)
    return description


def edges():
    maps = [edges_map()]
    commands = [
        Command('write', address=ADDR_PITCH_RATE, data=4500),
        Command('write', address=ADDR_ENERGY_MIN, data=24),
        Command('read', address=ADDR_PITCH_RATE, data=4500),
        Command('rows', map=0, first=0, count=16, start=1),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    return bench_case.Case('edges', maps, commands)


def corner_cases_map():
    # A trace of DC and periods of 8 and 32 samples correlates negatively with its negated copy
    # at every lag, least near lag -4 or +4, so the neighbours of a negated line have their peak
    # inside the lag range with a negative rho. No row has lateral delay, so the fits have a
    # slope of 0. Line 27 is zero, so the offsets that reach it are decided by ENERGY_MIN alone.
    description = MapDescription(0x0C0C0001, noise_mask=0, dc=8000, zero_lines=(27,),
                                 inverted_lines=(5, 18, 35, 50))
    description.table_a = two_period_table()
    for row in range(3):
        description.set_row(row, 128, 0, FLAG_DC, 0)
    return description


def corner_cases():
    maps = [corner_cases_map()]
    commands = [
        # map start with a row other than 0 when no map is being received
        Command('note', value=1),
        Command('beats', map=0, row=5, mark=0x85, first=0, count=1),
        Command('errors', bits=0),

        Command('note', value=2),
        Command('write', address=ADDR_ENERGY_MIN, data=CORNER_ENERGY_MIN),
        Command('rows', map=0, first=0, count=3, start=1),
        Command('drain', segments=0),
        Command('pixels'),

        # map start with a row other than 0 while row 3 is expected
        Command('note', value=3),
        Command('beats', map=0, row=3, mark=0x83, first=0, count=1),
        Command('close', segment=0, grace=GRACE),
        Command('errors', bits=0),
        Command('end_lag', low=0, high=0),
    ]
    return bench_case.Case('corner_cases', maps, commands)


def input_pause():
    maps = [tissue_map(0x0A05E000, layered)]
    # row 8 must differ from row 0, which its slot held before
    maps[0].set_row(8, 175, slope_code(1.6), FLAG_NOISE, 200)
    maps[0].set_row(0, 80, slope_code(0.5), FLAG_NOISE, 10)
    # louder rows around rows 7 and 8, so that window energies lie on both sides of the new threshold
    for row, gain in ((6, 190), (7, 185), (9, 195)):
        _, slope, flags, shift = maps[0].rows[row]
        maps[0].set_row(row, gain, slope, flags, shift)
    commands = [
        Command('rows', map=0, first=0, count=8, start=1),
        Command('drain', segments=0, busy=0),
        Command('pause', value=20000),
        Command('write', address=ADDR_PITCH_RATE, data=4000),
        Command('write', address=ADDR_ENERGY_MIN, data=PAUSE_ENERGY_MIN),
        Command('rows', map=0, first=8, count=2),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    return bench_case.Case('input_pause', maps, commands)


def resets_mid_traffic():
    maps = [tissue_map(0x0DE50001, layered), tissue_map(0x0DE50002, gradient)]
    commands = [
        # core reset in the middle of row 6, with pixels in flight and on out_*
        Command('note', value=1),
        Command('write', address=ADDR_PITCH_RATE, data=3500),
        Command('rows', map=0, first=0, count=6, start=1),
        Command('wait_out', value=40),
        Command('core_reset', segments=0, after_beats=100, cycles=6),
        Command('rows', map=0, first=6, count=2),
        # an access and a beat in the first cycle after the reset
        Command('write', address=ADDR_CTRL, data=1, background=1),
        Command('rows', map=1, first=0, count=5, start=1),
        Command('read', address=ADDR_PITCH_RATE, data=3000),
        Command('read', address=ADDR_ENERGY_MIN, data=16),

        # control reset while rows flow in and pixels flow out
        Command('note', value=2),
        Command('ctrl_reset', after_beats=300, cycles=5),
        Command('rows', map=1, first=5, count=4),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
    ]
    return bench_case.Case('resets_mid_traffic', maps, commands)


def confidence_map():
    # Noisy rows give a spread of confidences and fits of two offsets at a finite speed, and
    # rows 3 to 5 without noise, one sample per line, give fits without residual (confidence 255).
    description = MapDescription(0x0C0F0001, noise_mask=0x1FFF)
    description.table_a = pulse_pair_table()
    description.table_b = sine_table()
    plan = [
        (0, 3, 128, slope_code(0.9), FLAG_NOISE),
        (3, 6, 128, slope_code(1.0), 0),
        (6, 11, 128, slope_code(2.2), FLAG_NOISE),
    ]
    for first, last, gain, slope, flags in plan:
        for row in range(first, last):
            description.set_row(row, gain, slope, flags, bench_case.hash32(row) % 256)
    return description


def unmasked_fits(description, rows):
    """Speed and confidence of every pixel of the first rows, with CONF_MIN at 0."""
    probe = bench_case.Case('probe', [description], [Command('rows', map=0, first=0, count=rows, start=1),
                                                     Command('drain', segments=0)])
    bench_case.replay(probe)
    return [(word >> 16, (word >> 8) & 0xFF) for word in probe.words]


def threshold_with_neighbours(fits):
    """The confidence that most pixels at a finite speed meet exactly, and miss by one."""
    counts = [0] * 256
    for speed, confidence in fits:
        if speed != 65535:
            counts[confidence] += 1
    return max(range(1, 201), key=lambda value: (min(counts[value], counts[value - 1]), -value))


# pixel rows of each step of confidence_threshold
CONFIDENCE_STEPS = {'reset': (0, 2), 'equal': (2, 4), 'full': (4, 6), 'two_offsets': (6, 7), 'mid_map': (7, 10)}

# CONF_MIN written while out_* is held in the middle of the map
MID_MAP_CONF_MIN = 200


def confidence_threshold():
    maps = [confidence_map()]
    fits = unmasked_fits(maps[0], 11)
    lines = model.LINES
    first, last = CONFIDENCE_STEPS['equal']
    equal = threshold_with_neighbours(fits[first * lines:last * lines])

    # hold where the offered pixel and the one behind it would both change with the new value
    first, last = CONFIDENCE_STEPS['mid_map']
    held = next(index for index in range(first * lines + lines // 2, last * lines - 1)
                if all(fits[i][0] != 65535 and fits[i][1] < MID_MAP_CONF_MIN for i in (index, index + 1)))

    commands = [
        Command('note', value=1),
        Command('read', address=ADDR_CONF_MIN, data=0),
        Command('read_masked', address=ADDR_ID, mask=0xFFF0, data=model.ID_VERSION << 8),
        Command('rows', map=0, first=0, count=3, start=1),
        Command('drain', segments=0),

        Command('note', value=2),
        Command('write', address=ADDR_CONF_MIN, data=0x5A5A5A00 | equal),
        Command('read', address=ADDR_CONF_MIN, data=equal),
        Command('rows', map=0, first=3, count=2),
        Command('drain', segments=0),

        Command('note', value=3),
        Command('write', address=ADDR_CONF_MIN, data=0xFFFFFFFF),
        Command('read', address=ADDR_CONF_MIN, data=0xFF),
        Command('rows', map=0, first=5, count=2),
        Command('drain', segments=0),

        Command('note', value=4),
        Command('write', address=ADDR_CONF_MIN, data=1),
        Command('rows', map=0, first=7, count=1),
        Command('drain', segments=0),

        # CONF_MIN written while the held pixel waits on out_ready with its word formed
        Command('note', value=5),
        Command('write', address=ADDR_CONF_MIN, data=0),
        Command('rows', map=0, first=8, count=3),
        Command('hold', value=held),
        Command('write', address=ADDR_CONF_MIN, data=MID_MAP_CONF_MIN),
        Command('read', address=ADDR_CONF_MIN, data=MID_MAP_CONF_MIN),
        Command('release'),
        Command('drain', segments=0),
        Command('pixels'),
        Command('end_lag', low=0, high=0),
        Command('errors', bits=0),
        Command('read', address=ADDR_CONF_MIN, data=MID_MAP_CONF_MIN),
        Command('read_masked', address=ADDR_ID, mask=0xFFF0, data=model.ID_VERSION << 8),
    ]
    return bench_case.Case('confidence_threshold', maps, commands)


RUNS = [workload, ready_random, two_maps, abandon, error_after_complete, edges, input_pause,
        resets_mid_traffic, corner_cases, confidence_threshold]


# Checks that each case really holds what it is written for

def pixel_details(segment, index):
    energy_min, pitch_rate = segment.settings_at(index)
    row, line = divmod(index, model.LINES)
    result = segment.result
    rows = [result.row_sums(model.clamp(q, 0, model.ROWS - 1)) for q in (row - 1, row, row + 1)]
    offsets = []
    beats = []
    for d in model.OFFSETS:
        detail = {}
        beat = model.beat_word(*model.offset_beat(rows, line, d, energy_min * 256, detail))
        detail['beat'] = beat
        offsets.append(detail)
        beats.append(beat)
    fit = {}
    model.regression(beats, pitch_rate, fit)
    return offsets, fit


def check_edges(case):
    # count each situation that the case is written for
    segment = case.segments[0]
    found = {'two_offsets': 0, 'offset4_at_8': 0, 'zero_neighbour': 0, 'flat_end_lag': 0, 'aliased_gated': 0}
    for index in range(segment.length):
        row, line = divmod(index, model.LINES)
        offsets, fit = pixel_details(segment, index)
        if row == 7 and fit['n'] == 2 and fit['speed'] < 65535 and fit['confidence'] == 0:
            found['two_offsets'] += 1
        plus4 = offsets[7]
        if row == 4 and plus4['inside'] and plus4['beat'] >> 16 & 0x7FFF == 0:
            found['offset4_at_8'] += 1
        for detail in offsets:
            if detail['inside'] and detail['neighbour'] == 21 and detail['beat'] & 0x7FFF0000 == 0:
                found['zero_neighbour'] += 1
            if row == 1 and detail['inside'] and detail['beat'] >> 31:
                found['flat_end_lag'] += 1
        if row == 10:
            for d, detail in zip(model.OFFSETS, offsets):
                weight = detail['beat'] >> 16 & 0x7FFF
                aliased = abs(d) >= 3 and detail['inside'] and -7 <= detail['k0'] <= 6
                if aliased and weight >> 7 and fit['w8'][d] == 0:
                    found['aliased_gated'] += 1
    print('  edges: %s' % found)
    missing = [name for name, count in found.items() if count == 0]
    if missing:
        raise SystemExit('edges case does not hold: %s' % ', '.join(missing))


def check_two_maps(case):
    # B's first row must be certain to arrive before the error, and more of B be in flight then
    certain, most = case.segments[1].minimum, case.segments[1].length
    print('  two_maps: %d pixels of B certain before the error, up to %d dispatchable' % (certain, most))
    if certain < model.LINES or most <= certain + 16:
        raise SystemExit('two_maps case does not hold')


def check_input_pause(case):
    # every correlator must get pixels whose result turns on bit 12 of ENERGY_MIN, and some must pass
    segment = case.segments[0]
    turned = [0, 0, 0, 0]
    passed = 0
    for index in range(7 * model.LINES, segment.length):
        line = index % model.LINES
        energy_min, pitch_rate = segment.settings_at(index)
        word, _, _ = segment.result.pixel(index, energy_min, pitch_rate)
        other, _, _ = segment.result.pixel(index, energy_min ^ 0x1000, pitch_rate)
        turned[line % 4] += word != other
        passed += word >> 16 != 65535
    print('  input_pause: pixels that bit 12 of ENERGY_MIN decides, by correlator %s, %d not at full scale'
          % (turned, passed))
    if min(turned) == 0 or passed == 0:
        raise SystemExit('input_pause case does not hold')


def check_corner_cases(case):
    # fits of slope 0, and in every correlator a negative rho whose weight, were it not cut to
    # 0, would change the pixel
    segment = case.segments[0]
    zero_slope = 0
    negative = [0, 0, 0, 0]
    energy_limited = [0, 0, 0, 0]
    for index in range(segment.length):
        row, line = divmod(index, model.LINES)
        offsets, fit = pixel_details(segment, index)
        if fit['n'] >= 2 and fit['Nb'] == 0:
            zero_slope += 1

        # count end-lag beats that only the window energy's test against bit 7 of ENERGY_MIN stops
        threshold = segment.settings_at(index)[0] * 256
        for detail in offsets:
            window = detail['eyr'][detail['k0'] + 8] << detail['se']
            lower = threshold & ~(1 << 15)
            if detail['inside'] and detail['ex'] >= threshold and lower <= window < threshold \
                    and detail['k0'] in (-8, 7):
                energy_limited[line % 4] += 1
        beats = [detail['beat'] for detail in offsets]
        for position, detail in enumerate(offsets):
            if 'rho' in detail and detail['rho'][1] < 0:
                unclamped = list(beats)
                unclamped[position] |= (detail['rho'][1] & 0x7FFF) << 16
                energy_min, pitch_rate = segment.settings_at(index)
                if model.regression(unclamped, pitch_rate)[:2] != (fit['speed'], fit['confidence']):
                    negative[line % 4] += 1
    print('  corner_cases: %d fits of slope 0, pixels that a negative rho would change by correlator %s'
          % (zero_slope, negative))
    print('  corner_cases: end-lag beats held back by bit 7 of ENERGY_MIN, by correlator %s' % energy_limited)
    if zero_slope == 0 or min(negative) == 0 or min(energy_limited) == 0 \
            or case.commands[2].fields['bits'] != model.ERR_START_ROW:
        raise SystemExit('corner_cases case does not hold')


def check_confidence_threshold(case):
    # count, for each step, the pixels that CONF_MIN masks, those one below it and exactly at it,
    # and the fits of two offsets (confidence 0) at a finite speed
    segment = case.segments[0]
    lines = model.LINES
    found = {}
    for step, (first, last) in CONFIDENCE_STEPS.items():
        counts = {'masked': 0, 'below_by_one': 0, 'equal': 0, 'above': 0, 'two_offsets': 0}
        for index in range(first * lines, last * lines):
            conf_min = segment.conf_min_at(index)
            fit = pixel_details(segment, index)[1]
            if fit['speed'] == 65535:
                continue
            if fit['confidence'] < conf_min:
                counts['masked'] += 1
                counts['below_by_one'] += fit['confidence'] == conf_min - 1
            elif fit['confidence'] == conf_min:
                counts['equal'] += 1
            else:
                counts['above'] += 1
            if fit['n'] == 2:
                counts['two_offsets'] += 1
        found[step] = counts
        print('  confidence_threshold: %s at CONF_MIN %d: %s' % (step, segment.conf_min_at(last * lines - 1),
                                                                   counts))

    # the held pixel keeps the old value and the next one has the new
    held = next(command.fields['value'] for command in case.commands if command.op == 'hold')
    split = [segment.conf_min_at(held), segment.conf_min_at(held + 1)]
    print('  confidence_threshold: pixel %d held, CONF_MIN %d for it and %d for the next' % (held, *split))
    holds = [
        found['reset']['masked'] == 0 and found['reset']['two_offsets'] > 0,
        min(found['equal'][name] for name in ('below_by_one', 'equal', 'above')) > 0,
        found['full']['masked'] > 0 and found['full']['equal'] > 0,
        found['two_offsets']['two_offsets'] > 0 and found['two_offsets']['masked'] >= found['two_offsets']['two_offsets'],
        found['mid_map']['masked'] > 0,
        split == [0, MID_MAP_CONF_MIN],
        case.words[held] >> 16 != 65535 and case.words[held + 1] >> 16 == 65535,
    ]
    if not all(holds):
        raise SystemExit('confidence_threshold case does not hold')


def summary(case):
    counts = {'pixels': len(case.words)}
    speeds = [word >> 16 for word in case.words]
    counts['full_scale'] = sum(1 for speed in speeds if speed == 65535)
    counts['confident'] = sum(1 for word in case.words if (word >> 8) & 0xFF > 128)
    return counts


def main():
    os.makedirs(CASES, exist_ok=True)
    only = set(sys.argv[1:])
    for build in RUNS:
        if only and build.__name__ not in only:
            continue
        started = time.time()
        case = build()
        bench_case.replay(case)
        if case.name == 'edges':
            check_edges(case)
        if case.name == 'input_pause':
            check_input_pause(case)
        if case.name == 'two_maps':
            check_two_maps(case)
        if case.name == 'corner_cases':
            check_corner_cases(case)
        if case.name == 'confidence_threshold':
            check_confidence_threshold(case)
        bench_case.write(CASES, case)
        print('%s: %s, %d segments, %.1f s' % (case.name, summary(case), len(case.segments),
                                               time.time() - started))
    return 0


if __name__ == '__main__':
    sys.exit(main())
