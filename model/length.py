"""802.11be LDPC transmit length equations for one EHT MU PPDU user."""

from fractions import Fraction

SERVICE_BITS = 16

# code: (name, N_SD, N_SD,short)
RU_TABLE = {
    0: ("26", 24, 6),
    1: ("52", 48, 12),
    2: ("52+26", 72, 18),
    3: ("106", 102, 24),
    4: ("106+26", 126, 30),
    5: ("242", 234, 60),
    6: ("484", 468, 120),
    7: ("484+242", 702, 180),
    8: ("996", 980, 240),
    9: ("996+484", 1448, 360),
    10: ("996+484+242", 1682, 420),
    11: ("2x996", 1960, 492),
    12: ("2x996+484", 2428, 612),
    13: ("3x996", 2940, 732),
    14: ("3x996+484", 3408, 852),
    15: ("4x996", 3920, 984),
}

# mcs: (modulation, N_BPSCS, R)
MCS_TABLE = {
    0: ("BPSK", 1, Fraction(1, 2)),
    1: ("QPSK", 2, Fraction(1, 2)),
    2: ("QPSK", 2, Fraction(3, 4)),
    3: ("16-QAM", 4, Fraction(1, 2)),
    4: ("16-QAM", 4, Fraction(3, 4)),
    5: ("64-QAM", 6, Fraction(2, 3)),
    6: ("64-QAM", 6, Fraction(3, 4)),
    7: ("64-QAM", 6, Fraction(5, 6)),
    8: ("256-QAM", 8, Fraction(3, 4)),
    9: ("256-QAM", 8, Fraction(5, 6)),
    10: ("1024-QAM", 10, Fraction(3, 4)),
    11: ("1024-QAM", 10, Fraction(5, 6)),
    12: ("4096-QAM", 12, Fraction(3, 4)),
    13: ("4096-QAM", 12, Fraction(5, 6)),
}


def data_bits_per_symbol(ru, mcs, streams):
    """Return (N_DBPS, N_DBPS,short) for an RU or MRU code, MCS and stream count."""
    if ru not in RU_TABLE or mcs not in MCS_TABLE or not 1 <= streams <= 4:
        raise ValueError(f"no rate for ru {ru}, mcs {mcs}, {streams} streams")
    _, n_sd, n_sd_short = RU_TABLE[ru]
    _, n_bpscs, rate = MCS_TABLE[mcs]
    full = n_sd * n_bpscs * streams * rate
    short = n_sd_short * n_bpscs * streams * rate
    return full.numerator // full.denominator, short.numerator // short.denominator


def bits_at(point, rates):
    symbols, segments = point
    n_dbps, n_dbps_short = rates
    last = n_dbps if segments == 4 else segments * n_dbps_short
    return (symbols - 1) * n_dbps + last


def psdu_length(point, rates):
    """PSDU octets at a point (N, a). Negative when the service field alone does not fit."""
    return (bits_at(point, rates) - SERVICE_BITS) // 8


def capacity(txop_symbols, rates):
    return psdu_length((txop_symbols, 3), rates)


def initial_point(apep_length, rates):
    """Return (N_SYM,init, a,init) for an A-MPDU of apep_length octets."""
    n_dbps, n_dbps_short = rates
    bits = 8 * apep_length + SERVICE_BITS
    excess = bits % n_dbps
    symbols = -(-bits // n_dbps)
    if excess == 0:
        return symbols, 4
    return symbols, min(-(-excess // n_dbps_short), 4)
