import math
import random
from fractions import Fraction

import pytest

import chofu_model as m


def reference_bin(cfg, a, b, t):
    """Section 5 restated with exact fractions and floor()."""
    xa, ya, xb, yb = cfg.table_x[a], cfg.table_y[a], cfg.table_x[b], cfg.table_y[b]
    mx = math.floor(Fraction(xa + xb, 2))
    my = math.floor(Fraction(ya + yb, 2))
    view = ((a + b) % 512) // 32
    c, s = cfg.cos[view], cfg.sin[view]
    u = math.floor(Fraction(c * mx + s * my, 2 ** 14))
    w = math.floor(Fraction(c * my - s * mx, 2 ** 14))
    d = 1 if (b > a) == (a + b < 512) else -1
    u2 = u + math.floor(Fraction(d * t * cfg.tof_scale, 256))
    col = math.floor(Fraction(u2, 64)) + 32
    row = math.floor(Fraction(w, 64)) + 32
    if 0 <= col <= 63 and 0 <= row <= 63:
        return view, row, col
    return None


def configs():
    yield m.Config.ring(radius_px=48.0, tof_scale=256)
    yield m.Config.ring(radius_px=40.0, tof_scale=4000)
    for seed in range(6):
        yield m.Config.random(random.Random(seed))


def random_pair(rng):
    a = rng.randrange(512)
    b = (a + 256 + rng.randint(-110, 110)) % 512
    return a, b


# KNOWN ANSWERS

def test_hand_worked_vectors():
    cfg = m.Config()
    cfg.cos[1], cfg.sin[1] = 11585, -11585
    cfg.tof_scale = 77
    cfg.table_x[10], cfg.table_y[10] = -100, 37
    cfg.table_x[30], cfg.table_y[30] = 1, -2000

    # mx = -50, my = -982, u = 659, w = -730
    assert m.event_bin(cfg, 10, 30, -5) == (1, 20, 42)

    # te = -64 either way round, off = floor(-4928 / 256) = -20, u2 = 639
    assert m.event_bin(cfg, 30, 10, 64) == (1, 20, 41)
    assert m.event_bin(cfg, 10, 30, -64) == (1, 20, 41)

    cfg.tof_scale = 0xFFFF
    assert m.event_bin(cfg, 10, 30, 2047) is None

    # mx = floor(-129 / 2) = -65, so col = -2 + 32
    cfg.cos[0], cfg.sin[0] = 16384, 0
    cfg.table_x[3], cfg.table_y[3] = -130, 100
    cfg.table_x[5], cfg.table_y[5] = 1, 27
    assert m.event_bin(cfg, 3, 5, 0) == (0, 32, 30)

    # c*mx + s*my = 2**31 needs a 33-bit signed sum; u = 131072 and off = -131072
    cfg.cos[0] = cfg.sin[0] = -32768
    cfg.table_x[1] = cfg.table_y[1] = cfg.table_x[2] = cfg.table_y[2] = -32768
    cfg.tof_scale = 16384
    assert m.event_bin(cfg, 1, 2, -2048) == (0, 32, 32)


def test_against_fraction_reference():
    rng = random.Random(11)
    for cfg in configs():
        kept = 0
        for _ in range(3000):
            a, b = random_pair(rng) if rng.random() < 0.7 else (rng.randrange(512), rng.randrange(512))
            t = rng.randint(-2048, 2047)
            expected = reference_bin(cfg, a, b, t)
            assert m.event_bin(cfg, a, b, t) == expected, (a, b, t)
            kept += expected is not None
        assert kept > 0


def test_direction_rule():
    assert m.direction(50, 120) == 1
    assert m.direction(120, 50) == -1
    assert m.direction(300, 400) == -1
    assert m.direction(400, 300) == 1
    assert m.view_of(50, 120) == m.view_of(300, 400) == 5


# DR-1

def test_swapped_crystals_give_same_bin():
    rng = random.Random(1)
    for cfg in configs():
        kept = 0
        for _ in range(4000):
            a, b = random_pair(rng)
            if a == b:
                continue
            t = rng.randint(-2047, 2047) if rng.random() < 0.5 else rng.randint(-40, 40)
            forward = m.event_bin(cfg, a, b, t)
            assert forward == m.event_bin(cfg, b, a, -t), (a, b, t)
            kept += forward is not None
        assert kept > 200


