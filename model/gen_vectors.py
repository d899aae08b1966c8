#!/usr/bin/env python3
# ------------------------------------------------------------------
# gen_vectors.py  Writes the testbench stimulus and expected pixels
# ------------------------------------------------------------------

import argparse
import math
import os
import sys

# Single-threaded numpy on the shared machine
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import mvbf_model as model
import phantom

CASES_DIR = os.path.join(model.ROOT, "tests", "cases")

FRAME_FIRST  = model.HEADER_FRAME_FIRST
COLUMN_FIRST = model.HEADER_COLUMN_FIRST
COLUMN_LAST  = model.HEADER_COLUMN_LAST

SAMPLE = 65536


# ---- Configuration -----------------------------------------------

def make_config(**changes):
    cos, sin = phantom.angle_registers()
    config = {
        "pixels": 64,
        "load":   0x100,
        "z0":     64 * SAMPLE,
        "dz":     SAMPLE,
        "x0":     -SAMPLE * 3 // 2,
        "dx":     3 * SAMPLE,
        "cos":    cos,
        "sin":    sin,
    }
    config.update(changes)
    return config


def config_registers(config):
    registers = {
        model.REG_TILE_PIXELS: config["pixels"] & 0xFF,
        model.REG_LOAD_FRAC:   config["load"] & 0xFFFF,
        model.REG_Z0:          config["z0"] & model.MASK32,
        model.REG_DZ:          config["dz"] & model.MASK32,
        model.REG_X0:          config["x0"] & model.MASK32,
        model.REG_DX:          config["dx"] & model.MASK32,
    }
    for a in range(model.ANGLES):
        registers[model.REG_COS + a] = config["cos"][a] & 0xFFFF
        registers[model.REG_SIN + a] = config["sin"][a] & 0xFFFF
    return registers


def write_config(session, config, only=None):
    for addr, value in config_registers(config).items():
        if only is None or addr in only:
            session.write(addr, value)


# ---- Tile planning -----------------------------------------------

class TilePlan:
    def __init__(self, flags, x, delays):
        self.flags  = flags
        self.x      = x
        self.delays = delays
        self.bases  = None

    @property
    def column_x(self):
        return model.signed(self.x, 32) / SAMPLE


class DelayTrack:
    """Follows the delay generator so that tile bases match its sample indices."""

    def __init__(self, config):
        self.config = config
        self.x = 0
        self.delays = [0] * model.ANGLES
        self.steps = [0] * model.ANGLES

    def tile(self, flags):
        config = self.config
        pixels = config["pixels"] or 256
        frame_first = bool(flags & FRAME_FIRST)
        if flags & (FRAME_FIRST | COLUMN_FIRST):
            self.x = model.column_position(self.x, config["x0"], config["dx"], frame_first)
            for a in range(model.ANGLES):
                self.steps[a] = model.column_step(config["dz"] & model.MASK32, config["cos"][a])
                self.delays[a] = model.column_start(config["z0"] & model.MASK32, self.x,
                                                    config["cos"][a], config["sin"][a])
        delays = []
        for _ in range(pixels):
            delays.append(list(self.delays))
            self.delays = [(d + s) & model.MASK32 for d, s in zip(self.delays, self.steps)]
        return TilePlan(flags, self.x, delays)


def fit_bases(plan):
    bases = []
    for a in range(model.ANGLES):
        indices = [pixel[a] >> 16 for pixel in plan.delays]
        low, high = min(indices), max(indices)
        if high - low > model.WINDOW_LAST:
            raise ValueError(f"angle {a}: tile spans {high - low} samples")
        base = low - (model.WINDOW_LAST - (high - low)) // 2
        bases.append(min(max(base, 0), 65535 - 255))
    plan.bases = bases
    return plan


def frame_flags(columns, tiles):
    flags = []
    for column in range(columns):
        for tile in range(tiles):
            value = 0
            if tile == 0:
                value |= FRAME_FIRST if column == 0 else COLUMN_FIRST
            if tile == tiles - 1:
                value |= COLUMN_LAST
            flags.append(value)
    return flags


