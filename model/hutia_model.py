from fractions import Fraction

# ARITHMETIC

S24_MIN = -(1 << 23)
S24_MAX = (1 << 23) - 1
ONE = 1 << 22                           # 1.0 in Q1.22
SPAN_MIN = -(1 << 19)
SPAN_MAX = (1 << 19) - 1
COORD_MAX = (1 << 18) - 1               # unsigned 13.5
TERM_BITS = 40


def ashr(x, n):
    return x >> n


def sat(x, lo, hi):
    if x < lo:
        return lo
    if x > hi:
        return hi
    return x


def sat24(x):
    return sat(x, S24_MIN, S24_MAX)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def mul22(a, b):
    return ashr(a * b, 22)


def _fits(value, bits, is_signed):
    if is_signed:
        return -(1 << (bits - 1)) <= value < (1 << (bits - 1))
    return 0 <= value < (1 << bits)


def _round(value):
    value = Fraction(value)
    return (value + Fraction(1, 2)).__floor__()


# REGISTERS

CTRL = 0x000
STATUS = 0x004
CTRL_START = 1 << 0
CTRL_STOP = 1 << 1
CTRL_LOAD = 1 << 2

STATUS_PENDING = 1 << 0
STATUS_IDLE = 1 << 1
STATUS_BUSY = 1 << 2
STATUS_HISTORY_MISS = 1 << 3
STATUS_GYRO_TIMEOUT = 1 << 4
STATUS_READ_ERROR = 1 << 5

POSE_W = 0x090
GYRO_TS = 0x0A0
ID = 0x0A4


def id_value(lanes=2):
    return 0x48450000 + lanes


# CONFIGURATION

