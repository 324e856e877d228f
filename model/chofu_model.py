import math
import random

KERNEL_TAPS_DEFAULT = 5

CRYSTALS = 512
VIEWS = 16
PARTITIONS = 4
SIZE = 64
PIXELS = SIZE * SIZE
COUNT_MAX = 0xFFFF
DROP_MAX = 0xFFFFFFFF
BP_CENTRE = 1032192  # 31.5 * 2**15

# REGISTER MAP
ADDR_ID = 0x0000
ADDR_CTRL = 0x0004
ADDR_STATUS = 0x0008
ADDR_TOF_SCALE = 0x000C
ADDR_DROP_COUNT = 0x0010
ADDR_FRAME_COUNT = 0x0014
ADDR_BIST_FAIL = 0x0018
ADDR_VIEW_ROT = 0x0100
ADDR_VIEW_WEIGHT = 0x0200
ADDR_KERNEL = 0x0400
ADDR_CRYSTAL = 0x1000
ID_VALUE = 0x43444550

CTRL_TABLES_LOADED = 1 << 0
CTRL_BIST_START = 1 << 1
CTRL_DROP_CLEAR = 1 << 2

STATUS_ACCEPTING = 1 << 0
STATUS_PASS_BUSY = 1 << 1
STATUS_READOUT_BUSY = 1 << 2
STATUS_BIST_BUSY = 1 << 3
STATUS_BIST_DONE = 1 << 4
STATUS_BIST_FAIL_ANY = 1 << 5

# Bits 3:0 follow the pass, readout and BIST in time, which this model does not
# have, so a testbench compares STATUS only under this mask.
STATUS_UNTIMED_MASK = STATUS_BIST_DONE | STATUS_BIST_FAIL_ANY


