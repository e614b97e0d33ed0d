"""Descriptor queues and fit windows of the eight slots, cycle by cycle."""

from dataclasses import dataclass

SLOTS = 8
QUEUE_DEPTH = 32
REFILL_LANES = 4


@dataclass(frozen=True)
class Descriptor:
    mpdu_length: int
    sequence: int


class DescriptorStore:
    """Eight queues, each with a window of its first entries and a backlog behind it.

    A queue holds every descriptor that no pick has taken. A new descriptor
    goes to the slot's backlog, and each slot moves up to REFILL_LANES entries
    a cycle from its backlog into its window while the window has room. The
    slots refill side by side, so a write never holds a refill.
    """

    def __init__(self, fit_depth=16):
        self.fit_depth = fit_depth
        self.queues = [[] for _ in range(SLOTS)]
        self.window_count = [0] * SLOTS
        self.error = [False] * SLOTS
        self.sequence = 0

    def write(self, slot, mpdu_length):
        queue = self.queues[slot]
        if self.error[slot]:
            return
        if len(queue) == QUEUE_DEPTH or mpdu_length == 0:
            self.error[slot] = True
            return
        queue.append(Descriptor(mpdu_length, self.sequence))
        self.sequence += 1

    def cycle(self, write=None):
        """Advance one cycle with an optional (slot, mpdu_length) write. Return the slots refilled."""
        # room and backlog as they stood at the start of the cycle
        moves = [min(REFILL_LANES, self.settled_count(slot) - self.window_count[slot]) for slot in range(SLOTS)]
        if write is not None:
            self.write(*write)
        for slot in range(SLOTS):
            self.window_count[slot] += moves[slot]
        return [slot for slot in range(SLOTS) if moves[slot]]

    def settled_count(self, slot):
        return min(len(self.queues[slot]), self.fit_depth)

    def settled(self, slot):
        return self.window_count[slot] == self.settled_count(slot)

    def settle(self, slot):
        """Run idle cycles until the slot's window is settled. Return the cycles taken."""
        cycles = 0
        while not self.settled(slot):
            self.cycle()
            cycles += 1
        return cycles

    def window(self, slot):
        return self.queues[slot][:self.window_count[slot]]

    def commit(self, slot, count):
        if count > self.window_count[slot]:
            raise ValueError(f"slot {slot}: commit of {count} from a window of {self.window_count[slot]}")
        taken = self.queues[slot][:count]
        del self.queues[slot][:count]
        self.window_count[slot] -= count
        return taken

    def flush(self, slot):
        self.queues[slot] = []
        self.window_count[slot] = 0
        self.error[slot] = False
