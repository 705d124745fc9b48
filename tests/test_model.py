"""Reference model checks"""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import svh_model as model  # noqa: E402


def test_round_half_even():
    unit = 1 << 36
    half = 1 << 35
    assert model.round_half_even(2 * unit + half, 36) == 2
    assert model.round_half_even(3 * unit + half, 36) == 4
    assert model.round_half_even(3 * unit + half - 1, 36) == 3
    assert model.round_half_even(2 * unit + half + 1, 36) == 3
    assert model.round_half_even(half, 36) == 0
    assert model.round_half_even(unit - 1, 36) == 1


def test_pixel_parity():
    stored = model.store_pixel(0b1)
    assert stored == 1 | 1 << 30
    stored = model.store_pixel(1 << 15 | 1 << 16)
    assert stored >> 30 == 0
    assert model.pixel_parity_ok(model.store_pixel(0x2ABCDEF1 & 0x3FFFFFFF))
    assert not model.pixel_parity_ok(model.store_pixel(0x12345) ^ 1)


def test_secded_hand_computed():
    # data bit 0 sits at position 3, so check bits 0 and 1 are set, and three ones make bit 127 one
    assert model.secded_encode(0) == 0
    assert model.secded_encode(1) == 1 | 0b11 << 120 | 1 << 127
    # data bit 4 sits at position 9, which sets check bits 0 and 3
    assert model.secded_encode(1 << 4) == 1 << 4 | 0b1001 << 120 | 1 << 127
    # data bits 0 and 1 sit at positions 3 and 5, so check bits 1 and 2 and an even count of ones
    assert model.secded_encode(0b11) == 0b11 | 0b110 << 120


def test_secded_single_and_double():
    rng = random.Random(5)
    for _trial in range(20):
        data = rng.getrandbits(120)
        word = model.secded_encode(data)
        assert model.secded_decode(word) == (data, "ok")
        for bit in range(128):
            assert model.secded_decode(word ^ 1 << bit) == (data, "corrected")
        for _pair in range(40):
            first, second = rng.sample(range(128), 2)
            assert model.secded_decode(word ^ 1 << first ^ 1 << second) == (0, "uncorrected")


def test_reciprocal_precision():
    assert model.RECIPROCAL_TABLE[0] == 65408
    assert model.RECIPROCAL_TABLE[255] == 32800
    rng = random.Random(7)
    for _trial in range(20000):
        denominator = rng.randrange(1 << 12, 1 << 32)
        numerator = rng.randrange(1 << 26, 1 << 47)
        exact = numerator / denominator
        assert abs(model.divide(numerator, denominator) - exact) <= exact * 2.0 ** -15 + 1


def test_solver_without_statistics():
    # the approximate quotient of lambda x 2^26 by lambda x 2^12 is one below 1.0, and the filter step rounds to zero
    assert model.solve_channel(([0] * 4, [0] * 4, [0] * 4), 1) == [16383] * 4
    assert model.solve_gains([0] * 256, [16384] * 12, 1, 63, 0x800) == [16384] * 12
    assert model.filter_gain(16384, 20000, 255, 0x800) == 16384 + 0x800
    assert model.filter_gain(16384, 16000, 63, 0x800) == 16384 - 96


def test_incremental_stepping_matches_bilinear_map():
    corners = ((1000, 2000), (1900, 2100), (1100, 2950), (2111, 3003))
    for axis in range(2):
        p00, p10, p01, p11 = (corner[axis] for corner in corners)
        left = p01 - p00
        right = p11 - p10
        for v in range(16):
            position = 256 * p00 + 16 * left * v
            step = 16 * (p10 - p00) + (right - left) * v
            for u in range(16):
                assert position == model.source_position(corners, u, v)[axis]
                position += step


