#!/usr/bin/env python3
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hutia_model as m

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# FLOAT REFERENCE

def qmul(a, b):
    aw, ax, ay, az = a
    bw, bx, by, bz = b
    return (aw * bw - ax * bx - ay * by - az * bz,
            aw * bx + ax * bw + ay * bz - az * by,
            aw * by - ax * bz + ay * bw + az * bx,
            aw * bz + ax * by - ay * bx + az * bw)


def qnormalize(q):
    n = math.sqrt(sum(a * a for a in q))
    return tuple(a / n for a in q)


def qmatrix(q):
    w, x, y, z = q
    return ((1 - 2 * (y * y + z * z), 2 * (x * y - w * z), 2 * (x * z + w * y)),
            (2 * (x * y + w * z), 1 - 2 * (x * x + z * z), 2 * (y * z - w * x)),
            (2 * (x * z - w * y), 2 * (y * z + w * x), 1 - 2 * (x * x + y * y)))


def qfixed(q):
    return tuple(round(a * m.ONE) for a in q)


def project(q_rel, x, y, f, cx, cy, fs, cxs, cys):
    r = qmatrix(q_rel)
    ray = ((x - cx) / f, (y - cy) / f, 1.0)
    s = [sum(r[i][k] * ray[k] for k in range(3)) for i in range(3)]
    return fs * s[0] / s[2] + cxs, fs * s[1] / s[2] + cys


# IDENTITY MAPPING

