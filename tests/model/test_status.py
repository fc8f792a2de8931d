# Status counter model

import random

from runner import run

from model import status


def _random_events(seed, length, rate):
    rng = random.Random(seed)
    return [{cycle for cycle in range(length) if rng.random() < rate} for _ in range(status.COUNTERS)]


def test_intervals_add_up():
    length = 5000
    events = _random_events(3, length, 0.3)
    takes = {700, 1501, 1502 + 37, 3333, 4999}
    banks, left = status.interval_counts(events, takes, length)
    for i in range(status.COUNTERS):
        total = sum(bank[i] for bank in banks) + left[i]
        assert total == len(events[i]), (i, total, len(events[i]))


def test_event_in_take_cycle():
    model = status.StatusCounters()
    events = [True] * status.COUNTERS
    model.step(events)
    model.step(events, take=True, clear=True)
    assert model.bank == [1] * status.COUNTERS
    assert model.counters == [1] * status.COUNTERS


def test_saturated_counter_restarts():
    model = status.StatusCounters()
    model.counters = [status.SATURATED] * status.COUNTERS
    model.step([True] * status.COUNTERS)
    assert model.counters == [status.SATURATED] * status.COUNTERS
    model.step([False] * status.COUNTERS, take=True, clear=True)
    assert model.bank == [status.SATURATED] * status.COUNTERS
    assert model.counters == [0] * status.COUNTERS


def test_plain_snapshot_keeps_counting():
    model = status.StatusCounters()
    for _ in range(5):
        model.step([True] * status.COUNTERS)
    model.step([True] * status.COUNTERS, take=True)
    assert model.bank == [5] * status.COUNTERS
    assert model.counters == [6] * status.COUNTERS


def test_stopped_path_counts_bytes_only():
    model = status.StatusCounters()
    model.step([True] * status.COUNTERS, run_before=False, take=True, clear=True)
    assert model.counters == [0] * (status.COUNTERS - 1) + [1]


def test_release_1_1_refuses_clear():
    model = status.StatusCounters("1.1")
    try:
        model.step([False] * status.COUNTERS, take=True, clear=True)
    except ValueError:
        return
    raise AssertionError("release 1.1 model accepted a clearing snapshot")


if __name__ == "__main__":
    run(globals())