def geometry_bin(radius_px, tof_scale, a, b, t):
    """Continuous (view candidates, col, row) from the ring geometry in floating point."""
    ax, ay = radius_px * math.cos(2 * math.pi * a / 512), radius_px * math.sin(2 * math.pi * a / 512)
    bx, by = radius_px * math.cos(2 * math.pi * b / 512), radius_px * math.sin(2 * math.pi * b / 512)

    line = math.atan2(by - ay, bx - ax) % math.pi
    axes = [((k + 0.5) * math.pi / 16 + math.pi / 2) % math.pi for k in range(16)]
    distance = [min(abs(line - axis), math.pi - abs(line - axis)) for axis in axes]
    nearest = min(distance)
    views = [k for k in range(16) if distance[k] < nearest + 1e-9]

    results = {}
    for view in views:
        theta = (view + 0.5) * math.pi / 16 + math.pi / 2
        ex, ey = math.cos(theta), math.sin(theta)
        towards_b = 1.0 if (bx - ax) * ex + (by - ay) * ey > 0 else -1.0
        mx, my = (ax + bx) / 2, (ay + by) / 2
        u = mx * ex + my * ey + towards_b * t * tof_scale / 256 / 64
        w = -mx * ey + my * ex
        results[view] = (u + 32, w + 32)
    return results


def test_sum_straddling_512_lands_where_geometry_says():
    radius_px, tof_scale = 48.0, 256
    cfg = m.Config.ring(radius_px=radius_px, tof_scale=tof_scale)
    rng = random.Random(5)
    pairs = [(50, 120), (120, 50), (300, 400), (400, 300)]
    while len(pairs) < 3000:
        total = 512 + rng.randint(-48, 48) if rng.random() < 0.7 else rng.randrange(1024)
        spread = 256 + rng.randint(-110, 110)
        if (total + spread) % 2:
            continue
        a, b = (total - spread) // 2 % 512, (total + spread) // 2 % 512
        pairs.append((a, b) if rng.random() < 0.5 else (b, a))

    kept = {True: 0, False: 0}
    for a, b in pairs:
        t = rng.choice([-1, 1]) * rng.randint(150, 1500)
        candidates = geometry_bin(radius_px, tof_scale, a, b, t)
        got = m.event_bin(cfg, a, b, t)
        assert m.view_of(a, b) in candidates, (a, b, candidates)
        if got is None:
            col, row = candidates[m.view_of(a, b)]
            assert not (1 <= col < 63 and 1 <= row < 63), (a, b, t, col, row)
            continue
        view, row, col = got
        col_float, row_float = candidates[view]
        assert abs(col - math.floor(col_float)) <= 1, (a, b, t, col, col_float)
        assert abs(row - math.floor(row_float)) <= 1, (a, b, t, row, row_float)
        kept[a + b >= 512] += 1
    assert kept[True] > 300 and kept[False] > 300


# EVENT WORD

def test_event_word_fields():
    word = m.pack_event(0x1A5, 0x0F3, -2048, marker=True) | 0x7FFF_F000_FE00_FE00
    assert m.unpack_event(word) == (0x1A5, 0x0F3, -2048, True)
    assert m.unpack_event(m.pack_event(7, 511, 2047)) == (7, 511, 2047, False)


def test_unknown_table_entry_raises():
    cfg = m.Config.ring()
    cfg.table_x[3] = None
    with pytest.raises(m.UnknownState):
        m.event_bin(cfg, 3, 250, 0)


# CONFIGURATION

def test_configs_hold_register_values():
    ring = m.Config.ring()
    ring.check()
    assert (ring.cos[0], ring.sin[0]) == (-1606, 16305)
    assert (ring.table_x[0], ring.table_y[0]) == (3072, 0)
    assert (ring.table_x[128], ring.table_y[128]) == (0, 3072)
    for seed in range(20):
        m.Config.random(seed).check()

    for field, value in (("weight", -1), ("cos", 32768), ("table_y", -32769)):
        bad = m.Config.ring()
        getattr(bad, field)[5] = value
        with pytest.raises(ValueError):
            bad.check()
    bad = m.Config.ring()
    bad.kernel[2] = bad.kernel[2][:-1]
    with pytest.raises(ValueError):
        bad.check()