class UnknownState(Exception):
    """Raised where the hardware state is undefined (tables not loaded)."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def round_half_up(value):
    return math.floor(value + 0.5)


def binomial_kernel(taps):
    """Binomial smoothing kernel h[0..H] in Q1.14 with a DC gain of exactly 1."""
    half = (taps - 1) // 2
    return [math.comb(2 * half, half + k) << (14 - 2 * half) for k in range(half + 1)]


class Config:
    """Tables and per-view settings that the data path reads."""

    def __init__(self, kernel_taps=KERNEL_TAPS_DEFAULT):
        if kernel_taps % 2 == 0 or not 3 <= kernel_taps <= 15:
            raise ValueError(f"kernel_taps must be odd, 3 to 15, got {kernel_taps}")
        self.kernel_taps = kernel_taps
        self.table_x = [0] * CRYSTALS
        self.table_y = [0] * CRYSTALS
        self.cos = [0] * VIEWS
        self.sin = [0] * VIEWS
        self.weight = [0] * VIEWS
        self.kernel = [[0] * (self.half_taps + 1) for _ in range(VIEWS)]
        self.tof_scale = 0

    @property
    def half_taps(self):
        return (self.kernel_taps - 1) // 2

    @classmethod
    def ring(cls, num_crystals=CRYSTALS, radius_px=48.0, tof_scale=256,
             kernel_taps=KERNEL_TAPS_DEFAULT, weight=256, phase=0.0):
        """Crystal i at angle 2*pi*i/512 + phase, counter-clockwise from +x.

        The view classes and the offset sign rule assume phase 0. A tof_scale
        of 256 moves an event by 1/64 pixel per unit of t.
        """
        if num_crystals != CRYSTALS:
            raise ValueError("the view classes and tables assume a ring of 512 crystals")
        cfg = cls(kernel_taps)
        for i in range(CRYSTALS):
            angle = 2.0 * math.pi * i / CRYSTALS + phase
            cfg.table_x[i] = clamp(round_half_up(radius_px * 64.0 * math.cos(angle)), -32768, 32767)
            cfg.table_y[i] = clamp(round_half_up(radius_px * 64.0 * math.sin(angle)), -32768, 32767)
        for view in range(VIEWS):
            axis = (view + 0.5) * math.pi / VIEWS + math.pi / 2.0
            cfg.cos[view] = clamp(round_half_up(16384.0 * math.cos(axis)), -32768, 32767)
            cfg.sin[view] = clamp(round_half_up(16384.0 * math.sin(axis)), -32768, 32767)
        cfg.weight = [weight] * VIEWS
        cfg.kernel = [binomial_kernel(kernel_taps) for _ in range(VIEWS)]
        cfg.tof_scale = tof_scale
        return cfg

    @classmethod
    def random(cls, rng, kernel_taps=KERNEL_TAPS_DEFAULT):
        """Random but mostly plausible settings, with extreme values mixed in.

        rng is a random.Random or an integer seed.
        """
        if not isinstance(rng, random.Random):
            rng = random.Random(rng)
        cfg = cls(kernel_taps)

        # crystal tables
        radius = rng.uniform(30.0, 60.0) * 64.0
        phase = rng.uniform(0.0, 2.0 * math.pi)
        for i in range(CRYSTALS):
            pick = rng.random()
            if pick < 0.9:
                angle = 2.0 * math.pi * i / CRYSTALS + phase
                x = radius * math.cos(angle) + rng.uniform(-256.0, 256.0)
                y = radius * math.sin(angle) + rng.uniform(-256.0, 256.0)
            elif pick < 0.97:
                x = rng.uniform(-2048.0, 2048.0)
                y = rng.uniform(-2048.0, 2048.0)
            else:
                x = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
                y = rng.choice([-32768, 32767, rng.randint(-32768, 32767)])
            cfg.table_x[i] = clamp(round_half_up(x), -32768, 32767)
            cfg.table_y[i] = clamp(round_half_up(y), -32768, 32767)

        # views
        for view in range(VIEWS):
            if rng.random() < 0.85:
                axis = rng.uniform(0.0, 2.0 * math.pi)
                gain = rng.uniform(0.5, 1.999)
                cfg.cos[view] = clamp(round_half_up(16384.0 * gain * math.cos(axis)), -32768, 32767)
                cfg.sin[view] = clamp(round_half_up(16384.0 * gain * math.sin(axis)), -32768, 32767)
            else:
                cfg.cos[view] = rng.choice([-32768, 32767, 0, rng.randint(-32768, 32767)])
                cfg.sin[view] = rng.choice([-32768, 32767, 0, rng.randint(-32768, 32767)])
            cfg.weight[view] = rng.choice([256, 0, 0xFFFF, rng.randint(0, 0xFFFF), rng.randint(0, 1024)])
            if rng.random() < 0.6:
                smooth = [rng.randint(0, 16384) for _ in range(cfg.half_taps + 1)]
                cfg.kernel[view] = smooth
            else:
                cfg.kernel[view] = [rng.randint(-32768, 32767) for _ in range(cfg.half_taps + 1)]

        cfg.tof_scale = rng.choice([0, 256, 0xFFFF, rng.randint(0, 0xFFFF), rng.randint(0, 1024)])
        return cfg

    def check(self):
        """Raise ValueError unless every field holds a value the registers can hold."""
        def in_range(name, values, low, high):
            for value in values:
                if value is not None and not low <= value <= high:
                    raise ValueError(f"{name} value {value} outside {low}..{high}")

        in_range("table_x", self.table_x, -32768, 32767)
        in_range("table_y", self.table_y, -32768, 32767)
        in_range("cos", self.cos, -32768, 32767)
        in_range("sin", self.sin, -32768, 32767)
        in_range("weight", self.weight, 0, 0xFFFF)
        in_range("tof_scale", [self.tof_scale], 0, 0xFFFF)
        for taps in self.kernel:
            if len(taps) != self.half_taps + 1:
                raise ValueError(f"kernel has {len(taps)} taps, expected {self.half_taps + 1}")
            in_range("kernel", taps, -32768, 32767)
        if len(self.table_x) != CRYSTALS or len(self.table_y) != CRYSTALS:
            raise ValueError("crystal tables must have 512 entries")


# EVENT ARITHMETIC

def view_of(a, b):
    return ((a + b) % CRYSTALS) >> 5


def direction(a, b):
    """+1 when the view's line axis points from crystal A towards crystal B."""
    return 1 if (b > a) == (a + b < CRYSTALS) else -1


def crystal_position(cfg, index):
    x = cfg.table_x[index]
    y = cfg.table_y[index]
    if x is None or y is None:
        raise UnknownState(f"crystal {index} looked up while its table entry is unknown")
    return x, y


