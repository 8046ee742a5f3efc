#!/usr/bin/env python3
import random
import sys

import numpy as np

import dms_model as m

failures = []


def check(name, condition, detail=""):
    if not condition:
        failures.append(f"{name}: {detail}")
        print(f"FAIL {name} {detail}")


def first_mismatch(expected, got):
    for tap in range(m.TAPS):
        for line, (want_line, got_line) in enumerate(zip(expected[tap], got[tap])):
            for beat, (want, have) in enumerate(zip(want_line, got_line)):
                if want != have:
                    return tap, line, beat, want, have
        if len(expected[tap]) != len(got[tap]):
            return tap, min(len(expected[tap]), len(got[tap])), 0, None, None
    return None


def flat_error(outputs, value):
    for tap, output in enumerate(outputs):
        bad = np.argwhere(output != value)
        if len(bad):
            line, column, channel = bad[0]
            return f"tap {tap} line {line + 2} column {column + m.FIRST_OWNED} channel {channel} is {output[line, column, channel]}"
    return None


def sensor(lines, function):
    rows = np.arange(lines)[:, None]
    cols = np.arange(m.SENSOR_COLUMNS)[None, :]
    return np.broadcast_to(function(rows, cols), (lines, m.SENSOR_COLUMNS)).astype(np.int64)


sensor_phases = [0, 1, 0, 1]
unity = [m.TapConfig(phase=p) for p in sensor_phases]

# sites against one RGGB sensor
for k in range(m.TAPS):
    for line in range(2):
        for col in range(m.COLUMNS):
            global_col = m.TAP_PITCH * k + col
            want = 2 * (line & 1) + (global_col & 1)
            have = m.site(sensor_phases[k], m.reverse(k), line, col)
            if want != have:
                check("site", False, f"tap {k} line {line} column {col}: {have} for {want}")
                break

# gain and offset
check("gain unity", m.gain_pixel(1000, 1024, 0, 0, 0) == 1000)
check("gain rounding", m.gain_pixel(2048, 1025, 0, 0, 0) == 2050)
check("gain clip high", m.gain_pixel(4000, 2048, 0, 0, 0) == 4095)
check("offset clip low", m.gain_pixel(10, 1024, -20, 0, 0) == 0)
check("adjusted gain clip", m.gain_pixel(100, 4090, 0, 100, 0) == (100 * 4095 + 512) >> 10)
check("adjusted offset clip", m.gain_pixel(3000, 1024, -2040, 0, -100) == 3000 - 2048)

# flat image gives flat output
flat = m.split_taps(sensor(8, lambda r, c: 0 * r + 0 * c + 1717))
outputs = m.frame_output(flat, unity)
check("flat output", flat_error(outputs, 1717) is None, flat_error(outputs, 1717))

# the flat check must catch one wrong pixel
outputs[2][1, 600, 1] += 1
error = flat_error(outputs, 1717)
check("flat check detects a wrong pixel", error is not None)
if "-v" in sys.argv:
    print("deliberate error:", error)

# a linear ramp is reproduced exactly on every channel
ramp = m.split_taps(sensor(8, lambda r, c: np.minimum(1000 + c + 5 * r, 4095)))
outputs = m.frame_output(ramp, unity)
for k in (0, 1):
    lines = np.arange(2, 6)[:, None]
    cols = m.TAP_PITCH * k + np.arange(m.FIRST_OWNED, m.LAST_OWNED + 1)[None, :]
    want = 1000 + cols + 5 * lines
    for channel in range(3):
        check(f"ramp tap {k} channel {channel}", np.array_equal(outputs[k][:, :, channel], want))

# right-to-left tap sends its beats in descending column order
beats = m.frame_beats(outputs[1], 1)
first = beats[0][0]
first_pixels = [(first >> (36 * i)) & 0xFFF for i in range(8)]
check("descending beats", first_pixels == [1000 + m.TAP_PITCH + c + 10 for c in range(1268, 1276)], first_pixels)
check("beats per line", all(len(line) == m.BEATS == 159 for line in beats))

# link words of a right-to-left tap
words = m.link_words(ramp[1], 1)
check("link word order", words[0][0] & 0xFFF == 1000 + m.TAP_PITCH + 1272 and words[0][-1] & 0xFFF == 1000 + m.TAP_PITCH)

# scalar and vector demosaic agree, also at the clip limits
generator = random.Random(5)
image = np.array([[generator.choice((0, 4095, generator.getrandbits(12))) for _ in range(m.SENSOR_COLUMNS)]
                  for _ in range(8)], dtype=np.int64)
raws = m.split_taps(image)
configs = [m.TapConfig(gain=[1100, 990, 1024, 1300], offset=[-30, 12, 0, 5], phase=p) for p in sensor_phases]
outputs = m.frame_output(raws, configs)
gained = [m.tap_gained(raws[k], k, configs[k]) for k in range(m.TAPS)]
for trial in range(400):
    k = generator.randrange(m.TAPS)
    line = generator.randrange(2, 6)
    col = generator.choice([4, 5, 6, 1273, 1274, 1275, generator.randrange(4, 1276)])
    view = m.tap_view(k, gained, (True, True, True))
    window = view[line - 2:line + 3, col - 2:col + 3]
    want = m.demosaic_pixel(window, m.site(configs[k].phase, m.reverse(k), line, col))
    have = tuple(int(v) for v in outputs[k][line - 2, col - m.FIRST_OWNED])
    if want != have:
        check("scalar against vector", False, f"tap {k} line {line} column {col}: {have} for {want}")
        break

