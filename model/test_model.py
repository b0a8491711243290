"""Checks of the reference model against the encoder."""

import filecmp
import sys
from pathlib import Path

import numpy as np
import pytest

import vdec_encoder as encoder
import vdec_model as model
from vdec_encoder import RAW, VERTICAL, EncodeParams

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402


def random_picture(rng, width, height):
    return (rng.integers(0, 1024, (height, width)),
            rng.integers(0, 1024, (height, width // 2)),
            rng.integers(0, 1024, (height, width // 2)))


# Lossless round trip

@pytest.mark.parametrize("width, height, slice_height, mode, significance", [
    (64, 2, 1, RAW, 0),
    (64, 6, 2, VERTICAL, 1),
    (128, 4, 1, VERTICAL, 0),
    (192, 8, 3, RAW, 1),
    (448, 4, 2, VERTICAL, 1),
    (1920, 2, 1, VERTICAL, 1),
])
def test_lossless_round_trip(width, height, slice_height, mode, significance):
    rng = np.random.default_rng(width + height)
    source = random_picture(rng, width, height)
    params = EncodeParams(slice_height=slice_height, count_mode=mode, significance=significance)
    words, sops = encoder.encode(*source, params)

    result = model.decode(words, sops, width, height)

    assert result.status == 0
    assert result.picture_count == 1
    picture = result.pictures[0]
    assert not picture.aborted
    assert len(picture.rows) == height
    for line, row in enumerate(picture.rows):
        for plane, values in zip(source, row):
            assert np.array_equal(plane[line], values)


def test_flat_runs_use_significance():
    flat = (np.full((4, 64), 512), np.full((4, 32), 512), np.full((4, 32), 512))
    coded = encoder.build(*flat, EncodeParams(slice_height=2, count_mode=VERTICAL, significance=1))
    words, sops = coded.serialize()

    assert all(entry["count_words"] == 1 and entry["data_words"] == 0 for entry in coded.layout)
    assert model.decode(words, sops, 64, 4).pictures[0].rows[0][0].tolist() == [512] * 64


# Transform

@pytest.mark.parametrize("length", [2, 4, 6, 16, 30, 960])
def test_inverse_1d_undoes_forward(length):
    rng = np.random.default_rng(length)
    signal = rng.integers(-8000, 8000, (5, length))
    clamp = model.Clamp()

    low, high = encoder.forward_1d(signal)

    assert np.array_equal(model.inverse_1d(low, high, clamp), signal)
    assert not clamp.hit


@pytest.mark.parametrize("width, height", [(32, 2), (64, 4), (96, 10), (960, 6)])
def test_inverse_2d_undoes_forward(width, height):
    rng = np.random.default_rng(width * height)
    samples = rng.integers(0, 1024, (height, width))
    clamp = model.Clamp()

    bands = encoder.forward_2d(samples)

    assert np.array_equal(model.inverse_2d(bands, clamp), 4 * (samples - 512))
    assert not clamp.hit


def test_extremes_stay_in_range():
    rng = np.random.default_rng(5)
    for _ in range(20):
        samples = rng.integers(0, 2, (8, 256)) * 1023
        bands = encoder.forward_2d(samples)
        assert max(int(np.abs(band).max()) for precinct in bands for band in precinct) <= 32767


def test_saturation_is_flagged():
    clamp = model.Clamp()
    row = model.inverse_1d([30000, 30000], [-30000, -30000], clamp)
    assert clamp.hit
    assert row.max() == 32767


# Quantization and formatting

def test_truncation_and_dequantization():
    coefficients = np.array([[37, -37, 3, -3], [0, 1, -1, 0]])
    counts = encoder.bit_counts(coefficients)
    packet = encoder.CodedPacket(0, coefficients, np.zeros(2, dtype=int), counts)
    trunc = np.array([2, 0])

    bits = "".join(encoder.data_bits(packet, trunc)).ljust(64, "0")
    values = model.decode_data(bits, counts, trunc)

    assert counts.tolist() == [6, 1]
    assert values.tolist() == [38, -38, 0, 0, 0, 1, -1, 0]


def test_formatter_rounding():
    values = [-32768, -2048, -3, -2, 1, 2, 2044, 32767]
    assert model.to_pixels(values).tolist() == [0, 0, 511, 512, 512, 513, 1023, 1023]


def test_beat_packing():
    luma = np.array([1, 2, 3, 4])
    blue = np.array([5, 6])
    red = np.array([7, 8])
    expected = 5 | 1 << 10 | 7 << 20 | 2 << 30
    assert model.pack_row(luma, blue, red)[0] == expected


# Errors

def test_vertical_count_out_of_range():
    with pytest.raises(model.StreamFault) as fault:
        model.decode_counts("1" * 32 + "0" * 32, 1, 1, 0, [0])
    assert fault.value.flag == model.COUNT


def test_short_count_subpacket():
    with pytest.raises(model.StreamFault) as fault:
        model.decode_counts("1" * 64, 17, 0, 0, [0] * 17)
    assert fault.value.flag == model.LENGTH


ERROR_CASES = {
    "err_marker": model.MARKER,
    "err_size": model.SIZE,
    "err_sign": model.SIGN,
    "err_count": model.COUNT,
    "err_length": model.LENGTH,
    "err_prclen": model.LENGTH,
    "err_truncated": model.MARKER,
    "err_eop": model.MARKER,
}


@pytest.mark.parametrize("name", sorted(ERROR_CASES))
def test_error_case_flag(name):
    builder = getattr(gen_cases, "case_" + name)
    _, _, result = gen_cases.run_model(builder())

    bad, good = result.pictures
    assert bad.aborted and bad.flags == ERROR_CASES[name]
    assert not good.aborted and good.flags == 0
    assert len(good.rows) == 4
    assert result.status == ERROR_CASES[name]
    assert result.picture_count == 1


@pytest.mark.parametrize("name", ["err_height_odd", "err_height_tall"])
def test_height_case_flag(name):
    _, _, result = gen_cases.run_model(getattr(gen_cases, "case_" + name)())

    good, bad = result.pictures
    assert not good.aborted and good.flags == 0 and len(good.rows) == 4
    assert bad.aborted and bad.flags == model.SIZE and not bad.beats
    assert result.status == model.SIZE
    assert result.picture_count == 1


def test_words_before_first_mark_are_dropped():
    source = random_picture(np.random.default_rng(3), 64, 2)
    words, sops = encoder.encode(*source, EncodeParams())
    result = model.decode([0xFF10 << 48, 7] + words, [0, 0] + sops, 64, 2)
    assert len(result.pictures) == 1 and result.picture_count == 1


def test_saturate_case_keeps_decoding():
    _, _, result = gen_cases.run_model(gen_cases.case_saturate())
    picture = result.pictures[0]
    assert result.status == model.SATURATE
    assert not picture.aborted and len(picture.rows) == 4


# Generated files

def test_cases_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr(sys, "argv", ["gen_cases.py", "--out", str(tmp_path)])
    gen_cases.main()

    committed = ROOT / "tests" / "cases"
    for folder in sorted(tmp_path.iterdir()):
        names = sorted(path.name for path in folder.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(folder, committed / folder.name, names,
                                                   shallow=False)
        assert not mismatch and not errors, f"{folder.name}: rerun tests/gen_cases.py"
