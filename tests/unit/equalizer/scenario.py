# Equalizer test scenarios

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import channel  # noqa: E402
from model import coding  # noqa: E402
from model import equalizer  # noqa: E402
from model import fft  # noqa: E402
from model import transmitter  # noqa: E402

TRACKING_DEFAULT = (4, 3)


@dataclass
class Entry:
    slot: equalizer.Slot = None
    tracking: tuple = TRACKING_DEFAULT
    points: np.ndarray = None


@dataclass
class Link:
    width: int
    snr_db: float
    seed: int
    symbol: int = 0
    entries: list = field(default_factory=list)

    def __post_init__(self):
        self.rng = np.random.default_rng(self.seed)
        self.resonances = [channel.random_resonance(self.rng, drifting=True) for _ in range(coding.LANES)]
        self.tracking = TRACKING_DEFAULT

    def symbol_bins(self, lane, points, blanked, snr_db):
        received = points * self.resonances[lane].gains(self.symbol)
        samples = transmitter.SCALE * np.fft.ifft(received)
        samples = channel.add_noise(samples, snr_db, self.rng)
        i, q = transmitter.quantize(samples)

        # Zero a few samples, as the front end does for an impulse
        if blanked:
            i[100:103] = 0
            q[100:103] = 0
        return fft.fft256(i, q, self.width)

    def full_scale_bins(self):
        peak = (1 << (self.width - 1)) - 1
        values = peak * (1 - 2 * self.rng.integers(0, 2, size=(2, 256)))
        return [int(value) for value in values[0]], [int(value) for value in values[1]]

    def group(self, training=False, order=(0, 1, 2), blanked=(), gap=False, noisy=None):
        if training:
            points = np.tile(transmitter.training_tones(), (coding.LANES, 1))
        else:
            data = transmitter.payload(self.rng, 1)
            points = transmitter.frame_tones(data)[:, transmitter.TRAINING_SYMBOLS]
        for position, lane in enumerate(order):
            # A lane given as None carries random bins at full scale, as from a front end out of lock
            snr_db = (noisy or {}).get(lane, self.snr_db)
            if snr_db is None:
                bins_i, bins_q = self.full_scale_bins()
            else:
                bins_i, bins_q = self.symbol_bins(lane, points[lane], lane in blanked, snr_db)
            slot = equalizer.Slot(lane, position, training, lane in blanked, gap, bins_i, bins_q)
            self.entries.append(Entry(slot, self.tracking, points[lane]))
        self.symbol += 1

    def idle(self, tracking=None):
        if tracking is not None:
            self.tracking = tracking
        self.entries.append(Entry(None, self.tracking))


def unit_scenario(width, seed=7, snr_db=25.0):
    link = Link(width, snr_db, seed)

    # Data ahead of the first training group is discarded
    link.group(order=(0, 1, 2))
    link.idle()

    # Two training groups back to back, lane 1 in adjacent slots, lane 2 blanked in both
    link.group(training=True, order=(0, 2, 1), blanked=(2,))
    link.group(training=True, order=(1, 0, 2), blanked=(2,))
    link.idle()

    # Data groups, some back to back with one lane in adjacent slots, and some with a noisy lane so
    # that the error power scales the soft values down
    orders = [(0, 1, 2), (2, 1, 0), (0, 2, 1), (1, 0, 2), (2, 0, 1), (1, 2, 0)]
    noisy = {7: {0: 8.0}, 8: {0: 2.0}, 9: {1: -20.0}, 10: {0: None}, 11: {0: 0.0}}
    for count, order in enumerate(orders * 2):
        link.group(order=order, blanked=(1,) if count == 4 else (), noisy=noisy.get(count))
        if count % 3 == 2:
            link.idle()
        if count == 5:
            link.idle(tracking=(3, 2))
    link.idle(tracking=TRACKING_DEFAULT)

    # A gap aborts the frame, and data is discarded until the next training group
    link.group(order=(0, 1, 2), gap=True)
    link.group(order=(1, 2, 0))
    link.idle()
    link.group(training=True, order=(2, 1, 0), gap=True)
    link.group(training=True, order=(0, 1, 2))
    for order in orders[:4]:
        link.group(order=order)
    link.idle()
    return link.entries


def frame_scenario(width, data_symbols, seed, snr_db):
    link = Link(width, snr_db, seed)
    link.group(training=True)
    link.group(training=True)
    link.idle()
    for _ in range(data_symbols):
        link.group()
    return link.entries


@dataclass
class Corrections:
    """The corrections that a slot applies to its bins (empty unless the slot is tracked), and those
    that its lane holds after it"""
    bins: dict
    held: list


def run_model(entries, width):
    """Run the model over the entries, return per slot (entry, soft values, token, state after the slot,
    corrections or None)."""
    model = equalizer.Equalizer(width)
    results = []
    for entry in entries:
        model.weight_shift, model.reliability_shift = entry.tracking
        corrections = None
        if entry.slot is None:
            soft, token = [], None
        else:
            lane = model.lanes[entry.slot.lane]
            bins = {}
            if (model.kind_of(entry.slot) == equalizer.KIND_DATA and lane.trained
                    and not entry.slot.blanked):
                for b in range(256):
                    if equalizer.TONES[b].kind != equalizer.NULL:
                        bins[b] = tuple(model.correction(lane, equalizer.TONES[b]))
            soft, token = model.process(entry.slot)
            corrections = Corrections(bins, list(lane.corrections))
        results.append((entry, soft, token, (model.trained, model.frame_open), corrections))
    return results


def decision_errors(results):
    """Count hard decisions that disagree with the sent point, and zero soft values, which decide nothing."""
    errors = 0
    zeros = 0
    decisions = 0
    data_bins = equalizer.tones.data_bins()
    for entry, soft, _, _, _ in results:
        for _, index, soft_i, soft_q in soft:
            point = entry.points[data_bins[index]]
            for value, sent in ((soft_i, point.real), (soft_q, point.imag)):
                zeros += value == 0
                errors += value * sent < 0
                decisions += 1
    return errors, zeros, decisions