def event_bin(cfg, a, b, t):
    """Bin (view, row, col) of event (a, b, t), or None when it is dropped.

    t is the arrival time at A minus the arrival time at B, signed 12-bit.
    """
    xa, ya = crystal_position(cfg, a)
    xb, yb = crystal_position(cfg, b)
    mx = (xa + xb) >> 1
    my = (ya + yb) >> 1

    view = view_of(a, b)
    c = cfg.cos[view]
    s = cfg.sin[view]
    u = (c * mx + s * my) >> 14
    w = (c * my - s * mx) >> 14

    # The sign is applied to t before the multiply, so the floor of the shift
    # acts on the signed product.
    te = direction(a, b) * t
    offset = (te * cfg.tof_scale) >> 8
    u2 = u + offset

    col = (u2 >> 6) + 32
    row = (w >> 6) + 32
    if not (0 <= col < SIZE and 0 <= row < SIZE):
        return None
    return view, row, col


def pack_event(a, b, t, marker=False):
    """64-bit event word as it appears on evt_tdata."""
    return (int(marker) << 63) | ((t & 0xFFF) << 32) | ((b & 0x1FF) << 16) | (a & 0x1FF)


def unpack_event(word):
    """(a, b, t, marker) of a 64-bit event word, other bits ignored."""
    return word & 0x1FF, (word >> 16) & 0x1FF, signed(word >> 32, 12), bool((word >> 63) & 1)


# MEMORY MAPPING

def bank_location(local_view, row, col):
    """(bank, word, lane) of a bin in its partition's four banks."""
    bank = 2 * (row & 1) + (col & 1)
    word = (local_view << 8) | ((row >> 1) << 3) | (col >> 3)
    lane = (col >> 1) & 3
    return bank, word, lane


def image_location(x, y):
    """(buffer, word, half) of pixel (x, y) in the two image buffers."""
    return y >> 5, ((y & 31) << 5) | (x >> 1), x & 1


# FRAME

class Frame:
    """Counts of 16 views of 64 x 64 bins, indexed counts[view][row][col]."""

    def __init__(self):
        self.counts = [[[0] * SIZE for _ in range(SIZE)] for _ in range(VIEWS)]

    def deposit(self, view, row, col):
        line = self.counts[view][row]
        line[col] = min(line[col] + 1, COUNT_MAX)
        return line[col]

    def total(self):
        return sum(sum(line) for rows in self.counts for line in rows)


def convolve(cfg, counts):
    """Filter every row of every view along the columns; returns new counts."""
    half = cfg.half_taps
    filtered = []
    for view in range(VIEWS):
        taps = cfg.kernel[view]
        rows = []
        for line in counts[view]:
            padded = [0] * half + list(line) + [0] * half
            out = []
            for col in range(SIZE):
                centre = col + half
                acc = taps[0] * padded[centre]
                for k in range(1, half + 1):
                    acc += taps[k] * (padded[centre - k] + padded[centre + k])
                out.append(clamp(acc >> 14, 0, COUNT_MAX))
            rows.append(out)
        filtered.append(rows)
    return filtered


def sample_position(c, s, x, y):
    """(col0, fu, row0, fw) where pixel (x, y) samples a view with axis (c, s)."""
    u = c * (2 * x - 63) + s * (2 * y - 63) + BP_CENTRE
    w = c * (2 * y - 63) - s * (2 * x - 63) + BP_CENTRE
    return u >> 15, (u >> 7) & 0xFF, w >> 15, (w >> 7) & 0xFF


def backproject(cfg, filtered):
    """(psum[4][4096], image[4096]) in raster order, index y*64 + x."""
    psum = [[0] * PIXELS for _ in range(PARTITIONS)]
    for view in range(VIEWS):
        c = cfg.cos[view]
        s = cfg.sin[view]
        weight = cfg.weight[view]
        bins = filtered[view]
        partial = psum[view % PARTITIONS]

        def read(row, col):
            if 0 <= row < SIZE and 0 <= col < SIZE:
                return bins[row][col]
            return 0

        for y in range(SIZE):
            for x in range(SIZE):
                col0, fu, row0, fw = sample_position(c, s, x, y)
                interp = ((256 - fu) * (256 - fw) * read(row0, col0)
                          + fu * (256 - fw) * read(row0, col0 + 1)
                          + (256 - fu) * fw * read(row0 + 1, col0)
                          + fu * fw * read(row0 + 1, col0 + 1)) >> 16
                partial[y * SIZE + x] += (interp * weight) >> 8

    image = [psum[0][i] + psum[1][i] + psum[2][i] + psum[3][i] for i in range(PIXELS)]
    return psum, image


