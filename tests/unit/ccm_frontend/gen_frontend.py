#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import ccm_model  # noqa: E402

KIND_BEAT = 0
KIND_RESET = 1


def pack_cfg(cfg):
    """The register set in force as the packed ccm_cfg_t, most significant field first."""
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


class Stream:
    """Beats in the order they are offered, and the decoded pixels the front end must produce."""

    def __init__(self, rng):
        self.rng = rng
        self.beats = []
        self.expected = []
        self.configs = []
        self.reset()

    def reset(self):
        self.shadow = ccm_model.Config()
        self.active = ccm_model.Config()
        self.geometry = self.active.geometry()
        self.in_frame = False
        self.x = 0
        self.y = 0

    def gap(self, busy):
        if not busy:
            return 0
        return self.rng.choice((0, 0, 0, 0, 1, 2, 5))

    def config(self, address, data, gap=0, last=False):
        upper = self.rng.randrange(16)
        self.beats.append((KIND_BEAT, gap, 0, last, 2, (upper << 32) | (address << 24) | data))
        self.shadow.write(address, data)

    def packet(self, writes, gaps=False):
        for index, (address, data) in enumerate(writes):
            self.config(address, data, self.gap(gaps), index == len(writes) - 1)

    def pixel(self, sof=False, gap=0, rgb=None):
        if rgb is None:
            rgb = self.rng.getrandbits(36)
        user = 1 if sof else 0
        shows = sof or self.in_frame
        self.beats.append((KIND_BEAT, gap, int(shows), self.rng.random() < 0.1, user, rgb))
        if sof:
            self.active = self.shadow.copy()
            self.geometry = self.active.geometry()
            self.configs.append(pack_cfg(self.active))
            self.in_frame = True
            self.x = 0
            self.y = 0
        elif not self.in_frame:
            return
        cfg = self.active
        eol = self.x == cfg.width - 1
        eof = eol and self.y == cfg.height - 1
        self.expected.append((KIND_BEAT, len(self.configs) - 1, sof, eol, eof, self.geometry.row(self.y),
                              self.geometry.column(self.x), self.y, self.x, rgb))
        self.x += 1
        if eol:
            self.x = 0
            self.y += 1
        if eof:
            self.in_frame = False

    def pixels(self, count, sof=False, gaps=False):
        for index in range(count):
            self.pixel(sof and index == 0, self.gap(gaps))

    def frame(self, gaps=False):
        self.pixels(self.shadow.width * self.shadow.height, sof=True, gaps=gaps)

    def hard_reset(self, cycles):
        self.beats.append((KIND_RESET, cycles, 0, 0, 0, 0))
        self.expected.append((KIND_RESET, len(self.configs), 0, 0, 0, 0, 0, 0, 0, 0))
        self.reset()


def random_registers(rng):
    writes = [(0x02, rng.randrange(1 << 24)), (0x03, rng.randrange(1 << 24)), (0x04, rng.randrange(1 << 24)),
              (0x05, rng.randrange(1 << 24)), (0x06, rng.randrange(1 << 24)), (0x07, rng.randrange(1 << 24)),
              (0x08, rng.randrange(1 << 24)), (0x09, rng.randrange(1 << 24))]
    writes += [(0x10 + index, rng.randrange(1 << 24)) for index in range(9)]
    writes += [(address, rng.randrange(1 << 24)) for address in range(0x19, 0x1F)]
    writes += [(address, rng.randrange(1 << 24)) for address in (0x0A, 0x0F, 0x1F, 0x20, 0x80, 0xFF)]
    rng.shuffle(writes)
    return writes