def plan_frame(track, columns, tiles):
    return [fit_bases(track.tile(flags)) for flags in frame_flags(columns, tiles)]


# ---- Beats -------------------------------------------------------

class BeatSource:
    """Builds tile beats with varied content in the ignored header bits."""

    def __init__(self):
        self.sequence = 0

    def header(self, angle, flags, base):
        ignored = ((self.sequence * 0x9E3779B1) & model.MASK32) << 32
        ignored |= ((angle * 37 + self.sequence) & 0x1FF) << 7
        if angle:
            flags = (angle * 3 + self.sequence) & 0x70
        return ignored | ((base & 0xFFFF) << 16) | flags | angle

    def tile(self, flags, bases, samples):
        self.sequence += 1
        beats = []
        for a in range(model.ANGLES):
            beats.append((1, 0, self.header(a, flags, bases[a])))
            segment = samples[a]
            for j in range(model.SEGMENT_BEATS):
                low = model.sample_to_word(segment[2 * j])
                high = model.sample_to_word(segment[2 * j + 1])
                beats.append((0, 0, (high << 32) | low))
        beats[-1] = (0, 1, beats[-1][2])
        return beats


def segment_start(angle):
    return angle * (model.SEGMENT_BEATS + 1)


# ---- Sample data -------------------------------------------------

def phantom_samples(scene, config, plans, frames=1):
    raw = []
    for _ in range(frames):
        for plan in plans:
            raw.append(scene.acquire(plan.column_x, config["cos"], config["sin"], plan.bases))
    gain = phantom.peak_gain(raw)
    return [phantom.quantize(tile, gain) for tile in raw]


def random_samples(rng, level):
    re = rng.integers(-level, level + 1, (model.ANGLES, model.TILE_SAMPLES))
    im = rng.integers(-level, level + 1, (model.ANGLES, model.TILE_SAMPLES))
    return [[(int(r), int(i)) for r, i in zip(row_re, row_im)] for row_re, row_im in zip(re, im)]


def constant_samples(value):
    return [[value] * model.TILE_SAMPLES for _ in range(model.ANGLES)]


def scene_for(config, plans, seed, **options):
    xs = [plan.column_x for plan in plans]
    column_pixels = sum(len(plan.delays) for plan in plans) / len(set(xs))
    top = (config["z0"] & model.MASK32) / SAMPLE
    depth = column_pixels * config["dz"] / SAMPLE
    points = [(min(xs), top + 0.3 * depth, 12.0), (max(xs), top + 0.7 * depth, 12.0)]
    cyst = (0.5 * (min(xs) + max(xs)), top + 0.5 * depth, 0.15 * depth)
    return phantom.Scene((min(xs), max(xs)), (top, top + depth), seed,
                         points=points, cyst=cyst, **options)


# ---- Runs --------------------------------------------------------

def send_tiles(session, source, plans, samples):
    for plan, data in zip(plans, samples):
        session.beats(source.tile(plan.flags, plan.bases, data))


def steady_frames(pixels, frames, columns, tiles, seed):
    session = model.Session()
    source = BeatSource()
    config = make_config(pixels=pixels)
    write_config(session, config)
    session.commit()

    track = DelayTrack(config)
    plans = plan_frame(track, columns, tiles)
    scene = scene_for(config, plans, seed)
    samples = phantom_samples(scene, config, plans, frames)
    for frame in range(frames):
        count = len(plans)
        send_tiles(session, source, plans, samples[frame * count:(frame + 1) * count])
    session.wait()
    session.note("tile_pixels", pixels)
    session.note("frames", frames)
    return session


def run_workload():
    return steady_frames(56, 2, 2, 2, 101)


def run_bound():
    cycles = model.pixel_cycles(model.SUBARRAY_LEN)
    pixels = math.ceil(model.TILE_BEATS / cycles) + 1
    return steady_frames(pixels, 2, 2, 2, 102)


def run_drain():
    return steady_frames(40, 1, 1, 2, 103)


