#!/usr/bin/env python3
"""Writes the cases of the listed misses into tests/cases/misses (run from the project root)."""
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import gen_cases as cases  # noqa: E402

OUT = pathlib.Path(__file__).resolve().parent / "cases" / "misses"


def two_pixel_frame_then_start(case):
    tile = case.scenes[0].tiles[0]

    def on_fit(red, blue):
        return cases.pack_pixel(red, ((tile["a"] * red + tile["b"] * blue) >> 14) + tile["c"], blue)

    case.beats([
        (on_fit(1000, 800), 1, 0),
        (on_fit(1200, 600), 0, 0),
        (cases.pack_pixel(1000, 1500, 1000), 1, 0),
        (cases.pack_pixel(1200, 1400, 900), 0, 0),
        (cases.pack_pixel(1200, 1400, 900), 0, 0),
        (cases.pack_pixel(1200, 1400, 900), 0, 0),
    ])


# LUMA REFERENCE AT A SWAP
# A two-pixel frame starts on a grid swap and is ended at once by the next start of frame. Its pixels
# must use the new grid's luma reference.
case = cases.Case("lumaswap", cases.built_terms())
case.scene(0, cases.drift_scene(0))
case.config(**cases.SMALL, REFIT_LINE=0)
case.idle(150)
case.frame(0)
case.idle(cases.BLANKING)
two_pixel_frame_then_start(case)
case.end()
OUT.mkdir(parents=True, exist_ok=True)
case.write(OUT)
