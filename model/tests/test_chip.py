import random

import pytest

import chofu_model as m

UNMAPPED = [0x001C, 0x0020, 0x00FC, 0x0140, 0x01FC, 0x0240, 0x03FC, 0x0600, 0x0FFC, 0x1800, 0x8000, 0xFFFC]


def loaded_chip(cfg=None):
    chip = m.Chip()
    chip.load(cfg or m.Config.ring())
    return chip


def read_data(chip, addr):
    data, resp = chip.read(addr)
    assert resp == "OKAY"
    return data


# RESET VALUES

def test_reset_values():
    chip = m.Chip()
    assert chip.read(m.ADDR_ID) == (0x43444550, "OKAY")
    for addr in (m.ADDR_CTRL, m.ADDR_STATUS, m.ADDR_TOF_SCALE, m.ADDR_DROP_COUNT,
                 m.ADDR_FRAME_COUNT, m.ADDR_BIST_FAIL):
        assert chip.read(addr) == (0, "OKAY")
    for view in range(16):
        assert chip.read(m.ADDR_VIEW_ROT + 4 * view) == (0, "OKAY")
        assert chip.read(m.ADDR_VIEW_WEIGHT + 4 * view) == (0, "OKAY")
        for tap in range(8):
            assert chip.read(m.ADDR_KERNEL + 0x20 * view + 4 * tap) == (0, "OKAY")
    assert chip.read(m.ADDR_CRYSTAL) == (None, "OKAY")


def test_reset_clears_state():
    chip = loaded_chip()
    chip.write(m.ADDR_TOF_SCALE, 99)
    chip.event(m.pack_event(100, 356, 0))
    chip.event(m.pack_event(0, 10, 0))
    assert chip.drop_count == 1 and chip.frame.total() == 1
    chip.event(m.pack_event(0, 0, 0, marker=True))

    chip.reset()
    assert chip.frame.total() == 0
    assert read_data(chip, m.ADDR_CTRL) == 0
    assert read_data(chip, m.ADDR_TOF_SCALE) == 0
    assert read_data(chip, m.ADDR_DROP_COUNT) == 0
    assert read_data(chip, m.ADDR_FRAME_COUNT) == 0
    assert read_data(chip, m.ADDR_VIEW_WEIGHT) == 0
    assert read_data(chip, m.ADDR_CRYSTAL + 4 * 100) is None
    with pytest.raises(m.UnknownState):
        chip.event(m.pack_event(100, 356, 0))

    # tables_loaded set by software without writing the tables
    chip.write(m.ADDR_CTRL, m.CTRL_TABLES_LOADED)
    with pytest.raises(m.UnknownState):
        chip.event(m.pack_event(100, 356, 0))


# DECODE AND RESPONSES

def test_unmapped_addresses():
    chip = loaded_chip()
    for addr in UNMAPPED:
        assert chip.read(addr) == (0, "SLVERR"), hex(addr)
        assert chip.write(addr, 0xFFFFFFFF) == "SLVERR", hex(addr)
    assert chip.read(0x17FC)[1] == "OKAY"
    assert chip.read(0x05FC)[1] == "OKAY"


def test_misaligned_address_is_an_error():
    chip = m.Chip()
    assert chip.read(m.ADDR_ID + 3) == (0, "SLVERR")
    assert chip.write(m.ADDR_TOF_SCALE + 1, 0x55) == "SLVERR"
    assert read_data(chip, m.ADDR_TOF_SCALE) == 0
    assert chip.read(0x001D) == (0, "SLVERR")


def test_bad_wstrb_changes_nothing():
    chip = loaded_chip()
    targets = [m.ADDR_CTRL, m.ADDR_TOF_SCALE, m.ADDR_VIEW_ROT + 8, m.ADDR_VIEW_WEIGHT + 12,
               m.ADDR_KERNEL + 0x20 * 5 + 4, m.ADDR_CRYSTAL + 4 * 77]
    before = {addr: chip.read(addr) for addr in targets}
    for addr in targets:
        for wstrb in (0x0, 0x1, 0x3, 0x7, 0xE, 0xC):
            assert chip.write(addr, 0x0000A5A5, wstrb) == "SLVERR"
    assert {addr: chip.read(addr) for addr in targets} == before

    chip.event(m.pack_event(0, 10, 0))
    assert chip.write(m.ADDR_CTRL, m.CTRL_BIST_START | m.CTRL_DROP_CLEAR, 0x7) == "SLVERR"
    assert chip.drop_count == 1 and chip.tables_loaded


def test_read_only_registers_ignore_writes():
    chip = m.Chip()
    for addr in (m.ADDR_ID, m.ADDR_STATUS, m.ADDR_DROP_COUNT, m.ADDR_FRAME_COUNT, m.ADDR_BIST_FAIL):
        before = chip.read(addr)
        assert chip.write(addr, 0x12345678) == "OKAY"
        assert chip.read(addr) == before


