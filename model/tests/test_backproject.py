import random

import numpy as np

import chofu_model as m

PAD = 200


def reference_backproject(cfg, filtered):
    """Backprojection on a zero canvas with floor division, independent of range checks."""
    ys, xs = np.mgrid[0:64, 0:64].astype(np.int64)
    psum = np.zeros((4, 64, 64), dtype=np.int64)
    for view in range(16):
        canvas = np.zeros((64 + 2 * PAD, 64 + 2 * PAD), dtype=np.int64)
        canvas[PAD:PAD + 64, PAD:PAD + 64] = np.array(filtered[view], dtype=np.int64)
        c, s = cfg.cos[view], cfg.sin[view]

        # positions on the bin-centre grid in units of 2**-15 bin
        u = c * (2 * xs - 63) + s * (2 * ys - 63) + 63 * 2 ** 14
        w = c * (2 * ys - 63) - s * (2 * xs - 63) + 63 * 2 ** 14
        col0, u_frac = np.divmod(u, 2 ** 15)
        row0, w_frac = np.divmod(w, 2 ** 15)
        fu, fw = u_frac // 128, w_frac // 128
        assert col0.min() + PAD >= 0 and col0.max() + 1 + PAD < canvas.shape[1]
        assert row0.min() + PAD >= 0 and row0.max() + 1 + PAD < canvas.shape[0]

        def at(dr, dc):
            return canvas[row0 + dr + PAD, col0 + dc + PAD]

        interp = ((256 - fu) * (256 - fw) * at(0, 0) + fu * (256 - fw) * at(0, 1)
                  + (256 - fu) * fw * at(1, 0) + fu * fw * at(1, 1)) // 65536
        psum[view % 4] += interp * cfg.weight[view] // 256
    return psum.reshape(4, 4096), psum.sum(axis=0).reshape(4096)


def edge_counts(rng):
    counts = [[[0] * 64 for _ in range(64)] for _ in range(16)]
    for view in range(16):
        for i in range(64):
            for row, col in ((0, i), (63, i), (i, 0), (i, 63)):
                counts[view][row][col] = rng.randint(1, 65535)
    return counts


def test_edges_read_as_zero_beyond_range():
    rng = random.Random(2)
    cfg = m.Config.ring()
    cfg.weight = [rng.randint(1, 65535) for _ in range(16)]
    counts = edge_counts(rng)

    # every edge is crossed by some sample, on the low and the high side
    crossed = set()
    for view in range(16):
        for y in range(64):
            for x in range(64):
                col0, fu, row0, fw = m.sample_position(cfg.cos[view], cfg.sin[view], x, y)
                crossed |= {"left"} if col0 < 0 else set()
                crossed |= {"right"} if col0 + 1 > 63 else set()
                crossed |= {"top"} if row0 < 0 else set()
                crossed |= {"bottom"} if row0 + 1 > 63 else set()
    assert crossed == {"left", "right", "top", "bottom"}

    psum, image = m.backproject(cfg, counts)
    expected_psum, expected_image = reference_backproject(cfg, counts)
    assert psum == expected_psum.tolist()
    assert image == expected_image.tolist()
    assert max(image) > 0


def test_random_configs_match_reference():
    rng = random.Random(3)
    for seed in range(4):
        cfg = m.Config.random(random.Random(seed))
        counts = [[[rng.choice([0, 0, rng.randint(0, 65535)]) for _ in range(64)] for _ in range(64)]
                  for _ in range(16)]
        psum, image = m.backproject(cfg, counts)
        expected_psum, expected_image = reference_backproject(cfg, counts)
        assert psum == expected_psum.tolist()
        assert image == expected_image.tolist()


# HALF-BIN CONVENTION

def test_pixel_centre_source_returns_to_its_pixel():
    cfg = m.Config()
    cfg.cos[3], cfg.sin[3] = 16384, 0
    cfg.weight[3] = 256
    cfg.kernel[3][0] = 16384
    a, b = 40, 60  # view 3

    for x, y in ((0, 0), (63, 63), (17, 45), (32, 31)):
        cfg.table_x[a] = cfg.table_x[b] = 64 * x - 2016
        cfg.table_y[a] = cfg.table_y[b] = 64 * y - 2016
        assert m.event_bin(cfg, a, b, 0) == (3, y, x)

        assert m.sample_position(16384, 0, x, y) == (x, 0, y, 0)

        frame = m.Frame()
        for _ in range(1000):
            frame.deposit(*m.event_bin(cfg, a, b, 0))
        psum, image = m.reconstruct(cfg, frame.counts)
        assert image[64 * y + x] == 1000
        assert sum(image) == 1000
        assert psum[3][64 * y + x] == 1000
