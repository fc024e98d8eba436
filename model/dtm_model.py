# ----------------------------------------------------------------------------
# dtm_model.py
# Bit-exact reference model of Taupo-DTM
# ----------------------------------------------------------------------------

NUM_WINDOWS = 2

PACKET_TYPE = 0x40
WINDOW_STRIDE = 16
MIN_PANEL_PEAK = 256
MIN_SEMI_AXIS = 16
Y_ONE = 1 << 20
Y_MAX = Y_ONE - 1
W_ONE = 2048
SLOPE_MAX = (1 << 14) - 1


# ============================================================================
# Fixed-point helpers
# ============================================================================

def rnd(value, shift):
    """Round half up, then shift right (arithmetic)."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clip(value, low, high):
    return max(low, min(high, value))


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


def round_div(numerator, denominator):
    return (2 * numerator + denominator) // (2 * denominator)


# ============================================================================
# Constant tables
# ============================================================================

# maxRGB mantissa reciprocal, 1/(1 + f/16) in Q1.16
RECIP_BASE = [round_div(1 << 20, 16 + f) for f in range(17)]
RECIP_STEP = [RECIP_BASE[f] - RECIP_BASE[f + 1] for f in range(16)]

# weighted blend normaliser, 1/(1 + u/2048) in Q0.12 for u = w1 + w2
BLEND_BASE = [round_div(1 << 23, 2048 + 256 * j) for j in range(17)]
BLEND_STEP = [BLEND_BASE[j] - BLEND_BASE[j + 1] for j in range(16)] + [0]


def binomial(n, k):
    result = 1
    for i in range(k):
        result = result * (n - i) // (i + 1)
    return result


def breakpoint_x(index):
    """Input code of breakpoint 0..256, spaced by leading-one position."""
    if index == 256:
        return 1 << 16
    position = index >> 4
    step = index & 15
    return ((16 + step) << position) >> 4


# ============================================================================
# Configuration packet
# ============================================================================

class Window:
    def __init__(self, words):
        w0, w1, w2, w3, w4, w5, w6, w7, w8, w9 = words[:10]
        self.maxscl = [field(w0, 0, 16), field(w0, 16, 16), field(w0, 32, 16)]
        self.average = field(w0, 48, 16)
        self.percentiles = [field(w1, 16 * i, 16) for i in range(4)]
        self.percentiles += [field(w2, 16 * i, 16) for i in range(4)]
        self.percentiles += [field(w3, 0, 16), field(w3, 16, 16)]
        self.num_anchors = field(w3, 32, 4)
        anchors = [field(w4, 10 * i, 10) for i in range(6)]
        anchors += [field(w5, 10 * i, 10) for i in range(6)]
        anchors += [field(w6, 10 * i, 10) for i in range(3)]
        self.anchors = anchors
        self.center_x = field(w7, 0, 13)
        self.center_y = field(w7, 16, 13)
        self.cos = signed(field(w7, 32, 16), 16)
        self.sin = signed(field(w7, 48, 16), 16)
        self.semi_major = field(w8, 0, 13)
        self.semi_minor = field(w8, 16, 13)
        self.external_major = field(w8, 32, 13)
        self.box = [field(w9, 0, 13), field(w9, 16, 13), field(w9, 32, 13), field(w9, 48, 13)]

    def geometry_ok(self):
        a = self.semi_major
        return (a >= MIN_SEMI_AXIS and self.semi_minor >= MIN_SEMI_AXIS
                and a < self.external_major <= 8 * a
                and abs(self.cos) <= 16384 and abs(self.sin) <= 16384)


class Packet:
    """Words of one configuration packet, with its checks."""

    def __init__(self, words):
        self.words = words
        header = words[0] if words else 0
        self.count = field(header, 8, 8)
        self.num_windows = field(header, 16, 2)
        settings = words[1] if len(words) > 1 else 0
        self.panel_peak = field(settings, 0, 16)
        self.frame_height = field(settings, 16, 13)
        self.enable = field(settings, 32, 1)
        self.layered = field(settings, 33, 1)
        self.saturation_enable = field(settings, 34, 1)
        self.saturation_weight = field(settings, 35, 6)
        self.windows = []
        for w in range(self.num_windows):
            base = WINDOW_STRIDE * (w + 1)
            if base + 10 <= len(words):
                self.windows.append(Window(words[base:base + 10]))

    def well_formed(self, addresses, closed):
        if not self.words or not closed:
            return False
        if field(self.words[0], 0, 8) != PACKET_TYPE:
            return False
        if self.num_windows not in (1, 2, 3):
            return False
        if self.count != WINDOW_STRIDE * (self.num_windows + 1):
            return False
        if addresses != list(range(self.count)):
            return False
        if self.panel_peak < MIN_PANEL_PEAK:
            return False
        return all(window.geometry_ok() for window in self.windows[1:])


# ============================================================================
# Curve builder
# ============================================================================

def knee_terms(window, panel_peak):
    content_max = max(window.maxscl)
    slope = (1 << 36) // panel_peak
    if content_max <= panel_peak:
        knee = panel_peak
        inverse_span = 0
    else:
        knee = min(window.percentiles[5], panel_peak >> 1)
        inverse_span = (1 << 32) // (content_max - knee)
    knee_y = min(rnd(knee * slope, 16), Y_ONE)
    return content_max, knee, slope, inverse_span, knee_y


def bezier_coefficients(window):
    degree = window.num_anchors + 1
    anchors = [0] + window.anchors[:window.num_anchors] + [1024]
    return degree, [binomial(degree, k) * anchors[k] for k in range(degree + 1)]


def curve_value(x, terms, degree, coefficients):
    content_max, knee, slope, inverse_span, knee_y = terms
    if x <= knee:
        return min(rnd(x * slope, 16), Y_ONE)
    if x >= content_max:
        return Y_ONE
    t = min(rnd((x - knee) * inverse_span, 16), 1 << 16)
    s = (1 << 16) - t
    total = 0
    power = t
    for k in range(1, degree + 1):
        total = rnd(total * s, 16) + rnd(coefficients[k] * power, 10)
        power = rnd(power * t, 16)
    bezier = min(total, 1 << 16)
    return min(knee_y + rnd((Y_ONE - knee_y) * bezier, 16), Y_ONE)


def build_table(window, panel_peak):
    """256 entries of (base, slope) for one window."""
    terms = knee_terms(window, panel_peak)
    degree, coefficients = bezier_coefficients(window)
    values = [curve_value(breakpoint_x(i), terms, degree, coefficients) for i in range(257)]
    table = []
    for i in range(256):
        base = min(values[i], Y_MAX)
        delta = max(values[i + 1] - values[i], 0)
        slope = min(rnd(delta, 2), SLOPE_MAX)
        table.append((base, slope))
    return table


class Ellipse:
    """Quadratic form and ramp of one elliptical window, in units of 2^-32."""

    def __init__(self, window):
        cos = window.cos
        sin = window.sin
        self.center_x = window.center_x
        self.center_y = window.center_y
        self.box = window.box
        inverse_major = (1 << 32) // (window.semi_major * window.semi_major)
        inverse_minor = (1 << 32) // (window.semi_minor * window.semi_minor)
        cc = cos * cos
        ss = sin * sin
        cs = cos * sin
        self.a = rnd(cc * inverse_major + ss * inverse_minor, 28)
        self.c = rnd(ss * inverse_major + cc * inverse_minor, 28)
        self.b = rnd(2 * cs * (inverse_major - inverse_minor), 28)
        outer = window.external_major * window.external_major * inverse_major
        self.outer = outer >> 16
        width = max(self.outer - (1 << 16), 1)
        self.shift = max(0, width.bit_length() - 12)
        self.ramp = (1 << 23) // (width >> self.shift)

    def form(self, x, y):
        dx = x - self.center_x
        dy = y - self.center_y
        return self.a * dx * dx + self.b * dx * dy + self.c * dy * dy

    def weight(self, x, y):
        x0, y0, x1, y1 = self.box
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            return 0
        level = self.form(x, y) >> 16
        if level <= 1 << 16:
            return W_ONE
        distance = self.outer - level
        if distance <= 0:
            return 0
        return min(W_ONE, rnd((distance >> self.shift) * self.ramp, 12))


class Parameters:
    """Per-frame parameter set derived at the end of a build."""

    def __init__(self, packet=None, num_windows=NUM_WINDOWS):
        self.bypass = packet is None or not packet.enable
        if packet is None:
            return
        self.count = min(packet.num_windows, num_windows)
        self.layered = packet.layered
        self.saturation = packet.saturation_weight if packet.saturation_enable else 8
        self.ellipses = [Ellipse(packet.windows[w]) for w in range(1, self.count)]


# ============================================================================
# Pixel lane
# ============================================================================

def blend(values, weights, layered):
    y0 = values[0]
    products = [rnd(w * (y - y0), 11) for y, w in zip(values[1:], weights)]
    while len(products) < 2:
        products.append(0)
        weights = list(weights) + [0]
    p1, p2 = products
    if layered:
        q = rnd(weights[1] * p1, 11)
        y = y0 + p1 + p2 - q
    else:
        total = sum(weights)
        j = total >> 8
        offset = total & 255
        normaliser = BLEND_BASE[j] - rnd(BLEND_STEP[j] * offset, 8)
        q = rnd((p1 + p2) * normaliser, 12)
        y = y0 + q
    return clip(y, 0, Y_MAX)


def tone_map(pixel, x, y, params, tables):
    if params.bypass:
        return pixel
    peak = max(pixel)
    if peak == 0:
        return (0, 0, 0)
    position = peak.bit_length() - 1
    mantissa = (peak << 15) >> position
    step = (mantissa >> 11) & 15
    fraction = mantissa & 2047
    index = (position << 4) | step
    values = []
    for w in range(params.count):
        base, slope = tables[w][index]
        values.append(base + rnd(slope * fraction, 9))
    weights = [ellipse.weight(x, y) for ellipse in params.ellipses]
    level = blend(values, weights, params.layered)
    reciprocal = RECIP_BASE[step] - rnd(RECIP_STEP[step] * fraction, 11)
    gain = rnd(level * reciprocal, 16)
    weighted_gain = rnd(gain * params.saturation, 3)
    result = []
    for channel in pixel:
        drop = rnd(weighted_gain * (peak - channel), position)
        value = clip(level - drop, 0, Y_MAX)
        result.append(min(rnd(value, 4), 65535))
    return tuple(result)


# ============================================================================
# Stream behaviour
# ============================================================================

def pack_pixels(p0, p1):
    word = 0
    for i, component in enumerate(list(p0) + list(p1)):
        word |= component << (16 * i)
    return word


def unpack_pixels(word):
    values = [field(word, 16 * i, 16) for i in range(6)]
    return tuple(values[0:3]), tuple(values[3:6])


class Beat:
    def __init__(self, data, sof=0, config=0, last=0):
        self.data = data
        self.sof = sof
        self.config = config
        self.last = last


def config_beat(address, word, last):
    return Beat(word | (address << 64), 0, 1, last)


class Block:
    """Taupo-DTM from reset, beat by beat in stream order."""

    def __init__(self, num_windows=NUM_WINDOWS):
        self.num_windows = num_windows
        self.tables = [[(0, 0)] * 256 for _ in range(num_windows)]
        self.pending = Parameters()
        self.frame = Parameters()
        self.next_height = 0
        self.height = 0
        self.lines = 0
        self.in_frame = False
        self.column = 0
        self.packet = None
        self.builds = 0
        self.dropped = 0

    def _close_packet(self, closed):
        words, addresses, dropped = self.packet
        self.packet = None
        packet = Packet(words)
        if not packet.well_formed(addresses, closed):
            self.dropped += 1
            return
        self.next_height = packet.frame_height
        if dropped:
            self.dropped += 1
            return
        for w in range(min(packet.num_windows, self.num_windows)):
            self.tables[w] = build_table(packet.windows[w], packet.panel_peak)
        self.pending = Parameters(packet, self.num_windows)
        self.builds += 1

    def push(self, beat):
        """Returns the output beat, or None for a configuration beat."""
        if beat.config:
            if self.packet is None:
                self.packet = ([], [], self.in_frame)
            self.packet[0].append(field(beat.data, 0, 64))
            self.packet[1].append(field(beat.data, 64, 6))
            if beat.last:
                self._close_packet(True)
            return None
        if self.packet is not None:
            self._close_packet(False)
        if beat.sof:
            self.height = self.next_height
            self.lines = 0
            self.column = 0
            self.in_frame = self.height > 0
            self.frame = self.pending
        p0, p1 = unpack_pixels(beat.data)
        x = 2 * self.column
        y = self.lines
        q0 = tone_map(p0, x, y, self.frame, self.tables)
        q1 = tone_map(p1, x + 1, y, self.frame, self.tables)
        self.column += 1
        if beat.last:
            self.column = 0
            self.lines += 1
            if self.lines >= self.height:
                self.in_frame = False
        return Beat(pack_pixels(q0, q1), beat.sof, 0, beat.last)


# ============================================================================
# Packet encoding
# ============================================================================

def encode_window(maxscl, percentiles, anchors, center=(0, 0), rotation=(16384, 0),
                  axes=(16, 16, 17), box=(0, 0, 0, 0), average=0):
    words = [0] * WINDOW_STRIDE
    words[0] = maxscl[0] | (maxscl[1] << 16) | (maxscl[2] << 32) | (average << 48)
    for i, value in enumerate(percentiles):
        words[1 + i // 4] |= value << (16 * (i % 4))
    words[3] |= len(anchors) << 32
    for i, value in enumerate(anchors):
        words[4 + i // 6] |= value << (10 * (i % 6))
    words[7] = center[0] | (center[1] << 16) | ((rotation[0] & 0xFFFF) << 32) | ((rotation[1] & 0xFFFF) << 48)
    words[8] = axes[0] | (axes[1] << 16) | (axes[2] << 32)
    words[9] = box[0] | (box[1] << 16) | (box[2] << 32) | (box[3] << 48)
    return words


def encode_packet(panel_peak, frame_height, windows, enable=1, layered=0,
                  saturation_enable=0, saturation_weight=8):
    count = WINDOW_STRIDE * (len(windows) + 1)
    words = [0] * count
    words[0] = PACKET_TYPE | (count << 8) | (len(windows) << 16)
    words[1] = (panel_peak | (frame_height << 16) | (enable << 32) | (layered << 33)
                | (saturation_enable << 34) | (saturation_weight << 35))
    for w, window_words in enumerate(windows):
        words[WINDOW_STRIDE * (w + 1):WINDOW_STRIDE * (w + 2)] = window_words
    return [config_beat(i, word, int(i == count - 1)) for i, word in enumerate(words)]
