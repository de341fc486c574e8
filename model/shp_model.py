from dataclasses import dataclass

FLAT, TEXTURE, EDGE = 0, 1, 2
FINE, MID, COARSE = 0, 1, 2
CLASSES = (FLAT, TEXTURE, EDGE)
BANDS = (FINE, MID, COARSE)

PIXEL_MAX = 1023
BAND_LIMIT = 2047
MAX_WIDTH = 1920
MAX_HEIGHT = 1200

# register map
ID = 0x000
CTRL = 0x004
STATUS = 0x008
LATENCY = 0x00C
WIDTH = 0x010
HEIGHT = 0x014
FINE_V = 0x020
FINE_H = 0x024
MID_V = 0x028
MID_H = 0x02C
COARSE_V = 0x030
COARSE_V_HIGH = 0x034
COARSE_H = 0x038
EDGE_THRESHOLD = 0x040
TEXTURE_THRESHOLD = 0x044
CORE = 0x048
SPACING = 0x04C
SMOOTH = 0x050
MARGIN = 0x054
KNOTS = 0x100

ID_VALUE = 0x53480100
UPDATE_HOLD = 0x1

# status bits
SHORT_LINE = 0x1
LONG_LINE = 0x2
SHORT_FRAME = 0x4
UNFRAMED = 0x8

OKAY = "OKAY"
SLVERR = "SLVERR"


def check_coarse_rows(coarse_rows):
    if coarse_rows not in (5, 7, 9):
        raise ValueError(f"COARSE_ROWS must be 5, 7 or 9, not {coarse_rows}")


def knot_address(curve_class, band, word):
    return KNOTS + 0x10 * (3 * curve_class + band) + 4 * word


def writable_masks(coarse_rows=7):
    """Address to writable bits of every read-write register."""
    check_coarse_rows(coarse_rows)
    masks = {
        CTRL: 0x00000001,
        WIDTH: 0x000007FF,
        HEIGHT: 0x000007FF,
        FINE_V: 0x0000FFFF,
        FINE_H: 0x0000FFFF,
        MID_V: 0x00FFFFFF,
        MID_H: 0x00FFFFFF,
        COARSE_V: 0x00FFFFFF if coarse_rows == 5 else 0xFFFFFFFF,
        COARSE_H: 0xFFFFFFFF,
        EDGE_THRESHOLD: 0x1FFF1FFF,
        TEXTURE_THRESHOLD: 0xFFFFFFFF,
        CORE: 0x00FFFFFF,
        SPACING: 0x00000777,
        SMOOTH: 0x00000333,
        MARGIN: 0x000003FF,
    }
    if coarse_rows == 9:
        masks[COARSE_V_HIGH] = 0x000000FF
    for curve_class in CLASSES:
        for band in BANDS:
            masks[knot_address(curve_class, band, 0)] = 0xFFFFFFFF
            masks[knot_address(curve_class, band, 1)] = 0xFFFFFFFF
            masks[knot_address(curve_class, band, 2)] = 0x000000FF
    return masks


def default_registers(coarse_rows=7):
    """Address to reset value of CTRL, STATUS and every shadow register."""
    check_coarse_rows(coarse_rows)
    registers = {
        CTRL: 0x00000000,
        STATUS: 0x00000000,
        WIDTH: 1920,
        HEIGHT: 1200,
        FINE_V: 0x00001020,
        FINE_H: 0x0000F020,
        MID_V: 0x00041018,
        MID_H: 0x00F40018,
        COARSE_V: {5: 0x00041018, 7: 0x01060F14, 9: 0x04080C0E}[coarse_rows],
        COARSE_H: 0xF4FC0810,
        EDGE_THRESHOLD: 0x012C0190,
        TEXTURE_THRESHOLD: 0x009600C8,
        CORE: 0x00040404,
        SPACING: 0x00000555,
        SMOOTH: 0x00000111,
        MARGIN: 0x00000010,
    }
    if coarse_rows == 9:
        registers[COARSE_V_HIGH] = 0x00000001
    for curve_class, knot in ((FLAT, 0x10), (TEXTURE, 0x20), (EDGE, 0x30)):
        for band in BANDS:
            registers[knot_address(curve_class, band, 0)] = knot * 0x01010101
            registers[knot_address(curve_class, band, 1)] = knot * 0x01010101
            registers[knot_address(curve_class, band, 2)] = knot
    return registers


