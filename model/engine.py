"""PPDUs through the fit windows, equalizer and packers, back to back."""

from dataclasses import dataclass, replace

from . import equalizer, fit, length, packer
from .window import DescriptorStore


@dataclass(frozen=True)
class User:
    slot: int
    lane: int
    ru: int
    mcs: int
    streams: int
    ampdu_exp: int = 0


@dataclass(frozen=True)
class Request:
    txop_symbols: int
    users: tuple


@dataclass(frozen=True)
class Report:
    slot: int
    lane: int
    count: int
    psdu_length: int
    eof_pad: int
    txop_cut: bool
    point: tuple
    error: bool = False


def check_request(request):
    if not 1 <= request.txop_symbols <= 511:
        raise ValueError(f"txop_symbols {request.txop_symbols} out of range")
    if not 1 <= len(request.users) <= 8:
        raise ValueError(f"{len(request.users)} users")
    if len({user.slot for user in request.users}) != len(request.users):
        raise ValueError("two users on one slot")
    if len({user.lane for user in request.users}) != len(request.users):
        raise ValueError("two users on one lane")
    for user in request.users:
        length.data_bits_per_symbol(user.ru, user.mcs, user.streams)
        if not 0 <= user.ampdu_exp <= 7:
            raise ValueError(f"ampdu_exp {user.ampdu_exp}")


PATTERN = bytes(range(256)) * 65


def mpdu_bytes(descriptor):
    start = descriptor.sequence * 7 % 256
    return PATTERN[start:start + descriptor.mpdu_length]


class Engine:
    """The block's PPDU flow over one DescriptorStore.

    pass1 commits every user at once, so the windows move on before pass2
    runs, as they do in the block when the next PPDU's pass 1 overtakes.
    """

    def __init__(self, fit_depth=16, max_mpdus=0, single_eof=True):
        self.store = DescriptorStore(fit_depth)
        self.max_mpdus = max_mpdus
        self.single_eof = single_eof
        self.fault_edge = [None] * len(self.store.error)

    def data_fault(self, slot, edge):
        """A data length fault found on the slot at a core edge. The slot is in its error state from that edge."""
        if not self.store.error[slot]:
            self.store.error[slot] = True
            self.fault_edge[slot] = edge

    def flush(self, slot):
        self.store.flush(slot)
        self.fault_edge[slot] = None

    def flagged(self, slot, pick_edge=None):
        """phy_len_error of a user on the slot whose pick starts at pick_edge.

        The flag is the slot's state at the decode, or a data length fault found
        before the pick starts, since the report is fixed from then on. A queue
        fault has no edge here, because its descriptor comes before the header.
        A pick_edge of None starts after every fault so far.
        """
        if not self.store.error[slot]:
            return False
        edge = self.fault_edge[slot]
        return edge is None or pick_edge is None or edge < pick_edge

    def pass1(self, request, pick_edges=None):
        check_request(request)
        records = []
        subframes = []
        for index, user in enumerate(request.users):
            self.store.settle(user.slot)
            rates = length.data_bits_per_symbol(user.ru, user.mcs, user.streams)
            lengths = [entry.mpdu_length for entry in self.store.window(user.slot)]
            error = self.flagged(user.slot, None if pick_edges is None else pick_edges[index])
            if error:
                lengths = []
            record = fit.pick(lengths, rates, request.txop_symbols, user.ampdu_exp,
                              self.max_mpdus, self.store.fit_depth)
            records.append(replace(record, error=error))
            subframes.append(self.store.commit(user.slot, record.count))
        return records, subframes

    def pass2(self, request, records):
        point, results = equalizer.equalize(records, request.txop_symbols)
        return [
            Report(user.slot, user.lane, result.count, result.psdu_length, result.eof_pad,
                   record.txop_cut, point, record.error)
            for user, record, result in zip(request.users, records, results)
        ]

    def run(self, request, pick_edges=None):
        """Both passes and the packer streams. Return (reports, PSDU byte streams).

        A stream is the PSDU without faults. A standing report of a slot that
        faults later is finished with packer.pad_after.
        """
        records, subframes = self.pass1(request, pick_edges)
        reports = self.pass2(request, records)
        streams = [
            packer.psdu_stream([mpdu_bytes(entry) for entry in entries], report.psdu_length,
                               self.single_eof)
            for entries, report in zip(subframes, reports)
        ]
        return reports, streams
