import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import hutia_model as m

MASK40 = (1 << 40) - 1


def row_ok(terms, n):
    try:
        m.span_points(terms, n)
        return True
    except OverflowError:
        return False


# ROW TERMS

def realistic(rng, n):
    w0 = rng.randint(1 << 31, 1 << 33)
    w1 = w0 + rng.randint(-(1 << 29), 1 << 29)
    s_lo, s_hi = -(1 << 19) - (1 << 17), (1 << 19) + (1 << 17)
    terms = {}
    for axis in "uv":
        s0 = rng.randint(s_lo, s_hi)
        s1 = s0 + rng.randint(-(1 << 18), 1 << 18)
        u0 = (s0 * w0) >> 22
        u1 = (s1 * w1) >> 22
        terms[axis + "0"] = u0
        terms["d" + axis] = (u1 - u0) // n
    terms["w0"] = w0
    terms["dw"] = (w1 - w0) // n
    return terms


def wild(rng, n):
    def value(bits):
        used = rng.randint(1, bits)
        return rng.randint(-(1 << (used - 1)), (1 << (used - 1)) - 1)
    while True:
        terms = dict(u0=value(40), v0=value(40), w0=value(40))
        for axis in "uvw":
            limit = ((1 << 39) - 1 - abs(terms[axis + "0"])) // n
            bits = max(1, limit.bit_length())
            terms["d" + axis] = value(min(36, bits + 1))
        if row_ok(terms, n):
            return terms


def zero_crossing(rng, n):
    # W passes through zero inside the row.
    terms = realistic(rng, n)
    x0 = rng.randint(1, n)
    dw = -rng.randint(1, 1 << 22)
    terms["dw"] = dw
    terms["w0"] = -dw * x0 + rng.randint(-3, 3)
    return terms


def edge(rng, n):
    # Constant rows at the saturation and rounding boundaries.
    w = rng.choice([1, 2, 3, 7, 8, 9, (1 << 39) - 1, (1 << 32) + 5, rng.randint(1, 1 << 39), 0,
                    -1, -(1 << 39)])
    terms = dict(du=0, dv=0, dw=0, w0=w)
    for axis in "uv":
        base = abs(w) // 8 if w else rng.randint(0, 1000)
        choice = rng.randint(0, 5)
        if choice == 0:
            u = base + rng.randint(-1, 1)
        elif choice == 1:
            u = -base + rng.randint(-1, 1)
        elif choice == 2:
            u = rng.randint(-(1 << 39), (1 << 39) - 1)
        elif choice == 3:
            u = rng.choice([-(1 << 39), (1 << 39) - 1, 0, -1, 1])
        else:
            u = rng.randint(-base - 1, base + 1)
        terms[axis + "0"] = max(-(1 << 39), min((1 << 39) - 1, u))
    return terms


def model_rows(rng, out_width):
    # A short frame through the pose and homography model.
    out_height = 4
    src_width = out_width + 96 * rng.randint(0, 2)
    cfg = m.Config.for_frame(src_width, 64, out_width, out_height)
    f = src_width * 0.9 + 300
    cfg.set_intrinsics(f, out_width / 2, out_height / 2, f, src_width / 2, 32)
    roll = math.radians(rng.uniform(-12, 12))
    yaw = math.radians(rng.uniform(-4, 4))
    half = roll / 2
    q = (round(math.cos(half) * m.ONE), 0, round(math.sin(yaw / 2) * m.ONE), round(math.sin(half) * m.ONE))
    q = m.renormalize(q)
    rows = m.coord_rows(cfg, lambda y: q)
    return [(r["chroma"], r["terms"]) for r in rows]


# STREAMS

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--frames", type=int, default=12)
    parser.add_argument("--out", default=".")
    parser.add_argument("--kinds", default="model,realistic,wild,zero,edge")
    parser.add_argument("--width", type=int, default=0)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    kinds = args.kinds.split(",")

    rows = []
    for frame in range(args.frames):
        kind = kinds[frame % len(kinds)]
        out_width = args.width or 96 * rng.choice([1, 2, 3, 4, 5, 8])
        if kind == "model":
            frame_rows = model_rows(rng, out_width)
        else:
            make = dict(realistic=realistic, wild=wild, zero=zero_crossing, edge=edge)[kind]
            frame_rows = []
            for index in range(rng.randint(1, 6)):
                chroma = index % 3 == 2
                n = out_width // 2 if chroma else out_width
                frame_rows.append((chroma, make(rng, n)))
        for position, (chroma, terms) in enumerate(frame_rows):
            rows.append(dict(out_width=out_width, chroma=chroma, first=position == 0,
                             last=position == len(frame_rows) - 1, terms=terms))

    spans = []
    groups = []
    points = 0
    for row in rows:
        n = row["out_width"] // 2 if row["chroma"] else row["out_width"]
        terms = row["terms"]
        row_points = m.span_points(terms, n)
        points += len(row_points)
        for k in range(len(row_points) - 1):
            spans.append((row["chroma"], k == 0, k == len(row_points) - 2, row_points[k], row_points[k + 1]))
        pixels = [m.pixel_coord(row_points, x) for x in range(n)]
        count = n // args.lanes
        for g in range(count):
            coords = pixels[g * args.lanes:(g + 1) * args.lanes]
            groups.append((row["chroma"], row["first"] and g == 0, g == count - 1,
                           row["last"] and g == count - 1, coords))

    with open(os.path.join(args.out, "rows.hex"), "w") as f:
        for row in rows:
            word = row["out_width"]
            for bit in (row["chroma"], row["first"], row["last"]):
                word = (word << 1) | int(bit)
            for name in ("u0", "v0", "w0", "du", "dv", "dw"):
                word = (word << 40) | (row["terms"][name] & MASK40)
            f.write("%068x\n" % word)
    with open(os.path.join(args.out, "spans.hex"), "w") as f:
        for chroma, first, last, a, b in spans:
            word = (int(chroma) << 2) | (int(first) << 1) | int(last)
            for value in (a[0], a[1], b[0], b[1]):
                word = (word << 20) | (value & 0xFFFFF)
            f.write("%022x\n" % word)
    with open(os.path.join(args.out, "groups.hex"), "w") as f:
        for chroma, frame_first, row_last, frame_last, coords in groups:
            word = (int(chroma) << 3) | (int(frame_first) << 2) | (int(row_last) << 1) | int(frame_last)
            for u, v in reversed(coords):
                word = (word << 36) | (u << 18) | v
            f.write("%028x\n" % word)
    with open(os.path.join(args.out, "counts.txt"), "w") as f:
        f.write("%d %d %d %d\n" % (len(rows), len(spans), len(groups), points))
    print("rows %d spans %d groups %d points %d" % (len(rows), len(spans), len(groups), points))


main()
