#!/usr/bin/env python3
import argparse
import copy
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
import ccm_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

WIDTH = 192
HEIGHT = 64
FRAME_NAMES = ("A", "B", "C", "D")
FRAME_PIXELS = WIDTH * HEIGHT
PROBE = cases.SOF_PROBE
END_MARK = 0xCC3B00E5D
REGISTERS = dict(WIDTH=WIDTH, HEIGHT=HEIGHT, SMOOTH_K=0, DET_MIN=0, MIN_COUNT=0)
CONFLICT_LINE = 32      # refit line of the bank conflict case at TERMS = 2


def write_words(path, words, digits):
    """One word a line, then a mark that the bench checks, so a file cut short fails."""
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words + [END_MARK]))


def fail(message):
    raise SystemExit(f"gen_refit: {message}")


# STIMULUS

def scene_frame(scene, seed):
    geometry = model.geometry_of(WIDTH, HEIGHT)
    state = seed
    frame = []
    for y in range(HEIGHT):
        line = []
        for x in range(WIDTH):
            tile = model.TILE_COLUMNS * min(7, y // geometry.th) + min(11, x // geometry.tw)
            pixel, _, state = scene.pixel(tile, state)
            line.append(pixel)
        frame.append(line)
    return frame


def config_beats(refit_line):
    beats = []
    for name, value in dict(REGISTERS, REFIT_LINE=refit_line).items():
        register = model.REGISTER_BY_NAME[name]
        beats.append([(register.address << 24) | (value & 0xFFFFFF), 0])
    beats[-1][1] = 1
    return beats


def frames():
    result = []
    for variant, name in enumerate(FRAME_NAMES):
        scene = cases.drift_scene(variant, saturated=False)
        result.append(scene_frame(scene, zlib.crc32(f"refit {name}".encode()) | 1))
    return result


# EXPECTED OUTPUT

def output_word(pixel):
    return (int(pixel.sof) << 37) | (int(pixel.last) << 36) | pixel.data


def run_frame(block, frame):
    words = []
    for y, line in enumerate(frame):
        for x, (r, c, b) in enumerate(line):
            words.extend(output_word(pixel) for pixel in block.pixel(r, c, b, sof=(x == 0 and y == 0)))
    return words


def probe(block):
    words = []
    for tdata, tuser, tlast in PROBE:
        words.extend(output_word(pixel) for pixel in block.beat(tdata, tuser, tlast))
    return words


def fitted_tiles(block):
    running = block.refit_running
    names = [name for name, _ in model.stat_layout(block.terms)]
    return sum(1 for word in block.banks[running.bank]
               if not model.fit_tile(dict(zip(names, word)), running.cfg, block.terms)[3])


def expected(terms, scenes):
    """Outputs of A, B, C and D, then the probe frame without and with the swap of A's grid."""
    block = model.CcmModel(terms=terms, refit_completes_before_next_sof=False)
    block.configure(**REGISTERS, REFIT_LINE=0)
    outputs = {"A": run_frame(block, scenes[0])}
    if fitted_tiles(block) != model.TILES:
        fail(f"TERMS {terms}: frame A fits {fitted_tiles(block)} tiles, not all {model.TILES}")

    late = block
    early = copy.deepcopy(block)
    early.complete_refit()
    outputs["probe swap"] = probe(early)
    outputs["probe"] = probe(late)
    late.complete_refit()
    if (early.swaps, late.swaps) != (1, 0):
        fail(f"TERMS {terms}: the probe frame swaps {early.swaps} and {late.swaps} times")

    # Both orders must lead to the same frames B, C and D.
    grids = {}
    for order, block in (("early", early), ("late", late)):
        for index, name in enumerate(FRAME_NAMES[1:], start=1):
            words = run_frame(block, scenes[index])
            if order == "early":
                outputs[name] = words
            elif words != outputs[name]:
                fail(f"TERMS {terms}: frame {name} depends on the probe frame's swap")
            grids[name] = block.front_grid
            if fitted_tiles(block) != model.TILES:
                fail(f"TERMS {terms}: frame {name} fits {fitted_tiles(block)} tiles, not all {model.TILES}")
            block.complete_refit()
        outcomes = [request.outcome for request in block.requests]
        if outcomes != ["accepted"] * 4 or block.swaps != 3:
            fail(f"TERMS {terms}: requests {outcomes}, {block.swaps} swaps")

    # Frames on the grid of the refit before the one they should use must look different.
    cfg = early.active
    if sum(a != b for a, b in zip(outputs["probe"], outputs["probe swap"])) < len(PROBE):
        fail(f"TERMS {terms}: the probe frame does not tell A's grid from the reference matrix")
    for index, (name, fit, stale) in enumerate((("C", "B", "A"), ("D", "C", "B")), start=2):
        old = model.apply_frame(cfg, scenes[index], grids[FRAME_NAMES[index - 1]])
        differ = sum((word & 0xFFFFFFFFF) != other for word, other in zip(outputs[name], old))
        print(f"TERMS {terms}: frame {name} on {stale}'s grid instead of {fit}'s changes {differ} of {len(old)} "
              f"output pixels")
        if differ < len(old) // 2:
            fail(f"TERMS {terms}: frame {name} hardly tells {fit}'s grid from {stale}'s")
    return outputs


def expected_conflict(terms, scenes):
    """Outputs of A and B, then C and D with C kept (A's refit ended), then with C dropped (A's refit running)."""
    block = model.CcmModel(terms=terms, refit_completes_before_next_sof=False)
    block.configure(**REGISTERS, REFIT_LINE=CONFLICT_LINE if terms == 2 else 0)
    outputs = {"A": run_frame(block, scenes[0]), "B": run_frame(block, scenes[1])}
    outcomes = [request.outcome for request in block.requests]
    if block.refit_running is None or block.refit_running.bank != 0 or block.write_bank != 0:
        fail(f"TERMS {terms}: after B no refit of bank 0 runs, or the next frame writes bank {block.write_bank}")
    if "accepted" not in outcomes[-2:] or outcomes.count("accepted") != 1:
        fail(f"TERMS {terms}: requests of A and B {outcomes}")
    block.configure(**REGISTERS, REFIT_LINE=0)

    kept = block
    dropped = copy.deepcopy(block)
    kept.complete_refit()
    for order, block in (("kept", kept), ("dropped", dropped)):
        outputs[f"C {order}"] = run_frame(block, scenes[2])
        if block.frame_dropped != (order == "dropped"):
            fail(f"TERMS {terms}: frame C is not {order}")
        block.complete_refit()
        outputs[f"D {order}"] = run_frame(block, scenes[3])
        block.complete_refit()
    kept_outcomes = [request.outcome for request in kept.requests][len(outcomes):]
    dropped_outcomes = [request.outcome for request in dropped.requests][len(outcomes):]
    if kept_outcomes != ["accepted"] * 2 or dropped_outcomes != ["accepted"] or (kept.swaps, dropped.swaps) != (2, 1):
        fail(f"TERMS {terms}: requests after B {kept_outcomes} and {dropped_outcomes}, "
             f"{kept.swaps} and {dropped.swaps} swaps")

    # The two outcomes must be told apart by the output of C and of D.
    for name in ("C", "D"):
        differ = sum(a != b for a, b in zip(outputs[f"{name} kept"], outputs[f"{name} dropped"]))
        print(f"TERMS {terms}: frame {name} with C kept and with C dropped differs in {differ} output pixels")
        if differ < FRAME_PIXELS // 2:
            fail(f"TERMS {terms}: frame {name} hardly tells C kept from C dropped")
    return outputs


# FILES

def main():
    parser = argparse.ArgumentParser(description="Stimulus and expected output of the refit swap bench.")
    parser.add_argument("--terms", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    scenes = frames()
    pixels = [cases.pack_pixel(*pixel) for frame in scenes for line in frame for pixel in line]
    pixels += [tdata for tdata, _, _ in PROBE]
    write_words(args.out / "pixels.hex", pixels, 9)
    beats = config_beats(0) + config_beats(1) + config_beats(CONFLICT_LINE)
    write_words(args.out / "config.hex", [(last << 36) | data for data, last in beats], 10)

    for terms in args.terms:
        outputs = expected(terms, scenes)
        words = [word for name in FRAME_NAMES + ("probe", "probe swap") for word in outputs[name]]
        write_words(args.out / f"expected_t{terms}.hex", words, 10)
        print(f"TERMS {terms}: {len(words)} expected output pixels")
        outputs = expected_conflict(terms, scenes)
        words = [word for name in ("A", "B", "C kept", "D kept", "C dropped", "D dropped") for word in outputs[name]]
        write_words(args.out / f"conflict_t{terms}.hex", words, 10)
        print(f"TERMS {terms}: {len(words)} expected output pixels of the bank conflict case")


if __name__ == "__main__":
    main()
