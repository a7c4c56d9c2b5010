#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Test vectors of the statistics engine from the model
# =============================================================================

import argparse
import math
import os
import shutil
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import amasya_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

SGR_SETS = [(140, 3236), (112, 2158), (93, 1618), (80, 1438), (70, 1295), (58, 1177),
            (47, 1079), (37, 996), (30, 925), (25, 863)]


# =============================================================================
# Images
# =============================================================================

ANGLES = [math.pi * a / 8 for a in range(8)]


def oriented_coordinate(rows, cols, angle):
    return cols * math.cos(angle) - rows * math.sin(angle)


def box_blur(image, radius):
    padded = np.pad(image, radius, mode="edge")
    out = np.zeros_like(image)
    size = 2 * radius + 1
    for dr in range(size):
        for dc in range(size):
            out += padded[dr:dr + image.shape[0], dc:dc + image.shape[1]]
    return out / (size * size)


def synthetic_plane(rng, height, width, chroma):
    """Deblocked test picture: gradient background with edges, stripes, texture and noise."""
    rows, cols = np.mgrid[0:height, 0:width].astype(np.float64)
    level = rng.uniform(300, 700)
    image = level + rng.uniform(-2.0, 2.0) * cols + rng.uniform(-2.0, 2.0) * rows
    image += rng.normal(0, 1.5, image.shape)

    # patches
    patches = max(6, int(height * width / (300 if not chroma else 220)))
    kinds = ["stripes", "stripes", "stripes", "edge", "edge", "texture", "noise", "flat", "checker",
             "extreme", "gentle"]
    for _ in range(patches):
        kind = kinds[rng.integers(len(kinds))]
        patch_height = int(rng.integers(6, 40 if not chroma else 20))
        patch_width = int(rng.integers(6, 40 if not chroma else 20))
        top = int(rng.integers(-4, height))
        left = int(rng.integers(-4, width))
        if kind == "flat":
            grid = 4 if chroma else 8
            top = (top // grid) * grid
            left = (left // grid) * grid
            patch_height = max(grid, (patch_height // grid) * grid)
            patch_width = max(grid, (patch_width // grid) * grid)
        r0, r1 = max(0, top), min(height, top + patch_height)
        c0, c1 = max(0, left), min(width, left + patch_width)
        if r0 >= r1 or c0 >= c1:
            continue
        pr = rows[r0:r1, c0:c1]
        pc = cols[r0:r1, c0:c1]
        base = rng.uniform(100, 900)
        angle = ANGLES[rng.integers(8)] + rng.uniform(-0.08, 0.08)
        amplitude = rng.uniform(15, 320) * (0.6 if chroma else 1.0)
        if kind == "stripes":
            period = rng.uniform(2.5, 12.0)
            phase = oriented_coordinate(pr, pc, angle) * 2 * math.pi / period + rng.uniform(0, 6.3)
            wave = np.sin(phase)
            if rng.random() < 0.5:
                wave = np.tanh(3 * wave)
            patch = base + amplitude * wave + rng.normal(0, rng.uniform(0, 6), pr.shape)
        elif kind == "edge":
            offset = rng.uniform(-6, 6)
            coordinate = oriented_coordinate(pr - (r0 + r1) / 2, pc - (c0 + c1) / 2, angle) + offset
            patch = np.where(coordinate > 0, base + amplitude, base - amplitude)
            patch = patch + rng.normal(0, rng.uniform(0.5, 8), pr.shape)
        elif kind == "texture":
            noise = rng.normal(0, amplitude, pr.shape)
            patch = base + box_blur(noise, int(rng.integers(1, 3))) * 2
        elif kind == "noise":
            patch = base + rng.normal(0, rng.uniform(3, 90), pr.shape)
        elif kind == "flat":
            patch = np.full(pr.shape, float(int(base)))
        elif kind == "checker":
            size = int(rng.integers(1, 4))
            patch = base + amplitude * (((pr // size + pc // size) % 2) * 2 - 1)
        elif kind == "extreme":
            low = rng.random() < 0.5
            patch = (rng.uniform(0, 40) if low else rng.uniform(985, 1023)) + rng.normal(0, 25, pr.shape)
        else:
            patch = base + rng.integers(-1, 2, pr.shape) * rng.integers(0, 2)
        image[r0:r1, c0:c1] = patch

    return np.clip(np.rint(image), 0, 1023).astype(np.int64)


def source_plane(rng, deblocked, sigma):
    noise = np.rint(rng.normal(0, sigma, deblocked.shape)).astype(np.int64)
    return np.clip(deblocked + noise, 0, 1023)


class Picture:
    """One frame of deblocked and source planes, padded to whole superblocks with random samples."""

    def __init__(self, rng, width, height, inverted=False):
        self.width = width
        self.height = height
        self.sb_cols = (width + 63) // 64
        self.sb_rows = (height + 63) // 64
        self.deblocked = []
        self.source = []
        sigma = rng.uniform(1.0, 4.0)
        for plane in range(3):
            size = 64 if plane == 0 else 32
            plane_width = width if plane == 0 else width // 2
            plane_height = height if plane == 0 else height // 2
            shape = (size * self.sb_rows, size * self.sb_cols)
            deblocked = rng.integers(0, 1024, shape)
            source = rng.integers(0, 1024, shape)
            inner = synthetic_plane(rng, plane_height, plane_width, plane > 0)
            if inverted:
                half = plane_height // 2
                inner[:half] = ((np.arange(half)[:, None] + np.arange(plane_width)[None, :]) % 2) * 1023
            deblocked[:plane_height, :plane_width] = inner
            source[:plane_height, :plane_width] = source_plane(rng, inner, sigma)
            if inverted:
                # large errors and targets reach the upper accumulator bits
                source[:plane_height, :plane_width] = 1023 - inner
            self.deblocked.append(deblocked)
            self.source.append(source)

    def beats(self, rng, which, tag, garbage):
        planes = self.deblocked if which == "dbk" else self.source
        words = []
        for sy in range(self.sb_rows):
            for sx in range(self.sb_cols):
                blocks = [planes[0][64 * sy:64 * sy + 64, 64 * sx:64 * sx + 64],
                          planes[1][32 * sy:32 * sy + 32, 32 * sx:32 * sx + 32],
                          planes[2][32 * sy:32 * sy + 32, 32 * sx:32 * sx + 32]]
                filler = rng.integers(0, 64, (model.SB_BEATS, 4)) if garbage else None
                words.append(model.pack_superblock(*blocks, filler=filler))
        data = np.concatenate(words)
        count = len(data)
        user = np.zeros(count, dtype=np.int64)
        last = np.zeros(count, dtype=np.int64)
        if garbage:
            user = rng.integers(0, 8, count) << 1
        user[0] = 1 | (tag & 7) << 1
        last[model.SB_BEATS - 1::model.SB_BEATS] = 1
        return BeatList(user, last, data)


class BeatList:
    def __init__(self, user, last, data):
        self.user = np.asarray(user, dtype=np.int64)
        self.last = np.asarray(last, dtype=np.int64)
        self.data = np.asarray(data, dtype=np.uint64)

    def __len__(self):
        return len(self.user)

    def __add__(self, other):
        return BeatList(np.concatenate([self.user, other.user]), np.concatenate([self.last, other.last]),
                        np.concatenate([self.data, other.data]))

    def slice(self, begin, end):
        return BeatList(self.user[begin:end].copy(), self.last[begin:end].copy(), self.data[begin:end].copy())

    def stream(self):
        return model.Stream(self.user, self.last, self.data)

    def words(self):
        return model.input_words(self.user, self.last, self.data)


def join(parts):
    result = parts[0]
    for part in parts[1:]:
        result = result + part
    return result


def junk_beats(rng, count):
    return BeatList(rng.integers(0, 8, count) << 1, np.zeros(count, dtype=np.int64),
                    rng.integers(0, 1 << 63, count, dtype=np.uint64))


# =============================================================================
# Configurations
# =============================================================================

def random_presets(rng):
    return [(int(rng.integers(0, 16)), int(rng.integers(0, 4)), int(rng.integers(0, 16)), int(rng.integers(0, 4)))
            for _ in range(8)]


def random_config(rng, width, height, damping=None, sgr=None):
    damping = int(rng.integers(3, 7)) if damping is None else damping
    sgr = SGR_SETS[rng.integers(len(SGR_SETS))] if sgr is None else sgr
    return model.encode_config(width, height, damping, sgr[0], sgr[1], random_presets(rng))


# =============================================================================
# Case output
# =============================================================================

class Case:
    def __init__(self, name):
        self.name = name
        self.folder = os.path.join(CASES_DIR, name)
        self.files = {}
        self.counts = []

    def write(self):
        if os.path.isdir(self.folder):
            shutil.rmtree(self.folder)
        os.makedirs(self.folder)
        for file_name, (values, digits, comment) in self.files.items():
            model.write_hex(os.path.join(self.folder, file_name), values, digits,
                            "%s: %s, written by model/gen_cases.py" % (self.name, comment))
        model.write_hex(os.path.join(self.folder, "counts.hex"), self.counts, 8,
                        "%s: counts, written by model/gen_cases.py" % self.name)

    def inputs(self, deblocked, source):
        self.files["dbk.hex"] = (deblocked.words(), 18, "deblocked beats {tuser, 3'b0, tlast, tdata}")
        self.files["src.hex"] = (source.words(), 18, "source beats {tuser, 3'b0, tlast, tdata}")

    def configs(self, file_name, configs, comment="register values per frame"):
        self.files[file_name] = ([w for c in configs for w in c], 8, comment)

    def expect(self, file_name, records, comment="expected record beats {3'b0, tuser, 3'b0, tlast, tdata}"):
        words = model.output_words(model.record_stream(records))
        self.files[file_name] = (words, 18, comment)
        return words

    def record_index(self, file_name, result):
        """Per frame: first record, record count, first beat, beat count."""
        values = []
        beat = 0
        first_beats = []
        for record in result.records:
            first_beats.append(beat)
            beat += len(record.beats)
        firsts = result.frame_first_record + [len(result.records)]
        for frame in range(len(result.frame_first_record)):
            first, after = firsts[frame], firsts[frame + 1]
            first_beat = first_beats[first] if first < len(first_beats) else beat
            after_beat = first_beats[after] if after < len(first_beats) else beat
            values += [first, after - first, first_beat, after_beat - first_beat]
        self.files[file_name] = (values, 8, "per frame: first record, records, first beat, beats")

    def standard_counts(self, deblocked, source, expect_words, frames, result):
        self.counts = [len(deblocked), len(source), len(expect_words), frames,
                       len(result.records), result.frame_count, result.framing_mismatches,
                       result.tag_mismatches]


def frame_set(rng, sizes, tags, garbage, inverted=()):
    """Beats of whole frames on both inputs, as lists per frame."""
    deblocked = []
    source = []
    for frame, ((width, height), tag) in enumerate(zip(sizes, tags)):
        picture = Picture(rng, width, height, inverted=frame in inverted)
        deblocked.append(picture.beats(rng, "dbk", tag, garbage))
        source.append(picture.beats(rng, "src", tag, garbage))
    return deblocked, source


def finish_case(case, deblocked, source, configs, result, extra=()):
    case.inputs(deblocked, source)
    case.configs("frames.hex", configs)
    words = case.expect("expect.hex", result.records)
    case.record_index("records.hex", result)
    case.standard_counts(deblocked, source, words, len(configs), result)
    case.counts += list(extra)
    return case, result


def simple_case(name, seed, sizes, configs, garbage=False, inverted=()):
    """Whole frames on both inputs, one record per superblock."""
    rng = np.random.default_rng(seed)
    deblocked_frames, source_frames = frame_set(rng, sizes, [f & 7 for f in range(len(sizes))], garbage, inverted)
    deblocked = join(deblocked_frames)
    source = join(source_frames)
    result = model.run_streams(deblocked.stream(), source.stream(), configs)
    return finish_case(Case(name), deblocked, source, configs, result)


# =============================================================================
# Cases
# =============================================================================

def case_workload():
    rng = np.random.default_rng(101)
    configs = [random_config(rng, 128, 128, damping=4, sgr=SGR_SETS[0])]
    return simple_case("workload", 1001, [(128, 128)], configs)


def case_narrow():
    rng = np.random.default_rng(102)
    configs = [random_config(rng, 64, 128, damping=3, sgr=SGR_SETS[1])]
    return simple_case("narrow", 1002, [(64, 128)], configs)


def case_odd_size():
    rng = np.random.default_rng(103)
    configs = [random_config(rng, 80, 112, damping=5, sgr=SGR_SETS[3])]
    return simple_case("odd_size", 1003, [(80, 112)], configs, garbage=True)


def case_presets():
    # every luma and chroma primary strength twice, every secondary code and damping
    rng = np.random.default_rng(104)
    primaries = rng.permutation(np.tile(np.arange(16), 2))
    chroma_primaries = rng.permutation(np.tile(np.arange(16), 2))
    secondaries = np.tile(np.arange(4), 8)
    chroma_secondaries = rng.permutation(np.tile(np.arange(4), 8))
    sgr = [SGR_SETS[0], SGR_SETS[9], (0, 4095), (4095, 0)]
    configs = []
    for frame in range(4):
        presets = []
        for p in range(8):
            i = 8 * frame + p
            presets.append((int(primaries[i]), int(secondaries[i]), int(chroma_primaries[i]),
                            int(chroma_secondaries[i])))
        if frame == 0:
            presets[0] = (0, 0, 0, 0)
            presets[7] = (15, 3, 15, 3)
        configs.append(model.encode_config(64, 64, 3 + frame, sgr[frame][0], sgr[frame][1], presets))
    return simple_case("presets", 1004, [(64, 64)] * 4, configs, inverted=(3,))


def case_backpressure():
    rng = np.random.default_rng(111)
    configs = [random_config(rng, 64, 64), random_config(rng, 64, 64)]
    return simple_case("backpressure", 1011, [(64, 64), (64, 64)], configs, garbage=True)


def case_core_reset():
    rng = np.random.default_rng(105)
    sizes = [(128, 64), (64, 64), (64, 64)]
    configs = [random_config(rng, w, h) for w, h in sizes]
    deblocked_frames, source_frames = frame_set(rng, sizes, [0, 1, 2], False)
    deblocked = join(deblocked_frames)
    source = join(source_frames)
    case = Case("core_reset")

    # records of frame 0 as if it ran to the end
    before = model.run_streams(deblocked_frames[0].stream(), source_frames[0].stream(), configs[:1])
    pre_words = case.expect("expect_pre.hex", before.records,
                            "records of frame 0 before the core reset (a prefix of them is seen)")

    # after the release both inputs skip to frame 1, and numbering starts again
    after = model.run_streams(deblocked.slice(1, len(deblocked)).stream(),
                              source.slice(1, len(source)).stream(), configs[1:])
    reset_beat = model.SB_BEATS + 768
    finish_case(case, deblocked, source, configs, after,
                [reset_beat, len(pre_words), len(before.records)])
    return case, after


def case_fabric_reset():
    rng = np.random.default_rng(106)
    sizes = [(64, 64)] * 3
    configs = [random_config(rng, w, h) for w, h in sizes]
    deblocked_frames, source_frames = frame_set(rng, sizes, [0, 1, 2], False)
    deblocked = join(deblocked_frames)
    source = join(source_frames)
    result = model.run_streams(deblocked.stream(), source.stream(), configs)
    return finish_case(Case("fabric_reset"), deblocked, source, configs, result, [2000])


def case_reset_commit():
    rng = np.random.default_rng(107)
    sizes = [(64, 64)] * 3
    configs = [random_config(rng, 64, 64), random_config(rng, 64, 64), list(model.RESET_REGISTERS)]
    deblocked_frames, source_frames = frame_set(rng, sizes, [0, 1, 2], False)
    deblocked = join(deblocked_frames)
    source = join(source_frames)
    result = model.run_streams(deblocked.stream(), source.stream(), configs)
    return finish_case(Case("reset_commit"), deblocked, source, configs, result)


def case_commit_race():
    rng = np.random.default_rng(108)
    commits = [random_config(rng, 64, 64, damping=d, sgr=SGR_SETS[s]) for d, s in ((3, 0), (6, 9), (4, 4), (5, 2))]
    early = [commits[0], commits[1], commits[1], commits[2], commits[3]]
    late = [commits[0], commits[0], commits[1], commits[1], commits[2]]
    deblocked_frames, source_frames = frame_set(rng, [(64, 64)] * 5, range(5), False)
    deblocked = join(deblocked_frames)
    source = join(source_frames)
    result = model.run_streams(deblocked.stream(), source.stream(), early)
    alternative = model.run_streams(deblocked.stream(), source.stream(), late)
    case = Case("commit_race")
    case.configs("commits.hex", commits, "configurations C0 to C3 to commit, in order")
    case.configs("frames_alt.hex", late, "register values per frame when each racing commit is late")
    alt_words = case.expect("expect_alt.hex", alternative.records,
                            "expected record beats when each racing commit is late")
    return finish_case(case, deblocked, source, early, result, [len(alt_words)])


def case_framing(name, seed, faulty):
    """Framing faults on one input ("dbk" or "src"); the other input sends whole frames."""
    rng = np.random.default_rng(seed)
    faults = ["early", "late", "restart", "junk"]
    if faulty == "src":
        faults += ["both_early"]
    faults += ["first_beat", "tuser", "late_last"]
    if faulty == "src":
        faults += ["both_inputs"]
    wide = {"restart", "late_last", "both_inputs"}
    sizes = [(128, 64) if fault in wide else (64, 64) for fault in faults]
    count = len(sizes)
    configs = [random_config(rng, w, h) for w, h in sizes]
    deblocked_frames, source_frames = frame_set(rng, sizes, [f & 7 for f in range(count)], True)
    bad = deblocked_frames if faulty == "dbk" else source_frames
    other = source_frames if faulty == "dbk" else deblocked_frames
    sb = model.SB_BEATS

    for frame, fault in enumerate(faults):
        # early tlast in superblock 0
        if fault == "early":
            bad[frame] = bad[frame].slice(0, 401)
            bad[frame].last[400] = 1

        # late tlast in superblock 0, ten beats late
        if fault == "late":
            extra = junk_beats(rng, 10)
            extra.last[-1] = 1
            bad[frame].last[sb - 1] = 0
            bad[frame] = bad[frame] + extra

        # the sender restarts with the next frame at beat 700 of superblock 1
        if fault == "restart":
            bad[frame] = bad[frame].slice(0, sb + 700)

        # the frame ends, then a run of beats without a frame start
        if fault == "junk":
            bad[frame] = bad[frame] + junk_beats(rng, 37)

        # early tlast at the same beat on both inputs, one error record
        if fault == "both_early":
            for frames in (bad, other):
                frames[frame] = frames[frame].slice(0, 901)
                frames[frame].last[900] = 1

        # tuser again on beat 5, where the sender restarts with the next frame
        if fault == "tuser":
            bad[frame] = bad[frame].slice(0, 5)

        # late tlast in the last superblock, three beats late
        if fault == "late_last":
            extra = junk_beats(rng, 3)
            extra.last[-1] = 1
            bad[frame].last[2 * sb - 1] = 0
            bad[frame] = bad[frame] + extra

        # tlast on the frame's first beat
        if fault == "first_beat":
            bad[frame] = bad[frame].slice(0, 1)
            bad[frame].last[0] = 1

        # the deblocked input fails in superblock 0 and the source in superblock 1
        if fault == "both_inputs":
            other[frame] = other[frame].slice(0, 200)
            other[frame].last[199] = 1
            other[frame] = other[frame] + junk_beats(rng, 50)
            bad[frame].last[sb + 50] = 1

    deblocked = join(deblocked_frames)
    source = join(source_frames)
    result = model.run_streams(deblocked.stream(), source.stream(), configs)
    return finish_case(Case(name), deblocked, source, configs, result)


def case_frame_tags():
    rng = np.random.default_rng(112)
    count = 12
    deblocked_skips = {0, 3, 4, 5}
    source_skips = {1, 7, 8, 9, 10}
    deblocked_frames, source_frames = frame_set(rng, [(64, 64)] * count, [f & 7 for f in range(count)], True)
    deblocked = join([f for i, f in enumerate(deblocked_frames) if i not in deblocked_skips])
    source = join([f for i, f in enumerate(source_frames) if i not in source_skips])
    joint = [i for i in range(count) if i not in deblocked_skips | source_skips]
    configs = [random_config(rng, 64, 64) for _ in joint]
    result = model.run_streams(deblocked.stream(), source.stream(), configs)
    return finish_case(Case("frame_tags"), deblocked, source, configs, result)


def case_slot_errors():
    """Error records in both slots, so that slot 1 holds an old error position."""
    rng = np.random.default_rng(113)
    sizes = [(64, 64), (128, 64), (64, 64), (64, 64)]
    configs = [random_config(rng, w, h) for w, h in sizes]
    deblocked_frames, source_frames = frame_set(rng, sizes, [f & 7 for f in range(len(sizes))], True)
    sb = model.SB_BEATS

    # frames 0 (slot 0) and 2 (slot 0): tlast on the frame start of both inputs
    for frame in (0, 2):
        for frames in (deblocked_frames, source_frames):
            frames[frame] = frames[frame].slice(0, 1)
            frames[frame].last[0] = 1

    # frame 1 (slot 1): early tlast at beat 100 of superblock 1 on both inputs
    for frames in (deblocked_frames, source_frames):
        frames[1] = frames[1].slice(0, sb + 101)
        frames[1].last[sb + 100] = 1

    # frame 3 (slot 1): the source is whole and the deblocked tlast ten beats late
    extra = junk_beats(rng, 10)
    extra.last[-1] = 1
    deblocked_frames[3].last[sb - 1] = 0
    deblocked_frames[3] = deblocked_frames[3] + extra

    deblocked = join(deblocked_frames)
    source = join(source_frames)
    result = model.run_streams(deblocked.stream(), source.stream(), configs)
    return finish_case(Case("slot_errors"), deblocked, source, configs, result)


CASES = {
    "workload": case_workload,
    "narrow": case_narrow,
    "odd_size": case_odd_size,
    "presets": case_presets,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "reset_commit": case_reset_commit,
    "commit_race": case_commit_race,
    "framing_dbk": lambda: case_framing("framing_dbk", 1009, "dbk"),
    "framing_src": lambda: case_framing("framing_src", 1010, "src"),
    "backpressure": case_backpressure,
    "frame_tags": case_frame_tags,
    "slot_errors": case_slot_errors,
}


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases")
    parser.add_argument("cases", nargs="*", help="cases to write (default all)")
    args = parser.parse_args()
    names = args.cases or list(CASES)
    total = time.time()
    for name in names:
        start = time.time()
        case, result = CASES[name]()
        case.write()
        size = sum(os.path.getsize(os.path.join(case.folder, f)) for f in os.listdir(case.folder))
        print("%-14s records %4d  frames %2d  %8d bytes  %5.1f s" %
              (name, len(result.records), result.frame_count, size, time.time() - start))
    print("total %.1f s" % (time.time() - total))


if __name__ == "__main__":
    main()