class Config:
    # name, width, signed; luma_base, chroma_base and pitch are byte values
    FIELDS = (
        ("src_width", 13, False),
        ("src_height", 12, False),
        ("out_width", 13, False),
        ("out_height", 12, False),
        ("luma_base", 40, False),
        ("chroma_base", 40, False),
        ("pitch", 20, False),
        ("t0", 32, False),
        ("tline", 32, False),
        ("margin", 16, False),
        ("timeout", 32, False),
        ("tick_cycles", 16, False),
        ("gyro_gain", 23, False),
        ("ka", 24, True),
        ("kb", 24, True),
        ("inv_f", 24, False),
        ("fs", 24, False),
        ("cxs", 24, True),
        ("cys", 24, True),
    )

    def __init__(self, **fields):
        for name, _, _ in self.FIELDS:
            setattr(self, name, 0)
        self.timeout = 0xFFFFFFFF
        self.tick_cycles = 1000
        self.qref = (ONE, 0, 0, 0)
        for name, value in fields.items():
            if not hasattr(self, name):
                raise TypeError("Config has no field " + name)
            setattr(self, name, value)

    @classmethod
    def for_frame(cls, src_width, src_height, out_width=None, out_height=None,
                  luma_base=0x10000000, **fields):
        pitch = src_width * 16 // 12
        pitch = (pitch + 63) // 64 * 64
        chroma_base = luma_base + pitch * src_height
        return cls(src_width=src_width,
                   src_height=src_height,
                   out_width=src_width if out_width is None else out_width,
                   out_height=src_height if out_height is None else out_height,
                   luma_base=luma_base,
                   chroma_base=chroma_base,
                   pitch=pitch,
                   **fields)

    def set_intrinsics(self, out_f, out_cx, out_cy, src_f, src_cx, src_cy):
        # Register values are rounded to nearest from exact fractions. Floats
        # are accepted here only because they convert to Fraction exactly.
        out_f = Fraction(out_f)
        self.ka = _round(-Fraction(out_cx) / out_f * ONE)
        self.kb = _round(-Fraction(out_cy) / out_f * ONE)
        self.inv_f = _round(Fraction(1 << 32) / out_f)
        self.fs = _round(Fraction(src_f) * 32)
        self.cxs = _round(Fraction(src_cx) * 32)
        self.cys = _round(Fraction(src_cy) * 32)
        return self

    def check(self):
        for name, width, is_signed in self.FIELDS:
            value = getattr(self, name)
            if not isinstance(value, int) or not _fits(value, width, is_signed):
                raise ValueError("%s = %r does not fit its register" % (name, value))
        if len(self.qref) != 4:
            raise ValueError("qref needs four components")
        for value in self.qref:
            if not isinstance(value, int) or not _fits(value, 24, True):
                raise ValueError("qref component %r does not fit s24" % (value,))
        for name in ("src_width", "out_width"):
            value = getattr(self, name)
            if value == 0 or value % 96:
                raise ValueError("%s = %d is not a positive multiple of 96" % (name, value))
        for name in ("src_height", "out_height"):
            value = getattr(self, name)
            if value == 0 or value % 2:
                raise ValueError("%s = %d is not a positive even number" % (name, value))
        for name in ("luma_base", "chroma_base", "pitch"):
            if getattr(self, name) % 64:
                raise ValueError("%s is not a multiple of 64 bytes" % name)
        if self.pitch < self.src_width * 16 // 12:
            raise ValueError("pitch %d is shorter than a source row" % self.pitch)
        return self

    def registers(self):
        self.check()
        m24 = 0xFFFFFF
        writes = [
            (0x010, self.src_width),
            (0x014, self.src_height),
            (0x018, self.out_width),
            (0x01C, self.out_height),
            (0x020, self.luma_base & 0xFFFFFFC0),
            (0x024, self.luma_base >> 32),
            (0x028, self.chroma_base & 0xFFFFFFC0),
            (0x02C, self.chroma_base >> 32),
            (0x030, self.pitch),
            (0x040, self.t0),
            (0x044, self.tline),
            (0x048, self.margin),
            (0x04C, self.timeout),
            (0x050, self.tick_cycles),
            (0x054, self.gyro_gain),
        ]
        for index, value in enumerate(self.qref):
            writes.append((0x060 + 4 * index, value & m24))
        writes += [
            (0x070, self.ka & m24),
            (0x074, self.kb & m24),
            (0x078, self.inv_f),
            (0x07C, self.fs),
            (0x080, self.cxs & m24),
            (0x084, self.cys & m24),
        ]
        return writes

    def packed(self):
        # config_t of hutia_pkg, first member in the most significant bits
        self.check()
        members = [
            (self.src_width, 13),
            (self.src_height, 12),
            (self.out_width, 13),
            (self.out_height, 12),
            (self.luma_base >> 6, 34),
            (self.chroma_base >> 6, 34),
            (self.pitch >> 6, 14),
            (self.t0, 32),
            (self.tline, 32),
            (self.margin, 16),
            (self.timeout, 32),
            (self.tick_cycles, 16),
            (self.gyro_gain, 23),
        ]
        members += [(value, 24) for value in self.qref]
        members += [(self.ka, 24), (self.kb, 24), (self.inv_f, 24),
                    (self.fs, 24), (self.cxs, 24), (self.cys, 24)]
        word = 0
        for value, width in members:
            word = (word << width) | (value & ((1 << width) - 1))
        return word


CONFIG_BITS = 523


# POSE

def quaternion_norm_squared(p):
    return sum(mul22(a, a) for a in p)


def renormalize(p):
    n = quaternion_norm_squared(p)
    f = sat(ashr(3 * ONE - n, 1), 0, (1 << 23) - 1)
    return tuple(sat24(mul22(a, f)) for a in p)


def gyro_word(gx, gy, gz, ts):
    return ((gx & 0xFFFF)
            | (gy & 0xFFFF) << 16
            | (gz & 0xFFFF) << 32
            | (ts & 0xFFFF) << 48)


def gyro_sample(word):
    return (signed(word, 16),
            signed(word >> 16, 16),
            signed(word >> 32, 16),
            (word >> 48) & 0xFFFF)


