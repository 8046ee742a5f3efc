"""Bit-exact reference model of the Elkora-DMS demosaic engine.

Pixel functions:
    site(tap_phase, reverse, line, local_col) -> 0 R, 1 Gr, 2 Gb, 3 B
    gain_pixel(p, gain, offset, gain_adj, offset_adj) -> int
    demosaic_pixel(W, site) -> (R, G, B), W a 5x5 window indexed [dy + 2][dx + 2]

Frame functions (numpy arrays of int64, raw frames are H x 1280 per tap):
    split_taps(image) -> four tap frames of a H x 5096 sensor image
    link_words(raw, tap) -> H x 160 link words (96-bit ints) in link order
    tap_gained(raw, tap, config) -> H x 1280 after the tap's gain and offset
    frame_output(raws, configs, seam_valid) -> per tap (H - 4) x 1272 x 3 RGB,
        owned columns 4..1275 of output lines 2..H-3
    frame_beats(output, tap) -> per output line a list of 159 beats (288-bit ints)
        in stream order; tlast ends each list and tuser marks the first beat
    seam_sums(gained, configs, seam, frame_lines) -> (SL, SR, N) per color or None
    seam_step(gain_adj, offset_adj, sums, bright_level) -> new adjustments of the
        right-hand tap of the seam

Engine keeps the register file and the per-tap loaded values across frames:
    engine.write(address, value), engine.read(address)
    engine.start_frame(taps) loads pending values into some taps ahead of the others
    engine.frame(raws, seam_valid) -> beats per tap; it loads pending values and
        samples the adjustments at the frame start, then applies the seam-match step.

The testbench compares beats by their CRC:
    beat_crc(beat) -> CRC-32 of the 36 bytes of a beat, least significant byte first
"""

import zlib

import numpy as np

TAPS = 4
COLUMNS = 1280
WORDS = 160
PIXELS_PER_WORD = 8
SEAM_OVERLAP = 8
TAP_PITCH = COLUMNS - SEAM_OVERLAP
SENSOR_COLUMNS = TAP_PITCH * (TAPS - 1) + COLUMNS
FIRST_OWNED = 4
LAST_OWNED = 1275
OWNED = LAST_OWNED - FIRST_OWNED + 1
BEATS = OWNED // 8
MAX_PIXEL = 4095

R, GR, GB, B = 0, 1, 2, 3

REG_ID = 0x000
REG_CTRL = 0x004
REG_IRQ_STATUS = 0x008
REG_IRQ_ENABLE = 0x00C
REG_FRAME_LINES = 0x010
REG_BRIGHT_LEVEL = 0x014
TAP_BASE = 0x100
TAP_STRIDE = 0x40
TAP_PHASE = 0x00
TAP_GAIN_R_GR = 0x04
TAP_GAIN_GB_B = 0x08
TAP_OFFSET_R_GR = 0x0C
TAP_OFFSET_GB_B = 0x10
TAP_HWM = 0x14
TAP_ERR = 0x18
TAP_ADJ_GAIN = 0x1C
TAP_ADJ_OFFSET = 0x20
ID_VALUE = 0x444D5301
FRAME_LINES_RESET = 4916
BRIGHT_LEVEL_RESET = 512


def reverse(tap):
    return tap in (1, 3)


def clip(value, low, high):
    return min(max(value, low), high)


def clip12(value):
    return clip(value, 0, MAX_PIXEL)


def site(tap_phase, reverse, line, local_col):
    row_parity = (tap_phase >> 1) ^ (line & 1)
    first_col = COLUMNS - 1 if reverse else 0
    col_parity = (tap_phase & 1) ^ ((local_col - first_col) & 1)
    return 2 * row_parity + col_parity


def site_map(tap_phase, reverse, lines):
    rows = np.arange(lines)[:, None]
    cols = np.arange(COLUMNS)[None, :]
    first_col = COLUMNS - 1 if reverse else 0
    row_parity = (tap_phase >> 1) ^ (rows & 1)
    col_parity = (tap_phase & 1) ^ ((cols - first_col) & 1)
    return 2 * row_parity + col_parity


def effective_gain(gain, gain_adj):
    return clip(gain + gain_adj, 0, MAX_PIXEL)


def effective_offset(offset, offset_adj):
    return clip(offset + offset_adj, -2048, 2047)


def gain_pixel(p, gain, offset, gain_adj, offset_adj):
    g = effective_gain(gain, gain_adj)
    o = effective_offset(offset, offset_adj)
    return clip12(((p * g + 512) >> 10) + o)


