import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import hutia_model as m

MASK24 = (1 << 24) - 1
MASK40 = (1 << 40) - 1
S24_EDGES = (m.S24_MIN, m.S24_MAX, 0, 1, -1, m.ONE, -m.ONE)


def unit_quaternion(rng, spread):
    v = [1.0] + [rng.gauss(0, spread) for _ in range(3)]
    n = math.sqrt(sum(a * a for a in v))
    return tuple(m.sat24(round(a / n * m.ONE)) for a in v)


def random_s24(rng):
    return rng.randint(m.S24_MIN, m.S24_MAX)


# A third of the configurations are camera-like, the rest use the full
# register range, including the end points, to reach every saturation.
def configuration(rng):
    cfg = m.Config()
    kind = rng.random()
    if kind < 0.5:
        f = rng.uniform(300, 4000)
        cfg.set_intrinsics(f, rng.uniform(0, 3840), rng.uniform(0, 2160),
                           f * rng.uniform(0.8, 1.2), rng.uniform(0, 3840), rng.uniform(0, 2160))
        cfg.ka, cfg.kb = m.sat24(cfg.ka), m.sat24(cfg.kb)
        cfg.cxs, cfg.cys = m.sat24(cfg.cxs), m.sat24(cfg.cys)
        cfg.inv_f, cfg.fs = min(cfg.inv_f, MASK24), min(cfg.fs, MASK24)
        cfg.qref = unit_quaternion(rng, 0.05)
    elif kind < 0.85:
        cfg.ka, cfg.kb = random_s24(rng), random_s24(rng)
        cfg.cxs, cfg.cys = random_s24(rng), random_s24(rng)
        cfg.inv_f, cfg.fs = rng.randint(0, MASK24), rng.randint(0, MASK24)
        if rng.random() < 0.5:
            cfg.qref = tuple(random_s24(rng) for _ in range(4))
        else:
            cfg.qref = unit_quaternion(rng, 1.0)
    else:
        cfg.ka, cfg.kb = rng.choice(S24_EDGES), rng.choice(S24_EDGES)
        cfg.cxs, cfg.cys = rng.choice(S24_EDGES), rng.choice(S24_EDGES)
        cfg.inv_f, cfg.fs = rng.choice((0, MASK24, 1 << 23)), rng.choice((0, MASK24, 1 << 23))
        cfg.qref = tuple(rng.choice(S24_EDGES) for _ in range(4))
    return cfg


def row_pose(rng):
    kind = rng.random()
    if kind < 0.6:
        return unit_quaternion(rng, 0.1)
    if kind < 0.9:
        return tuple(random_s24(rng) for _ in range(4))
    return tuple(rng.choice(S24_EDGES) for _ in range(4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    rows = 0
    while rows < args.rows:
        cfg = configuration(rng)
        fields = tuple(value & MASK24 for value in cfg.qref)
        fields += (cfg.ka & MASK24, cfg.kb & MASK24, cfg.inv_f, cfg.fs, cfg.cxs & MASK24, cfg.cys & MASK24)
        lines.append("0 " + " ".join("%06x" % value for value in fields))
        for _ in range(rng.randint(1, 40)):
            chroma = rng.random() < 0.35
            index = rng.randint(0, 2047) if chroma else rng.randint(0, 4095)
            y = 2 * index if chroma else index
            q = row_pose(rng)
            terms = m.homography_terms(cfg, q, y, chroma)
            flags = (index, int(chroma), int(rng.random() < 0.1), int(rng.random() < 0.1))
            lines.append("1 %03x %x %x %x " % flags
                         + " ".join("%06x" % (value & MASK24) for value in q) + " "
                         + " ".join("%010x" % (terms[name] & MASK40)
                                    for name in ("u0", "v0", "w0", "du", "dv", "dw")))
            rows += 1
    lines.append("2")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("homography vectors: %d rows in %s" % (rows, args.out))


if __name__ == "__main__":
    main()