class Pose:
    DEPTH = 32

    def __init__(self, gyro_gain=0):
        self.gyro_gain = gyro_gain
        self.reset()

    def reset(self):
        self.q = (ONE, 0, 0, 0)
        self.previous_ts = None          # None until the first sample after reset
        self.history = []                # (ts, q), oldest first

    renormalize = staticmethod(renormalize)

    @property
    def newest_ts(self):
        return 0 if self.previous_ts is None else self.previous_ts

    def increment(self, sample):
        gx, gy, gz, ts = sample
        for rate in (gx, gy, gz):
            if not _fits(rate, 16, True):
                raise ValueError("gyro rate %r is not signed 16-bit" % (rate,))
        if self.previous_ts is None:
            dt = 0
        else:
            dt = signed(ts - self.previous_ts, 16)
        k = sat(ashr(self.gyro_gain * dt, 8), 0, (1 << 23) - 1)
        return tuple(ashr(rate * k, 22) for rate in (gx, gy, gz))

    def integrate(self, sample):
        hx, hy, hz = self.increment(sample)
        w, x, y, z = self.q

        dw = -mul22(x, hx) - mul22(y, hy) - mul22(z, hz)
        dx = mul22(w, hx) + mul22(y, hz) - mul22(z, hy)
        dy = mul22(w, hy) - mul22(x, hz) + mul22(z, hx)
        dz = mul22(w, hz) + mul22(x, hy) - mul22(y, hx)
        p = (sat24(w + dw), sat24(x + dx), sat24(y + dy), sat24(z + dz))

        self.q = renormalize(p)
        self.previous_ts = sample[3] & 0xFFFF
        self.history.append((self.previous_ts, self.q))
        if len(self.history) > self.DEPTH:
            self.history.pop(0)
        return self.q

    def row_pose(self, t_row):
        # An empty history has no oldest entry. The running quaternion is
        # returned with the miss flag set.
        if not self.history:
            return self.q, True

        newest = len(self.history) - 1
        index = newest
        while index >= 0:
            d_a = signed(t_row - (self.history[index][0] << 16), 32)
            if d_a >= 0:
                break
            index -= 1
        if index < 0:
            return self.history[0][1], True
        ts_a, q_a = self.history[index]
        if index == newest:
            return q_a, False

        ts_b, q_b = self.history[index + 1]
        span = (ts_b - ts_a) & 0xFFFF
        alpha = 0 if span == 0 else min(d_a // span, 0xFFFF)
        r = tuple(a + ashr(sat24(b - a) * alpha, 16) for a, b in zip(q_a, q_b))
        return renormalize(r), False


# ROW TIMING

def row_time(cfg, y):
    return (cfg.t0 + y * cfg.tline) & 0xFFFFFFFF


def row_time_int(cfg, y):
    return row_time(cfg, y) >> 16


def released(cfg, y, newest_ts):
    # Also the local-time test of a timed-out gyro, with the local time in
    # place of newest_ts.
    return signed(newest_ts - row_time_int(cfg, y) - cfg.margin, 16) > 0


def row_poses(cfg, pose):
    poses = []
    history_miss = False
    gyro_timeout = False
    for y in range(cfg.out_height):
        if pose.history and released(cfg, y, pose.newest_ts):
            q, miss = pose.row_pose(row_time(cfg, y))
            history_miss |= miss
        else:
            q = pose.q
            gyro_timeout = True
        poses.append(q)
    return poses, history_miss, gyro_timeout


# HOMOGRAPHY

def relative_rotation(q_ref, q_row):
    aw, ax, ay, az = q_ref
    bw, bx, by, bz = q_row
    w = mul22(aw, bw) + mul22(ax, bx) + mul22(ay, by) + mul22(az, bz)
    x = mul22(aw, bx) - mul22(ax, bw) - mul22(ay, bz) + mul22(az, by)
    y = mul22(aw, by) + mul22(ax, bz) - mul22(ay, bw) - mul22(az, bx)
    z = mul22(aw, bz) - mul22(ax, by) + mul22(ay, bx) - mul22(az, bw)
    return (sat24(w), sat24(x), sat24(y), sat24(z))


def rotation_matrix(q):
    w, x, y, z = q
    pxx = mul22(x, x)
    pyy = mul22(y, y)
    pzz = mul22(z, z)
    pxy = mul22(x, y)
    pxz = mul22(x, z)
    pyz = mul22(y, z)
    pwx = mul22(w, x)
    pwy = mul22(w, y)
    pwz = mul22(w, z)
    return (
        (sat24(ONE - 2 * (pyy + pzz)), sat24(2 * (pxy - pwz)), sat24(2 * (pxz + pwy))),
        (sat24(2 * (pxy + pwz)), sat24(ONE - 2 * (pxx + pzz)), sat24(2 * (pyz - pwx))),
        (sat24(2 * (pxz - pwy)), sat24(2 * (pyz + pwx)), sat24(ONE - 2 * (pxx + pyy))),
    )


def projection(cfg, q_row, y):
    r = rotation_matrix(relative_rotation(cfg.qref, q_row))
    b = sat24(cfg.kb + ashr(y * cfg.inv_f, 10))
    c = [sat24(r[i][2] + mul22(r[i][0], cfg.ka) + mul22(r[i][1], b)) for i in range(3)]
    g = [mul22(r[i][0], cfg.inv_f) for i in range(3)]
    return dict(a_u=mul22(cfg.fs, c[0]) + mul22(cfg.cxs, c[2]),
                b_u=mul22(cfg.fs, g[0]) + mul22(cfg.cxs, g[2]),
                a_v=mul22(cfg.fs, c[1]) + mul22(cfg.cys, c[2]),
                b_v=mul22(cfg.fs, g[1]) + mul22(cfg.cys, g[2]),
                a_w=c[2],
                b_w=g[2])


def homography_terms(cfg, q_row, y, chroma=False):
    # For a chroma row j, y is the luma row 2j whose pose is reused.
    p = projection(cfg, q_row, y)
    if chroma:
        terms = dict(u0=p["a_u"] << 9, v0=p["a_v"] << 9, w0=p["a_w"] << 10,
                     du=p["b_u"], dv=p["b_v"], dw=2 * p["b_w"])
    else:
        terms = dict(u0=p["a_u"] << 10, v0=p["a_v"] << 10, w0=p["a_w"] << 10,
                     du=p["b_u"], dv=p["b_v"], dw=p["b_w"])
    for name, value in terms.items():
        if not _fits(value, TERM_BITS, True):
            raise OverflowError("term %s = %d exceeds signed %d bits" % (name, value, TERM_BITS))
    return terms


# SOURCE COORDINATES

def divide_span(numerator, w):
    if w <= 0:
        return SPAN_MIN
    return sat((numerator << 22) // w, SPAN_MIN, SPAN_MAX)


def span_points(terms, n):
    points = []
    for k in range(n // 16 + 1):
        x = 16 * k
        u = terms["u0"] + x * terms["du"]
        v = terms["v0"] + x * terms["dv"]
        w = terms["w0"] + x * terms["dw"]
        for name, value in (("U", u), ("V", v), ("W", w)):
            if not _fits(value, TERM_BITS, True):
                raise OverflowError("%s at x = %d exceeds signed %d bits" % (name, x, TERM_BITS))
        if w <= 0:
            points.append((SPAN_MIN, SPAN_MIN))
        else:
            points.append((divide_span(u, w), divide_span(v, w)))
    return points


def pixel_coord(spans, x):
    k, i = divmod(x, 16)
    u0, v0 = spans[k]
    u1, v1 = spans[k + 1]
    u = u0 + ashr((u1 - u0) * i, 4)
    v = v0 + ashr((v1 - v0) * i, 4)
    return sat(u, 0, COORD_MAX), sat(v, 0, COORD_MAX)


def footprint(u, v, chroma, cfg):
    width = cfg.src_width // 2 if chroma else cfg.src_width
    height = cfg.src_height // 2 if chroma else cfg.src_height
    x0 = u >> 5
    y0 = v >> 5
    cols = (sat(x0, 0, width - 1), sat(x0 + 1, 0, width - 1))
    rows = (sat(y0, 0, height - 1), sat(y0 + 1, 0, height - 1))
    return cols, rows, u & 31, v & 31


# SOURCE MEMORY

def memory_sample(plane, x, y):
    return (x * 3 + y * 7 + ((x * y) >> 4) + plane * 517 + ((x ^ (y * 5)) & 31)) & 1023


def sample_address(cfg, plane, x, y):
    base = cfg.chroma_base if plane else cfg.luma_base
    return base + y * cfg.pitch + 16 * (x // 12), x % 12


def dram_word(cfg, address, memory=memory_sample):
    if address % 16:
        raise ValueError("address 0x%x is not 16-byte aligned" % address)
    planes = ((0, cfg.luma_base, cfg.src_height), (1, cfg.chroma_base, cfg.src_height // 2))
    for plane, base, height in planes:
        offset = address - base
        if 0 <= offset < height * cfg.pitch:
            y, column = divmod(offset, cfg.pitch)
            samples = [memory(plane, 12 * (column // 16) + k, y) for k in range(12)]
            return pack_samples(samples)
    raise ValueError("address 0x%x is outside both planes" % address)


# BILINEAR INTERPOLATION

def bilinear(p00, p01, p10, p11, fx, fy):
    top = p00 * (32 - fx) + p01 * fx
    bottom = p10 * (32 - fx) + p11 * fx
    return (top * (32 - fy) + bottom * fy + 512) >> 10


def taps(cfg, u, v, chroma, memory=memory_sample):
    cols, rows, fx, fy = footprint(u, v, chroma, cfg)
    positions = ((cols[0], rows[0]), (cols[1], rows[0]), (cols[0], rows[1]), (cols[1], rows[1]))
    if chroma:
        cb = [memory(1, 2 * col, row) for col, row in positions]
        cr = [memory(1, 2 * col + 1, row) for col, row in positions]
    else:
        cb = [memory(0, col, row) for col, row in positions]
        cr = None
    return cb, cr, fx, fy


# FRAME ORDER

def output_rows(cfg):
    for j in range(cfg.out_height // 2):
        yield 2 * j, False
        yield 2 * j + 1, False
        yield j, True


def row_pixels(cfg, chroma):
    return cfg.out_width // 2 if chroma else cfg.out_width


def _pose_source(pose_at_rows):
    if callable(pose_at_rows):
        return pose_at_rows
    return lambda y: pose_at_rows[y]


def coord_rows(cfg, pose_at_rows):
    cfg.check()
    pose_of = _pose_source(pose_at_rows)
    rows = []
    order = list(output_rows(cfg))
    for position, (index, chroma) in enumerate(order):
        y = 2 * index if chroma else index
        terms = homography_terms(cfg, pose_of(y), y, chroma)
        n = row_pixels(cfg, chroma)
        spans = span_points(terms, n)
        rows.append(dict(index=index,
                         chroma=chroma,
                         first=position == 0,
                         last=position == len(order) - 1,
                         terms=terms,
                         spans=spans,
                         pixels=[pixel_coord(spans, x) for x in range(n)]))
    return rows


def pixel_groups(cfg, pose_at_rows, lanes=2, memory=None):
    groups = []
    for row in coord_rows(cfg, pose_at_rows):
        pixels = row["pixels"]
        count = len(pixels) // lanes
        for g in range(count):
            coords = pixels[g * lanes:(g + 1) * lanes]
            group = dict(index=row["index"],
                         chroma=row["chroma"],
                         coords=coords,
                         frame_first=row["first"] and g == 0,
                         row_last=g == count - 1,
                         frame_last=row["last"] and g == count - 1)
            if memory is not None:
                lane_taps = [taps(cfg, u, v, row["chroma"], memory) for u, v in coords]
                group["tap_cb"] = [t[0] for t in lane_taps]
                group["tap_cr"] = [t[1] for t in lane_taps]
                group["fx"] = [t[2] for t in lane_taps]
                group["fy"] = [t[3] for t in lane_taps]
                group["sample_cb"] = [bilinear(*t[0], t[2], t[3]) for t in lane_taps]
                if row["chroma"]:
                    group["sample_cr"] = [bilinear(*t[1], t[2], t[3]) for t in lane_taps]
                else:
                    group["sample_cr"] = None
            groups.append(group)
    return groups


# OUTPUT STREAM

def pack_samples(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 1023) << (10 * k)
    return word


def unpack_beat(tdata):
    return [(tdata >> (10 * k)) & 1023 for k in range(12)]


def row_samples(cfg, row, memory=memory_sample):
    samples = []
    for u, v in row["pixels"]:
        cb, cr, fx, fy = taps(cfg, u, v, row["chroma"], memory)
        samples.append(bilinear(*cb, fx, fy))
        if row["chroma"]:
            samples.append(bilinear(*cr, fx, fy))
    return samples


def frame(cfg, pose_at_rows, memory=memory_sample):
    beats = []
    for row in coord_rows(cfg, pose_at_rows):
        samples = row_samples(cfg, row, memory)
        count = len(samples) // 12
        for b in range(count):
            tuser = 0
            if row["first"] and b == 0:
                tuser |= 1
            if row["chroma"]:
                tuser |= 2
            beats.append((pack_samples(samples[12 * b:12 * b + 12]), b == count - 1, tuser))
    return beats


def run(cfg, samples, pose=None, memory=memory_sample):
    # Every sample is integrated before the frame, so a row that the newest
    # sample does not release is taken as released by the local time.
    if pose is None:
        pose = Pose(cfg.gyro_gain)
    for sample in samples:
        pose.integrate(sample)
    poses, history_miss, gyro_timeout = row_poses(cfg, pose)
    return frame(cfg, poses, memory), history_miss, gyro_timeout