def green4(W, y, x):
    return (W[y + 2][x + 1] + W[y + 2][x + 3] + W[y + 1][x + 2] + W[y + 3][x + 2] + 2) >> 2


def demosaic_pixel(W, site):
    W = [[int(v) for v in row] for row in W]
    X = W[2][2]
    if site in (GR, GB):
        horizontal = (W[2][1] - green4(W, 0, -1)) + (W[2][3] - green4(W, 0, 1))
        vertical = (W[1][2] - green4(W, -1, 0)) + (W[3][2] - green4(W, 1, 0))
        across = clip12(X + ((horizontal + 1) >> 1))
        down = clip12(X + ((vertical + 1) >> 1))
        if site == GR:
            return across, X, down
        return down, X, across

    lh = 2 * X - W[2][0] - W[2][4]
    lv = 2 * X - W[0][2] - W[4][2]
    dh = abs(W[2][1] - W[2][3]) + abs(lh)
    dv = abs(W[1][2] - W[3][2]) + abs(lv)
    eh = 2 * (W[2][1] + W[2][3]) + lh
    ev = 2 * (W[1][2] + W[3][2]) + lv
    if dh < dv:
        estimate = 2 * eh
    elif dv < dh:
        estimate = 2 * ev
    else:
        estimate = eh + ev
    green = clip12((estimate + 4) >> 3)

    diagonal = 0
    for dy, dx in ((-1, -1), (-1, 1), (1, -1), (1, 1)):
        diagonal += W[dy + 2][dx + 2] - green4(W, dy, dx)
    other = clip12(green + ((diagonal + 2) >> 2))
    if site == R:
        return X, green, other
    return other, green, X


class TapConfig:
    def __init__(self, gain=None, offset=None, phase=0, gain_adj=None, offset_adj=None):
        self.gain = list(gain) if gain is not None else [1024] * 4
        self.offset = list(offset) if offset is not None else [0] * 4
        self.phase = phase
        self.gain_adj = list(gain_adj) if gain_adj is not None else [0] * 4
        self.offset_adj = list(offset_adj) if offset_adj is not None else [0] * 4

    def copy(self):
        return TapConfig(self.gain, self.offset, self.phase, self.gain_adj, self.offset_adj)

    def __repr__(self):
        return (f"TapConfig(gain={self.gain}, offset={self.offset}, phase={self.phase}, "
                f"gain_adj={self.gain_adj}, offset_adj={self.offset_adj})")


def split_taps(image):
    image = np.asarray(image, dtype=np.int64)
    assert image.shape[1] == SENSOR_COLUMNS
    return [image[:, TAP_PITCH * k:TAP_PITCH * k + COLUMNS].copy() for k in range(TAPS)]


def link_words(raw, tap):
    raw = np.asarray(raw, dtype=np.int64)
    lines = []
    for row in raw:
        words = []
        for w in range(WORDS):
            word = 0
            for i in range(PIXELS_PER_WORD):
                word |= int(row[8 * w + i]) << (12 * i)
            words.append(word)
        if reverse(tap):
            words.reverse()
        lines.append(words)
    return lines


def tap_gained(raw, tap, config):
    raw = np.asarray(raw, dtype=np.int64)
    sites = site_map(config.phase, reverse(tap), raw.shape[0])
    gains = np.array([effective_gain(config.gain[c], config.gain_adj[c]) for c in range(4)])
    offsets = np.array([effective_offset(config.offset[c], config.offset_adj[c]) for c in range(4)])
    value = ((raw * gains[sites] + 512) >> 10) + offsets[sites]
    return np.clip(value, 0, MAX_PIXEL)


def tap_view(tap, gained, seam_valid):
    view = gained[tap].copy()
    if tap > 0 and seam_valid[tap - 1]:
        view[:, 2:4] = gained[tap - 1][:, TAP_PITCH + 2:TAP_PITCH + 4]
    if tap < TAPS - 1 and seam_valid[tap]:
        view[:, COLUMNS - 4:COLUMNS - 2] = gained[tap + 1][:, 4:6]
    return view


