import random

import chofu_model as m


def test_checksum_sees_value_and_position():
    rng = random.Random(4)
    image = [rng.randrange(2 ** 28) for _ in range(4096)]
    base = m.image_checksum(image)
    assert m.image_checksum(list(image)) == base

    for index in (0, 1, 2048, 4095):
        for delta in (1, 2 ** 27, 2 ** 31):
            changed = list(image)
            changed[index] = (changed[index] + delta) % 2 ** 32
            assert m.image_checksum(changed) != base

    for first, second in ((0, 1), (0, 4095), (64, 128), (1000, 3048)):
        swapped = list(image)
        swapped[first], swapped[second] = swapped[second], swapped[first]
        assert m.image_checksum(swapped) != base

    assert m.image_checksum([0] * 4096) != m.image_checksum([0] * 4095)
    assert 0 <= base < 2 ** 64
