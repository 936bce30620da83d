#!/usr/bin/env python3
"""Writes refits (register set, 96 tile words, 97 expected results) for the solver unit testbench."""
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import ccm_model  # noqa: E402

FIELD_BITS = {"n": 16, "sr": 28, "sb": 28, "sc": 28, "sm": 28}


def pack_cfg(cfg):
    """The register set as the packed ccm_cfg_t, first field most significant."""
    geometry = cfg.geometry()
    fields = [
        (cfg.width, 11), (cfg.height, 11), (cfg.sat_r, 13), (cfg.sat_c, 13), (cfg.sat_b, 13),
        (cfg.min_count, 16), (cfg.det_min, 24), (cfg.a_ref, 16), (cfg.b_ref, 16), (cfg.c_ref, 16),
    ]
    fields += [(cfg.matrix[index], 16) for index in reversed(range(9))]
    fields += [
        (cfg.smooth_k, 4), (cfg.clip_knee, 12), (cfg.clip_slope, 8), (cfg.dis_thr, 12), (cfg.dis_slope, 8),
        (cfg.refit_line, 11), (geometry.tw, 8), (geometry.th, 8), (geometry.last_w, 9), (geometry.last_h, 9),
        (geometry.rx, 17), (geometry.rx_last, 17), (geometry.ry, 17), (geometry.ry_last, 17),
    ]
    word = 0
    for value, bits in fields:
        word = (word << bits) | (value & ((1 << bits) - 1))
    return word


def moment_bits(terms):
    return 28 if terms == 4 else 40


def names(terms):
    if terms == 4:
        return ["rr", "rb", "bb", "rc", "bc", "rm", "bm", "mm", "mc"]
    return ["rr", "rb", "bb", "rc", "bc"]


def from_pixels(pixels, terms, repeat=1):
    """Fields of one tile accumulated as a single segment, each pixel taken repeat times."""
    fields = {"n": len(pixels) * repeat, "sr": 0, "sb": 0, "sc": 0, "sm": 0}
    sums = {key: 0 for key in names(terms)}
    for r, c, b in pixels:
        channel = {"r": r, "b": b, "c": c, "m": min(r, b)}
        fields["sr"] += r
        fields["sb"] += b
        fields["sc"] += c
        fields["sm"] += channel["m"]
        for key in sums:
            sums[key] += channel[key[0]] * channel[key[1]]
    for key in ("sr", "sb", "sc", "sm"):
        fields[key] *= repeat
    for key, value in sums.items():
        fields["q" + key] = (value * repeat >> 12) if terms == 4 else value * repeat
    if terms != 4:
        del fields["sm"]
    return fields


def fitted_pixels(rng, count, a, b, c, noise, low=0, high=4031, blue_below_red=False):
    pixels = []
    for _ in range(count):
        r = rng.randint(low, high)
        blue = rng.randint(low, r if blue_below_red else high)
        clear = int(a * r + b * blue + c + rng.gauss(0, noise))
        pixels.append((r, max(0, min(4031, clear)), blue))
    return pixels


def random_fields(rng, terms):
    fields = {key: rng.getrandbits(bits) for key, bits in FIELD_BITS.items()}
    if terms != 4:
        del fields["sm"]
    for key in names(terms):
        fields["q" + key] = rng.getrandbits(moment_bits(terms)) >> rng.choice([0, 0, 4, 12, 24])
    fields["n"] >>= rng.choice([0, 0, 4, 8, 12])
    return fields


def crafted_fields(rng, terms, entries):
    """n = 1 and zero sums, so every centred entry equals its scaled moment."""
    fields = {"n": 1, "sr": 0, "sb": 0, "sc": 0, "sm": 0}
    if terms != 4:
        del fields["sm"]
    for key in names(terms):
        value = entries.get(key, rng.getrandbits(20))
        fields["q" + key] = (value >> 4) if terms == 4 else (value << 8)
    return fields


def tile_fields(rng, terms, kind, cfg):
    if kind == "random":
        return random_fields(rng, terms)
    if kind == "empty":
        return from_pixels([], terms)
    if kind == "few":
        count = max(0, cfg.min_count - rng.randint(1, 3))
        return from_pixels(fitted_pixels(rng, count, 1.1, 0.7, 40, 5), terms)
    if kind == "minimum":
        count = max(1, cfg.min_count)
        return from_pixels(fitted_pixels(rng, count, 0.9, 1.2, -20, 3), terms)
    if kind == "singular":
        pixels = []
        for _ in range(rng.randint(100, 300)):
            value = rng.randint(0, 4031)
            pixels.append((value, rng.randint(0, 4031), value))
        return from_pixels(pixels, terms)
    if kind == "saturating":
        slope = rng.choice([2.6, -2.3, 3.9])
        return from_pixels(fitted_pixels(rng, rng.randint(200, 400), slope, rng.uniform(-1, 1), 0, 2, 0, 1000),
                           terms, rng.randint(1, 5))
    if kind == "negative_offset":
        return from_pixels(fitted_pixels(rng, rng.randint(200, 400), rng.uniform(0.2, 1.5), rng.uniform(0.2, 1.5),
                                         -rng.randint(50, 900), 4), terms, rng.randint(1, 8))
    if kind == "blue_below_red":
        return from_pixels(fitted_pixels(rng, rng.randint(200, 400), rng.uniform(0.5, 1.5), rng.uniform(0.5, 1.5),
                                         rng.randint(-100, 400), 6, blue_below_red=True), terms, rng.randint(1, 8))
    if kind == "zero_divisor":
        # A determinant of 256 against numerators near 2^61, so det >> sh2 is 0. The m entries repeat the b
        # entries, which makes a four-term system singular.
        bc = rng.getrandbits(20) << 4
        return crafted_fields(rng, terms, {"rr": 16, "rb": 1 << 17, "bb": (1 << 30) + 16, "rc": 1 << 31, "bc": bc,
                                           "rm": 1 << 17, "bm": (1 << 30) + 16, "mm": (1 << 30) + 16, "mc": bc})
    if kind == "large":
        return from_pixels(fitted_pixels(rng, rng.randint(200, 460), rng.uniform(0.5, 1.6),
                                         rng.uniform(-0.5, 1.0), rng.randint(-200, 300), 30), terms, 100)
    return from_pixels(fitted_pixels(rng, rng.randint(64, 400), rng.uniform(-1.5, 1.9), rng.uniform(-1.5, 1.9),
                                     rng.randint(-600, 600), rng.choice([0, 2, 20, 200])), terms, rng.randint(1, 8))