def demosaic_view(view, sites):
    lines = view.shape[0]
    top, bottom = 2, lines - 2
    left, right = FIRST_OWNED, LAST_OWNED + 1

    def W(dy, dx):
        return view[top + dy:bottom + dy, left + dx:right + dx]

    def green4_at(y, x):
        return (W(y, x - 1) + W(y, x + 1) + W(y - 1, x) + W(y + 1, x) + 2) >> 2

    X = W(0, 0)
    centre_sites = sites[top:bottom, left:right]

    horizontal = (W(0, -1) - green4_at(0, -1)) + (W(0, 1) - green4_at(0, 1))
    vertical = (W(-1, 0) - green4_at(-1, 0)) + (W(1, 0) - green4_at(1, 0))
    across = np.clip(X + ((horizontal + 1) >> 1), 0, MAX_PIXEL)
    down = np.clip(X + ((vertical + 1) >> 1), 0, MAX_PIXEL)

    lh = 2 * X - W(0, -2) - W(0, 2)
    lv = 2 * X - W(-2, 0) - W(2, 0)
    dh = np.abs(W(0, -1) - W(0, 1)) + np.abs(lh)
    dv = np.abs(W(-1, 0) - W(1, 0)) + np.abs(lv)
    eh = 2 * (W(0, -1) + W(0, 1)) + lh
    ev = 2 * (W(-1, 0) + W(1, 0)) + lv
    estimate = np.where(dh < dv, 2 * eh, np.where(dv < dh, 2 * ev, eh + ev))
    green = np.clip((estimate + 4) >> 3, 0, MAX_PIXEL)
    diagonal = sum(W(dy, dx) - green4_at(dy, dx) for dy, dx in ((-1, -1), (-1, 1), (1, -1), (1, 1)))
    other = np.clip(green + ((diagonal + 2) >> 2), 0, MAX_PIXEL)

    red = np.select([centre_sites == R, centre_sites == GR, centre_sites == GB], [X, across, down], other)
    grn = np.where((centre_sites == GR) | (centre_sites == GB), X, green)
    blue = np.select([centre_sites == B, centre_sites == GR, centre_sites == GB], [X, down, across], other)
    return np.stack([red, grn, blue], axis=-1)


def frame_output(raws, configs, seam_valid=(True, True, True)):
    gained = [tap_gained(raws[k], k, configs[k]) for k in range(TAPS)]
    outputs = []
    for k in range(TAPS):
        view = tap_view(k, gained, seam_valid)
        sites = site_map(configs[k].phase, reverse(k), view.shape[0])
        outputs.append(demosaic_view(view, sites))
    return outputs


def pack_pixel(rgb):
    return int(rgb[0]) | (int(rgb[1]) << 12) | (int(rgb[2]) << 24)


def frame_beats(output, tap):
    lines = []
    for row in output:
        beats = []
        for b in range(BEATS):
            beat = 0
            for i in range(8):
                beat |= pack_pixel(row[8 * b + i]) << (36 * i)
            beats.append(beat)
        if reverse(tap):
            beats.reverse()
        lines.append(beats)
    return lines


def seam_sums(gained, configs, seam, frame_lines):
    lines = gained[seam].shape[0]
    last = frame_lines - 2
    if last < 0 or last >= lines:
        return None
    left_sites = site_map(configs[seam].phase, reverse(seam), lines)
    right_sites = site_map(configs[seam + 1].phase, reverse(seam + 1), lines)
    left = gained[seam][:last + 1, TAP_PITCH:]
    right = gained[seam + 1][:last + 1, :SEAM_OVERLAP]
    left_color = left_sites[:last + 1, TAP_PITCH:]
    right_color = right_sites[:last + 1, :SEAM_OVERLAP]
    left_sum = [int(left[left_color == c].sum()) for c in range(4)]
    right_sum = [int(right[right_color == c].sum()) for c in range(4)]
    count = [int((left_color == c).sum()) for c in range(4)]
    return left_sum, right_sum, count


def seam_step(gain_adj, offset_adj, sums, bright_level):
    gain_adj = list(gain_adj)
    offset_adj = list(offset_adj)
    left_sum, right_sum, count = sums
    for c in range(4):
        difference = right_sum[c] - left_sum[c]
        if left_sum[c] >= count[c] * bright_level:
            threshold = right_sum[c] >> 11
            if difference > threshold:
                gain_adj[c] -= 1
            elif difference < -threshold:
                gain_adj[c] += 1
        else:
            if 2 * difference > count[c]:
                offset_adj[c] -= 1
            elif 2 * difference < -count[c]:
                offset_adj[c] += 1
        gain_adj[c] = clip(gain_adj[c], -128, 127)
        offset_adj[c] = clip(offset_adj[c], -128, 127)
    return gain_adj, offset_adj


