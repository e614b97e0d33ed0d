import random

import pytest

from model import equalizer, fit, length

RU26_MCS0 = (12, 3)


def test_subframes_and_sums():
    assert [fit.subframe_length(size) for size in (1, 4, 5, 100, 16383)] == [8, 8, 12, 104, 16388]
    assert fit.running_sums([100, 100, 1]) == [0, 104, 208, 216]


def test_worked_example():
    record = fit.pick([100] * 20, RU26_MCS0, 170, 0, 0, 16)
    assert (record.count, record.ampdu_length, record.next_length) == (2, 208, 312)
    assert record.txop_cut
    point, [result] = equalizer.equalize([record], 170)
    assert point == (170, 3)
    assert (result.psdu_length, result.eof_pad) == (252, 44)


def test_txop_cut_small_ru_stays_at_limit():
    for txop in (2, 3, 50, 170, 511):
        record = fit.pick([100] * 16, RU26_MCS0, txop, 7, 0, 16)
        other = fit.pick([1500] * 4, length.data_bits_per_symbol(8, 11, 2), txop, 3, 0, 16)
        assert record.txop_cut
        point, _ = equalizer.equalize([record, other], txop)
        assert point == (txop, 3)


def test_refit_from_record_after_shift():
    mpdus = [1000, 300, 1200, 500]
    assert fit.running_sums(mpdus)[1:4] == [1004, 1308, 2512]
    rates = length.data_bits_per_symbol(5, 0, 1)
    record = fit.pick(mpdus, rates, 150, 0, 0, 16)
    assert (record.count, record.ampdu_length, record.next_length) == (2, 1308, 2512)

    shifted = fit.running_sums(mpdus[record.count:])[1:]
    assert shifted == [1204, 1708]
    assert 1900 - max(total for total in shifted if total <= 1900) == 192
    assert fit.refit(record, 1900) == 592


def test_ampdu_limit_cut_under_longer_common_length():
    slow = fit.pick([100] * 16, RU26_MCS0, 400, 0, 0, 16)
    limited = fit.pick([4000] * 16, length.data_bits_per_symbol(8, 9, 2), 400, 0, 0, 16)
    assert limited.count == 2 and limited.next_length is None and not limited.txop_cut
    point, results = equalizer.equalize([slow, limited], 400)
    assert point == (400, 3)
    assert results[1].psdu_length > fit.running_sums([4000] * 3)[3]
    assert results[1].eof_pad == results[1].psdu_length - 8008


def test_max_mpdus_and_window():
    rates = length.data_bits_per_symbol(8, 9, 1)
    assert fit.pick([100] * 20, rates, 511, 0, 3, 16).count == 3
    assert fit.pick([100] * 20, rates, 511, 0, 0, 16).count == 16
    assert fit.pick([100] * 20, rates, 511, 0, 31, 12).count == 12
    assert fit.pick([100] * 5, rates, 511, 0, 0, 16).next_length is None


def test_refit_rejects_out_of_range():
    record = fit.pick([100] * 20, RU26_MCS0, 170, 0, 0, 16)
    with pytest.raises(AssertionError):
        fit.refit(record, 312)
    with pytest.raises(AssertionError):
        fit.refit(record, 207)


def test_one_symbol_txop_has_no_room_for_service_field():
    rates = RU26_MCS0
    assert length.capacity(1, rates) == -1
    record = fit.pick([100], rates, 1, 0, 0, 16)
    with pytest.raises(AssertionError):
        equalizer.equalize([record], 1)


def random_queue(generator):
    style = generator.random()
    count = generator.randint(0, 30)
    if style < 0.4:
        return [generator.randint(1, 200) for _ in range(count)]
    if style < 0.8:
        return [generator.randint(1, 2000) for _ in range(count)]
    return [generator.randint(1, 16383) for _ in range(count)]


def test_random_ppdus():
    generator = random.Random(11)
    for _ in range(2000):
        txop = generator.randint(2, 511)
        fit_depth = generator.randint(12, 24)
        max_mpdus = generator.choice([0, 0, generator.randint(1, 31)])
        records = []
        for _ in range(generator.randint(1, 8)):
            rates = length.data_bits_per_symbol(generator.randrange(16), generator.randrange(14),
                                                generator.randint(1, 4))
            records.append(fit.pick(random_queue(generator), rates, txop,
                                    generator.choice([0, 0, generator.randint(0, 7)]),
                                    max_mpdus, fit_depth))
        point, results = equalizer.equalize(records, txop)
        assert point <= (txop, 3)
        for record, result in zip(records, results):
            assert record.point <= point
            assert record.ampdu_length <= result.psdu_length
            assert record.next_length is None or result.psdu_length < record.next_length
            assert result.psdu_length <= length.capacity(txop, record.rates)
