# ------------------------------------------------------------------
# test_model.py  Self-tests of the MVBF reference model
# ------------------------------------------------------------------

import filecmp
import math
import os
import random
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import float_ref
import gen_vectors
import mvbf_model as model
import unit_vectors

CASES = os.path.join(ROOT, "tests", "cases")


# ---- Parameters --------------------------------------------------

def test_subarray_len_from_include():
    assert model.SUBARRAY_LEN in (3, 4, 5)
    assert model.read_subarray_len() == model.SUBARRAY_LEN


def test_subarray_len_missing_fails(tmp_path):
    broken = tmp_path / "params.vh"
    broken.write_text("localparam integer ANGLES = 16;\n")
    with pytest.raises(ValueError):
        model.read_subarray_len(str(broken))


def test_mean_gain():
    assert [model.mean_gain(length) for length in (3, 4, 5)] == [74898, 80660, 87381]


# ---- Reciprocal square root --------------------------------------

def test_rsqrt_table_matches_formula():
    table = [math.floor(2 ** 16 / math.sqrt((i + 64.5) / 64) + 0.5) for i in range(192)]
    assert model.RSQRT_TABLE == table


def reference_rsqrt(value):
    value = max(value, 1)
    left = 22 - (value.bit_length() - 1)
    left += left % 2
    mantissa = value << left
    y0 = model.RSQRT_TABLE[mantissa // 65536 - 64]
    q = mantissa * (y0 * y0 // 65536) // 2 ** 22
    y1 = y0 * (196608 - q) // 131072
    h = (left - 6) // 2
    return min(y1 * 2 ** h if h >= 0 else y1 // 2 ** -h, 2 ** 23 - 1)


def test_rsqrt_against_transcription():
    rng = random.Random(5)
    values = [rng.randrange(-2 ** 23, 2 ** 23) for _ in range(20000)] + list(range(-4, 70000))
    for value in values:
        assert model.rsqrt(value) == reference_rsqrt(value), value


def test_rsqrt_accuracy():
    rng = random.Random(6)
    for value in [rng.randrange(1, 2 ** 23) for _ in range(50000)]:
        ideal = 2 ** 24 / math.sqrt(value)
        result = model.rsqrt(value)
        if ideal >= 2 ** 23 - 1:
            assert result == 2 ** 23 - 1
        elif ideal >= 2 ** 15:
            assert abs(result - ideal) / ideal < 2 ** -14, value
        else:
            assert abs(result - ideal) <= 1.5, value


def test_rsqrt_corners():
    assert model.rsqrt(0) == model.rsqrt(1) == model.rsqrt(-5) == 2 ** 23 - 1
    assert model.rsqrt(65536) == 65535
    assert model.rsqrt(2 ** 18) == 32767
    with pytest.raises(ValueError):
        model.rsqrt(2 ** 23)


# ---- Delay, window and interpolation -----------------------------

def test_delay_normal_incidence():
    assert model.column_step(0x18000, 0x4000) == 0x30000
    assert model.column_start(5 << 16, 123, 0x4000, 0) == 10 << 16


def test_delay_lateral_floor_and_wrap():
    assert model.column_start(0, (-1) & model.MASK32, 0x4000, 1) == model.MASK32
    assert model.column_step(0x10000, 0x8000) == (-0x10000) & model.MASK32
    assert model.column_position(5, 7, 3, True) == 7
    assert model.column_position(model.MASK32, 7, 3, False) == 2


def test_window_edges():
    assert model.window_offset(300, 46) == 254
    assert model.window_offset(300, 45) is None
    assert model.window_offset(100, 101) is None
    assert model.window_offset(0, 65535) is None
    assert model.window_offset(65535, 0) is None


def test_interpolation():
    assert model.interpolate((1000, -7), (-5, 9), 0) == (1000, -7)
    assert model.interpolate((1, 2), (2, 3), 128) == (2, 3)
    assert model.interpolate((-1, -2), (-2, -3), 128) == (-1, -2)
    assert model.interpolate((32767, -32768), (32767, -32768), 255) == (32767, -32768)


# ---- Covariance, engine and weight apply -------------------------

def random_angles(rng, level):
    return [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(model.ANGLES)]


@pytest.mark.parametrize("length", [3, 4, 5])
def test_covariance_normalization(length):
    rng = random.Random(length)
    for load in (0, 0x100, 0xFFFF):
        for level in (1, 100, 32767):
            a, z = model.covariance(random_angles(rng, level), load, length)
            trace = sum(a[j][j][0] for j in range(length))
            assert 2 ** 15 <= trace < 2 ** 16
            assert all(a[j][j][1] == 0 for j in range(length))
            assert all(abs(part) < 2 ** 23 for row in a for entry in row for part in entry)
            assert all(abs(part) < 2 ** 20 for entry in z for part in entry)


@pytest.mark.parametrize("length", [3, 4, 5])
def test_engine_diagonal(length):
    a = [[(16384, 0) if i == j else (0, 0) for j in range(i + 1)] for i in range(length)]
    w = model.engine(a)
    assert all(abs(wi[0] - 65536 // length) <= 2 and wi[1] == 0 for wi in w)


@pytest.mark.parametrize("length", [3, 4, 5])
def test_equal_echo_keeps_level(length):
    for value in ((32767, -32768), (1000, -200), (-12345, 4321)):
        for load in (0x0100, 0xFFFF):
            output, _ = model.pixel_datapath([value] * model.ANGLES, load, length)
            assert abs(output[0] - value[0]) <= 1 and abs(output[1] - value[1]) <= 1


@pytest.mark.parametrize("length", [3, 4, 5])
def test_float_agreement(length):
    rng = np.random.default_rng(length)
    steering = np.exp(1j * np.linspace(0.0, 1.5, model.ANGLES))
    signal, error = 0.0, 0.0
    for _ in range(200):
        y = (rng.normal(0, 3000) * np.exp(1j * rng.uniform(0, 6.3)) * np.ones(model.ANGLES)
             + rng.normal(0, 2000) * steering + rng.normal(0, 1000, model.ANGLES)
             + 1j * rng.normal(0, 1000, model.ANGLES))
        y = [(int(v.real), int(v.imag)) for v in np.round(y)]
        fixed, _ = model.pixel_datapath(y, 0x100, length)
        reference = float_ref.beamform([complex(*v) for v in y], 0x100, length)
        signal += abs(reference) ** 2
        error += abs(complex(*fixed) - reference) ** 2
    assert 10 * math.log10(signal / error) > 50


def test_weight_apply_rounding():
    w = [(65536, 0)] + [(0, 0)] * 3
    assert model.weight_apply(w, [(24, -24)] + [(0, 0)] * 3) == (2, -1)
    assert model.weight_apply(w, [(2 ** 20 - 1, -2 ** 20)] + [(0, 0)] * 3) == (32767, -32768)


# ---- Sample packer and registers ---------------------------------

def tile_beats(flags=0, value=(100, -100)):
    source = gen_vectors.BeatSource()
    samples = gen_vectors.constant_samples(value)
    return source.tile(flags, [0] * model.ANGLES, samples)


def stream(beats, pixels=4):
    session = model.Session()
    session.write(model.REG_TILE_PIXELS, pixels)
    session.commit()
    session.beats(beats)
    session.wait()
    return session


def pixel_words(session):
    return [item for item in session.expect if item.startswith("P ")]


def test_packer_good_tile():
    session = stream(tile_beats(gen_vectors.FRAME_FIRST | gen_vectors.COLUMN_LAST))
    assert pixel_words(session)[0].startswith("P 1 0")
    assert pixel_words(session)[-1].startswith("P 0 1")
    assert session.read(model.REG_BAD_TILES) == 0


@pytest.mark.parametrize("damage", ["wrong_angle", "long", "short", "early_tlast",
                                    "missing_tlast", "tlast_header"])
def test_packer_errors(damage):
    beats = tile_beats(gen_vectors.FRAME_FIRST)
    start = gen_vectors.segment_start
    if damage == "wrong_angle":
        beats[start(2)] = (1, 0, beats[start(2)][2] ^ 1)
    elif damage == "long":
        beats.insert(start(2), beats[start(2) - 1])
    elif damage == "short":
        del beats[start(2) - 1]
    elif damage == "early_tlast":
        beats[start(4) + 3] = (0, 1, beats[start(4) + 3][2])
    elif damage == "missing_tlast":
        beats[-1] = (0, 0, beats[-1][2])
    elif damage == "tlast_header":
        beats[start(6)] = (1, 1, beats[start(6)][2])
    good = tile_beats(gen_vectors.COLUMN_LAST)
    session = stream(beats + good)
    words = pixel_words(session)
    assert len(words) == 8
    assert all(word.endswith("00000000") for word in words[:4])
    assert not any(word.endswith("00000000") for word in words[4:])
    assert session.read(model.REG_BAD_TILES) == 1
    assert session.read(model.REG_STATUS) == 2


def test_packer_junk_is_ignored():
    junk = [(0, 0, 5), (1, 0, 3), (0, 1, 7), (1, 1, 9)]
    session = stream(junk + tile_beats(gen_vectors.FRAME_FIRST))
    assert len(pixel_words(session)) == 4
    assert session.read(model.REG_BAD_TILES) == 0


def test_angle_zero_header_cuts_tile():
    session = stream(tile_beats(gen_vectors.FRAME_FIRST)[:300] + tile_beats()[:1] + tile_beats())
    words = pixel_words(session)
    assert len(words) == 12
    assert all(word.endswith("00000000") for word in words[:8])
    assert session.read(model.REG_BAD_TILES) == 2


def test_staged_write_needs_commit():
    session = stream(tile_beats(gen_vectors.FRAME_FIRST))
    session.write(model.REG_TILE_PIXELS, 9)
    session.beats(tile_beats(gen_vectors.FRAME_FIRST))
    session.wait()
    assert len(pixel_words(session)) == 8
    session.commit()
    session.read(model.REG_STATUS, 1)
    session.beats(tile_beats(gen_vectors.FRAME_FIRST))
    session.wait()
    assert len(pixel_words(session)) == 17
    session.read(model.REG_STATUS, 0)


def test_session_rejects_races():
    session = model.Session()
    session.commit()
    session.beats(tile_beats(gen_vectors.FRAME_FIRST))
    with pytest.raises(model.StimulusError):
        session.wait(10 ** 6)
    with pytest.raises(model.StimulusError):
        session.read(model.REG_WINDOW_MISSES)
    with pytest.raises(model.StimulusError):
        session.write(model.REG_LOAD_FRAC, 0)
    with pytest.raises(model.StimulusError):
        session.commit()
    session.wait(1)
    session.commit()


def test_core_reset_restores_registers():
    session = stream(tile_beats(gen_vectors.FRAME_FIRST), pixels=7)
    session.core_reset(10)
    assert session.read(model.REG_TILE_PIXELS) == 0x40
    assert session.read(model.REG_ID) == 0x4D560100 | model.SUBARRAY_LEN
    assert session.expect[-1] == "X core"


def test_core_reset_stall_item():
    session = stream(tile_beats(gen_vectors.FRAME_FIRST), pixels=7)
    session.core_reset(1, stall=600)
    assert session.stim[-1] == "X core 1 600"
    assert session.expect[-1] == "X core"
    with pytest.raises(model.StimulusError):
        session.core_reset(1, stall=-1)
    assert model.run_stim(session.stim) == session.expect


# ---- Committed vectors -------------------------------------------

def test_vectors_deterministic_and_current(tmp_path):
    first, second = tmp_path / "first", tmp_path / "second"
    for directory in (first, second):
        assert gen_vectors.main(["--out", str(directory)]) == 0
    units = tmp_path / "units"
    assert unit_vectors.main(["--out", str(units)]) == 0

    names = sorted(os.listdir(first))
    assert len(names) == 2 * len(gen_vectors.RUNS)
    for name in names:
        assert filecmp.cmp(first / name, second / name, shallow=False), name
        assert filecmp.cmp(first / name, os.path.join(CASES, name), shallow=False), name
    for name in sorted(os.listdir(units)):
        assert filecmp.cmp(units / name, os.path.join(CASES, "units", name), shallow=False), name


@pytest.mark.parametrize("run", sorted(gen_vectors.RUNS))
def test_stim_replays_to_expect(run):
    with open(os.path.join(CASES, run + ".stim")) as handle:
        expect = model.run_stim(handle.readlines())
    stored = [item for item in model.read_items(os.path.join(CASES, run + ".expect"))
              if not item.startswith("N ")]
    assert expect == stored