def beat_crc(beat):
    return zlib.crc32(beat.to_bytes(36, "little"))


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def pack_bytes(values):
    word = 0
    for c, v in enumerate(values):
        word |= (v & 0xFF) << (8 * c)
    return word


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.staged = [TapConfig() for _ in range(TAPS)]
        self.snapshot = [TapConfig() for _ in range(TAPS)]
        self.loaded = [TapConfig() for _ in range(TAPS)]
        self.pending = [False] * TAPS
        self.seam_enable = 1
        self.irq_enable = 0
        self.frame_lines = FRAME_LINES_RESET
        self.bright_level = BRIGHT_LEVEL_RESET
        self.gain_adj = [[0] * 4 for _ in range(TAPS)]
        self.offset_adj = [[0] * 4 for _ in range(TAPS)]

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.seam_enable = (value >> 1) & 1
            if value & 1 and not any(self.pending):
                self.snapshot = [c.copy() for c in self.staged]
                self.pending = [True] * TAPS
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = value & 0xF
        elif address == REG_FRAME_LINES:
            self.frame_lines = value & 0x1FFF
        elif address == REG_BRIGHT_LEVEL:
            self.bright_level = value & 0xFFF
        elif TAP_BASE <= address < TAP_BASE + TAPS * TAP_STRIDE:
            tap, field = divmod(address - TAP_BASE, TAP_STRIDE)
            staged = self.staged[tap]
            low, high = value & 0xFFF, (value >> 16) & 0xFFF
            if field == TAP_PHASE:
                staged.phase = value & 3
            elif field == TAP_GAIN_R_GR:
                staged.gain[R], staged.gain[GR] = low, high
            elif field == TAP_GAIN_GB_B:
                staged.gain[GB], staged.gain[B] = low, high
            elif field == TAP_OFFSET_R_GR:
                staged.offset[R], staged.offset[GR] = signed12(low), signed12(high)
            elif field == TAP_OFFSET_GB_B:
                staged.offset[GB], staged.offset[B] = signed12(low), signed12(high)

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return int(any(self.pending)) | (self.seam_enable << 1)
        if address == REG_IRQ_ENABLE:
            return self.irq_enable
        if address == REG_FRAME_LINES:
            return self.frame_lines
        if address == REG_BRIGHT_LEVEL:
            return self.bright_level
        if TAP_BASE <= address < TAP_BASE + TAPS * TAP_STRIDE:
            tap, field = divmod(address - TAP_BASE, TAP_STRIDE)
            staged = self.staged[tap]
            if field == TAP_PHASE:
                return staged.phase
            if field == TAP_GAIN_R_GR:
                return staged.gain[R] | (staged.gain[GR] << 16)
            if field == TAP_GAIN_GB_B:
                return staged.gain[GB] | (staged.gain[B] << 16)
            if field == TAP_OFFSET_R_GR:
                return (staged.offset[R] & 0xFFF) | ((staged.offset[GR] & 0xFFF) << 16)
            if field == TAP_OFFSET_GB_B:
                return (staged.offset[GB] & 0xFFF) | ((staged.offset[B] & 0xFFF) << 16)
            if field == TAP_ADJ_GAIN:
                return pack_bytes(self.gain_adj[tap])
            if field == TAP_ADJ_OFFSET:
                return pack_bytes(self.offset_adj[tap])
        return 0

    def frame_configs(self):
        configs = []
        for k in range(TAPS):
            config = self.loaded[k].copy()
            config.gain_adj = list(self.gain_adj[k])
            config.offset_adj = list(self.offset_adj[k])
            configs.append(config)
        return configs

    def start_frame(self, taps=range(TAPS)):
        for k in taps:
            if self.pending[k]:
                self.loaded[k] = self.snapshot[k].copy()
                self.pending[k] = False

    def frame(self, raws, seam_valid=(True, True, True)):
        self.start_frame()
        configs = self.frame_configs()
        outputs = frame_output(raws, configs, seam_valid)
        beats = [frame_beats(outputs[k], k) for k in range(TAPS)]

        if self.seam_enable:
            gained = [tap_gained(raws[k], k, configs[k]) for k in range(TAPS)]
            for seam in range(TAPS - 1):
                if not seam_valid[seam]:
                    continue
                sums = seam_sums(gained, configs, seam, self.frame_lines)
                if sums is None:
                    continue
                right = seam + 1
                self.gain_adj[right], self.offset_adj[right] = seam_step(
                    self.gain_adj[right], self.offset_adj[right], sums, self.bright_level)
        return beats