def run_backpressure():
    rng = np.random.default_rng(104)
    session = model.Session()
    source = BeatSource()
    config = make_config(pixels=32, dz=SAMPLE * 3 // 2)
    write_config(session, config)
    session.commit()
    plans = plan_frame(DelayTrack(config), 2, 2)
    send_tiles(session, source, plans, [random_samples(rng, 12000) for _ in plans])
    session.wait()
    session.note("tile_pixels", 32)
    return session


def run_core_reset():
    session = model.Session()
    source = BeatSource()
    config = make_config(pixels=32)
    write_config(session, config)
    session.commit()

    # Traffic, reset in the third tile
    plans = plan_frame(DelayTrack(config), 1, 3)
    samples = phantom_samples(scene_for(config, plans, 105), config, plans)
    send_tiles(session, source, plans[:1], samples[:1])
    session.wait(1)
    session.write(model.REG_TILE_PIXELS, 0x10)
    send_tiles(session, source, plans[1:2], samples[1:2])
    beats = source.tile(plans[2].flags, plans[2].bases, samples[2])
    session.beats(beats[:700])
    session.core_reset(16)

    # Registers back at reset values
    session.read(model.REG_TILE_PIXELS, 0x40)
    session.read(model.REG_LOAD_FRAC, 0x100)
    session.read(model.REG_STATUS, 0)
    session.read(model.REG_BAD_TILES, 0)

    # Two fresh tiles
    config = make_config(pixels=24, x0=SAMPLE)
    write_config(session, config)
    session.commit()
    plans = plan_frame(DelayTrack(config), 1, 2)
    samples = phantom_samples(scene_for(config, plans, 106), config, plans)
    send_tiles(session, source, plans, samples)
    session.wait()
    session.read(model.REG_WINDOW_MISSES, 0)

    # One-edge pulse while the engine holds pixels of a new frame. After the
    # third pixel a result of slot 0 is still in the MAC pipeline.
    plans = plan_frame(DelayTrack(config), 1, 1)
    samples = phantom_samples(scene_for(config, plans, 107), config, plans)
    taken = session.received
    send_tiles(session, source, plans, samples)
    session.wait(taken + 3)
    session.core_reset(1)

    # One fresh tile after it
    session.read(model.REG_TILE_PIXELS, 0x40)
    write_config(session, config)
    session.commit()
    plans = plan_frame(DelayTrack(config), 1, 1)
    samples = phantom_samples(scene_for(config, plans, 108), config, plans)
    send_tiles(session, source, plans, samples)
    session.wait()
    session.read(model.REG_WINDOW_MISSES, 0)

    # One-edge pulse after the pixel stream has been stalled for 600 core
    # cycles: the output, the engine and the pixel bus are full, and the
    # delay generator holds its next pixel's requests in the banks until the
    # bus is free. Nothing of it may leave after the reset.
    plans = plan_frame(DelayTrack(config), 1, 1)
    samples = phantom_samples(scene_for(config, plans, 109), config, plans)
    taken = session.received
    send_tiles(session, source, plans, samples)
    session.wait(taken + 2)
    session.core_reset(1, stall=600)

    # One fresh tile after it
    session.read(model.REG_TILE_PIXELS, 0x40)
    write_config(session, config)
    session.commit()
    plans = plan_frame(DelayTrack(config), 1, 1)
    samples = phantom_samples(scene_for(config, plans, 110), config, plans)
    send_tiles(session, source, plans, samples)
    session.wait()
    session.read(model.REG_WINDOW_MISSES, 0)
    session.note("tile_pixels", 24)
    return session


def run_config_change():
    session = model.Session()
    source = BeatSource()
    old = make_config(pixels=24)
    cos, sin = phantom.angle_registers(10.0)
    new = make_config(pixels=20, load=0x200, cos=cos, sin=sin)
    track = DelayTrack(old)

    # Frame A
    write_config(session, old)
    session.commit()
    plans = plan_frame(track, 1, 2)
    scene = scene_for(old, plans, 107)
    send_tiles(session, source, plans, phantom_samples(scene, old, plans))
    session.wait(1)

    # Frame B starts between the COS and the SIN writes
    cos_registers = [model.REG_COS + a for a in range(model.ANGLES)]
    write_config(session, new, only=cos_registers)
    plans = plan_frame(track, 1, 2)
    samples = phantom_samples(scene, old, plans)
    send_tiles(session, source, plans[:1], samples[:1])
    session.wait(session.frame_first_pixel)
    others = [addr for addr in config_registers(new) if addr not in cos_registers]
    write_config(session, new, only=others)
    session.commit()
    send_tiles(session, source, plans[1:], samples[1:])
    session.wait()
    session.read(model.REG_STATUS, 1)
    session.read(model.REG_COS, new["cos"][0] & 0xFFFF)

    # Frame C on the new values
    track.config = new
    plans = plan_frame(track, 1, 2)
    send_tiles(session, source, plans, phantom_samples(scene, new, plans))
    session.wait()
    session.read(model.REG_STATUS, 0)
    session.read(model.REG_TILE_PIXELS, 20)
    return session


def run_malformed():
    rng = np.random.default_rng(108)
    session = model.Session()
    source = BeatSource()
    config = make_config(pixels=16)
    write_config(session, config)
    session.commit()

    track = DelayTrack(config)
    flags = [FRAME_FIRST] + [0] * 13 + [COLUMN_LAST]
    plans = [fit_bases(track.tile(value)) for value in flags]
    samples = phantom_samples(scene_for(config, plans, 108), config, plans)
    tiles = [source.tile(plan.flags, plan.bases, data) for plan, data in zip(plans, samples)]

    # Wrong angle in segment 5
    wrong = list(tiles[1])
    tuser, tlast, data = wrong[segment_start(5)]
    wrong[segment_start(5)] = (tuser, tlast, (data & ~0xF) | 6)

    # Long segment 3
    long_segment = list(tiles[3])
    long_segment.insert(segment_start(4), long_segment[segment_start(4) - 1])

    # Short segment 7 cut by the next angle 0 header
    short_zero = tiles[5][:segment_start(7) + 1 + 100]

    # Short segment 9 followed by the angle 10 header
    short_next = tiles[7][:segment_start(9) + 1 + 60] + tiles[7][segment_start(10):]

    # Early tlast in segment 9
    early = list(tiles[9])
    tuser, tlast, data = early[segment_start(9) + 41]
    early[segment_start(9) + 41] = (tuser, 1, data)

    # Missing tlast
    missing = list(tiles[11])
    missing[-1] = (0, 0, missing[-1][2])

    # Junk while waiting for a tile start
    junk = [(0, 0, int(rng.integers(0, 2 ** 63))) for _ in range(20)]
    junk += [(1, 0, 0x0003), (0, 1, 0x1234), (1, 1, 0x0005), (0, 0, 0)]

    sequence = [tiles[0], wrong, tiles[2], long_segment, tiles[4], short_zero, tiles[6],
                short_next, tiles[8], early, tiles[10], missing, tiles[12], junk, tiles[13],
                tiles[14]]
    for index, beats in enumerate(sequence):
        session.comment(f"tile group {index}")
        session.beats(beats)
    session.wait()

    # Status and counters
    session.read(model.REG_BAD_TILES, 6)
    session.read(model.REG_STATUS, 2)
    session.read(model.REG_WINDOW_MISSES, 0)
    session.write(model.REG_STATUS, 2)
    session.read(model.REG_STATUS, 0)
    session.write(model.REG_BAD_TILES, 0)
    session.read(model.REG_BAD_TILES, 0)
    session.note("tile_pixels", 16)
    return session


def run_malformed_storm():
    session = model.Session()
    source = BeatSource()
    config = make_config(pixels=20)
    write_config(session, config)
    session.commit()

    track = DelayTrack(config)
    first = fit_bases(track.tile(FRAME_FIRST))
    good = phantom_samples(scene_for(config, [first], 109), config, [first])[0]
    session.beats(source.tile(first.flags, first.bases, good))

    # Bad tiles back to back
    def header(flags, angle=0):
        return source.header(angle, flags, 0x100)

    data = [(0, 0, 0x0001000200030004 * (n + 1)) for n in range(model.SEGMENT_BEATS + 1)]
    storm = []
    for flags in (0, COLUMN_LAST, COLUMN_FIRST, 0, COLUMN_FIRST | COLUMN_LAST, 0, 0, 0):
        storm.append([(1, 0, header(flags))])
    storm.append([(1, 0, header(0))] + data[:5] + [(1, 0, header(0, 3))])
    storm.append([(1, 1, header(0))])
    storm.append([(1, 0, header(0))] + data)
    storm.append([(1, 0, header(COLUMN_FIRST))] + data[:128] + [(1, 0, header(0, 2))])
    storm.append([(1, 0, header(0))] + data[:29] + [(0, 1, 0x55)])
    storm.append([(1, 0, header(COLUMN_LAST))] + data[:128] + [(1, 1, header(0, 1))])
    storm.append([(1, 0, header(0))] + data[:3] + [(1, 0, header(0, 1))] + data[:7])
    storm.append([(1, 0, header(0)), (1, 0, header(0, 1))])
    for flags in (0, COLUMN_FIRST, COLUMN_LAST) * 3 + (0,):
        storm.append([(1, 0, header(flags))])
    for beats in storm:
        track.tile(beats[0][2] & 0x70)
        session.beats(beats)

    # Good tile after the storm
    last = fit_bases(track.tile(COLUMN_FIRST | COLUMN_LAST))
    good = phantom_samples(scene_for(config, [last], 110), config, [last])[0]
    session.beats(source.tile(last.flags, last.bases, good))
    session.wait()
    session.read(model.REG_BAD_TILES, len(storm))
    session.read(model.REG_STATUS, 2)
    session.note("tile_pixels", 20)
    return session


# Quarter-turn phase ramp over the angles with angle 14 off the ramp. At
# LOAD_FRAC 1 the forward solve gives u[2] of 25.0 and 9.4, so the MAC
# multiplier sees Booth digit 10 codes 011 and 001, which no other run reaches.
NEAR_SINGULAR = [
    [( -24, -199), (-201,    1), ( -22,  198), ( 197,   42), (  63, -190), (-182,  -83),
     (-102,  173), ( 160,  121), ( 136, -145), (-130, -152), (-165,  117), (  91,  177),
     ( 185,  -74), ( -44, -177), (-307,   -7), (-124,  224)],
    [( -23, -194), (-195,   -3), ( -24,  194), ( 194,   39), (  64, -187), (-183,  -83),
     ( -98,  173), ( 159,  116), ( 138, -145), (-130, -153), (-162,  113), (  93,  174),
     ( 185,  -77), ( -43, -176), (-307,   -6), (-123,  220)],
]


def run_loading():
    session = model.Session()
    source = BeatSource()
    for index, load in enumerate((0x0000, 0xFFFF, 0x0100)):
        config = make_config(pixels=24, load=load)
        if index:
            session.wait(session.frame_first_pixel)
        write_config(session, config)
        session.commit()
        plans = plan_frame(DelayTrack(config), 1, 3)
        speckle = phantom_samples(scene_for(config, plans[:1], 111 + index), config, plans[:1])[0]
        samples = [speckle, constant_samples((0, 0)), constant_samples((32767, -32768))]
        send_tiles(session, source, plans, samples)

    # Near-singular covariance, one pixel value per tile
    config = make_config(pixels=24, load=0x0001)
    session.wait(session.frame_first_pixel)
    write_config(session, config)
    session.commit()
    plans = plan_frame(DelayTrack(config), 1, len(NEAR_SINGULAR))
    samples = [[[value] * model.TILE_SAMPLES for value in pixel] for pixel in NEAR_SINGULAR]
    send_tiles(session, source, plans, samples)
    session.wait()
    session.note("tile_pixels", 24)
    return session


def run_delay_range():
    rng = np.random.default_rng(114)
    session = model.Session()
    source = BeatSource()

    # Deep steps push every angle out of its window at both ends
    config = make_config(pixels=48, dz=3 * SAMPLE)
    write_config(session, config)
    session.commit()
    track = DelayTrack(config)
    for flags in frame_flags(1, 2):
        plan = track.tile(flags)
        plan.bases = [(plan.delays[a % 7][a] >> 16) for a in range(model.ANGLES)]
        session.beats(source.tile(plan.flags, plan.bases, random_samples(rng, 20000)))
    session.wait()
    session.read(model.REG_WINDOW_MISSES)
    session.write(model.REG_WINDOW_MISSES, 0)

    # COS and SIN at their extremes
    cos = [0x7FFF, 0x8000, 0x0000, 0xC000, 0x4000, 0x7FFE, 0x8001, 0x3FFF,
           0x7FFF, 0x8000, 0x2000, 0xE000, 0x4000, 0x0001, 0xFFFF, 0x6000]
    sin = [0x7FFF, 0x8000, 0x7FFF, 0x8000, 0x0000, 0x4000, 0xC000, 0x0001,
           0x8000, 0x7FFF, 0xFFFF, 0x2000, 0x7FFF, 0x8000, 0x0000, 0x5A82]
    config = make_config(pixels=32, z0=0x00800000, dz=SAMPLE // 2, x0=0x40000000,
                         dx=-0x7FFF0000, cos=[model.signed(c, 16) for c in cos],
                         sin=[model.signed(s, 16) for s in sin])
    write_config(session, config)
    session.commit()
    track = DelayTrack(config)
    for flags in frame_flags(2, 1):
        plan = track.tile(flags)
        plan.bases = [max(0, (plan.delays[0][a] >> 16) - 10) for a in range(model.ANGLES)]
        session.beats(source.tile(plan.flags, plan.bases, random_samples(rng, 20000)))
    session.wait()
    session.read(model.REG_WINDOW_MISSES)
    session.write(model.REG_WINDOW_MISSES, 0)

    # Window edges with a fixed delay: index = SIN, fraction 0x80
    pairs = [(100, 101), (100, 100), (100, 99), (300, 47), (300, 46), (300, 45), (300, 44),
             (0, 65535), (65535, 0), (65535, 65281), (65535, 65280), (0, 0), (32768, 0),
             (1, 65535), (254, 0), (65534, 65534)]
    config = make_config(pixels=8, z0=0x4000, dz=0, x0=0x40000000, dx=0,
                         cos=[0x4000] * model.ANGLES,
                         sin=[model.signed(index, 16) for index, _ in pairs])
    write_config(session, config)
    session.commit()
    plan = DelayTrack(config).tile(FRAME_FIRST | COLUMN_LAST)
    session.beats(source.tile(plan.flags, [base for _, base in pairs], random_samples(rng, 32767)))
    session.wait()
    session.read(model.REG_WINDOW_MISSES)
    return session


RUNS = {
    "workload":        run_workload,
    "backpressure":    run_backpressure,
    "core_reset":      run_core_reset,
    "config_change":   run_config_change,
    "malformed":       run_malformed,
    "malformed_storm": run_malformed_storm,
    "loading":         run_loading,
    "delay_range":     run_delay_range,
    "drain":           run_drain,
    "bound":           run_bound,
}


# ---- Output ------------------------------------------------------

def banner(name, generator="model/gen_vectors.py"):
    rule = "# " + "-" * 66
    return [rule, f"# {name}  Generated by {generator}, do not edit", rule]


def write_run(directory, name, session):
    beats = sum(line.startswith("B ") for line in session.stim)
    if beats > 40000:
        raise ValueError(f"{name}: {beats} beats")
    pixels = sum(item.startswith("P ") for item in session.expect)
    notes = [f"N subarray_length {session.slice.length}", f"N pixels {pixels}",
             f"N beats {beats}"] + session.notes

    with open(os.path.join(directory, name + ".stim"), "w") as handle:
        handle.write("\n".join(banner(name + ".stim") + session.stim) + "\n")
    with open(os.path.join(directory, name + ".expect"), "w") as handle:
        handle.write("\n".join(banner(name + ".expect") + notes + session.expect) + "\n")
    return beats, pixels


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASES_DIR)
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        beats, pixels = write_run(args.out, name, RUNS[name]())
        print(f"{name:16s} {beats:6d} beats {pixels:5d} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
