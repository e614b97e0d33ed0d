import random

import pytest

from model import length


def test_rates_from_eht_rate_tables():
    known = {
        (0, 0, 1): 12,
        (3, 0, 1): 51,
        (5, 0, 1): 117,
        (5, 9, 1): 1560,
        (5, 11, 1): 1950,
        (6, 11, 1): 3900,
        (8, 9, 1): 6533,
        (8, 11, 1): 8166,
        (8, 13, 1): 9800,
        (11, 13, 1): 19600,
        (15, 13, 1): 39200,
        (15, 13, 4): 156800,
    }
    for (ru, mcs, streams), n_dbps in known.items():
        assert length.data_bits_per_symbol(ru, mcs, streams)[0] == n_dbps, (ru, mcs, streams)
    assert length.data_bits_per_symbol(0, 0, 1)[1] == 3


def test_rates_every_code():
    bits_per_subcarrier = [1, 2, 2, 4, 4, 6, 6, 6, 8, 8, 10, 10, 12, 12]
    rate = [(1, 2), (1, 2), (3, 4), (1, 2), (3, 4), (2, 3), (3, 4), (5, 6),
            (3, 4), (5, 6), (3, 4), (5, 6), (3, 4), (5, 6)]
    data = [24, 48, 72, 102, 126, 234, 468, 702, 980, 1448, 1682, 1960, 2428, 2940, 3408, 3920]
    short = [6, 12, 18, 24, 30, 60, 120, 180, 240, 360, 420, 492, 612, 732, 852, 984]
    not_whole = set()
    for ru in range(16):
        for mcs in range(14):
            for streams in range(1, 5):
                numerator, denominator = rate[mcs]
                product = data[ru] * bits_per_subcarrier[mcs] * streams * numerator
                product_short = short[ru] * bits_per_subcarrier[mcs] * streams * numerator
                assert product_short % denominator == 0
                if product % denominator:
                    not_whole.add((ru, mcs))
                expected = (product // denominator, product_short // denominator)
                assert length.data_bits_per_symbol(ru, mcs, streams) == expected
    assert (8, 9) in not_whole and (8, 11) in not_whole


def test_bad_rate_rejected():
    with pytest.raises(ValueError):
        length.data_bits_per_symbol(0, 14, 1)
    with pytest.raises(ValueError):
        length.data_bits_per_symbol(0, 0, 5)


def test_worked_example_length():
    rates = length.data_bits_per_symbol(0, 0, 1)
    assert rates == (12, 3)
    assert length.capacity(170, rates) == 252
    assert length.psdu_length((170, 3), rates) == 252
    assert length.initial_point(208, rates) == (140, 4)
    assert length.psdu_length((170, 4), rates) == 253


def test_initial_point():
    rates = (117, 30)
    assert length.initial_point(0, rates) == (1, 1)
    assert length.initial_point(100, rates) == (7, 4)
    assert length.initial_point(110, rates) == (8, 3)
    assert length.initial_point(115, rates) == (8, 4)
    assert length.initial_point(116, rates) == (9, 1)


def test_capacity_matches_point_order():
    generator = random.Random(5)
    for _ in range(3000):
        rates = length.data_bits_per_symbol(generator.randrange(16), generator.randrange(14),
                                            generator.randint(1, 4))
        txop = generator.randint(2, 511)
        capacity = length.capacity(txop, rates)
        apep = generator.choice([capacity, capacity + 1, generator.randint(0, capacity + 100)])
        assert (apep <= capacity) == (length.initial_point(apep, rates) <= (txop, 3))


def test_small_ru_never_past_txop_at_cut():
    rates = length.data_bits_per_symbol(0, 0, 1)
    for txop in range(2, 512):
        capacity = length.capacity(txop, rates)
        assert length.initial_point(capacity, rates) <= (txop, 3)
        assert length.initial_point(capacity + 1, rates) > (txop, 3)
