#!/usr/bin/env python3
"""Vectors for the apply and smoother unit bench, computed with the reference model."""
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import ccm_model as model  # noqa: E402


def random_matrix(rng, scale):
    return [rng.randint(-scale, scale) + (4096 if index % 4 == 0 else 0) for index in range(9)]


def frame_config(rng, width, height, extreme=False):
    cfg = model.Config(width=width, height=height)
    cfg.matrix = random_matrix(rng, 12000 if extreme else 2500)
    cfg.a_ref = rng.randint(12000, 20000)
    cfg.b_ref = rng.randint(12000, 20000)
    cfg.c_ref = rng.randint(-300, 300)
    cfg.clip_knee = rng.randint(2800, 4000)
    cfg.clip_slope = rng.randint(0, 255)
    cfg.dis_thr = rng.randint(0, 200)
    cfg.dis_slope = rng.randint(0, 255)
    cfg.smooth_k = rng.randint(0, 8)
    return cfg


def random_frame(rng, cfg, lines=None, last=None):
    height = cfg.height if lines is None else lines
    frame = []
    for y in range(height):
        width = cfg.width if (last is None or y < height - 1) else last
        line = []
        for _ in range(width):
            choice = rng.random()
            if choice < 0.2:
                line.append(tuple(rng.randint(3000, 4095) for _ in range(3)))
            elif choice < 0.3:
                line.append((rng.randint(0, 300), rng.randint(3500, 4095), rng.randint(0, 300)))
            else:
                line.append(tuple(rng.randint(0, 4095) for _ in range(3)))
        frame.append(line)
    return frame