def test_configuration_registers_read_back():
    chip = m.Chip()
    assert chip.write(m.ADDR_VIEW_ROT + 4 * 15, 0x8001_7FFF) == "OKAY"
    assert read_data(chip, m.ADDR_VIEW_ROT + 4 * 15) == 0x8001_7FFF
    assert (chip.cfg.cos[15], chip.cfg.sin[15]) == (32767, -32767)

    chip.write(m.ADDR_VIEW_WEIGHT + 4 * 2, 0xDEAD_BEEF)
    assert read_data(chip, m.ADDR_VIEW_WEIGHT + 4 * 2) == 0xBEEF
    chip.write(m.ADDR_TOF_SCALE, 0x1234_5678)
    assert read_data(chip, m.ADDR_TOF_SCALE) == 0x5678

    chip.write(m.ADDR_CRYSTAL + 4 * 511, 0x8000_FFFF)
    assert read_data(chip, m.ADDR_CRYSTAL + 4 * 511) == 0x8000_FFFF
    assert (chip.cfg.table_x[511], chip.cfg.table_y[511]) == (-1, -32768)


@pytest.mark.parametrize("taps", [5, 7, 11])
def test_kernel_taps_beyond_half_read_zero(taps):
    chip = m.Chip(kernel_taps=taps)
    half = (taps - 1) // 2
    for view in (0, 9, 15):
        for tap in range(8):
            addr = m.ADDR_KERNEL + 0x20 * view + 4 * tap
            assert chip.write(addr, 0xFFFF_8000 + tap) == "OKAY"
            expected = 0x8000 + tap if tap <= half else 0
            assert chip.read(addr) == (expected, "OKAY"), (view, tap)
        assert chip.cfg.kernel[view] == [-32768 + tap for tap in range(half + 1)]


# CONTROL

def test_ctrl_bits():
    chip = m.Chip()
    assert chip.write(m.ADDR_CTRL, 0xFFFF_FFF9) == "OKAY"
    assert read_data(chip, m.ADDR_CTRL) == 1
    assert read_data(chip, m.ADDR_STATUS) & m.STATUS_ACCEPTING
    chip.write(m.ADDR_CTRL, 0)
    assert read_data(chip, m.ADDR_CTRL) == 0

    chip = loaded_chip()
    chip.event(m.pack_event(100, 356, 0))
    chip.write(m.ADDR_CTRL, 0)
    with pytest.raises(m.UnknownState):
        chip.event(m.pack_event(100, 356, 0))
    with pytest.raises(m.UnknownState):
        chip.event(1 << 63)
    assert chip.frame.total() == 1


def test_drop_count_saturates_and_clears():
    chip = loaded_chip()
    chip.drop_count = m.DROP_MAX - 1
    for _ in range(3):
        chip.event(m.pack_event(0, 10, 0))
    assert read_data(chip, m.ADDR_DROP_COUNT) == 0xFFFFFFFF

    assert chip.write(m.ADDR_CTRL, m.CTRL_TABLES_LOADED | m.CTRL_DROP_CLEAR) == "OKAY"
    assert read_data(chip, m.ADDR_DROP_COUNT) == 0
    assert read_data(chip, m.ADDR_CTRL) == m.CTRL_TABLES_LOADED


def test_frame_count_and_empty_frames():
    chip = loaded_chip()
    for frames in range(1, 4):
        image = chip.event(m.pack_event(0, 0, 0, marker=True))
        assert image == [0] * 4096
        assert read_data(chip, m.ADDR_FRAME_COUNT) == frames


def test_bist_clears_tables_and_counts():
    chip = loaded_chip()
    chip.write(m.ADDR_TOF_SCALE, 300)
    chip.event(m.pack_event(100, 356, 0))
    chip.event(m.pack_event(0, 10, 0))
    rot = read_data(chip, m.ADDR_VIEW_ROT + 4 * 4)

    assert chip.write(m.ADDR_CTRL, m.CTRL_TABLES_LOADED | m.CTRL_BIST_START) == "OKAY"
    assert read_data(chip, m.ADDR_CTRL) == 0
    assert read_data(chip, m.ADDR_STATUS) & m.STATUS_UNTIMED_MASK == m.STATUS_BIST_DONE
    assert all(read_data(chip, m.ADDR_CRYSTAL + 4 * i) == 0 for i in range(512))
    assert chip.frame.total() == 0
    assert read_data(chip, m.ADDR_TOF_SCALE) == 300
    assert read_data(chip, m.ADDR_VIEW_ROT + 4 * 4) == rot
    assert read_data(chip, m.ADDR_DROP_COUNT) == 1
    with pytest.raises(m.UnknownState):
        chip.event(m.pack_event(100, 356, 0))

    # zero tables after BIST are known: every event has its midpoint at the centre
    chip.write(m.ADDR_CTRL, m.CTRL_TABLES_LOADED)
    chip.event(m.pack_event(100, 356, 0))
    assert chip.frame.total() == 1


# STREAMS

def test_events_to_image_match_functions():
    rng = random.Random(9)
    cfg = m.Config.random(random.Random(21))
    chip = loaded_chip(cfg)
    frame = m.Frame()
    drops = 0
    for _ in range(20000):
        a = rng.randrange(512)
        b = (a + 256 + rng.randint(-120, 120)) % 512
        t = rng.randint(-60, 60)
        word = m.pack_event(a, b, t) | (rng.getrandbits(64) & 0x7FFF_F000_FE00_FE00)
        assert chip.event(word) is None
        location = m.event_bin(cfg, a, b, t)
        if location is None:
            drops += 1
        else:
            frame.deposit(*location)
    assert 0 < drops < 20000
    assert chip.frame.counts == frame.counts

    image = chip.event(1 << 63)
    psum, expected = m.reconstruct(cfg, frame.counts)
    assert image == expected
    assert chip.last_psum == psum
    assert read_data(chip, m.ADDR_DROP_COUNT) == drops
    assert chip.frame.total() == 0