# a window pixel near a seam is the owner's gained pixel
stitched = m.tap_view(1, gained, (True, True, True))
own = m.tap_view(1, gained, (False, True, True))
check("west seam stitched", np.array_equal(stitched[:, 2:4], gained[0][:, 1274:1276]))
check("west seam fallback", np.array_equal(own[:, 2:4], gained[1][:, 2:4]))

# left-right mirror of the sensor mirrors the output
mirror_raws = m.split_taps(image[:, ::-1])
mirror_configs = [m.TapConfig(phase=p) for p in (1, 0, 1, 0)]
mirror_outputs = m.frame_output(mirror_raws, mirror_configs)
plain_outputs = m.frame_output(raws, unity)
for k in range(m.TAPS):
    check(f"mirror tap {k}", np.array_equal(plain_outputs[k], mirror_outputs[m.TAPS - 1 - k][:, ::-1]))
window = np.array([[generator.getrandbits(12) for _ in range(5)] for _ in range(5)])
for s in range(4):
    check(f"window mirror site {s}", m.demosaic_pixel(window, s) == m.demosaic_pixel(window[:, ::-1], s))

# seam-match steps, counted by hand for 8-line flat frames (lines 0..6, 8 columns)
engine = m.Engine()
engine.write(m.REG_FRAME_LINES, 8)
engine.write(m.TAP_BASE + m.TAP_STRIDE + m.TAP_GAIN_R_GR, 1025 | (1025 << 16))
engine.write(m.TAP_BASE + m.TAP_STRIDE + m.TAP_GAIN_GB_B, 1025 | (1025 << 16))
engine.write(m.REG_CTRL, 3)
check("update pending", engine.read(m.REG_CTRL) == 3)
bright = m.split_taps(sensor(8, lambda r, c: 0 * r + 0 * c + 2048))
gained = [m.tap_gained(bright[k], k, m.TapConfig(gain=[1025] * 4 if k == 1 else None)) for k in range(m.TAPS)]
sums = m.seam_sums(gained, unity, 0, 8)
check("seam sums", sums == ([2048 * 16, 2048 * 16, 2048 * 12, 2048 * 12],
                            [2050 * 16, 2050 * 16, 2050 * 12, 2050 * 12], [16, 16, 12, 12]), sums)
engine.frame(bright)
check("update loaded", engine.read(m.REG_CTRL) == 2)
check("bright step gain", engine.read(m.TAP_BASE + m.TAP_STRIDE + m.TAP_ADJ_GAIN) == 0xFFFFFFFF)
check("bright step offset", engine.read(m.TAP_BASE + m.TAP_STRIDE + m.TAP_ADJ_OFFSET) == 0)
check("reference tap", engine.read(m.TAP_BASE + m.TAP_ADJ_GAIN) == 0)
check("seam 1/2 follows", engine.read(m.TAP_BASE + 2 * m.TAP_STRIDE + m.TAP_ADJ_GAIN) == 0x01010101)
engine.frame(bright)
check("gain adjusted to 1024", engine.read(m.TAP_BASE + m.TAP_STRIDE + m.TAP_ADJ_GAIN) == 0xFFFFFFFF)

dark_engine = m.Engine()
dark_engine.write(m.REG_FRAME_LINES, 8)
dark_engine.write(m.TAP_BASE + 3 * m.TAP_STRIDE + m.TAP_OFFSET_R_GR, 1 | (1 << 16))
dark_engine.write(m.TAP_BASE + 3 * m.TAP_STRIDE + m.TAP_OFFSET_GB_B, 1 | (1 << 16))
dark_engine.write(m.REG_CTRL, 3)
dark = m.split_taps(sensor(8, lambda r, c: 0 * r + 0 * c + 100))
dark_engine.frame(dark)
check("dark step offset", dark_engine.read(m.TAP_BASE + 3 * m.TAP_STRIDE + m.TAP_ADJ_OFFSET) == 0xFFFFFFFF)
check("dark step gain", dark_engine.read(m.TAP_BASE + 3 * m.TAP_STRIDE + m.TAP_ADJ_GAIN) == 0)
check("dead band", dark_engine.read(m.TAP_BASE + 2 * m.TAP_STRIDE + m.TAP_ADJ_OFFSET) == 0)

short_engine = m.Engine()
short_engine.write(m.REG_CTRL, 3)
short_engine.frame(bright)
check("no step before FRAME_LINES", short_engine.read(m.TAP_BASE + m.TAP_STRIDE + m.TAP_ADJ_GAIN) == 0)

# a second update while one is pending is ignored
engine = m.Engine()
engine.write(m.TAP_BASE + m.TAP_GAIN_R_GR, 1100)
engine.write(m.REG_CTRL, 3)
engine.write(m.TAP_BASE + m.TAP_GAIN_R_GR, 1200)
engine.write(m.REG_CTRL, 3)
engine.start_frame([0])
check("partial load keeps pending", engine.read(m.REG_CTRL) == 3)
engine.frame(flat)
check("first snapshot loaded", engine.loaded[0].gain[m.R] == 1100)
check("staged value kept", engine.read(m.TAP_BASE + m.TAP_GAIN_R_GR) == 1200)

# beat comparison reports the first wrong beat
expected = [m.frame_beats(o, k) for k, o in enumerate(plain_outputs)]
got = [[list(line) for line in tap] for tap in expected]
check("identical beats", first_mismatch(expected, got) is None)
got[3][1][17] ^= 1 << 200
check("wrong beat found", first_mismatch(expected, got)[:3] == (3, 1, 17))

if failures:
    print(f"model self-test: {len(failures)} failed")
    sys.exit(1)
print("model self-test: all passed")