def refit_results(rng, cfg, extreme=False):
    """97 solver-like results: tile fits around the reference, some on the reference fit, then tile 96."""
    results = []
    spread = 9000 if extreme else 2500
    for _ in range(model.TILES):
        if rng.random() < 0.15:
            a, b, c = cfg.a_ref, cfg.b_ref, cfg.c_ref
        else:
            a = model.clamp(cfg.a_ref + rng.randint(-spread, spread), -32767, 32767)
            b = model.clamp(cfg.b_ref + rng.randint(-spread, spread), -32767, 32767)
            c = model.clamp(cfg.c_ref + rng.randint(-400, 400), -32767, 32767)
        results.append(model.derive(cfg, a, b, c))
    results.append(model.luma_reference(cfg))
    return results


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def config_fields(cfg):
    geometry = cfg.geometry()
    fields = [cfg.width, cfg.height, cfg.clip_knee, cfg.clip_slope, cfg.dis_thr, cfg.dis_slope,
              geometry.tw, geometry.th, geometry.last_w, geometry.last_h,
              geometry.rx, geometry.rx_last, geometry.ry, geometry.ry_last]
    return " ".join(str(value) for value in fields) + " " + " ".join(hex_word(m, 16) for m in cfg.matrix)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # The first refit has k > 0, so its update differs from a load and shows whether the loaded flags work.
    # The refit of frame 9 has a large C_REF that puts Y_ref far below Y, so frame 10 reaches the limit of the
    # disagreement pull at DIS_SLOPE = 1.
    # Frame plan: size, whether the frame is cut short (lines, pixels in the last line), and its traffic (1: no
    # input bubbles, 2: no output stalls, 4: the start of frame waits at the decode stage behind an output stall
    # until the grid is complete; a frame with 1 and 2 has its latency measured). A refit is fed from the start
    # of frame "start"; its tile 96 waits for the start of frame "release", so the grid swaps at frame
    # release + 1. Frames of one to three pixels follow each other with no gap between their starts of frame,
    # before the first grid and with one, and one of them is followed by a swap. At the end a two-pixel frame
    # starts on a swap and is ended at once by the next start of frame, and another is ended two steps after its
    # start by a start of frame that swaps, so each must keep the luma reference of its own grid.
    short = dict(dis_slope=1, dis_thr=0, clip_slope=0)
    plan = [
        dict(size=(192, 64), traffic=1, cut=(1, 1), **short),
        dict(size=(203, 64), traffic=1, cut=(1, 1), **short),
        dict(size=(192, 70), traffic=0, cut=(1, 2)),
        dict(size=(192, 64), traffic=3),
        dict(size=(192, 64), traffic=1),
        dict(size=(203, 70), traffic=0),
        dict(size=(256, 96), traffic=1, cut=(41, 17)),
        dict(size=(192, 64), traffic=3),
        dict(size=(203, 70), traffic=1, extreme=True),
        dict(size=(227, 77), traffic=0, **short),
        dict(size=(197, 66), traffic=1, **short),
        dict(size=(192, 64), traffic=1, cut=(1, 1), **short),
        dict(size=(203, 64), traffic=1, cut=(1, 1), **short),
        dict(size=(192, 70), traffic=0, cut=(1, 2)),
        dict(size=(230, 64), traffic=0, cut=(1, 1), **short),
        dict(size=(192, 64), traffic=1, cut=(1, 3), **short),
        dict(size=(2047, 64), traffic=1, cut=(2, 100)),
        dict(size=(215, 64), traffic=0),
        dict(size=(401, 96), traffic=3),
        dict(size=(192, 64), traffic=1, cut=(3, 20)),
        dict(size=(192, 64), traffic=1, cut=(1, 2), **short),
        dict(size=(203, 64), traffic=1, cut=(1, 1), **short),
        dict(size=(192, 64), traffic=3, cut=(1, 40)),
        dict(size=(192, 64), traffic=1, cut=(1, 2), **short),
        dict(size=(215, 64), traffic=5, cut=(1, 1), **short),
        dict(size=(192, 64), traffic=0, cut=(2, 30)),
    ]
    refits = [
        dict(start=-1, release=3, extreme=False, k=3),
        dict(start=5, release=6, extreme=False),
        dict(start=7, release=7, extreme=True),
        dict(start=9, release=9, extreme=False, c_ref=-9000, k=0),
        dict(start=11, release=14, extreme=False),
        dict(start=16, release=16, extreme=False),
        dict(start=17, release=19, extreme=False),
        dict(start=21, release=23, extreme=False),
    ]

    smoother = model.Smoother()
    grid = None
    lines = []
    swap_at = {}
    for refit in refits:
        swap_at[refit["release"] + 1] = refit
        latched = frame_config(rng, 192, 64, refit["extreme"])
        latched.c_ref = refit.get("c_ref", latched.c_ref)
        refit["k"] = refit.get("k", latched.smooth_k)
        refit["results"] = refit_results(rng, latched, refit["extreme"])
        refit["states"] = []
        refit["grid"] = []
        for tile, coefs in enumerate(refit["results"]):
            states, words = smoother.update(tile, coefs, refit["k"])
            refit["states"].append(states)
            refit["grid"].append(words)

    for refit_index, refit in enumerate(refits):
        lines.append(f"R {refit_index} {refit['start']} {refit['release']} {refit['k']}")
        for tile in range(model.TILES + 1):
            lines.append("T {} {} {} {}".format(
                tile, hex_word(model.pack_grid_word(refit["results"][tile]), 192),
                hex_word(model.pack_state_word(refit["states"][tile]), 288),
                hex_word(model.pack_grid_word(refit["grid"][tile]), 192)))

    total = 0
    for index, frame_plan in enumerate(plan):
        if index in swap_at:
            grid = swap_at[index]["grid"]
        width, height = frame_plan["size"]
        cfg = frame_config(rng, width, height, frame_plan.get("extreme", False))
        for name in ("dis_slope", "dis_thr", "clip_slope"):
            if name in frame_plan:
                setattr(cfg, name, frame_plan[name])
        cut = frame_plan.get("cut")
        frame = random_frame(rng, cfg, *(cut or (None, None)))
        expected = model.apply_frame(cfg, frame, grid)
        lines.append(f"F {index} {frame_plan['traffic']} {config_fields(cfg)}")
        position = 0
        for y, line in enumerate(frame):
            for x, (r, c, b) in enumerate(line):
                last = 1 if x == width - 1 else 0
                lines.append("P {} {} {} {}".format(x, last, hex_word((r << 24) | (c << 12) | b, 36),
                                                    hex_word(expected[position], 36)))
                position += 1
        total += position
    lines.append("X")

    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{len(plan)} frames, {total} pixels, {len(refits)} refits written to {args.output}")


if __name__ == "__main__":
    main()
