#!/usr/bin/env python3
"""Frames and expected STAT words for the statistics unit testbench."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import ccm_model  # noqa: E402

# Frame kinds and busy modes, as the testbench reads them
COMPLETE = 0
ABORTED = 1
BUSY_NONE = 0
BUSY_WRITE_BANK = 1       # refit_busy on the bank the frame would write: the frame is dropped
BUSY_OTHER_BANK = 2       # refit_busy on the completed bank: the frame runs, requests are dropped
BUSY_AT_START = 3         # as 1, but refit_busy only in the start-of-frame cycle

# kind, width, height, saturation, REFIT_LINE, busy mode, gap percent, next frame follows at once, pixels
SCENARIO = (
    (COMPLETE, 192, 64, "random", 10, BUSY_NONE, 0, False, "uniform"),
    (COMPLETE, 203, 70, "random", 0, BUSY_NONE, 20, False, "uniform"),
    (COMPLETE, 192, 64, "random", 5, BUSY_NONE, 0, True, "uniform"),
    (COMPLETE, 203, 70, "random", 0, BUSY_NONE, 10, False, "uniform"),
    (COMPLETE, 192, 64, "random", 0, BUSY_WRITE_BANK, 0, False, "uniform"),
    (COMPLETE, 203, 70, "random", 3, BUSY_OTHER_BANK, 5, False, "uniform"),
    (ABORTED, 192, 64, "random", 4, BUSY_NONE, 10, True, "uniform"),
    (COMPLETE, 192, 64, "random", 0, BUSY_NONE, 0, False, "uniform"),
    (COMPLETE, 256, 80, "open", 100, BUSY_NONE, 30, False, "uniform"),
    (COMPLETE, 192, 64, "random", 0, BUSY_AT_START, 0, False, "uniform"),
    (COMPLETE, 203, 70, "random", 69, BUSY_NONE, 0, False, "uniform"),
    (COMPLETE, 2047, 64, "open", 0, BUSY_NONE, 0, False, "bright"),
)


def saturation(rng, mode):
    if mode == "open":
        return (8191, 8191, 8191)
    return tuple(rng.randint(1500, 4200) for _ in range(3))


def pixel(rng, mode):
    if mode == "bright":
        return tuple(rng.choice((4095, 4095, rng.randint(3900, 4095))) for _ in range(3))
    return tuple(rng.randint(0, 4095) for _ in range(3))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--terms", type=int, default=3, choices=(2, 3, 4))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = [str(len(SCENARIO))]
    for kind, width, height, saturation_mode, refit_line, busy, gap, follows, pixels in SCENARIO:
        cfg = ccm_model.Config(width=width, height=height, refit_line=refit_line)
        cfg.sat_r, cfg.sat_c, cfg.sat_b = saturation(rng, saturation_mode)
        frame = [[pixel(rng, pixels) for _ in range(width)] for _ in range(height)]

        # An aborted frame ends at a random pixel, not on a line boundary.
        count = width * height
        if kind == ABORTED:
            count = rng.randint(count * 3 // 10, count * 8 // 10) | 1

        lines.append(f"{kind} {width} {height} {cfg.sat_r} {cfg.sat_c} {cfg.sat_b} {refit_line} {busy} {count} "
                     f"{gap} {int(follows)} {cfg.geometry().tw}")
        flat = [value for line in frame for value in line]
        lines.extend(f"{(r << 24) | (c << 12) | b:09x}" for r, c, b in flat[:count])

        if kind == COMPLETE:
            words = ccm_model.stats_words(cfg, frame, args.terms)
            lines.extend(f"{ccm_model.pack_stat_word(fields, args.terms):096x}" for fields in words)

    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
