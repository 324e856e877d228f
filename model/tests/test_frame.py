import random

import pytest

import chofu_model as m


# SATURATION

def test_deposit_saturates():
    frame = m.Frame()
    frame.counts[9][63][0] = 65533
    assert [frame.deposit(9, 63, 0) for _ in range(4)] == [65534, 65535, 65535, 65535]
    assert frame.total() == 65535


def test_chip_counts_saturate():
    cfg = m.Config.ring()
    chip = m.Chip()
    chip.load(cfg)
    a, b = 100, 356
    view, row, col = m.event_bin(cfg, a, b, 0)
    for _ in range(65540):
        chip.event(m.pack_event(a, b, 0))
    assert chip.frame.counts[view][row][col] == 65535
    assert chip.frame.total() == 65535


# CONVOLUTION

@pytest.mark.parametrize("taps", [5, 7, 9, 11])
@pytest.mark.parametrize("position", [0, 1, 2, 31, 61, 62, 63])
def test_impulse_returns_kernel(taps, position):
    rng = random.Random(taps * 100 + position)
    cfg = m.Config(taps)
    half = cfg.half_taps
    cfg.kernel = [[rng.randint(1, 32767) for _ in range(half + 1)] for _ in range(16)]
    frame = m.Frame()
    frame.counts[6][17][position] = 16384

    filtered = m.convolve(cfg, frame.counts)

    expected = [0] * 64
    for col in range(64):
        if abs(col - position) <= half:
            expected[col] = cfg.kernel[6][abs(col - position)]
    assert filtered[6][17] == expected
    for view in range(16):
        for row in range(64):
            if (view, row) != (6, 17):
                assert filtered[view][row] == [0] * 64


def test_convolution_clamps():
    cfg = m.Config(7)
    cfg.kernel[0] = [32767, -16384, 0, 0]
    frame = m.Frame()
    frame.counts[0][0][10] = 65535
    filtered = m.convolve(cfg, frame.counts)
    assert filtered[0][0][9:12] == [0, 65535, 0]


def test_binomial_kernel_unity_gain():
    for taps in (5, 7, 9, 11):
        kernel = m.binomial_kernel(taps)
        assert kernel[0] + 2 * sum(kernel[1:]) == 16384
    assert m.binomial_kernel(7) == [5120, 3840, 1536, 256]


# BANK MAPPING

def test_bank_mapping_bijective():
    seen = set()
    for local_view in range(4):
        for row in range(64):
            for col in range(64):
                bank, word, lane = m.bank_location(local_view, row, col)
                assert 0 <= bank < 4 and 0 <= word < 1024 and 0 <= lane < 4
                assert word >> 8 == local_view
                seen.add((bank, word, lane))
    assert len(seen) == 4 * 1024 * 4


def test_every_2x2_neighbourhood_in_four_banks():
    for local_view in range(4):
        for row in range(63):
            for col in range(63):
                banks = {m.bank_location(local_view, row + dr, col + dc)[0] for dr in (0, 1) for dc in (0, 1)}
                assert banks == {0, 1, 2, 3}, (local_view, row, col)


def test_bank_mapping_fields():
    assert m.bank_location(0, 0, 0) == (0, 0, 0)
    assert m.bank_location(3, 63, 63) == (3, 1023, 3)
    assert m.bank_location(2, 5, 6) == (2, (2 << 8) | (2 << 3) | 0, 3)


def test_image_buffer_mapping_bijective():
    seen = {m.image_location(x, y) for y in range(64) for x in range(64)}
    assert len(seen) == 4096
    assert all(buffer in (0, 1) and 0 <= word < 1024 and half in (0, 1) for buffer, word, half in seen)
    assert m.image_location(1, 33) == (1, (1 << 5) | 0, 1)
