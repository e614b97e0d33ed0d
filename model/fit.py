"""Fit of one user's window against its capacity, and the commit record."""

from dataclasses import dataclass
from typing import Optional

from . import length


def subframe_length(mpdu_length):
    return 4 + 4 * (-(-mpdu_length // 4))


def running_sums(mpdu_lengths):
    sums = [0]
    for mpdu_length in mpdu_lengths:
        sums.append(sums[-1] + subframe_length(mpdu_length))
    return sums


def ampdu_limit(ampdu_exp):
    return 2 ** (13 + ampdu_exp) - 1


def mpdu_cap(max_mpdus, fit_depth):
    if max_mpdus == 0 or max_mpdus > fit_depth:
        return fit_depth
    return max_mpdus


@dataclass(frozen=True)
class CommitRecord:
    count: int
    ampdu_length: int
    next_length: Optional[int]
    txop_cut: bool
    rates: tuple
    error: bool = False

    @property
    def point(self):
        return length.initial_point(self.ampdu_length, self.rates)


def pick(window_lengths, rates, txop_symbols, ampdu_exp, max_mpdus, fit_depth):
    """Fit a settled window and return its commit record, with next_length None for an unbounded S(k+1)."""
    sums = running_sums(window_lengths[:fit_depth])
    user_capacity = length.capacity(txop_symbols, rates)
    limit = ampdu_limit(ampdu_exp)
    cap = mpdu_cap(max_mpdus, fit_depth)

    def allowed(j):
        return j < len(sums) and sums[j] <= limit and j <= cap

    count = 0
    for j in range(1, len(sums)):
        if allowed(j) and sums[j] <= user_capacity:
            count = j
    cut = allowed(count + 1)
    return CommitRecord(
        count=count,
        ampdu_length=sums[count],
        next_length=sums[count + 1] if cut else None,
        txop_cut=cut,
        rates=rates,
    )


def refit(record, psdu_length):
    """Pass 2 on the record alone. Return the EOF padding, or raise when the refit fails."""
    upper_ok = record.next_length is None or psdu_length < record.next_length
    if not (record.ampdu_length <= psdu_length and upper_ok):
        raise AssertionError(
            f"refit failed: S(k) {record.ampdu_length}, PSDU {psdu_length}, "
            f"S(k+1) {record.next_length}"
        )
    return psdu_length - record.ampdu_length
