import argparse
import math
import os
import sys
import types

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import hutia_model as m


def parse():
    p = argparse.ArgumentParser(description="span, pixel and tap vectors for the hutia_cache unit bench")
    p.add_argument("--lanes", type=int, default=2)
    p.add_argument("--src-width", type=int, default=192)
    p.add_argument("--src-height", type=int, default=64)
    p.add_argument("--out-width", type=int, default=192)
    p.add_argument("--out-height", type=int, default=8)
    p.add_argument("--angle", type=float, default=2.0, help="roll in degrees, sign alternates by frame")
    p.add_argument("--scale", type=float, default=1.0, help="source pixels per output pixel")
    p.add_argument("--tx", type=float, default=0.0)
    p.add_argument("--ty", type=float, default=0.0)
    p.add_argument("--frames", type=int, default=1)
    p.add_argument("--out", required=True)
    return p.parse_args()


# MAPPING
# A rotation and scale about the output centre stands in for the homography,
# since the cache sees only span points and pixel coordinates.

def source_point(a, x, y, angle):
    c, s = math.cos(math.radians(angle)), math.sin(math.radians(angle))
    dx, dy = x - a.out_width / 2, y - a.out_height / 2
    u = a.scale * (c * dx - s * dy) + a.src_width / 2 + a.tx
    v = a.scale * (s * dx + c * dy) + a.src_height / 2 + a.ty
    return u, v


def fixed(value):
    return m.sat(int(math.floor(value * 32)), m.SPAN_MIN, m.SPAN_MAX)


def span_points(a, index, chroma, n, angle):
    points = []
    for k in range(n // 16 + 1):
        if chroma:
            u, v = source_point(a, 32 * k, 2 * index, angle)
            points.append((fixed(u / 2), fixed(v / 2)))
        else:
            u, v = source_point(a, 16 * k, index, angle)
            points.append((fixed(u), fixed(v)))
    return points


# STREAMS

def build(a):
    cfg = types.SimpleNamespace(src_width=a.src_width, src_height=a.src_height)
    spans, groups = [], []
    for frame in range(a.frames):
        angle = a.angle if frame % 2 == 0 else -a.angle
        rows = list(m.output_rows(types.SimpleNamespace(out_height=a.out_height)))
        for position, (index, chroma) in enumerate(rows):
            n = a.out_width // 2 if chroma else a.out_width
            points = span_points(a, index, chroma, n, angle)
            base = len(spans)
            for k in range(n // 16):
                spans.append(dict(frame=frame, chroma=chroma, first=k == 0, last=k == n // 16 - 1,
                                  start=points[k], end=points[k + 1]))
            count = n // a.lanes
            for g in range(count):
                coords = [m.pixel_coord(points, g * a.lanes + l) for l in range(a.lanes)]
                flags = (int(chroma) << 3) | (int(position == 0 and g == 0) << 2) \
                    | (int(g == count - 1) << 1) | int(position == len(rows) - 1 and g == count - 1)
                taps = [m.taps(cfg, u, v, chroma) for u, v in coords]
                groups.append(dict(frame=frame, flags=flags, span=base + (g * a.lanes + a.lanes - 1) // 16,
                                   coords=coords, taps=taps, chroma=chroma))
    return spans, groups


def word(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write(a, spans, groups):
    os.makedirs(a.out, exist_ok=True)
    lanes = a.lanes
    with open(os.path.join(a.out, "spans.hex"), "w") as f:
        for s in spans:
            value = (s["frame"] << 84) | (int(s["chroma"]) << 82) | (int(s["first"]) << 81) | (int(s["last"]) << 80)
            value |= ((s["start"][0] & 0xfffff) << 60) | ((s["start"][1] & 0xfffff) << 40)
            value |= ((s["end"][0] & 0xfffff) << 20) | (s["end"][1] & 0xfffff)
            f.write(word(value, 88) + "\n")
    with open(os.path.join(a.out, "pixels.hex"), "w") as f:
        for g in groups:
            value = (g["frame"] << (24 + 36 * lanes)) | (g["flags"] << (20 + 36 * lanes)) | (g["span"] << (36 * lanes))
            for l, (u, v) in enumerate(g["coords"]):
                value |= (u << (36 * l + 18)) | (v << (36 * l))
            f.write(word(value, 28 + 36 * lanes) + "\n")
    with open(os.path.join(a.out, "taps.hex"), "w") as f:
        for g in groups:
            value = g["flags"]
            for l, (cb, cr, fx, fy) in enumerate(g["taps"]):
                lane = fx << 80 | fy << 85
                for t in range(4):
                    lane |= cb[t] << (10 * t)
                    if g["chroma"]:
                        lane |= cr[t] << (40 + 10 * t)
                value |= lane << (4 + 90 * l)
            f.write(word(value, 4 + 90 * lanes) + "\n")
    with open(os.path.join(a.out, "config.hex"), "w") as f:
        for value in (a.src_width, a.src_height, len(spans), len(groups), a.frames):
            f.write(word(value, 32) + "\n")


def main():
    a = parse()
    if a.src_width % 96 or a.out_width % 96 or a.src_height % 2 or a.out_height % 2:
        sys.exit("widths must be multiples of 96 and heights even")
    spans, groups = build(a)
    write(a, spans, groups)
    print("%d spans, %d pixel groups" % (len(spans), len(groups)))


if __name__ == "__main__":
    main()
