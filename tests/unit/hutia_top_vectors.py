import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import hutia_model as model


# SAMPLER
# One line per vector: cb[0..3], cr[0..3], fx, fy, expected Cb, expected Cr
def sampler_vectors(path, count, generator):
    corners = [([1023] * 4, 31, 31), ([0] * 4, 0, 0), ([1023, 0, 0, 1023], 16, 16),
               ([0, 1023, 1023, 0], 31, 0), ([1023] * 4, 0, 31), ([1, 2, 3, 4], 15, 17),
               ([512, 511, 513, 510], 1, 1)]
    with open(path, "w") as handle:
        for index in range(count):
            if index < len(corners):
                cb, fx, fy = corners[index]
                cr = [1023 - value for value in cb]
            else:
                cb = [generator.randrange(1024) for _ in range(4)]
                cr = [generator.randrange(1024) for _ in range(4)]
                fx = generator.randrange(32)
                fy = generator.randrange(32)
            word = 0
            for value in cb + cr:
                word = (word << 10) | value
            word = (word << 5) | fx
            word = (word << 5) | fy
            word = (word << 10) | model.bilinear(*cb, fx, fy)
            word = (word << 10) | model.bilinear(*cr, fx, fy)
            handle.write("%028x\n" % word)


# PACKER
# Pixel groups with the samples the model expects, and the beats of the same
# frames. Frames alternate between 96 and 192 output pixels a row.
def packer_vectors(directory, lanes, frames, generator):
    groups = []
    beats = []
    for number in range(frames):
        cfg = model.Config.for_frame(192, 8, out_width=96 * (1 + number % 2), out_height=4)
        cfg.set_intrinsics(300 + 7 * number, 48, 2, 310, 50 + number, 3)
        poses = [(model.ONE, 0, 0, 0)] * cfg.out_height
        for group in model.pixel_groups(cfg, poses, lanes=lanes, memory=model.memory_sample):
            # Luma groups carry random Cr, which the packer must ignore
            cr = group["sample_cr"] or [generator.randrange(1024) for _ in range(lanes)]
            groups.append((group["chroma"], group["frame_first"], group["row_last"],
                           group["frame_last"], group["sample_cb"], cr))
        beats += model.frame(cfg, poses)

    with open(os.path.join(directory, "packer_groups_%d.hex" % lanes), "w") as handle:
        for chroma, first, row_last, frame_last, cb, cr in groups:
            word = (frame_last << 3) | (row_last << 2) | (first << 1) | chroma
            for value in reversed(cr):
                word = (word << 10) | value
            for value in reversed(cb):
                word = (word << 10) | value
            handle.write("%020x\n" % word)
    with open(os.path.join(directory, "packer_beats_%d.hex" % lanes), "w") as handle:
        for tdata, tlast, tuser in beats:
            handle.write("%034x\n" % ((tuser << 129) | (int(tlast) << 128) | tdata))
    return len(groups), len(beats)


# REGISTERS
# APB writes that program a configuration, and the config_t it must produce
def register_vectors(directory, name, cfg):
    with open(os.path.join(directory, name + "_writes.hex"), "w") as handle:
        for address, value in cfg.registers():
            handle.write("%03x%08x\n" % (address, value & 0xFFFFFFFF))
    with open(os.path.join(directory, name + "_config.hex"), "w") as handle:
        handle.write("%0132x\n" % cfg.packed())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--samples", type=int, default=6000)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)

    sampler_vectors(os.path.join(arguments.out, "sampler.hex"), arguments.samples, generator)
    for lanes in (2, 3):
        groups, beats = packer_vectors(arguments.out, lanes, 3, generator)
        print("packer lanes %d: %d groups, %d beats" % (lanes, groups, beats))

    first = model.Config.for_frame(3840, 2160, luma_base=0xAB_1234_5640, t0=0x89ABCDEF,
                                   tline=0x000F6F5C, margin=0x1234, timeout=0x00C0FFEE,
                                   tick_cycles=999, gyro_gain=0x5A5A5A)
    first.set_intrinsics(3000, 1919.5, 1079.5, 3012, 1925.25, 1077.75)
    first.qref = (0x3FFFFF, -0x1234, 0x2345, -0x7FFFFF)
    register_vectors(arguments.out, "regs_a", first)

    second = model.Config.for_frame(1920, 1080, out_width=1824, out_height=1026,
                                    luma_base=0x10_0000_0000)
    second.set_intrinsics(1500, 911.5, 512.5, 1550, 959.5, 539.5)
    second.qref = (-0x400000, 0x7FFFFF, -0x800000, 1)
    register_vectors(arguments.out, "regs_b", second)

    # Register reset values as the core copy must hold them after a core reset
    default = model.Config()
    default.check = lambda: default
    with open(os.path.join(arguments.out, "regs_default_config.hex"), "w") as handle:
        handle.write("%0132x\n" % default.packed())


if __name__ == "__main__":
    main()