def reconstruct(cfg, counts):
    """Frame pass: convolution, then backprojection; returns (psum, image)."""
    return backproject(cfg, convolve(cfg, counts))


def image_checksum(image):
    """64-bit polynomial hash of an image in raster order.

    h starts at len(image) and becomes h * P + pixel (mod 2**64) for every
    pixel, with P = 5 (mod 8). Pixels are below 2**32, so changing one pixel
    always changes h (P is odd, so invertible mod 2**64). Exchanging two
    different pixels changes it too, because for 0 < m < 4096 the factor
    P**m - 1 holds at most 13 factors of two and the difference at most 31.
    """
    prime = 0x9E3779B97F4A7C15
    mask = (1 << 64) - 1
    h = len(image)
    for pixel in image:
        h = (h * prime + int(pixel)) & mask
    return h


# REGISTER AND STREAM LEVEL

class Chip:
    """Chofu-DEP seen at its AXI4-Lite registers and its two streams.

    Timing is not modelled: a frame marker runs the whole frame pass at once and
    a BIST run completes inside the write that starts it, so the conflicts of a
    write with a running pass or BIST are left to the testbench. After reset()
    every register reads its reset value (ID the constant, all others 0, and
    VIEW_ROT, VIEW_WEIGHT, KERNEL and TOF_SCALE included), the counts are zero
    and the crystal tables are unknown until written.
    """

    def __init__(self, kernel_taps=KERNEL_TAPS_DEFAULT):
        self.kernel_taps = kernel_taps
        self.reset()

    def reset(self):
        self.cfg = Config(self.kernel_taps)
        self.cfg.table_x = [None] * CRYSTALS
        self.cfg.table_y = [None] * CRYSTALS
        self.tables_loaded = False
        self.drop_count = 0
        self.frame_count = 0
        self.bist_done = False
        self.frame = Frame()
        self.last_psum = None

    def bist(self):
        """March C- run: every SRAM ends at zero and the tables must be reloaded."""
        self.cfg.table_x = [0] * CRYSTALS
        self.cfg.table_y = [0] * CRYSTALS
        self.frame = Frame()
        self.tables_loaded = False
        self.bist_done = True

    # register decode
    @staticmethod
    def decode(addr):
        """(register name, index) of a byte address, or None when unmapped or misaligned."""
        if not 0 <= addr <= 0xFFFF:
            raise ValueError(f"address {addr:#x} is wider than 16 bits")
        if addr & 3:
            return None
        fixed = {
            ADDR_ID: "ID", ADDR_CTRL: "CTRL", ADDR_STATUS: "STATUS",
            ADDR_TOF_SCALE: "TOF_SCALE", ADDR_DROP_COUNT: "DROP_COUNT",
            ADDR_FRAME_COUNT: "FRAME_COUNT", ADDR_BIST_FAIL: "BIST_FAIL",
        }
        if addr in fixed:
            return fixed[addr], None
        if ADDR_VIEW_ROT <= addr < ADDR_VIEW_ROT + 4 * VIEWS:
            return "VIEW_ROT", (addr - ADDR_VIEW_ROT) >> 2
        if ADDR_VIEW_WEIGHT <= addr < ADDR_VIEW_WEIGHT + 4 * VIEWS:
            return "VIEW_WEIGHT", (addr - ADDR_VIEW_WEIGHT) >> 2
        if ADDR_KERNEL <= addr < ADDR_KERNEL + 0x20 * VIEWS:
            offset = addr - ADDR_KERNEL
            return "KERNEL", (offset >> 5, (offset & 0x1F) >> 2)
        if ADDR_CRYSTAL <= addr < ADDR_CRYSTAL + 4 * CRYSTALS:
            return "CRYSTAL", (addr - ADDR_CRYSTAL) >> 2
        return None

    def write(self, addr, data, wstrb=0xF):
        """AXI4-Lite write; returns 'OKAY' or 'SLVERR'."""
        if not 0 <= data <= 0xFFFFFFFF:
            raise ValueError(f"write data {data:#x} is wider than 32 bits")
        target = self.decode(addr)
        if target is None or wstrb != 0xF:
            return "SLVERR"
        name, index = target
        low = signed(data, 16)
        high = signed(data >> 16, 16)

        if name == "CTRL":
            self.tables_loaded = bool(data & CTRL_TABLES_LOADED)
            if data & CTRL_DROP_CLEAR:
                self.drop_count = 0
            if data & CTRL_BIST_START:
                self.bist()
        elif name == "TOF_SCALE":
            self.cfg.tof_scale = data & 0xFFFF
        elif name == "VIEW_ROT":
            self.cfg.cos[index] = low
            self.cfg.sin[index] = high
        elif name == "VIEW_WEIGHT":
            self.cfg.weight[index] = data & 0xFFFF
        elif name == "KERNEL":
            view, tap = index
            if tap <= self.cfg.half_taps:
                self.cfg.kernel[view][tap] = low
        elif name == "CRYSTAL":
            self.cfg.table_x[index] = low
            self.cfg.table_y[index] = high
        # Writes to the read-only registers are ignored with OKAY.
        return "OKAY"

    def read(self, addr):
        """AXI4-Lite read; returns (data, resp), data None where it is unknown."""
        target = self.decode(addr)
        if target is None:
            return 0, "SLVERR"
        name, index = target

        if name == "ID":
            data = ID_VALUE
        elif name == "CTRL":
            data = CTRL_TABLES_LOADED if self.tables_loaded else 0
        elif name == "STATUS":
            data = STATUS_ACCEPTING if self.tables_loaded else 0
            data |= STATUS_BIST_DONE if self.bist_done else 0
        elif name == "TOF_SCALE":
            data = self.cfg.tof_scale
        elif name == "DROP_COUNT":
            data = self.drop_count
        elif name == "FRAME_COUNT":
            data = self.frame_count
        elif name == "BIST_FAIL":
            data = 0
        elif name == "VIEW_ROT":
            data = ((self.cfg.sin[index] & 0xFFFF) << 16) | (self.cfg.cos[index] & 0xFFFF)
        elif name == "VIEW_WEIGHT":
            data = self.cfg.weight[index]
        elif name == "KERNEL":
            view, tap = index
            data = self.cfg.kernel[view][tap] & 0xFFFF if tap <= self.cfg.half_taps else 0
        else:
            x = self.cfg.table_x[index]
            y = self.cfg.table_y[index]
            data = None if x is None or y is None else ((y & 0xFFFF) << 16) | (x & 0xFFFF)
        return data, "OKAY"

    def load(self, cfg):
        """Program a whole Config over the register map, then set tables_loaded."""
        cfg.check()
        writes = [(ADDR_TOF_SCALE, cfg.tof_scale)]
        for view in range(VIEWS):
            writes.append((ADDR_VIEW_ROT + 4 * view, ((cfg.sin[view] & 0xFFFF) << 16) | (cfg.cos[view] & 0xFFFF)))
            writes.append((ADDR_VIEW_WEIGHT + 4 * view, cfg.weight[view]))
            for tap, value in enumerate(cfg.kernel[view]):
                writes.append((ADDR_KERNEL + 0x20 * view + 4 * tap, value & 0xFFFF))
        for i in range(CRYSTALS):
            writes.append((ADDR_CRYSTAL + 4 * i, ((cfg.table_y[i] & 0xFFFF) << 16) | (cfg.table_x[i] & 0xFFFF)))
        writes.append((ADDR_CTRL, CTRL_TABLES_LOADED))
        for addr, data in writes:
            if self.write(addr, data) != "OKAY":
                raise RuntimeError(f"write to {addr:#06x} failed")

    def event(self, word):
        """Consume one event word; returns the image (4096 ints) at a frame marker."""
        if not self.tables_loaded:
            raise UnknownState("event presented while CTRL.tables_loaded is 0 (evt_tready is low)")
        a, b, t, marker = unpack_event(word)
        if marker:
            return self.frame_pass()

        location = event_bin(self.cfg, a, b, t)
        if location is None:
            self.drop_count = min(self.drop_count + 1, DROP_MAX)
        else:
            self.frame.deposit(*location)
        return None

    def frame_pass(self):
        self.last_psum, image = reconstruct(self.cfg, self.frame.counts)
        self.frame = Frame()
        self.frame_count = (self.frame_count + 1) & 0xFFFFFFFF
        return image