def test_command_round_trip():
    command = model.Command(view=3, camera_a=1, camera_b=2, two_camera=True, cell_index=0x9C, statistics=True,
                            parity=1, packet_a=17, packet_b=42, weight=1023, step_x=-2048, step_y=2047,
                            corners_a=((1, 2), (3, 4), (5, 6), (7, 8)),
                            corners_b=((524287, 0), (0, 524287), (9, 9), (10, 11)))
    junk = model.Command(**{**command.__dict__, "reserved": (1 << 65) - 1, "corner_junk": (0x3FFFFFF,) * 8})
    assert model.decode_command(model.encode_command(junk)) == command


def identity_command(origin_x, origin_y):
    corners = tuple(((origin_x + 16 * dx) * 64, (origin_y + 16 * dy) * 64) for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)))
    return model.Command(view=0, camera_a=0, corners_a=corners, packet_a=0)


def fill_window(harmonizer, source, tail=False):
    patches = [(row, column) for row in range(16) for column in range(8)]
    for index, (row, column) in enumerate(patches):
        values = [source(x, y) for x, y in model.patch_positions(row, column)]
        beat = model.FillBeat(0, 0, 0, row, column, tail and index == 0, values)
        harmonizer.fill_beat(index == len(patches) - 1, model.encode_fill(beat))


def run_command(harmonizer, command):
    result = None
    for index, beat in enumerate(model.encode_command(command)):
        result = harmonizer.command_beat(index == 4, beat)
    return result


def source(x, y):
    return gen_cases.source_pixel(0, 64 + x, 96 + y)


def test_identity_block_reproduces_source():
    harmonizer = model.Harmonizer()
    fill_window(harmonizer, lambda x, y: source(x, y))
    result = run_command(harmonizer, identity_command(64, 96))
    expected = [source(u, v) | (1 << 31 if (u, v) == (15, 15) else 0) for v in range(16) for u in range(16)]
    assert result.words == expected
    assert result.errors == 0


def test_identity_check_fails_on_wrong_window():
    harmonizer = model.Harmonizer()
    fill_window(harmonizer, lambda x, y: source(x, y) ^ (1 if (x, y) == (3, 5) else 0))
    result = run_command(harmonizer, identity_command(64, 96))
    expected = [source(u, v) | (1 << 31 if (u, v) == (15, 15) else 0) for v in range(16) for u in range(16)]
    mismatches = [index for index, (got, want) in enumerate(zip(result.words, expected)) if got != want]
    assert mismatches == [5 * 16 + 3]


def test_parity_injection_flags_every_pixel_that_reads_the_tap():
    harmonizer = model.Harmonizer()
    harmonizer.write(model.REG_INJECT, 1)
    fill_window(harmonizer, lambda x, y: source(x, y))
    assert harmonizer.read(model.REG_INJECT) == 0
    result = run_command(harmonizer, identity_command(64, 96))
    flagged = [index for index, word in enumerate(result.words) if word >> 30 & 1]
    # window (0, 0) is tap T00 of pixel (0, 0) only; the source coordinates start at a multiple of 32
    assert flagged == [0]
    assert harmonizer.read(model.REG_PARITY) == 1


def test_rule_violations_are_reported():
    harmonizer = model.Harmonizer()
    fill_window(harmonizer, lambda x, y: source(x, y))
    with pytest.raises(model.RuleViolation):
        run_command(harmonizer, model.Command(**{**identity_command(64, 96).__dict__, "packet_a": 1}))
    harmonizer = model.Harmonizer()
    fill_window(harmonizer, lambda x, y: source(x, y))
    run_command(harmonizer, identity_command(64, 96))
    with pytest.raises(model.RuleViolation):
        fill_window(harmonizer, lambda x, y: source(x, y))


def test_framing_errors():
    harmonizer = model.Harmonizer()
    beats = model.encode_command(identity_command(64, 96))
    assert harmonizer.command_beat(True, beats[0]) is None
    for index, beat in enumerate(beats + [beats[0]]):
        assert harmonizer.command_beat(index == 5, beat) is None
    harmonizer.write(model.REG_CONTROL, 0b100)
    for index, beat in enumerate(beats):
        assert harmonizer.command_beat(index == 4, beat) is None
    assert harmonizer.read(model.REG_FRAMING) == 3