def random_config(rng, plain):
    cfg = ccm_model.Config()
    if plain:
        return cfg
    cfg.min_count = rng.choice([0, 1, 16, 64, 64, 200, rng.getrandbits(16)])
    cfg.det_min = rng.choice([0, 0, 1, 16, 16, 500, rng.getrandbits(24)])
    cfg.a_ref = rng.choice([16384, rng.randint(-32768, 32767), -32768, 32767])
    cfg.b_ref = rng.choice([16384, rng.randint(-32768, 32767), -32768, 32767])
    cfg.c_ref = rng.choice([0, rng.randint(-32768, 32767), -32768, 32767, rng.randint(-500, 500)])
    if rng.random() < 0.5:
        cfg.matrix = [rng.randint(-32768, 32767) for _ in range(9)]
    else:
        cfg.matrix = [4096 + rng.randint(-3000, 3000) if index % 4 == 0 else rng.randint(-3000, 3000)
                      for index in range(9)]
    cfg.smooth_k = rng.randint(0, 15)
    cfg.sat_r = rng.randint(0, 8191)
    cfg.refit_line = rng.randint(0, 2047)
    return cfg


def classify(fields, cfg, terms):
    """Paths of the solver that a tile takes, for the coverage counts."""
    paths = set()
    n = fields["n"]
    if n == 0:
        return {"empty tile"}
    if n < cfg.min_count:
        return {"count below MIN_COUNT"}
    moments = ccm_model.tile_moments(fields, terms)
    threshold = cfg.det_min << 44
    if terms == 4:
        if ccm_model._solve_four(moments, threshold) is not None:
            paths.add("four-term fit")
        else:
            paths.add("singular four-term system")
    entries = ccm_model.THREE_ENTRIES
    shift = max(0, ccm_model.bitlen(max(abs(moments[key]) for key in entries)) - 34)
    e = {key: moments[key] >> shift for key in entries}
    det = e["rr"] * e["bb"] - e["rb"] * e["rb"]
    if "four-term fit" not in paths:
        if det <= threshold:
            paths.add("determinant at most DET_MIN")
        else:
            na = e["rc"] * e["bb"] - e["bc"] * e["rb"]
            shift = max(0, ccm_model.bitlen(max(det, abs(na))) - 35)
            if det >> shift == 0:
                paths.add("zero divisor")
    a, b, c, used_reference = ccm_model.fit_tile(fields, cfg, terms)
    if used_reference:
        return paths
    if 32767 in (abs(a), abs(b)):
        paths.add("saturated gain")
    if abs(c) == 32767 and terms > 2:
        paths.add("saturated offset")
    if c < 0 and terms > 2:
        paths.add("negative offset")
    return paths


KINDS = ["fitted", "fitted", "fitted", "random", "random", "empty", "few", "minimum", "singular", "saturating",
         "negative_offset", "blue_below_red", "zero_divisor", "large"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--terms", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--refits", type=int, default=8)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed * 10 + args.terms)

    lines = []
    paths = {}
    for index in range(args.refits):
        cfg = random_config(rng, index == 0)
        if index == 2:
            cfg.det_min = 0
            cfg.min_count = 1
        bank = rng.randint(0, 1)
        words = []
        for tile in range(ccm_model.TILES):
            kind = "fitted" if index == 0 else rng.choice(KINDS)
            if args.terms == 4 and index == 1:
                kind = "blue_below_red"
            words.append(ccm_model.pack_stat_word(tile_fields(rng, args.terms, kind, cfg), args.terms))
        expected = []
        for tile in range(ccm_model.TILES):
            fields = ccm_model.unpack_stat_word(words[tile], args.terms)
            for path in classify(fields, cfg, args.terms):
                paths[path] = paths.get(path, 0) + 1
            a, b, c, _ = ccm_model.fit_tile(fields, cfg, args.terms)
            expected.append(ccm_model.derive(cfg, a, b, c))
        expected.append(ccm_model.luma_reference(cfg))

        lines.append(f"refit {bank} {cfg.smooth_k} {pack_cfg(cfg):0113x}")
        for tile, word in enumerate(words):
            lines.append(f"word {tile} {word:096x}")
        for tile, coefs in enumerate(expected):
            lines.append(f"expect {tile} {ccm_model.pack_grid_word(coefs):048x}")
    lines.append("end")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    counts = ", ".join(f"{path} {count}" for path, count in sorted(paths.items()))
    print(f"TERMS {args.terms}: {args.refits} refits; tiles by path: {counts}")


if __name__ == "__main__":
    main()