def build(rng):
    stream = Stream(rng)

    # Pixels before the first start of frame are dropped.
    stream.pixels(5)

    # Reset size, cut short by an early start of frame in the middle of a line.
    stream.pixels(1920 * 2 + 700, sof=True, gaps=True)

    # Smallest size with every other register written, and a start of frame right behind the packet.
    stream.packet([(0x00, 192), (0x01, 64)] + random_registers(rng))
    stream.frame(gaps=True)
    stream.pixels(10)

    # Sizes outside the range are ignored and start no divider run.
    stream.packet([(0x00, 191), (0x00, 0), (0x00, 2048), (0x00, 2048 + 200), (0x00, 0xFFFFFF),
                   (0x01, 63), (0x01, 0), (0x01, 2048), (0x01, 0x800 + 100), (0x01, 0xFFF040)])
    stream.pixels(100, sof=True)

    # A packet inside a frame changes only the shadow set.
    stream.pixels(192 * 64 - 100 - 1000)
    stream.packet([(0x00, 200), (0x01, 70)] + random_registers(rng), gaps=True)
    stream.pixels(1000 + 3)
    stream.frame(gaps=True)

    # Largest size, two early starts of frame, then a size write restarted by a second one.
    stream.packet([(0x00, 2047), (0x01, 2047)])
    stream.pixels(2047 + 1000, sof=True)
    stream.pixels(2047 * 3 + 17, sof=True)
    stream.config(0x00, 333)
    stream.pixels(50)
    stream.config(0x01, 97, last=True)
    stream.frame(gaps=True)

    # Tile rows taller than a few lines, with only the width or only the height changed.
    stream.packet([(0x00, 192), (0x01, 300)])
    stream.frame()
    stream.packet([(0x01, 100)])
    stream.pixels(10, sof=True)
    stream.packet([(0x00, 777)])
    stream.pixels(777 * 2, sof=True)

    # Reset in mid-frame with a divider run and a shadow write pending; the first beat after it starts a frame.
    stream.packet(random_registers(rng) + [(0x00, 400)])
    stream.hard_reset(7)
    stream.pixels(1920 + 5, sof=True)
    stream.packet([(0x00, 256), (0x01, 64)])
    stream.pixels(30, sof=True)
    stream.hard_reset(3)

    # Every width and every height once, each followed at once by a start of frame.
    for index in range(ccm_model.HEIGHT_RANGE[1] - ccm_model.HEIGHT_RANGE[0] + 1):
        width = 192 + (index * 937) % (2047 - 192 + 1)
        height = 64 + index
        stream.packet([(0x00, width), (0x01, height)])
        stream.pixels(2, sof=True)

    # A full frame that ends the run.
    stream.packet([(0x00, 203), (0x01, 71)])
    stream.frame(gaps=True)
    stream.pixels(4)
    return stream


def main():
    parser = argparse.ArgumentParser(description="Front-end unit test vectors")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    stream = build(random.Random(args.seed))
    args.out.mkdir(parents=True, exist_ok=True)

    with open(args.out / "beats.hex", "w") as handle:
        for kind, gap, shows, last, user, data in stream.beats:
            word = (kind << 60) | (gap << 44) | (shows << 40) | (int(last) << 38) | (user << 36) | data
            handle.write(f"{word:016x}\n")

    with open(args.out / "expected.hex", "w") as handle:
        for kind, config, sof, eol, eof, row, column, y, x, rgb in stream.expected:
            word = (kind << 88) | (config << 72) | (int(sof) << 67) | (int(eol) << 66) | (int(eof) << 65)
            word |= (row << 62) | (column << 58) | (y << 47) | (x << 36) | rgb
            handle.write(f"{word:023x}\n")

    with open(args.out / "configs.hex", "w") as handle:
        for word in stream.configs:
            handle.write(f"{word:0113x}\n")

    with open(args.out / "counts.txt", "w") as handle:
        handle.write(f"{len(stream.beats)} {len(stream.expected)} {len(stream.configs)}\n")
    print(f"{len(stream.beats)} beats, {len(stream.expected)} expected entries, {len(stream.configs)} frames")


if __name__ == "__main__":
    main()
