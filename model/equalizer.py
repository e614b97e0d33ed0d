"""Common point of a PPDU and the pass 2 lengths."""

from dataclasses import dataclass

from . import fit, length


@dataclass(frozen=True)
class UserResult:
    count: int
    psdu_length: int
    eof_pad: int


def common_point(records, txop_symbols):
    if any(record.txop_cut for record in records):
        return txop_symbols, 3
    return max(record.point for record in records)


def equalize(records, txop_symbols):
    """Return the common point and one UserResult for each record, in order."""
    point = common_point(records, txop_symbols)
    if point > (txop_symbols, 3):
        raise AssertionError(f"common point {point} beyond ({txop_symbols}, 3)")
    results = []
    for record in records:
        psdu = length.psdu_length(point, record.rates)
        results.append(UserResult(record.count, psdu, fit.refit(record, psdu)))
    return point, results
