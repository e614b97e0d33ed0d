"""Descriptor queues and fit windows of the eight slots, cycle by cycle."""

from dataclasses import dataclass

SLOTS = 8
QUEUE_DEPTH = 32


@dataclass(frozen=True)
class Descriptor:
    mpdu_length: int
    sequence: int


class DescriptorStore:
    """Eight queues behind one single-port SRAM, each with a window of its first entries.

    A queue holds every descriptor that no pick has taken. The window holds
    copies of its first window_count entries. The SRAM port does one access a
    cycle, and a descriptor write takes it ahead of any refill.
    """

    def __init__(self, fit_depth=16):
        self.fit_depth = fit_depth
        self.queues = [[] for _ in range(SLOTS)]
        self.window_count = [0] * SLOTS
        self.error = [False] * SLOTS
        self.sequence = 0
        self.refill_next = 0

    def write(self, slot, mpdu_length):
        queue = self.queues[slot]
        if self.error[slot]:
            return
        if len(queue) == QUEUE_DEPTH or mpdu_length == 0:
            self.error[slot] = True
            return
        direct = self.window_count[slot] == len(queue) and len(queue) < self.fit_depth
        queue.append(Descriptor(mpdu_length, self.sequence))
        self.sequence += 1
        if direct:
            self.window_count[slot] += 1

    def cycle(self, write=None):
        """Advance one cycle with an optional (slot, mpdu_length) write. Return the slot refilled, if any."""
        if write is not None:
            self.write(*write)
            return None

        # refill, round robin over waiting slots
        for offset in range(SLOTS):
            slot = (self.refill_next + offset) % SLOTS
            if self.window_count[slot] < self.settled_count(slot):
                self.window_count[slot] += 1
                self.refill_next = (slot + 1) % SLOTS
                return slot
        return None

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