def rshift(value, shift):
    """Arithmetic right shift that rounds half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def byte_field(word, index):
    return (word >> (8 * index)) & 0xFF


@dataclass
class Settings:
    """Active fields of one frame.

    vertical[band] and horizontal[band] hold the unique coefficients c[0]
    (centre) outwards, knots[class][band] the nine knots of a curve, and
    core, spacing and smooth are indexed by band.
    """

    width: int
    height: int
    vertical: list
    horizontal: list
    edge_hi: int
    edge_lo: int
    texture_hi: int
    texture_lo: int
    core: list
    spacing: list
    smooth: list
    margin: int
    knots: list

    @classmethod
    def from_registers(cls, registers, coarse_rows=7):
        values = default_registers(coarse_rows)
        values.update(registers)

        def coefficients(address, count):
            return [signed8(byte_field(values[address], n)) for n in range(count)]

        coarse_count = (coarse_rows + 1) // 2
        coarse_vertical = coefficients(COARSE_V, min(coarse_count, 4))
        if coarse_rows == 9:
            coarse_vertical.append(signed8(values[COARSE_V_HIGH]))

        knots = []
        for curve_class in CLASSES:
            curves = []
            for band in BANDS:
                low = values[knot_address(curve_class, band, 0)]
                high = values[knot_address(curve_class, band, 1)]
                last = values[knot_address(curve_class, band, 2)]
                curve = [byte_field(low, j) for j in range(4)]
                curve += [byte_field(high, j) for j in range(4)]
                curve.append(last & 0xFF)
                curves.append(curve)
            knots.append(curves)

        return cls(
            width=sat(values[WIDTH] & 0x7FF, 1, MAX_WIDTH),
            height=sat(values[HEIGHT] & 0x7FF, 1, MAX_HEIGHT),
            vertical=[coefficients(FINE_V, 2), coefficients(MID_V, 3), coarse_vertical],
            horizontal=[coefficients(FINE_H, 2), coefficients(MID_H, 3), coefficients(COARSE_H, 4)],
            edge_hi=values[EDGE_THRESHOLD] & 0x1FFF,
            edge_lo=(values[EDGE_THRESHOLD] >> 16) & 0x1FFF,
            texture_hi=values[TEXTURE_THRESHOLD] & 0xFFFF,
            texture_lo=(values[TEXTURE_THRESHOLD] >> 16) & 0xFFFF,
            core=[byte_field(values[CORE], band) for band in BANDS],
            spacing=[(values[SPACING] >> (4 * band)) & 0x7 for band in BANDS],
            smooth=[(values[SMOOTH] >> (4 * band)) & 0x3 for band in BANDS],
            margin=values[MARGIN] & 0x3FF,
            knots=knots,
        )


def classify(gradient, activity, previous, settings):
    edge_threshold = settings.edge_lo if previous == EDGE else settings.edge_hi
    texture_threshold = settings.texture_lo if previous == TEXTURE else settings.texture_hi
    if gradient >= edge_threshold:
        return EDGE
    if activity >= texture_threshold:
        return TEXTURE
    return FLAT


def classify_line(gradients, activities, settings):
    classes = []
    previous = FLAT
    for gradient, activity in zip(gradients, activities):
        previous = classify(gradient, activity, previous, settings)
        classes.append(previous)
    return classes


def core_band(value, core):
    magnitude = max(abs(value) - core, 0)
    return magnitude, (magnitude if value >= 0 else -magnitude)


def target_gain(magnitude, knots, spacing):
    index = magnitude >> spacing
    if index >= 8:
        return knots[8]
    step = knots[index + 1] - knots[index]
    return knots[index] + rshift(step * (magnitude - (index << spacing)), spacing)


def smooth_line(targets, shift):
    gains = []
    for x, target in enumerate(targets):
        if x == 0:
            gain = target
        else:
            gain = gains[-1] + rshift(target - gains[-1], shift)
        gains.append(gain)
    return gains


def _grid(height, width):
    return [[0] * width for _ in range(height)]


def sharpen(image, settings, coarse_rows=7, trace=None):
    """Output image for one complete input image.

    image is a list of HEIGHT rows of WIDTH pixels. With a dict as trace,
    per-pixel intermediates are stored in it: V, H, band, m, bc, t and g as
    [band][y][x], and G, T, class, detail, low, high and out as [y][x].
    """
    check_coarse_rows(coarse_rows)
    height = len(image)
    width = len(image[0]) if height else 0
    if (width, height) != (settings.width, settings.height):
        raise ValueError(f"image is {width} x {height}, settings say {settings.width} x {settings.height}")
    if len(settings.vertical[COARSE]) != (coarse_rows + 1) // 2:
        raise ValueError("coarse vertical set does not match COARSE_ROWS")
    for row in image:
        if len(row) != width or any(not 0 <= p <= PIXEL_MAX for p in row):
            raise ValueError("image rows must be WIDTH pixels of 0 to 1023")

    # replicated borders
    row_reach = max(len(settings.vertical[COARSE]) - 1, 2)
    column_reach = 2
    padded = []
    for y in range(-row_reach, height + row_reach):
        row = image[sat(y, 0, height - 1)]
        padded.append([row[sat(x, 0, width - 1)] for x in range(-column_reach, width + column_reach)])

    def p(x, y):
        return padded[y + row_reach][x + column_reach]

    # band-pass filters
    vertical_all = []
    horizontal_all = []
    bands_all = []
    for band in BANDS:
        v = settings.vertical[band]
        h = settings.horizontal[band]
        vertical = _grid(height, width)
        horizontal = _grid(height, width)
        banded = _grid(height, width)
        for y in range(height):
            for x in range(width):
                total = v[0] * p(x, y)
                for i in range(1, len(v)):
                    total += v[i] * (p(x, y - i) + p(x, y + i))
                vertical[y][x] = rshift(total, 6)
            row = vertical[y]
            for x in range(width):
                total = h[0] * row[x]
                for j in range(1, len(h)):
                    total += h[j] * (row[max(x - j, 0)] + row[min(x + j, width - 1)])
                horizontal[y][x] = rshift(total, 6)
                banded[y][x] = sat(horizontal[y][x], -BAND_LIMIT, BAND_LIMIT)
        vertical_all.append(vertical)
        horizontal_all.append(horizontal)
        bands_all.append(banded)

    # gradient and activity
    gradients = _grid(height, width)
    activities = _grid(height, width)
    for y in range(height):
        for x in range(width):
            gx = (p(x + 1, y - 1) + 2 * p(x + 1, y) + p(x + 1, y + 1)
                  - p(x - 1, y - 1) - 2 * p(x - 1, y) - p(x - 1, y + 1))
            gy = (p(x - 1, y + 1) + 2 * p(x, y + 1) + p(x + 1, y + 1)
                  - p(x - 1, y - 1) - 2 * p(x, y - 1) - p(x + 1, y - 1))
            gradients[y][x] = abs(gx) + abs(gy)
            sum1 = 0
            sum2 = 0
            for dy in range(-2, 3):
                for dx in range(-2, 3):
                    value = p(x + dx, y + dy)
                    sum1 += value
                    sum2 += value * value
            activities[y][x] = (25 * sum2 - sum1 * sum1) >> 12

    # class, gains and combination, one line at a time
    classes = _grid(height, width)
    magnitudes = [_grid(height, width) for _ in BANDS]
    cored = [_grid(height, width) for _ in BANDS]
    targets = [_grid(height, width) for _ in BANDS]
    gains = [_grid(height, width) for _ in BANDS]
    details = _grid(height, width)
    lows = _grid(height, width)
    highs = _grid(height, width)
    output = _grid(height, width)
    for y in range(height):
        classes[y] = classify_line(gradients[y], activities[y], settings)
        for band in BANDS:
            for x in range(width):
                magnitude, value = core_band(bands_all[band][y][x], settings.core[band])
                magnitudes[band][y][x] = magnitude
                cored[band][y][x] = value
                curve = settings.knots[classes[y][x]][band]
                targets[band][y][x] = target_gain(magnitude, curve, settings.spacing[band])
            gains[band][y] = smooth_line(targets[band][y], settings.smooth[band])
        for x in range(width):
            total = sum(cored[band][y][x] * gains[band][y][x] for band in BANDS)
            detail = rshift(total, 6)
            neighbours = [p(x + dx, y + dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
            low = min(neighbours) - settings.margin
            high = max(neighbours) + settings.margin
            details[y][x] = detail
            lows[y][x] = low
            highs[y][x] = high
            output[y][x] = sat(sat(p(x, y) + detail, low, high), 0, PIXEL_MAX)

    if trace is not None:
        trace.update({
            "V": vertical_all,
            "H": horizontal_all,
            "band": bands_all,
            "G": gradients,
            "T": activities,
            "class": classes,
            "m": magnitudes,
            "bc": cored,
            "t": targets,
            "g": gains,
            "detail": details,
            "low": lows,
            "high": highs,
            "out": output,
        })
    return output


class RegisterFile:
    """Registers as seen on the register bus.

    Read-write registers read back their shadow. LATENCY.CLOCKS is a
    constant of the design and is given to the constructor.
    """

    def __init__(self, coarse_rows=7, latency_clocks=0):
        self.coarse_rows = coarse_rows
        self.latency_clocks = latency_clocks
        self.masks = writable_masks(coarse_rows)
        self.values = default_registers(coarse_rows)

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        lanes = 0
        for lane in range(4):
            if strobes & (1 << lane):
                lanes |= 0xFF << (8 * lane)
        data &= 0xFFFFFFFF

        if address in (ID, LATENCY):
            return OKAY
        if address == STATUS:
            self.values[STATUS] &= ~(data & lanes) & 0xF
            return OKAY
        if address not in self.masks:
            return SLVERR

        value = ((self.values[address] & ~lanes) | (data & lanes)) & self.masks[address]
        if address == WIDTH:
            value = sat(value, 1, MAX_WIDTH)
        elif address == HEIGHT:
            value = sat(value, 1, MAX_HEIGHT)
        self.values[address] = value
        return OKAY

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return ID_VALUE | self.coarse_rows, OKAY
        if address == LATENCY:
            lines = (self.coarse_rows - 1) // 2
            return (lines << 16) | (self.latency_clocks & 0xFFFF), OKAY
        if address in self.values:
            return self.values[address], OKAY
        return 0, SLVERR

    def set_status(self, bits):
        self.values[STATUS] |= bits & 0xF

    @property
    def status(self):
        return self.values[STATUS]

    def shadows(self):
        return {address: value for address, value in self.values.items() if address not in (CTRL, STATUS)}


class _Frame:
    def __init__(self, settings):
        self.settings = settings
        self.lines = []
        self.line = []


class StreamModel:
    """Untimed model of the pixel stream and the register bus.

    Feed it register writes and input beats in order. A beat with drain set
    stands for a beat that arrives after the pipeline has drained. Output
    beats collect in outputs as (tdata, tuser, tlast), and frames keeps the
    completed input image and settings of every output frame.
    """

    def __init__(self, coarse_rows=7, latency_clocks=0):
        self.coarse_rows = coarse_rows
        self.registers = RegisterFile(coarse_rows, latency_clocks)
        self.active = self.registers.shadows()
        self.outputs = []
        self.frames = []
        self.frame = None
        self.discard_to_drain = False
        self.discard_to_last = False

    def write(self, address, data, strobes=0xF):
        return self.registers.write(address, data, strobes)

    def read(self, address):
        return self.registers.read(address)

    @property
    def status(self):
        return self.registers.status

    def beat(self, tdata, tuser=False, tlast=False, drain=False):
        if drain:
            if self.frame is not None:
                raise ValueError("drain requested while a frame is open")
            self.discard_to_drain = False
        if self.discard_to_drain:
            return

        # TUSER ends a long-line discard, so a lost TLAST never costs the next frame
        if tuser:
            self.discard_to_last = False
            if self.frame is not None:
                self.registers.set_status(SHORT_FRAME)
                self._truncate()
                self.discard_to_drain = True
                return
            self._start_frame()
        elif self.discard_to_last:
            self.registers.set_status(LONG_LINE)
            if tlast:
                self.discard_to_last = False
            return
        elif self.frame is None:
            self.registers.set_status(UNFRAMED)
            return

        frame = self.frame
        width = frame.settings.width
        frame.line.append(tdata & PIXEL_MAX)
        if len(frame.line) == width:
            if not tlast:
                self.discard_to_last = True
            self._end_line()
        elif tlast:
            self.registers.set_status(SHORT_LINE)
            self._end_line()

    def run(self, writes, beats):
        """Apply writes (beat index, address, data) and beats (tdata, tuser, tlast, drain) in order."""
        pending = sorted(writes, key=lambda write: write[0])
        cursor = 0
        for index, (tdata, tuser, tlast, drain) in enumerate(beats):
            while cursor < len(pending) and pending[cursor][0] <= index:
                self.write(pending[cursor][1], pending[cursor][2])
                cursor += 1
            self.beat(tdata, tuser, tlast, drain)
        return self.outputs

    def _start_frame(self):
        if not self.registers.values[CTRL] & UPDATE_HOLD:
            self.active = self.registers.shadows()
        self.frame = _Frame(Settings.from_registers(self.active, self.coarse_rows))

    def _end_line(self):
        frame = self.frame
        line = frame.line
        line.extend([line[-1]] * (frame.settings.width - len(line)))
        frame.lines.append(line)
        frame.line = []
        if len(frame.lines) == frame.settings.height:
            self._emit()

    def _truncate(self):
        # SHORT_LINE is left alone here because only an early TLAST sets it
        frame = self.frame
        if frame.line:
            self._end_line()
            if self.frame is None:
                return
        while len(frame.lines) < frame.settings.height:
            frame.lines.append(list(frame.lines[-1]))
        self._emit()

    def _emit(self):
        frame = self.frame
        self.frame = None
        image = frame.lines
        output = sharpen(image, frame.settings, self.coarse_rows)
        last = frame.settings.width - 1
        for y, row in enumerate(output):
            for x, pixel in enumerate(row):
                self.outputs.append((pixel, x == 0 and y == 0, x == last))
        self.frames.append((image, frame.settings))