def test_identity_exact():
    # With f = 512 every register value is exact, so each output sample must
    # be the source sample at the same position.
    cfg = m.Config.for_frame(192, 8).set_intrinsics(512, 95, 3, 512, 95, 3)
    beats = m.frame(cfg, [(m.ONE, 0, 0, 0)] * cfg.out_height)
    per_row = cfg.out_width // 12
    check(len(beats) == per_row * cfg.out_height * 3 // 2, "identity: beat count")
    rows = [beats[i:i + per_row] for i in range(0, len(beats), per_row)]
    for position, row in enumerate(rows):
        j, phase = divmod(position, 3)
        chroma = phase == 2
        samples = [s for beat in row for s in m.unpack_beat(beat[0])]
        if chroma:
            expect = []
            for x in range(cfg.out_width // 2):
                expect += [m.memory_sample(1, 2 * x, j), m.memory_sample(1, 2 * x + 1, j)]
        else:
            expect = [m.memory_sample(0, x, 2 * j + phase) for x in range(cfg.out_width)]
        check(samples == expect, "identity: samples of output row %d" % position)
        check([beat[1] for beat in row] == [False] * (per_row - 1) + [True],
              "identity: tlast of output row %d" % position)
        tuser = [(2 if chroma else 0) | (1 if position == 0 and b == 0 else 0) for b in range(per_row)]
        check([beat[2] for beat in row] == tuser, "identity: tuser of output row %d" % position)
        check(all(beat[0] >> 120 == 0 for beat in row), "identity: bits 127:120 of row %d" % position)


def test_identity_rounded():
    f = 700.3
    cx = 143.5
    cy = 9.5
    cfg = m.Config.for_frame(288, 20).set_intrinsics(f, cx, cy, f, cx, cy)
    rows = m.coord_rows(cfg, [(m.ONE, 0, 0, 0)] * cfg.out_height)
    worst = 0
    for row in rows:
        scale = 0.5 if row["chroma"] else 1.0
        y = 2 * row["index"] if row["chroma"] else row["index"]
        for x, (u, v) in enumerate(row["pixels"]):
            luma_x = 2 * x if row["chroma"] else x
            worst = max(worst, abs(u - 32 * luma_x * scale), abs(v - 32 * y * scale))
    check(worst <= 1, "identity with rounded intrinsics: error %g exceeds 1/32 pixel" % worst)


def test_rotated_projection():
    # Every truncation in the path rounds down: A_u and A_v are formed in
    # 1/32 pixel from two truncated products, then come the division and the
    # span interpolation. The error budget is therefore -4.5 to +0.5 in
    # 1/32 pixel, which also covers the 16-pixel chords and register rounding.
    rng = random.Random(11)
    low = 0.0
    high = 0.0
    for _ in range(8):
        f = rng.uniform(250.0, 600.0)
        cx = rng.uniform(80.0, 110.0)
        cy = rng.uniform(5.0, 10.0)
        fs = f * rng.uniform(0.95, 1.05)
        cxs = rng.uniform(90.0, 100.0)
        cys = rng.uniform(6.0, 9.0)
        cfg = m.Config.for_frame(192, 16).set_intrinsics(f, cx, cy, fs, cxs, cys)
        q_ref = qnormalize((1.0, rng.uniform(-0.01, 0.01), rng.uniform(-0.01, 0.01), rng.uniform(-0.01, 0.01)))
        q_row = qnormalize((1.0, rng.uniform(-0.02, 0.02), rng.uniform(-0.02, 0.02), rng.uniform(-0.03, 0.03)))
        cfg.qref = qfixed(q_ref)
        q_rel = qmul((q_ref[0], -q_ref[1], -q_ref[2], -q_ref[3]), q_row)
        for row in m.coord_rows(cfg, [qfixed(q_row)] * cfg.out_height):
            y = 2 * row["index"] if row["chroma"] else row["index"]
            scale = 0.5 if row["chroma"] else 1.0
            for x, (u, v) in enumerate(row["pixels"]):
                luma_x = 2 * x if row["chroma"] else x
                fu, fv = project(q_rel, luma_x, y, f, cx, cy, fs, cxs, cys)
                for fixed, exact in ((u, 32 * fu * scale), (v, 32 * fv * scale)):
                    if 0 < exact < m.COORD_MAX:
                        low = min(low, fixed - exact)
                        high = max(high, fixed - exact)
    check(low >= -4.5 and high <= 0.5,
          "rotated projection: error %.2f to %.2f outside -4.5 to 0.5" % (low, high))


# POSE

def test_integration_norm():
    rng = random.Random(7)
    pose = m.Pose(gyro_gain=1 << 22)
    reference = (1.0, 0.0, 0.0, 0.0)
    ts = 0xFF00
    k_float = (1 << 22) * 100 / 256 / 2.0 ** 44
    worst_norm = 0.0
    for step in range(1000):
        # Turn about z, then about x and y, so that the order of the quaternion
        # product matters.
        bias = (0, 0, 6000) if step < 500 else (6000, -3000, 0)
        rates = [b + rng.randint(-2000, 2000) for b in bias]
        first = pose.previous_ts is None
        ts = (ts + 100) & 0xFFFF
        pose.integrate((rates[0], rates[1], rates[2], ts))
        if not first:
            h = [g * k_float for g in rates]
            step = qmul(reference, (0.0, h[0], h[1], h[2]))
            reference = qnormalize(tuple(a + b for a, b in zip(reference, step)))
        norm = math.sqrt(sum((a / m.ONE) ** 2 for a in pose.q))
        worst_norm = max(worst_norm, abs(norm - 1.0))
    check(worst_norm < 4e-6, "integration: norm off by %g" % worst_norm)
    drift = max(abs(a / m.ONE - b) for a, b in zip(pose.q, reference))
    check(drift < 1e-3, "integration: %g away from the float integration" % drift)
    check(len(pose.history) == 32, "integration: history depth %d" % len(pose.history))
    check(pose.newest_ts == ts, "integration: newest timestamp")


def test_first_sample_dt():
    pose = m.Pose(gyro_gain=(1 << 23) - 1)
    pose.integrate((30000, -30000, 1000, 0x1234))
    check(pose.q == (m.ONE, 0, 0, 0), "first sample after reset must integrate with dt = 0")


def test_interpolation_wrap():
    pose = m.Pose()
    q_a = qnormalize((1.0, 0.02, 0.0, 0.0))
    q_b = qnormalize((1.0, 0.0, 0.03, -0.01))
    pose.history = [(0xFFF0, qfixed(q_a)), (0x0010, qfixed(q_b))]
    pose.previous_ts = 0x0010
    q, miss = pose.row_pose(0x00008000)
    alpha = 16.5 / 32
    expect = qnormalize(tuple(a + (b - a) * alpha for a, b in zip(q_a, q_b)))
    error = max(abs(a / m.ONE - b) for a, b in zip(q, expect))
    check(not miss and error < 1e-5, "interpolation across the wrap: error %g" % error)

    q, miss = pose.row_pose(0xFFE00000)
    check(miss and q == qfixed(q_a), "row older than the history must miss on the oldest entry")
    q, miss = pose.row_pose(0x00200000)
    check(not miss and q == qfixed(q_b), "row newer than the history must use the newest entry")


def test_row_timing_wrap():
    cfg = m.Config(t0=0xFFFF8000, tline=0x00010000, margin=1)
    check(m.row_time(cfg, 0) == 0xFFFF8000, "row_time of row 0")
    check(m.row_time(cfg, 1) == 0x00008000, "row_time across the 2^32 wrap")
    check(m.row_time(cfg, 3) == 0x00028000, "row_time two rows past the wrap")
    check(m.released(cfg, 0, 0x0001), "ts 0x0001 is later than 0xFFFF + 1 across the wrap")
    check(not m.released(cfg, 0, 0x0000), "ts 0x0000 equals 0xFFFF + 1 and must not release")
    check(m.released(cfg, 1, 0x0002), "ts 0x0002 is later than 0x0000 + 1")
    check(not m.released(cfg, 1, 0x8002), "ts 0x8002 reads as earlier than 0x0001")


def test_run_flags():
    cfg = m.Config.for_frame(96, 4, gyro_gain=1 << 20, tline=0x00100000, margin=2)
    cfg.set_intrinsics(512, 47, 1, 512, 47, 1)
    samples = [(100, -50, 20, 0x10 * i) for i in range(8)]
    beats, miss, timeout = m.run(cfg, samples)
    check(len(beats) == 4 * 3 // 2 * 8, "run: beat count")
    check(not miss and not timeout, "run: rows inside the history must raise no flag")

    late = m.Config.for_frame(96, 4, gyro_gain=1 << 20, t0=0x00500000, tline=0x00100000, margin=2)
    late.set_intrinsics(512, 47, 1, 512, 47, 1)
    _, miss, timeout = m.run(late, samples)
    check(timeout and not miss, "run: rows after the newest sample must time out")

    early = m.Config.for_frame(96, 4, gyro_gain=1 << 20, t0=0x00050000, tline=0x00010000, margin=2)
    early.set_intrinsics(512, 47, 1, 512, 47, 1)
    _, miss, timeout = m.run(early, samples + [(0, 0, 0, 0x10 * i) for i in range(8, 40)])
    check(miss and not timeout, "run: rows older than the history must miss")


# SPANS AND SAMPLES

def test_span_saturation():
    check(m.divide_span(12345, 0) == -(1 << 19), "W = 0 must give -2^19")
    check(m.divide_span(-12345, -1) == -(1 << 19), "W < 0 must give -2^19")
    check(m.divide_span(1 << 30, 1) == (1 << 19) - 1, "large quotient must saturate high")
    check(m.divide_span(-(1 << 30), 1) == -(1 << 19), "large negative quotient must saturate low")
    check(m.divide_span(-1, 3 << 22) == math.floor(-1 / 3), "division must floor")
    check(m.divide_span(1000 << 15, 1 << 32) == math.floor(1000 * 32), "1000 pixels in 1/32 pixel")
    terms = dict(u0=1 << 20, v0=1 << 20, w0=3 << 28, du=0, dv=0, dw=-(1 << 24))
    points = m.span_points(terms, 96)
    check(len(points) == 7, "span point count for 96 pixels")
    check(points[3] == (-(1 << 19), -(1 << 19)), "W = 0 at x = 48 must give the corner point")
    check(points[6] == (-(1 << 19), -(1 << 19)), "W < 0 at x = 96 must give the corner point")
    check(m.pixel_coord(points, 50) == (0, 0), "negative pixel coordinate must saturate to 0")
    check(m.pixel_coord([(0, 0), (1 << 19, 1 << 19)], 15) == ((1 << 18) - 1,) * 2,
          "coordinate above 13.5 must saturate")


def test_pixel_interpolation():
    points = [(100, -37), (133, 60)]
    for i in range(16):
        u, v = m.pixel_coord(points, i)
        check(u == 100 + math.floor(33 * i / 16), "pixel u at i = %d" % i)
        check(v == max(0, -37 + math.floor(97 * i / 16)), "pixel v at i = %d" % i)


def test_footprint_clamp():
    cfg = m.Config.for_frame(96, 4)
    check(m.footprint(95 * 32 + 7, 3 * 32 + 9, False, cfg) == ((95, 95), (3, 3), 7, 9),
          "luma footprint clamps at the last column and row")
    check(m.footprint(47 * 32, 32 + 31, True, cfg) == ((47, 47), (1, 1), 0, 31),
          "chroma footprint clamps at pair 47 and row 1")
    check(m.footprint(40, 70, False, cfg) == ((1, 2), (2, 3), 8, 6), "interior footprint")


def test_bilinear():
    check(m.bilinear(0, 1, 0, 1, 16, 0) == math.floor(0.5 + 0.5), "0.5 must round up")
    check(m.bilinear(0, 1, 0, 1, 15, 0) == 0, "15/32 must round down")
    check(m.bilinear(10, 11, 12, 13, 16, 16) == math.floor(11.5 + 0.5), "11.5 must round up")
    check(m.bilinear(1023, 1023, 1023, 1023, 31, 31) == 1023, "full scale stays at 1023")
    rng = random.Random(3)
    for _ in range(2000):
        p = [rng.randint(0, 1023) for _ in range(4)]
        fx = rng.randint(0, 31)
        fy = rng.randint(0, 31)
        a = fx / 32
        b = fy / 32
        value = (p[0] * (1 - a) + p[1] * a) * (1 - b) + (p[2] * (1 - a) + p[3] * a) * b
        if m.bilinear(*p, fx, fy) != math.floor(value + 0.5):
            check(False, "bilinear %r fx %d fy %d" % (p, fx, fy))
            break


def test_chroma_rule():
    cfg = m.Config.for_frame(192, 16).set_intrinsics(290.0, 90.0, 8.5, 300.0, 97.0, 7.25)
    q = qfixed(qnormalize((1.0, 0.01, -0.02, 0.015)))
    y = 6
    luma = m.homography_terms(cfg, q, y, False)
    chroma = m.homography_terms(cfg, q, y, True)
    for x in range(0, 97, 8):
        cu = chroma["u0"] + x * chroma["du"]
        cv = chroma["v0"] + x * chroma["dv"]
        cw = chroma["w0"] + x * chroma["dw"]
        lu = luma["u0"] + 2 * x * luma["du"]
        lv = luma["v0"] + 2 * x * luma["dv"]
        lw = luma["w0"] + 2 * x * luma["dw"]
        check(2 * cu == lu and 2 * cv == lv and cw == lw, "chroma numerators at x = %d" % x)
    points = m.span_points(chroma, 96)
    for k, (su, sv) in enumerate(points):
        x = 16 * k
        w = luma["w0"] + 2 * x * luma["dw"]
        fu = (luma["u0"] + 2 * x * luma["du"]) / w * 2 ** 21
        fv = (luma["v0"] + 2 * x * luma["dv"]) / w * 2 ** 21
        check(abs(su - fu) < 1 and abs(sv - fv) < 1, "chroma span point %d is U(2x)/2" % k)


# REGISTERS

def test_registers():
    cfg = m.Config.for_frame(192, 16, luma_base=0x12_3456_7840, ka=-1, cys=-(1 << 23),
                             qref=(m.ONE, -2, 0, 5))
    writes = dict(cfg.registers())
    check(writes[0x020] == 0x34567840 and writes[0x024] == 0x12, "luma base split")
    check(writes[0x030] == 256, "pitch in bytes")
    check(writes[0x070] == 0xFFFFFF, "KA two's complement in 24 bits")
    check(writes[0x084] == 0x800000, "CYS minimum")
    check(writes[0x064] == 0xFFFFFE and writes[0x06C] == 5, "QREF_X and QREF_Z")
    check(writes[0x04C] == 0xFFFFFFFF and writes[0x050] == 1000, "TIMEOUT and TICK_CYCLES reset values")
    widths = 13 + 12 + 13 + 12 + 34 + 34 + 14 + 32 + 32 + 16 + 32 + 16 + 23 + 10 * 24
    check(m.CONFIG_BITS == widths, "config_t width")
    check(cfg.packed() & 0xFFFFFF == 0x800000, "config_t ends with CYS")
    check(cfg.packed() >> (m.CONFIG_BITS - 13) == 192, "config_t starts with SRC_WIDTH")
    try:
        m.Config.for_frame(100, 16).registers()
        check(False, "a width of 100 must be refused")
    except ValueError:
        pass


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        before = len(failures)
        try:
            test()
        except Exception as error:
            failures.append("%s raised %s: %s" % (test.__name__, type(error).__name__, error))
        status = "ok" if len(failures) == before else "FAIL"
        print("%-28s %s" % (test.__name__, status))
    for message in failures:
        print("FAIL", message)
    print("%d tests, %d failures" % (len(tests), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