def test_framing_counter_saturates():
    harmonizer = model.Harmonizer()
    header = model.encode_command(identity_command(64, 96))[0]
    for _index in range(0x10001):
        assert harmonizer.command_beat(True, header) is None
    assert harmonizer.read(model.REG_FRAMING) == 0xFFFF
    assert harmonizer.discarded == 0x10001
    harmonizer.write(model.REG_FRAMING, 0x1234)
    assert harmonizer.read(model.REG_FRAMING) == 0


def test_revision_is_read_only():
    harmonizer = model.Harmonizer()
    assert harmonizer.read(model.REG_REVISION) == 0x00001500
    for data in (0xFFFFFFFF, 0):
        harmonizer.write(model.REG_REVISION, data)
        assert harmonizer.read(model.REG_REVISION) == 0x00001500
    assert harmonizer.read(model.REG_REVISION + 4) == 0
    assert harmonizer.read(model.REG_MANUAL - 4) == 0
    assert harmonizer.read(model.REG_FRAMING) == 0
    assert harmonizer.read(model.REG_CONTROL) == 0b110


def test_statistics_word_order():
    harmonizer = model.Harmonizer()
    harmonizer.memories[0][5] = model.secded_encode(model.pack_statistics([1, 2, 3, 4, 5, 6], True))
    data, status = model.secded_decode(harmonizer.memories[0][5])
    assert status == "ok"
    assert [(data >> (20 * index)) & model.MASK20 for index in range(6)] == [4, 5, 6, 1, 2, 3]
    assert model.add_statistics(model.MASK20 - 1, 5) == model.MASK20


def test_near_tie_patches():
    # every output pixel of the camera 0 and camera 2 patches, and of their sums with cameras 1 and 3 at an even
    # blend, lies within 2^12 of a rounding tie
    for camera, partner in ((0, None), (2, None), (1, 0), (3, 2)):
        view = gen_cases.TIE_VIEWS[camera]
        window = {(x % 32, y % 32): model.store_pixel(gen_cases.source_pixel(camera, x, y))
                  for x in range(gen_cases.TIE_ORIGIN[0], gen_cases.TIE_ORIGIN[0] + 32)
                  for y in range(gen_cases.TIE_ORIGIN[1] + 64 * camera, gen_cases.TIE_ORIGIN[1] + 64 * camera + 32)}
        rows = [[window[(x, y)] for x in range(32)] for y in range(32)]
        gains = gen_cases.MANUAL_GAINS[3 * camera:3 * camera + 3]
        for v in range(16):
            for u in range(16):
                values, failed = model.bilinear(rows, view.corners(0, 0), u, v)
                assert not failed and tuple(values) == gen_cases.tie_sample(camera, u, v)
                for channel in range(3):
                    total = values[channel] * gains[channel]
                    unit = 1 << 26
                    if partner is not None:
                        partner_gain = gen_cases.MANUAL_GAINS[3 * partner + channel]
                        total += gen_cases.tie_sample(partner, u, v)[channel] * partner_gain
                        unit = 1 << 27
                    assert abs(total % unit - unit // 2) < 1 << 12


def test_generator_is_deterministic(tmp_path):
    for name in ("errors", "tail_alias"):
        builder, seed = gen_cases.RUNS[name]
        first = builder(seed)
        second = builder(seed)
        assert first.lanes == second.lanes and first.ring == second.ring and first.expect == second.expect


def test_committed_cases_match_generator(tmp_path):
    cases = ROOT / "tests" / "cases"
    if not cases.exists():
        pytest.skip("tests/cases not generated")
    for name, (builder, seed) in gen_cases.RUNS.items():
        built = builder(seed)
        phases = dict(zip(("pre", "post"), built)) if isinstance(built, tuple) else {"": built}
        for phase, case in phases.items():
            folder = tmp_path / name / phase
            case.write(folder)
            for path in folder.iterdir():
                committed = cases / name / phase / path.name
                assert committed.read_text() == path.read_text(), f"{committed} is stale"
