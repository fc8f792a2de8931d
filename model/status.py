# Status counters and snapshots

SATURATED = 0xFFFF
COUNTERS = 13
BYTE_COUNTER = COUNTERS - 1


class StatusCounters:
    """Cycle model of the thirteen counters and the snapshot bank of the core registers.

    step() takes the strobes of one core cycle, the run level of the cycle before, and whether the
    bank is taken in this cycle and with a clear. Release 1.1 never clears.
    """

    def __init__(self, release="1.2"):
        if release not in ("1.1", "1.2"):
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.counters = [0] * COUNTERS
        self.bank = [0] * COUNTERS

    def reset(self):
        self.counters = [0] * COUNTERS
        self.bank = [0] * COUNTERS

    def counts(self, events, run_before):
        return [bool(events[i]) and (run_before or i == BYTE_COUNTER) for i in range(COUNTERS)]

    def step(self, events, run_before=True, take=False, clear=False):
        if clear and self.release == "1.1":
            raise ValueError("release 1.1 has no clearing snapshot")
        counted = self.counts(events, run_before)

        # take the bank before this cycle's events
        if take:
            self.bank = list(self.counters)

        # restart from this cycle's event, else count up to saturation
        if take and clear:
            self.counters = [int(hit) for hit in counted]
        else:
            self.counters = [min(value + int(hit), SATURATED) for value, hit in zip(self.counters, counted)]
        return counted


def interval_counts(event_cycles, take_cycles, length, release="1.2"):
    """Bank values of clearing snapshots taken at take_cycles, for strobes given per counter as sets of
    cycles, with the data path running throughout."""
    model = StatusCounters(release)
    banks = []
    for cycle in range(length):
        events = [cycle in event_cycles[i] for i in range(COUNTERS)]
        take = cycle in take_cycles
        model.step(events, True, take, clear=take and release == "1.2")
        if take:
            banks.append(list(model.bank))
    return banks, model.counters
