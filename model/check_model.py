#!/usr/bin/env python3
# =============================================================================
# check_model.py
# Self-checks of the reference model
# =============================================================================

import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amasya_model as model  # noqa: E402
import gen_cases  # noqa: E402

FAILURES = []


def check(name, condition, detail=""):
    print("%-4s %s%s" % ("PASS" if condition else "FAIL", name, (": " + detail) if detail else ""))
    if not condition:
        FAILURES.append(name)


# =============================================================================
# Scalar reference, written per sample from the specification text
# =============================================================================

def floor_log2(v):
    return v.bit_length() - 1


def scalar_direction(block):
    cost = [0] * 8
    partial = [[0] * 15 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            x = (int(block[i][j]) >> 2) - 128
            partial[0][i + j] += x
            partial[1][i + j // 2] += x
            partial[2][i] += x
            partial[3][3 + i - j // 2] += x
            partial[4][7 + i - j] += x
            partial[5][3 - i // 2 + j] += x
            partial[6][j] += x
            partial[7][i // 2 + j] += x
    for i in range(8):
        cost[2] += partial[2][i] * partial[2][i]
        cost[6] += partial[6][i] * partial[6][i]
    cost[2] *= model.DIVISORS[8]
    cost[6] *= model.DIVISORS[8]
    for i in range(7):
        cost[0] += (partial[0][i] ** 2 + partial[0][14 - i] ** 2) * model.DIVISORS[i + 1]
        cost[4] += (partial[4][i] ** 2 + partial[4][14 - i] ** 2) * model.DIVISORS[i + 1]
    cost[0] += partial[0][7] ** 2 * model.DIVISORS[8]
    cost[4] += partial[4][7] ** 2 * model.DIVISORS[8]
    for i in (1, 3, 5, 7):
        for j in range(5):
            cost[i] += partial[i][3 + j] ** 2
        cost[i] *= model.DIVISORS[8]
        for j in range(3):
            cost[i] += (partial[i][j] ** 2 + partial[i][10 - j] ** 2) * model.DIVISORS[2 * j + 2]
    best_cost = 0
    best = 0
    for d in range(8):
        if cost[d] > best_cost:
            best_cost = cost[d]
            best = d
    variance = (best_cost - cost[(best + 4) & 7]) >> 10
    return best, variance


def scalar_constrain(diff, threshold, damping):
    if threshold == 0:
        return 0
    shift = max(0, damping - floor_log2(threshold))
    magnitude = min(abs(diff), max(0, threshold - (abs(diff) >> shift)))
    return magnitude if diff > 0 else -magnitude


class ScalarSuperblock:
    def __init__(self, frame, sy, sx):
        self.frame = frame
        self.config = frame.config
        self.sy = sy
        self.sx = sx
        self.units = {}
        self.coefficients = {}

    def bounds(self, plane):
        size = 64 if plane == 0 else 32
        width = self.config.width >> (plane > 0)
        height = self.config.height >> (plane > 0)
        oy, ox = size * self.sy, size * self.sx
        return (0 if self.sy == 0 else -3, min(size - 1, height - 1 - oy),
                0 if self.sx == 0 else -3, min(size - 1, width - 1 - ox))

    def raw(self, plane, r, c):
        size = 64 if plane == 0 else 32
        return int(self.frame.deblocked[plane][3 + size * self.sy + r, 3 + size * self.sx + c])

    def source(self, plane, r, c):
        size = 64 if plane == 0 else 32
        return int(self.frame.source[plane][3 + size * self.sy + r, 3 + size * self.sx + c])

    def available(self, plane, r, c):
        rlo, rhi, clo, chi = self.bounds(plane)
        return rlo <= r <= rhi and clo <= c <= chi

    def window(self, plane, r, c):
        rlo, rhi, clo, chi = self.bounds(plane)
        return self.raw(plane, min(max(r, rlo), rhi), min(max(c, clo), chi))

    def unit(self, u):
        if u in self.units:
            return self.units[u]
        block = [[self.raw(0, 8 * (u // 8) + i, 8 * (u % 8) + j) for j in range(8)] for i in range(8)]
        direction, variance = scalar_direction(block)
        if variance == 0:
            vc = 0
        elif variance >> 6 == 0:
            vc = 1
        else:
            vc = 1 + min(floor_log2(variance >> 6), 12)
        self.units[u] = (direction, variance, vc)
        return self.units[u]

    def cdef(self, plane, r, c, preset):
        luma_primary, luma_secondary, chroma_primary, chroma_secondary = self.config.presets[preset]
        unit_size = 8 if plane == 0 else 4
        y_direction, _, vc = self.unit(8 * (r // unit_size) + c // unit_size)
        primary_code, secondary_code = ((luma_primary, luma_secondary) if plane == 0
                                        else (chroma_primary, chroma_secondary))
        primary = primary_code << 2
        secondary = (0, 1, 2, 4)[secondary_code] << 2
        direction = 0 if primary == 0 else y_direction
        if plane == 0:
            primary = 0 if vc == 0 else (primary * (3 + vc) + 8) >> 4
            damping = self.config.damping + 2
        else:
            damping = self.config.damping + 1
        x = self.raw(plane, r, c)
        total = 0
        high = low = x
        tap_set = (primary >> 2) & 1
        for k in range(2):
            for sign in (-1, 1):
                dr, dc = model.DIRECTIONS[direction][k]
                rr, cc = r + sign * int(dr), c + sign * int(dc)
                if self.available(plane, rr, cc):
                    p = self.raw(plane, rr, cc)
                    total += int(model.PRIMARY_TAPS[tap_set][k]) * scalar_constrain(p - x, primary, damping)
                    high, low = max(high, p), min(low, p)
                for offset in (-2, 2):
                    dr, dc = model.DIRECTIONS[(direction + offset) & 7][k]
                    rr, cc = r + sign * int(dr), c + sign * int(dc)
                    if self.available(plane, rr, cc):
                        s = self.raw(plane, rr, cc)
                        total += int(model.SECONDARY_TAPS[tap_set][k]) * scalar_constrain(s - x, secondary, damping)
                        high, low = max(high, s), min(low, s)
        return min(max(x + ((8 + total - (1 if total < 0 else 0)) >> 4), low), high)

    def wiener(self, plane, r, c):
        x = self.raw(plane, r, c)
        horizontal = [self.window(plane, r, c - k) + self.window(plane, r, c + k) - 2 * x for k in (1, 2, 3)]
        vertical = [self.window(plane, r - k, c) + self.window(plane, r + k, c) - 2 * x for k in (1, 2, 3)]
        return horizontal, vertical, self.source(plane, r, c) - x

    def coefficient(self, plane, r, c, radius):
        key = (plane, r, c, radius)
        if key not in self.coefficients:
            self.coefficients[key] = self.compute_coefficient(plane, r, c, radius)
        return self.coefficients[key]

    def compute_coefficient(self, plane, r, c, radius):
        scale = self.config.sgr_s2 if radius == 2 else self.config.sgr_s1
        n = (2 * radius + 1) ** 2
        box_sum = box_squares = 0
        for dr in range(-radius, radius + 1):
            for dc in range(-radius, radius + 1):
                w = self.window(plane, r + dr, c + dc)
                box_sum += w
                box_squares += w * w
        a = (box_squares + 8) >> 4
        d = (box_sum + 2) >> 2
        p = max(0, a * n - d * d)
        z = (p * scale + (1 << 19)) >> 20
        if z >= 255:
            coefficient_a = 256
        elif z == 0:
            coefficient_a = 1
        else:
            coefficient_a = ((z << 8) + (z >> 1)) // (z + 1)
        m = 455 if n == 9 else 164
        return coefficient_a, ((256 - coefficient_a) * box_sum * m + 2048) >> 12

    def guided(self, plane, r, c, radius):
        _, rhi, _, chi = self.bounds(plane)
        alpha = beta = 0
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                weight = 3 if dr and dc else 4
                a, b = self.coefficient(plane, min(max(r + dr, 0), rhi), min(max(c + dc, 0), chi), radius)
                alpha += weight * a
                beta += weight * b
        return (alpha * self.raw(plane, r, c) + beta + 256) >> 9

    def record(self):
        unit_error = np.zeros((64, 8, 2), dtype=np.int64)
        plane_error = np.zeros((3, 8), dtype=np.int64)
        wiener = np.zeros((3, 2, 9), dtype=np.int64)
        guided = np.zeros((3, 5), dtype=np.int64)
        pairs = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]
        for plane in range(3):
            _, rhi, _, chi = self.bounds(plane)
            unit_size = 8 if plane == 0 else 4
            coefficients = {}
            for r in range(rhi + 1):
                for c in range(chi + 1):
                    unit = 8 * (r // unit_size) + c // unit_size
                    for preset in range(8):
                        e = (self.cdef(plane, r, c, preset) - self.source(plane, r, c)) ** 2
                        plane_error[plane, preset] += e
                        unit_error[unit, preset, 0 if plane == 0 else 1] += e
                    horizontal, vertical, t = self.wiener(plane, r, c)
                    for direction, u in enumerate((horizontal, vertical)):
                        for m, (i, j) in enumerate(pairs):
                            wiener[plane, direction, m] += u[i] * u[j]
                        for i in range(3):
                            wiener[plane, direction, 6 + i] += u[i] * t
                    x = self.raw(plane, r, c) << 4
                    f2 = self.guided(plane, r, c, 2) - x
                    f1 = self.guided(plane, r, c, 1) - x
                    t = (self.source(plane, r, c) << 4) - x
                    guided[plane] += [f2 * f2, f2 * f1, f1 * f1, f2 * t, f1 * t]
        units = [self.unit(u) for u in range(64)]
        rlo, rhi, clo, chi = self.bounds(0)
        inside = np.array([8 * (u // 8) <= rhi and 8 * (u % 8) <= chi for u in range(64)])
        stats = model.SuperblockStats(unit_inside=inside,
                                      unit_direction=np.array([u[0] for u in units]) * inside,
                                      unit_variance=np.array([u[1] for u in units]) * inside,
                                      unit_class=np.array([u[2] for u in units]) * inside,
                                      unit_error=unit_error, plane_error=plane_error,
                                      wiener=wiener, guided=guided)
        return model.record_beats(0, stats)


# =============================================================================
# Checks
# =============================================================================

def frame_of(case_name, frame_index):
    folder = os.path.join(gen_cases.CASES_DIR, case_name)
    deblocked = model.read_stream(os.path.join(folder, "dbk.hex"))
    source = model.read_stream(os.path.join(folder, "src.hex"))
    config = model.decode_config(model.read_configs(os.path.join(folder, "frames.hex"))[frame_index])
    start = [deblocked.starts[frame_index], source.starts[frame_index]]
    frame = model.FrameBuffer(config)
    for k in range(config.superblocks):
        sy, sx = divmod(k, config.sb_cols)
        frame.place(sy, sx, deblocked.data[start[0] + 1536 * k:start[0] + 1536 * (k + 1)],
                    source.data[start[1] + 1536 * k:start[1] + 1536 * (k + 1)])
    return frame


def check_scalar_record(case_name, frame_index, sy, sx):
    frame = frame_of(case_name, frame_index)
    vector = model.record_beats(0, model.process_superblock(frame, sy, sx))
    scalar = ScalarSuperblock(frame, sy, sx).record()
    differ = [n for n in range(model.RECORD_BEATS) if vector[n] != scalar[n]]
    check("scalar reference equals model, %s frame %d superblock (%d, %d)" % (case_name, frame_index, sy, sx),
          not differ, "first differing beat %d" % differ[0] if differ else "614 beats")


def check_stripes():
    """Stripes along each direction, of several periods and phases, are found in every unit."""
    wrong = 0
    blocks = 0
    rows, cols = np.mgrid[0:64, 0:64]
    for direction in range(8):
        dr, dc = (int(v) for v in model.DIRECTIONS[direction][1])
        distance = (rows * dc - cols * dr) / math.hypot(dr, dc)
        for period in (5.3, 7.3, 9.7):
            for phase in range(4):
                wave = np.sin(2 * math.pi * (distance + 1.7 * phase) / period)
                for shaped in (wave, np.sign(wave)):
                    pattern = np.rint(512 + 300 * shaped).astype(np.int64)
                    directions, _, _ = model.direction_search(pattern)
                    wrong += int((directions != direction).sum())
                    blocks += 64
    check("direction search finds stripes of all 8 directions", wrong == 0,
          "%d of %d units wrong" % (wrong, blocks))


def check_flat():
    directions, variances, classes = model.direction_search(np.full((64, 64), 513))
    check("flat block gives direction 0 and class 0",
          not directions.any() and not variances.any() and not classes.any())


def check_zero_strength():
    frame = frame_of("workload", 0)
    config = frame.config
    config.presets = [(0, 0, 0, 0)] * 8
    stats = model.process_superblock(frame, 1, 1, keep_planes=True)
    same = all((data["filtered"][p] == data["raw"][3:-3, 3:-3]).all() for data in stats.planes for p in range(8))
    check("CDEF with all strengths 0 gives y = x", same)


def check_sums():
    for case_name in ("workload", "odd_size"):
        frame = frame_of(case_name, 0)
        for k in range(frame.config.superblocks):
            sy, sx = divmod(k, frame.config.sb_cols)
            stats = model.process_superblock(frame, sy, sx, keep_planes=True)
            luma = stats.unit_error[:, :, 0].sum(axis=0)
            chroma = stats.unit_error[:, :, 1].sum(axis=0)
            ok = (luma == stats.plane_error[0]).all() and (chroma == stats.plane_error[1] + stats.plane_error[2]).all()
            outside = (stats.unit_error[~stats.unit_inside] == 0).all()
            check("plane errors equal the sums of unit errors, %s superblock (%d, %d)" % (case_name, sy, sx),
                  ok and outside)


def check_packing():
    rng = np.random.default_rng(3)
    blocks = [rng.integers(0, 1024, (64, 64)), rng.integers(0, 1024, (32, 32)), rng.integers(0, 1024, (32, 32))]
    words = model.pack_superblock(*blocks, filler=rng.integers(0, 64, (1536, 4)))
    back = model.unpack_superblock(words)
    same = all((a == b).all() for a, b in zip(blocks, back))
    # unit 9 is (1, 1): beat 5 is luma row 2, columns 4 to 7; beat 17 U row 1; beat 22 V row 2
    spots = [(5, 3, int(blocks[0][8 + 2, 8 + 4 + 3])),
             (17, 2, int(blocks[1][4 + 1, 4 + 2])),
             (22, 0, int(blocks[2][4 + 2, 4 + 0]))]
    placed = all((int(words[9 * 24 + beat]) >> (16 * lane)) & 0x3FF == value for beat, lane, value in spots)
    check("beat packing round trip and interface 2.1 layout", same and placed)


def check_coverage():
    folder = os.path.join(gen_cases.CASES_DIR, "workload")
    result = model.run_streams(model.read_stream(os.path.join(folder, "dbk.hex")),
                               model.read_stream(os.path.join(folder, "src.hex")),
                               model.read_configs(os.path.join(folder, "frames.hex")))
    directions = set()
    classes = set()
    spread = 0
    units = 0
    for record in result.records:
        for ur in range(8):
            for uc in range(8):
                byte = (record.beats[1 + ur] >> (8 * uc)) & 0xFF
                directions.add(byte & 7)
                classes.add((byte >> 3) & 15)
        for unit in range(64):
            errors = record.beats[9 + 8 * unit:17 + 8 * unit]
            spread += len(set(e & 0xFFFFFFFF for e in errors)) > 1
            units += 1
    check("workload covers every direction and variance class",
          directions == set(range(8)) and classes == set(range(14)))
    check("luma errors differ between presets in most units", spread > units * 3 // 4,
          "%d of %d units" % (spread, units))


def check_ranges():
    worst = {"unit luma": 0, "unit chroma": 0, "plane": 0, "wiener": 0, "guided": 0}
    for case_name in ("workload", "presets", "odd_size"):
        folder = os.path.join(gen_cases.CASES_DIR, case_name)
        result = model.run_streams(model.read_stream(os.path.join(folder, "dbk.hex")),
                                   model.read_stream(os.path.join(folder, "src.hex")),
                                   model.read_configs(os.path.join(folder, "frames.hex")))
        for record in result.records:
            if record.error:
                continue
            beats = record.beats
            for b in beats[9:521]:
                worst["unit luma"] = max(worst["unit luma"], b & 0xFFFFFFFF)
                worst["unit chroma"] = max(worst["unit chroma"], b >> 32)
            worst["plane"] = max([worst["plane"]] + beats[521:545])
            signed = [b - (1 << 64) if b >> 63 else b for b in beats[545:614]]
            worst["wiener"] = max([worst["wiener"]] + [abs(v) for v in signed[:54]])
            worst["guided"] = max([worst["guided"]] + [abs(v) for v in signed[54:]])
    limits = {"unit luma": 1 << 26, "unit chroma": 1 << 25, "plane": 1 << 32, "wiener": 1 << 35, "guided": 1 << 44}
    check("sums within the ranges of specification 3.5", all(worst[k] < limits[k] for k in worst),
          ", ".join("%s %d bits" % (k, int(v).bit_length()) for k, v in worst.items()))


def check_streams():
    """Framing rules on short synthetic streams of 64 x 64 frames."""
    rng = np.random.default_rng(5)
    config = model.encode_config(64, 64, 3, 140, 3236, [(1, 1, 1, 1)] * 8)
    picture = gen_cases.Picture(rng, 64, 64)

    def frame(tag):
        return picture.beats(rng, "dbk", tag, False)

    def run(deblocked, source):
        return model.run_streams(deblocked.stream(), source.stream(), [config])

    good = gen_cases.join([frame(0), frame(1), frame(2)])
    result = run(good, good)
    check("three good frames give three records", len(result.records) == 3 and result.frame_count == 3)

    early = frame(1)
    early.last[100] = 1
    result = run(gen_cases.join([frame(0), early, frame(2)]), good)
    kinds = [(r.frame_number, r.error) for r in result.records]
    check("early tlast gives an error record and the next frame pairs",
          kinds == [(0, False), (1, True), (2, False)] and result.framing_mismatches == 1, str(kinds))

    missing = gen_cases.join([frame(0), gen_cases.junk_beats(rng, 50), frame(1)])
    result = run(missing, gen_cases.join([frame(0), frame(1)]))
    check("missing frame start counts once and gives no record",
          len(result.records) == 2 and result.framing_mismatches == 1 and result.frame_count == 2)

    skipped = gen_cases.join([frame(0), frame(2)])
    result = run(skipped, good)
    check("skipped frame pairs by tag", [r.tag for r in result.records] == [0, 2] and result.tag_mismatches == 1)


def main():
    check_packing()
    check_coverage()
    check_stripes()
    check_flat()
    check_zero_strength()
    check_sums()
    check_ranges()
    check_streams()
    check_scalar_record("workload", 0, 0, 0)
    check_scalar_record("workload", 0, 1, 1)
    check_scalar_record("odd_size", 0, 1, 1)
    check_scalar_record("presets", 0, 0, 0)
    check_scalar_record("presets", 3, 0, 0)
    print("%d failed" % len(FAILURES))
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
