#!/usr/bin/env python3
# Lane unit tests

import argparse
import math
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import frontend  # noqa: E402

HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit_lanes"
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_MODEL = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
GATE_MODEL = ROOT / "tests/scan/sky130_fd_sc_hd__sdlclkp_4.v"

SAMPLE_CYCLES = 3.75
LEAD_SAMPLES = 40
SYMBOL_SAMPLES = 288
PREFIX = 32
WINDOW_CYCLES = 540
RELEASE_DELAY = 500


def build(name, top, sources):
    directory = BUILD / f"obj_{name}"
    log = BUILD / f"build_{name}.log"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", top,
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal",
               "-Mdir", str(directory), "-o", top] + [str(source) for source in sources]
    print(f"building {name} with Verilator", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"Verilator build of {name} failed, see {log}")
    return directory / top


def quiet_sram_model():
    # Verilator cannot set a parameter below the top, so the macro model is copied with VERBOSE 0.
    # Its warnings of a read and a write of one address stay on.
    text = SRAM_MODEL.read_text()
    quiet = text.replace("parameter VERBOSE = 1 ;", "parameter VERBOSE = 0 ;")
    if quiet == text:
        raise RuntimeError(f"cannot set VERBOSE = 0 in a copy of {SRAM_MODEL}")
    copy = BUILD / SRAM_MODEL.name
    copy.write_text(quiet)
    return copy


def simulate(binary, case_directory, arguments, seed):
    if isinstance(binary, Exception):
        raise binary
    command = [str(binary), f"+case={case_directory}", f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2"] + arguments
    with open(case_directory / "simulation.log", "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"simulation failed, see {case_directory / 'simulation.log'}")


# lane front end

def random_component(generator, magnitude):
    if magnitude == 512:
        return -512
    return magnitude if generator.random() < 0.5 else -magnitude


def random_pair(generator, threshold):
    choice = generator.random()
    if choice < 0.25:
        total = min(max(threshold + generator.choice((-1, 0, 1, 2)), 0), 1024)
        first = generator.randint(max(0, total - 512), min(total, 512))
        return random_component(generator, first), random_component(generator, total - first)
    if choice < 0.4:
        return generator.randint(-512, 511), generator.randint(-512, 511)
    return generator.randint(-200, 200), generator.randint(-200, 200)


def pack(i, q, marker):
    return (i & 0x3FF) | ((q & 0x3FF) << 10) | (int(marker) << 20)


def random_symbol(generator, threshold):
    kind = generator.choice(("data", "data", "data", "training", "training", "long", "stray",
                             "short", "late", "dip"))
    length = SYMBOL_SAMPLES
    marker = [False] * length
    marker[0] = True
    if kind == "training":
        marker[:PREFIX] = [True] * PREFIX
    elif kind == "long":
        high = generator.choice((2, generator.randint(2, 40), PREFIX - 1, PREFIX, PREFIX + 1))
        marker[:high] = [True] * high
    elif kind == "stray":
        start = generator.choice((generator.randint(2, length - 4), PREFIX - 1, PREFIX, PREFIX + 1))
        for position in range(start, start + generator.randint(1, 3)):
            marker[position] = True
    elif kind == "dip":
        marker[:PREFIX] = [True] * PREFIX
        low = generator.randint(1, 30)
        marker[low] = False
    elif kind == "short":
        length = generator.choice((generator.randint(2, length - 1), PREFIX, PREFIX + 1, length - 1))
        marker = marker[:length]
    elif kind == "late":
        extra = generator.randint(1, 30)
        length += extra
        marker += [False] * extra
    return [pack(*random_pair(generator, threshold), marker[n]) for n in range(length)]


def idle_words(generator, count, marker=False):
    return [pack(generator.randint(-20, 20), generator.randint(-20, 20), marker) for _ in range(count)]


def random_stream(generator, threshold, symbols):
    words = idle_words(generator, LEAD_SAMPLES)
    for _ in range(symbols):
        words += random_symbol(generator, threshold)
    # end on enough idle words that no symbol is still open when the testbench stops
    return words + idle_words(generator, SYMBOL_SAMPLES + LEAD_SAMPLES)


def quiet_states(words):
    """quiet before the first word and after each word: high while unlocked or once a word of count
    288 or more has arrived since the last rising edge"""
    locked = False
    marker_previous = True
    count = 0
    states = [True]
    for word in words:
        marker = bool((word >> 20) & 1)
        if marker and not marker_previous:
            locked = True
            count = 0
        else:
            count = min(count + 1, frontend.COUNT_LIMIT)
        marker_previous = marker
        states.append(not locked or count >= SYMBOL_SAMPLES)
    return states


def new_part():
    return {"samples": [], "align": 0, "blank": 0, "abort": 0, "quiet": [], "quiet_in_clear": 0}


def read_frontend_log(path):
    parts = [new_part()]
    quiet_end = None
    protocol_errors = None
    for line in path.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sample":
            index, i, q, training, blanked = (int(value) for value in fields[1:])
            parts[-1]["samples"].append(frontend.Sample(index, i, q, bool(training), bool(blanked)))
        elif fields[0] in ("align", "blank", "abort"):
            parts[-1][fields[0]] += 1
        elif fields[0] == "quiet":
            parts[-1]["quiet"].append((bool(int(fields[1])), int(fields[2], 16)))
        elif fields[0] == "clear":
            parts.append(new_part())
        elif fields[0] == "quiet_in_clear":
            parts[-1]["quiet_in_clear"] += 1
        elif fields[0] == "quiet_end":
            quiet_end = bool(int(fields[1]))
        elif fields[0] == "end":
            protocol_errors = int(fields[1])
    if protocol_errors is None or quiet_end is None:
        raise RuntimeError(f"{path} has no end line")
    return parts, quiet_end, protocol_errors


def compare_quiet(observed, words, stale=0):
    """Compare quiet before each word taken with the model. The words taken must be a run of the
    stream, since the first words can be lost to the resets and the last one is taken again while the
    port holds it. Up to stale words at the start may be old buffer words that a lane reset cuts off."""
    stream = words + [words[-1]] * len(observed)
    for skipped in range(stale + 1):
        taken = [word for _, word in observed[skipped:]]
        offsets = [offset for offset in range(len(words)) if stream[offset:offset + len(taken)] == taken]
        if taken and offsets:
            break
    else:
        return ["the words taken are not a run of the stream"]
    states = quiet_states(stream)
    for number, (seen, word) in enumerate(observed[skipped:]):
        wanted = states[offsets[0] + number]
        if seen != wanted:
            return [f"quiet {int(seen)} before word {offsets[0] + number}, expected {int(wanted)}"]
    return []


def compare_frontend(observed, expected):
    problems = []
    if observed["samples"] != expected.samples:
        for number, (seen, wanted) in enumerate(zip(observed["samples"], expected.samples)):
            if seen != wanted:
                problems.append(f"sample {number}: got {seen}, expected {wanted}")
                break
        else:
            problems.append(f"{len(observed['samples'])} samples, expected {len(expected.samples)}")
    for key, wanted in (("align", expected.align_errors), ("blank", expected.blanked), ("abort", expected.aborts)):
        if observed[key] != wanted:
            problems.append(f"{observed[key]} {key} events, expected {wanted}")
    return problems


def frontend_case(binary, name, seed, threshold, symbols=30, reset=False):
    generator = random.Random(seed)
    words = random_stream(generator, threshold, symbols)
    arguments = [f"+threshold={threshold}"]
    reset_word = None
    if reset:
        # Cut the stream in mid-symbol and restart it after a lead-in with the marker held high,
        # which must not count as a rising edge after the reset.
        reset_word = len(words) // 2 + generator.randint(0, 200)
        reset_length = 6
        lead_in = idle_words(generator, reset_length + 30, marker=True)
        words = words[:reset_word] + lead_in + random_stream(generator, threshold, 10)
        arguments += [f"+reset_word={reset_word}", f"+reset_length={reset_length}"]

    case_directory = BUILD / "cases" / name
    case_directory.mkdir(parents=True, exist_ok=True)
    (case_directory / "words.hex").write_text("".join(f"{word:06x}\n" for word in words))
    simulate(binary, case_directory, arguments + [f"+words={len(words)}"], seed)
    parts, quiet_end, protocol_errors = read_frontend_log(case_directory / "frontend.log")

    problems = []
    if protocol_errors:
        problems.append(f"{protocol_errors} abort or blank events without the right sample_valid")
    low_in_clear = sum(part["quiet_in_clear"] for part in parts)
    if low_in_clear:
        problems.append(f"quiet low in {low_in_clear} cycles of lane_clear")
    if reset_word is None:
        if len(parts) != 1:
            problems.append(f"{len(parts) - 1} unexpected lane clears")
        expected = frontend.run(words, threshold)
        problems += compare_frontend(parts[0], expected)
        states = quiet_states(words)
        problems += compare_quiet(parts[0]["quiet"], words)
        if quiet_end != states[-1]:
            problems.append(f"quiet {int(quiet_end)} after the last word, expected {int(states[-1])}")
        rises = sum(1 for before, after in zip(states, states[1:]) if after and not before)
        summary = (f"{len(expected.samples)} samples, {expected.align_errors} alignment errors, "
                   f"{expected.blanked} blanked, quiet rises {rises} times")
    else:
        if len(parts) != 2:
            problems.append(f"{len(parts) - 1} lane clears, expected 1")
        before = frontend.run(words[:reset_word], threshold)
        after = frontend.run(words[reset_word:], threshold)
        if parts[0]["samples"] != before.samples[:len(parts[0]["samples"])]:
            problems.append("samples before the lane reset are not a prefix of the model's")
        problems += compare_frontend(parts[-1], after)

        states = quiet_states(words[reset_word:])
        problems += compare_quiet(parts[0]["quiet"], words)
        problems += compare_quiet(parts[-1]["quiet"], words[reset_word:], stale=4)
        if quiet_end != states[-1]:
            problems.append(f"quiet {int(quiet_end)} after the last word, expected {int(states[-1])}")
        summary = f"{len(parts[0]['samples'])} samples before the reset, {len(after.samples)} after"
    return problems, summary


# deskew

class DeskewCase:
    def __init__(self, name, skews, offset=0):
        self.name = name
        self.skews = skews
        self.offset = offset
        self.vectors = {}
        self.groups = []
        self.discards = [0, 0, 0]
        self.drops = 0
        self.last_cycle = 0
        self.quiet_spans = []
        self.idle = []
        self.lost = None
        self.forming = []
        self.open_spans = []
        self.cuts = []

    def sample_cycle(self, lane, position):
        return self.offset + math.floor((LEAD_SAMPLES + self.skews[lane] + position) * SAMPLE_CYCLES)

    def index_cycle(self, lane, symbol, index):
        return self.sample_cycle(lane, symbol * SYMBOL_SAMPLES + PREFIX + index)

    def set_bits(self, cycle, value):
        self.vectors[cycle] = self.vectors.get(cycle, 0) | value
        self.last_cycle = max(self.last_cycle, cycle)

    def sample(self, lane, cycle, index, symbol_id, training=False, blanked=False):
        if (self.vectors.get(cycle, 0) >> (40 * lane + 30)) & 1:
            raise ValueError(f"{self.name}: two samples of lane {lane} in cycle {cycle}")
        value = symbol_id | (((lane << 8) | index) << 10) | (index << 20)
        value |= (int(blanked) << 28) | (int(training) << 29) | (1 << 30)
        self.set_bits(cycle, value << (40 * lane))

    def symbol(self, lane, symbol, training=False, blanked=(), abort_at=None, symbol_id=None, start=None,
               until=None):
        """Deliver one symbol, at one sample per cycle from start if given, and cut off at until."""
        symbol_id = symbol + 1 if symbol_id is None else symbol_id
        last = 256 if abort_at is None else abort_at
        if start is None:
            self.open(lane, self.sample_cycle(lane, symbol * SYMBOL_SAMPLES), self.index_cycle(lane, symbol, 255))
        else:
            self.open(lane, start - PREFIX, start + 255)
        cycle = None
        for index in range(last):
            cycle = start + index if start is not None else self.index_cycle(lane, symbol, index)
            if until is not None and cycle >= until:
                break
            self.sample(lane, cycle, index, symbol_id, training, index in blanked)
        if abort_at is not None:
            self.stray(lane, self.index_cycle(lane, symbol, abort_at))
        return cycle

    def open(self, lane, marker, last):
        # The front end raises symbol_open one cycle ahead of the marker's sample time and drops it
        # once count 287 is taken, one cycle ahead of index 255.
        self.open_spans.append((lane, marker - 1, last - 1))

    def stray(self, lane, cycle):
        """Abort the lane's symbol with a stray marker, which opens a symbol of its own."""
        self.set_bits(cycle, 1 << (40 * lane + 31))
        self.open(lane, cycle, cycle + math.floor(SYMBOL_SAMPLES * SAMPLE_CYCLES))

    def clear(self, lane, start, length):
        self.cuts.append((lane, start))
        for cycle in range(start, start + length):
            self.set_bits(cycle, 1 << (40 * lane + 32))

    def restart(self, cycle):
        self.cuts += [(lane, cycle) for lane in range(3)]
        self.set_bits(cycle, 1 << 121)

    def withhold(self, start, end):
        for cycle in range(start, end):
            self.set_bits(cycle, 1 << 120)

    def quiet(self, lane, start, end=None):
        """Hold the lane's quiet flag from start, to the end of the case unless end is given."""
        self.quiet_spans.append((lane, start, end))

    def expect_group(self, order, symbol_ids, training, blanked=(False, False, False), gap=False):
        # The first group after reset follows a stop on every lane, so it carries the gap.
        gap = gap or not self.groups
        self.groups.append({"slots": [(lane, symbol_ids[lane]) for lane in order],
                            "training": training, "blanked": tuple(blanked), "gap": gap})

    def write(self, directory):
        cycles = self.last_cycle + 2000
        for lane, start, end in self.quiet_spans:
            for cycle in range(start, cycles if end is None else end):
                self.vectors[cycle] = self.vectors.get(cycle, 0) | (1 << (40 * lane + 33))

        # A clear or a restart unlocks the front end, so symbol_open falls after its first cycle.
        for lane, start, end in self.open_spans:
            end = min([end] + [cut + 1 for cut_lane, cut in self.cuts if cut_lane == lane and start <= cut < end])
            for cycle in range(max(start, 0), end):
                self.vectors[cycle] = self.vectors.get(cycle, 0) | (1 << (40 * lane + 34))
        lines = [f"{self.vectors.get(cycle, 0):032x}\n" for cycle in range(cycles)]
        (directory / "vectors.hex").write_text("".join(lines))
        return cycles


def skew_case(name, skews, order, symbols=8):
    case = DeskewCase(name, skews)
    training = [(True, True, True), (True, True, True), (False, True, False), (True, False, True)]
    blanked = {(4, 2): (100,), (5, 0): (255,), (6, 1): (0,)}
    for symbol in range(symbols):
        flags = training[symbol] if symbol < len(training) else (False, False, False)
        for lane in range(3):
            case.symbol(lane, symbol, flags[lane], blanked.get((symbol, lane), ()))
        lanes_blanked = [(symbol, lane) in blanked for lane in range(3)]
        case.expect_group(order, [symbol + 1] * 3, sum(flags) >= 2, lanes_blanked)
    return case


def abort_case():
    # Lane 1 loses symbol 2 after group 1 has started, so the loss is reported at once. The window
    # of the other lanes' symbol 2 times out and its discards are reported as well.
    case = DeskewCase("stray abort", (0, 64, 128))
    for symbol in range(6):
        for lane in range(3):
            case.symbol(lane, symbol, abort_at=100 if (symbol, lane) == (2, 1) else None)
        if symbol != 2:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 3)
    case.discards = [1, 0, 1]
    case.lost = [case.index_cycle(1, 2, 100) + 2, case.index_cycle(0, 2, 255) + WINDOW_CYCLES + 2]
    return case


def refused_case():
    # Credits are withheld until symbol 6, so groups 2 and 3 wait and symbol 4 is refused on every
    # lane. Symbol 6 is admitted on lane 0 alone: its first sample comes 10 cycles after the
    # boundary at which group 2 starts, while lanes 1 and 2 still wait for their slots. Lane 2 is
    # cleared in symbol 5, which must leave its two grouped halves alone, and its refused symbol 5
    # never completes, so the refused members of symbol 5 time out with a drop of their own.
    probe = DeskewCase("probe", (0, 64, 128))
    first = probe.index_cycle(0, 6, 0)
    case = DeskewCase("refused symbol, credits withheld", (0, 64, 128), offset=(265 - first) % 256)
    boundary = case.index_cycle(0, 6, 0) - 10
    clear_lane2 = case.index_cycle(2, 5, 0) + 300
    case.withhold(0, boundary - 20)
    case.clear(2, clear_lane2, 30)
    for symbol in range(9):
        for lane in range(3):
            case.symbol(lane, symbol, until=clear_lane2 if (lane, symbol) == (2, 5) else None)
    for symbol in (0, 1, 2, 3):
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False)
    for symbol in (7, 8):
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 7)
    case.drops = 3
    return case


def reading_case():
    # As above, but symbol 6 comes 100 cycles after the boundary, so every lane admits it into the
    # half that group 2 is reading in that lane's slot.
    probe = DeskewCase("probe", (0, 64, 128))
    first = probe.index_cycle(0, 6, 0)
    case = DeskewCase("admission while reading", (0, 64, 128), offset=(355 - first) % 256)
    boundary = case.index_cycle(0, 6, 0) - 100
    case.withhold(0, boundary - 20)
    for symbol in range(9):
        for lane in range(3):
            case.symbol(lane, symbol)
    for symbol in (0, 1, 2, 3, 6, 7, 8):
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 6)
    case.drops = 2
    return case


def clear_case():
    case = DeskewCase("lane clear", (0, 64, 128))

    # Clear lane 2 while its symbol 1 is grouped and its symbol 2 is being written, and lane 0
    # while its symbol 5 waits in the window and its symbol 6 is being written. Lane 0 keeps its
    # member, so group 5 forms whole, and the loss of symbol 6 waits for it.
    clear_lane2 = case.index_cycle(2, 1, 255) + 130
    clear_lane0 = case.index_cycle(0, 5, 255) + 300
    case.clear(2, clear_lane2, 30)
    case.clear(0, clear_lane0, 30)
    for symbol in range(9):
        for lane in range(3):
            until = {(2, 2): clear_lane2, (0, 6): clear_lane0}.get((lane, symbol))
            case.symbol(lane, symbol, until=until)
    for symbol in (0, 1, 3, 4, 5, 7, 8):
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol in (3, 7))
    case.discards = [1, 2, 1]
    case.lost = [clear_lane2 + 2, case.index_cycle(0, 2, 255) + WINDOW_CYCLES + 2, group_start(case, 5),
                 case.index_cycle(1, 6, 255) + WINDOW_CYCLES + 2]
    return case


def replace_case():
    case = DeskewCase("replaced member", (0, 64, 128))
    for symbol in range(6):
        for lane in range(3):
            if (lane, symbol) == (0, 3):
                # lane 0 delivers symbol 3 early and fast, inside the window of its symbol 2
                case.symbol(0, 3, start=case.index_cycle(0, 2, 255) + 20)
            else:
                case.symbol(lane, symbol)
    for symbol in (0, 1, 2, 4, 5):
        ids = [symbol + 1] * 3
        if symbol == 2:
            ids[0] = 4
        case.expect_group((0, 1, 2), ids, False, gap=symbol in (2, 4))
    case.discards = [1, 1, 1]
    return case


def timeout_case():
    # Lane 0 delivers two fast symbols in place of its symbol 1. The first opens a window that
    # times out in exactly the cycle in which the second and the other lanes' symbol 1 complete,
    # so the discard and the new group fall in one cycle, and the group must carry the gap. The
    # group takes the discard into its record, so lost_event comes at count 1 of its first slot.
    case = DeskewCase("timeout and group in one cycle", (0, 0, 0))
    completion = case.index_cycle(1, 1, 255)
    for symbol in range(4):
        for lane in range(3):
            if (lane, symbol) == (0, 1):
                case.symbol(0, 1, symbol_id=90, start=completion - 540 - 255)
                case.symbol(0, 1, start=completion - 255)
            else:
                case.symbol(lane, symbol)
    for symbol in range(4):
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 1)
    case.discards = [1, 0, 0]
    case.lost = [group_start(case, 1) - 1]
    return case


def boundary_after(cycle):
    """the first cycle after the given one in which the slot counter is 255"""
    return cycle + 1 + (254 - cycle) % 256


def stream_end(case, symbols, stopped=(0, 1, 2)):
    """Make each lane quiet before its first symbol, and after its last one on the lanes that stop
    there. Return the cycle in which the last lane's quiet flag rises, or None if a lane never stops."""
    for lane in range(3):
        case.quiet(lane, 0, case.sample_cycle(lane, 0))
        if lane in stopped:
            case.quiet(lane, case.sample_cycle(lane, symbols[lane] * SYMBOL_SAMPLES))
    # The lanes stay stopped until the first group forms, so stream_idle is high from cycle 1 until
    # two cycles after the first completion, once the pairing window has opened.
    case.idle = [(1, 1), (first_completion(case, 0) + 2, 0)]
    if len(stopped) < 3:
        return None
    return max(case.sample_cycle(lane, symbols[lane] * SYMBOL_SAMPLES) for lane in range(3))


def group_start(case, symbol):
    """the cycle of group_start for the group of the given symbol, when it starts at the first
    boundary after its last completion"""
    return boundary_after(max(case.index_cycle(lane, symbol, 255) for lane in range(3))) + 4


def first_completion(case, symbol):
    return min(case.index_cycle(lane, symbol, 255) for lane in range(3))


def slots_free(case, symbol, earliest=0):
    """the first cycle without a slot after the group of the given symbol, which starts at the first
    boundary after its last completion and after the cycle earliest"""
    completion = max(case.index_cycle(lane, symbol, 255) for lane in range(3))
    return boundary_after(max(completion, earliest)) + 3 * 256 + 1


def stream_end_case():
    # The last group's three slots end well after every lane is quiet.
    case = DeskewCase("stream end after a group", (0, 64, 128))
    for symbol in range(4):
        for lane in range(3):
            case.symbol(lane, symbol)
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False)
    quiet = stream_end(case, (4, 4, 4))
    case.idle.append((max(quiet, slots_free(case, 3)) + 1, 1))
    return case


def late_quiet_case():
    # Lane 1 becomes quiet 300 cycles after the last group's slots.
    case = DeskewCase("stream end with a late lane", (64, 0, 128))
    for symbol in range(3):
        for lane in range(3):
            case.symbol(lane, symbol)
        case.expect_group((1, 0, 2), [symbol + 1] * 3, False)
    stream_end(case, (3, 3, 3), stopped=(0, 2))
    late = slots_free(case, 2) + 300
    case.quiet(1, late)
    case.idle.append((late + 1, 1))
    return case


def lost_symbol_case():
    # Lane 2 stops one symbol early. The window of the other lanes' last symbol times out, their
    # members are discarded, and the stream is idle one cycle after the discard events.
    case = DeskewCase("stream end with a lost symbol", (0, 0, 0))
    for symbol in range(4):
        for lane in range(3 if symbol < 3 else 2):
            case.symbol(lane, symbol)
        if symbol < 3:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False)
    quiet = stream_end(case, (4, 4, 3))
    closed = case.index_cycle(0, 3, 255) + 541
    case.idle.append((max(quiet, closed, slots_free(case, 2)) + 1, 1))
    case.lost = [case.idle[-1][0]]
    case.discards = [1, 1, 0]
    return case


def waiting_group_case():
    # Credits are withheld from before the release of group 1, so group 3 waits in the queue long
    # after every lane is quiet, and starts at the first boundary after the credits return.
    case = DeskewCase("stream end with a group waiting", (0, 64, 128))
    for symbol in range(4):
        for lane in range(3):
            case.symbol(lane, symbol)
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False)
    start_1 = boundary_after(max(case.index_cycle(lane, 1, 255) for lane in range(3))) + 4
    returned = max(case.index_cycle(lane, 3, 255) for lane in range(3)) + 600
    case.withhold(start_1 + 400, returned)
    quiet = stream_end(case, (4, 4, 4))
    case.idle.append((max(quiet, slots_free(case, 3, earliest=returned)) + 1, 1))
    return case


def cut_symbol_case():
    # Lane 2 stops inside its last symbol and never becomes quiet, so the stream is never idle.
    case = DeskewCase("stream stops inside a symbol", (0, 64, 128))
    for symbol in range(4):
        for lane in range(3):
            until = case.index_cycle(2, 3, 100) if (lane, symbol) == (2, 3) else None
            case.symbol(lane, symbol, until=until)
        if symbol < 3:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False)
    stream_end(case, (4, 4, 4), stopped=(0, 1))
    case.discards = [1, 1, 0]
    return case


def every_lane_case(name, loss):
    # Symbol 4 is lost on every lane while it is written and no lane reports quiet, so only the
    # losses can mark group 5. Group 3 has started before the first loss, so each loss is reported
    # in the cycle after it.
    case = DeskewCase(name, (0, 64, 128))
    cut = case.index_cycle(2, 4, 50)
    for symbol in range(8):
        for lane in range(3):
            if symbol != 4:
                case.symbol(lane, symbol)
            elif loss == "clear":
                case.clear(lane, cut, 30)
                case.symbol(lane, symbol, until=cut)
            else:
                case.symbol(lane, symbol, abort_at=100)
        if symbol != 4:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    if loss == "clear":
        case.lost = [cut + 2]
    else:
        case.lost = [max(case.index_cycle(lane, 4, 100), group_start(case, 3) - 2) + 2 for lane in range(3)]
    return case


def lost_at_idle_case():
    # Every lane is reset inside symbol 4 and is quiet from the reset to the marker of symbol 5. The
    # loss is reported at once, because group 3 has started, and the stream is idle once group 3
    # has left its slots.
    case = DeskewCase("symbol lost on every lane, stream idle", (0, 64, 128))
    cut = case.index_cycle(2, 4, 50)
    for symbol in range(8):
        for lane in range(3):
            if symbol == 4:
                case.clear(lane, cut, 30)
                case.quiet(lane, cut, case.sample_cycle(lane, 5 * SYMBOL_SAMPLES))
            case.symbol(lane, symbol, until=cut if symbol == 4 else None)
        if symbol != 4:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    quiet = stream_end(case, (8, 8, 8))
    idle = max(cut, slots_free(case, 3)) + 1
    case.idle += [(idle, 1), (first_completion(case, 5) + 2, 0), (max(quiet, slots_free(case, 7)) + 1, 1)]
    case.lost = [cut + 2]
    return case


def restart_case():
    # Every lane pauses for one symbol period between two streams. Lane 0 starts again while group 3
    # still has slots to come, and its kept stop lets the stream be idle between the two.
    case = DeskewCase("stop kept while the earliest lane restarts", (0, 64, 128))
    for symbol in (0, 1, 2, 3, 5, 6, 7):
        for lane in range(3):
            case.symbol(lane, symbol)
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    quiet = stream_end(case, (8, 8, 8))
    for lane in range(3):
        case.quiet(lane, case.sample_cycle(lane, 4 * SYMBOL_SAMPLES), case.sample_cycle(lane, 5 * SYMBOL_SAMPLES))
    ended = max(case.sample_cycle(2, 4 * SYMBOL_SAMPLES), slots_free(case, 3))
    if case.sample_cycle(0, 5 * SYMBOL_SAMPLES) >= ended:
        raise ValueError(f"{case.name}: lane 0 starts again after the stream has ended")
    case.idle += [(ended + 1, 1), (first_completion(case, 5) + 2, 0), (max(quiet, slots_free(case, 7)) + 1, 1)]
    return case


def form_abort_case():
    # Lanes 0 and 1 see a stray marker while they write symbol 4, in the cycle in which lane 2
    # completes symbol 3 and group 3 forms, and lane 2 never sends symbol 4. Group 3 stays whole,
    # the losses wait for it and are reported with its start, and group 5 carries them.
    case = DeskewCase("stray marker as a group forms", (0, 64, 128))
    form = case.index_cycle(2, 3, 255)
    for symbol in range(7):
        for lane in range(3):
            if symbol != 4:
                case.symbol(lane, symbol)
            elif lane != 2:
                case.stray(lane, form)
                case.symbol(lane, symbol, until=form)
        if symbol != 4:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    case.forming = [form]
    case.lost = [group_start(case, 3)]
    return case


def early_clear_case():
    # Every lane is cleared at count 8 of symbol 4, after its marker and before index 0. Lanes 0
    # and 1 still have their members of symbol 3 in the window, so their losses wait for group 3,
    # and lane 2's clear follows that group. One report comes with the start of group 3.
    case = DeskewCase("lane clear before index 0 on every lane", (0, 64, 128))
    for lane in range(3):
        cut = case.sample_cycle(lane, 4 * SYMBOL_SAMPLES + 8)
        case.clear(lane, cut, 30)
        case.symbol(lane, 4, until=cut)
    for symbol in (0, 1, 2, 3, 5, 6, 7):
        for lane in range(3):
            case.symbol(lane, symbol)
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    if not case.sample_cycle(1, 4 * SYMBOL_SAMPLES + 8) < case.index_cycle(2, 3, 255) < case.sample_cycle(2, 4 * SYMBOL_SAMPLES + 8):
        raise ValueError(f"{case.name}: group 3 does not form between the clears of lanes 1 and 2")
    case.lost = [group_start(case, 3)]
    return case


def kept_member_case():
    # Lane 0 ends its stream first and is reset 200 cycles after its last symbol completes, while
    # lanes 1 and 2 still write theirs. The reset finds no open symbol, so lane 0's member stays and
    # the last group forms whole, without a gap or a report.
    case = DeskewCase("lane clear after the member completes", (0, 64, 128))
    for symbol in range(4):
        for lane in range(3):
            case.symbol(lane, symbol)
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False)
    case.clear(0, case.index_cycle(0, 3, 255) + 200, 30)
    quiet = stream_end(case, (4, 4, 4))
    case.idle.append((max(quiet, slots_free(case, 3)) + 1, 1))
    case.lost = []
    return case


def refused_timeout_case():
    # Credits are withheld until after symbol 4 has been refused, so groups 2 and 3 wait, and lane 2
    # misses symbol 4. The refused members of lanes 0 and 1 time out with one drop, which is
    # reported only once group 3 has started. Every lane admits symbol 5 into the half that group 2
    # reads in its slot.
    case = DeskewCase("window timeout with refused members", (0, 64, 128))
    release = case.index_cycle(0, 4, 255) - 146
    case.withhold(0, release)
    for symbol in range(8):
        for lane in range(3):
            if (lane, symbol) != (2, 4):
                case.symbol(lane, symbol)
        if symbol != 4:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    case.drops = 1
    case.lost = [boundary_after(release) + 3 * 256 + 4]
    return case


def restart_write_case():
    # A restart comes while every lane writes symbol 4, after group 3 has started. The halves are
    # freed, the loss is reported in the cycle after, and group 5 carries the gap.
    case = DeskewCase("restart while the lanes write", (0, 64, 128))
    cut = case.index_cycle(2, 4, 50)
    case.restart(cut)
    for symbol in range(8):
        for lane in range(3):
            case.symbol(lane, symbol, until=cut if symbol == 4 else None)
        if symbol != 4:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    case.lost = [cut + 2]
    return case


def early_loss_case():
    # Lane 0 is reset in symbol 4 while lane 2 still writes symbol 3. Lane 0's member of symbol 3
    # stays, group 3 forms whole, and the loss is reported with its start. The other lanes'
    # symbol 4 is discarded when its window times out, and group 5 carries the gap.
    case = DeskewCase("loss on the early lane before the group forms", (0, 64, 128))
    cut = case.index_cycle(0, 4, 20)
    case.clear(0, cut, 30)
    for symbol in range(7):
        for lane in range(3):
            case.symbol(lane, symbol, until=cut if (lane, symbol) == (0, 4) else None)
        if symbol != 4:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    if cut >= case.index_cycle(2, 3, 255):
        raise ValueError(f"{case.name}: lane 2 has completed symbol 3 before the reset")
    case.discards = [0, 1, 1]
    case.lost = [group_start(case, 3), case.index_cycle(1, 4, 255) + WINDOW_CYCLES + 2]
    return case


class DeskewModel:
    """Cycle model of the deskew, written from its rules in the lanes unit document and fed with the
    testbench's vectors and credit returns."""

    def __init__(self, vectors, cycles):
        self.vectors = vectors
        self.cycles = cycles
        self.halves = [[{"state": "free"} for _ in range(2)] for _ in range(3)]
        self.refused = [False] * 3
        self.stopped_since = [True] * 3
        self.window_start = None
        self.members = {}
        self.deferred = [False] * 3
        self.gap = False
        self.pending = False
        self.queue = []
        self.active = None
        self.credit = 2
        self.releases = []
        self.kept_stop = [False] * 3
        self.idle = False
        self.groups = []
        self.forms = []
        self.discards = [0, 0, 0]
        self.drops = 0
        self.idle_changes = []
        self.lost = []

    def lane_inputs(self, value, lane):
        field = value >> (40 * lane)
        return {"i": field & 0x3FF, "index": (field >> 20) & 0xFF, "blanked": bool((field >> 28) & 1),
                "training": bool((field >> 29) & 1), "valid": bool((field >> 30) & 1),
                "abort": bool((field >> 31) & 1), "clear": bool((field >> 32) & 1),
                "quiet": bool((field >> 33) & 1), "open": bool((field >> 34) & 1)}

    def run(self):
        for cycle in range(self.cycles):
            self.step(cycle)
        return self

    def step(self, cycle):
        value = self.vectors.get(cycle, 0)
        lanes = [self.lane_inputs(value, lane) for lane in range(3)]
        restart = bool((value >> 121) & 1)
        withhold = bool((value >> 120) & 1)
        counter = cycle % 256

        # credit return as the testbench gives it
        half_free = False
        if cycle > 0 and not withhold and self.releases and self.releases[0] <= cycle:
            self.releases.pop(0)
            half_free = True

        # decode each lane
        loss = [False] * 3
        complete = {}
        admit = {}
        refuse = [False] * 3
        writing = [None] * 3
        for lane, inputs in enumerate(lanes):
            flush = inputs["clear"] or restart
            accept = inputs["valid"] and not flush
            states = [half["state"] for half in self.halves[lane]]
            writing[lane] = states.index("writing") if "writing" in states else None
            under_way = writing[lane] is not None or self.refused[lane]
            loss[lane] = (flush and (inputs["open"] or under_way)) or (inputs["abort"] and under_way)
            if accept and inputs["index"] == 255:
                if writing[lane] is not None:
                    complete[lane] = writing[lane]
                elif self.refused[lane]:
                    complete[lane] = None
            if accept and inputs["index"] == 0:
                usable = [half for half in (0, 1) if states[half] in ("free", "reading")]
                if usable:
                    admit[lane] = usable[0]
                else:
                    refuse[lane] = True
            if writing[lane] is not None and accept:
                self.halves[lane][writing[lane]]["blanked"] |= inputs["blanked"]

        # pairing window
        start = self.window_start
        old = self.members
        window_open = start is not None
        live = window_open and cycle - start < WINDOW_CYCLES
        kept = {lane for lane in old if live and lane not in complete}
        leaving = [lane for lane in old if lane not in kept]
        members = {lane: old[lane] for lane in kept}
        for lane, half in complete.items():
            place = old[lane]["place"] if live and lane in old else (cycle, lane)
            members[lane] = {"half": half, "place": place}
        complete_all = len(members) == 3
        any_refused = any(member["half"] is None for member in members.values())
        form = complete_all and not any_refused
        drop_group = complete_all and any_refused
        discarded = [lane for lane in leaving if old[lane]["half"] is not None]
        drop = drop_group or any(old[lane]["half"] is None for lane in leaving)
        if complete_all:
            self.window_start = None
            self.members = {}
        elif complete and not live:
            self.window_start = cycle
            self.members = members
        elif window_open and not live:
            self.window_start = None
            self.members = {}
        else:
            self.members = members

        # free, wait and group the halves
        for lane in discarded:
            self.halves[lane][old[lane]["half"]]["state"] = "free"
        for lane in range(3):
            if writing[lane] is not None and (lanes[lane]["clear"] or restart or lanes[lane]["abort"]):
                self.halves[lane][writing[lane]]["state"] = "free"
        for lane, half in complete.items():
            if half is not None:
                self.halves[lane][half]["state"] = "waiting"
        record = None
        if complete_all:
            for lane, member in members.items():
                if member["half"] is not None:
                    self.halves[lane][member["half"]]["state"] = "grouped" if form else "free"
        if form:
            order = sorted(members, key=lambda lane: members[lane]["place"])
            chosen = [self.halves[lane][members[lane]["half"]] for lane in range(3)]
            record = {"order": order, "halves": [members[lane]["half"] for lane in range(3)],
                      "ids": [half["id"] for half in chosen],
                      "training": sum(half["training"] for half in chosen) >= 2,
                      "blanked": tuple(half["blanked"] for half in chosen),
                      "after_stop": all(half["after_stop"] for half in chosen)}
            self.forms.append(cycle)

        # order the losses behind the groups
        immediate = bool(discarded) or drop or restart
        waited = False
        for lane in range(3):
            if self.deferred[lane] and lane not in kept:
                self.deferred[lane] = False
                immediate = True
            if loss[lane] and lane not in kept:
                immediate = True
            elif loss[lane]:
                self.deferred[lane] = True
            if complete_all and self.deferred[lane]:
                self.deferred[lane] = False
                waited = True
        if drop_group:
            immediate |= waited
            waited = False

        # report a loss once no group waits and no group lacks its start
        waiting_group = bool(self.queue) or form
        unannounced = self.active is not None and self.active["position"] == 0 and counter < 2
        if self.pending and not waiting_group and not unannounced:
            self.pending = False
            self.lost.append(cycle + 1)
        if self.active is not None and self.active["position"] == 0 and counter == 1 and self.active["record"]["loss"]:
            self.lost.append(cycle + 1)
        if record is not None:
            record["gap"] = self.gap or immediate or record["after_stop"]
            record["loss"] = self.pending or immediate
            self.gap = waited
            self.pending = waited
        elif immediate:
            self.gap = True
            self.pending = True

        # read the slot's half, and decide the next slot at the boundary
        if self.active is not None:
            lane = self.active["record"]["order"][self.active["position"]]
            half = self.halves[lane][self.active["record"]["halves"][lane]]
            if counter == 0 and half["state"] == "grouped":
                half["state"] = "reading"
            elif counter == 255 and half["state"] == "reading":
                half["state"] = "free"
        stream_ended = (all(self.kept_stop[lane] or lanes[lane]["quiet"] for lane in range(3))
                        and not window_open and not self.queue and self.active is None)
        if counter == 255:
            if self.active is not None and self.active["position"] < 2:
                self.active["position"] += 1
            elif self.queue and self.credit > 0:
                self.active = {"record": self.queue.pop(0), "position": 0}
                self.credit -= 1
                self.groups.append(self.active["record"])
                self.releases.append(cycle + 4 + RELEASE_DELAY)
            else:
                self.active = None
        self.credit += int(half_free)
        if record is not None:
            self.queue.append(record)

        # admit or refuse symbols, and note stops
        for lane, inputs in enumerate(lanes):
            if lane in admit:
                half = self.halves[lane][admit[lane]]
                half.update(state="writing", id=inputs["i"], training=inputs["training"],
                            blanked=inputs["blanked"], after_stop=self.stopped_since[lane])
                self.stopped_since[lane] = False
            elif inputs["quiet"]:
                self.stopped_since[lane] = True
            flush = inputs["clear"] or restart
            self.refused[lane] = refuse[lane] or (self.refused[lane] and not flush and not inputs["abort"]
                                                  and not (lane in complete))
        for lane in discarded:
            self.discards[lane] += 1
        self.drops += int(drop)

        # stream end, registered
        self.kept_stop = [False] * 3 if form else [self.kept_stop[lane] or lanes[lane]["quiet"] for lane in range(3)]
        if stream_ended != self.idle:
            self.idle_changes.append((cycle + 1, int(stream_ended)))
        self.idle = stream_ended


def read_deskew_log(path):
    result = {"slots": [], "discards": [0, 0, 0], "drops": 0, "starts": 0, "copies": 0, "errors": [],
              "idle": [], "lost": [], "forms": []}
    ended = False
    for line in path.read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "slot":
            start, valid, tag, symbol_id, mismatches = (int(value) for value in fields[1:])
            result["slots"].append({"start": start, "valid": bool(valid), "tag": tag, "symbol": symbol_id,
                                    "mismatches": mismatches})
        elif fields[0] == "discard":
            result["discards"][int(fields[2])] += 1
        elif fields[0] == "drop":
            result["drops"] += 1
        elif fields[0] == "idle":
            result["idle"].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "lost":
            result["lost"].append(int(fields[1]) if fields[2] == "1" else f"{fields[1]} ({fields[2]})")
        elif fields[0] == "form":
            result["forms"].append(int(fields[1]))
        elif fields[0] == "start":
            result["starts"] += 1
        elif fields[0] == "copy":
            result["copies"] += 1
        elif fields[0] == "error":
            result["errors"].append(" ".join(fields[1:]))
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise RuntimeError(f"{path} has no end line")
    return result


def observed_groups(slots):
    groups = []
    problems = []
    used = [slot for slot in slots if slot["valid"]]
    for slot in slots:
        if slot["mismatches"]:
            problems.append(f"slot at cycle {slot['start']}: {slot['mismatches']} samples differ from the slot's symbol")
    for first in range(0, len(used) - len(used) % 3, 3):
        members = used[first:first + 3]
        tags = [slot["tag"] for slot in members]
        positions = [(tag >> 2) & 3 for tag in tags]
        if positions != [0, 1, 2] or members[2]["start"] - members[0]["start"] != 512:
            problems.append(f"slots from cycle {members[0]['start']} are not one group of three consecutive slots")
        if len({(tag >> 6, (tag >> 1) & 1) for tag in tags}) != 1:
            problems.append(f"group at cycle {members[0]['start']} has differing gap or training bits")
        blanked = [False, False, False]
        for slot in members:
            blanked[(slot["tag"] >> 4) & 3] = bool(slot["tag"] & 1)
        groups.append({"slots": [((slot["tag"] >> 4) & 3, slot["symbol"]) for slot in members],
                       "training": bool((tags[0] >> 1) & 1), "blanked": tuple(blanked),
                       "gap": bool(tags[0] >> 6)})
    if len(used) % 3:
        problems.append(f"{len(used)} used slots, not a whole number of groups")
    return groups, problems


def first_difference(seen, wanted, label):
    for number, (one, other) in enumerate(zip(seen, wanted)):
        if one != other:
            return f"{label} {number}: got {one}, expected {other}"
    return f"{len(seen)} {label}s, expected {len(wanted)}"


def expected_results(case, cycles):
    """Run the model on the case's vectors and hold it to the expectations written in the case."""
    model = DeskewModel(case.vectors, cycles).run()
    expected = {"groups": [{"slots": [(lane, group["ids"][lane]) for lane in group["order"]],
                            "training": group["training"], "blanked": group["blanked"], "gap": group["gap"]}
                           for group in model.groups],
                "discards": model.discards, "drops": model.drops, "idle": model.idle_changes,
                "lost": model.lost, "forms": model.forms}
    disagreements = []
    if expected["groups"] != case.groups:
        disagreements.append(first_difference(expected["groups"], case.groups, "group"))
    for key, wanted in (("discards", case.discards), ("drops", case.drops), ("idle", case.idle),
                        ("lost", case.lost)):
        if wanted is not None and expected[key] != wanted:
            disagreements.append(f"{key} {expected[key]}, case expects {wanted}")
    if disagreements:
        raise ValueError(f"{case.name}: model and case disagree: " + "; ".join(disagreements))
    return expected


def deskew_case(binary, case, seed):
    case_directory = BUILD / "cases" / case.name.replace(" ", "_").replace(",", "")
    case_directory.mkdir(parents=True, exist_ok=True)
    cycles = case.write(case_directory)
    expected = expected_results(case, cycles)
    simulate(binary, case_directory, [f"+cycles={cycles}"], seed)
    result = read_deskew_log(case_directory / "deskew.log")
    groups, problems = observed_groups(result["slots"])
    problems += result["errors"]

    # The macro model warns of a read and a write of one address in one cycle.
    for line in (case_directory / "simulation.log").read_text().split("\n"):
        if "WARNING" in line:
            problems.append(f"SRAM model: {line.strip()}")
    if groups != expected["groups"]:
        problems.append(first_difference(groups, expected["groups"], "group"))
    if result["discards"] != expected["discards"]:
        problems.append(f"discards {result['discards']}, expected {expected['discards']}")
    if result["drops"] != expected["drops"]:
        problems.append(f"{result['drops']} drops, expected {expected['drops']}")
    if result["starts"] != len(groups):
        problems.append(f"{result['starts']} group starts for {len(groups)} groups")
    unused = sum(1 for slot in result["slots"] if not slot["valid"])
    if result["copies"] != unused:
        problems.append(f"{result['copies']} copy points for {unused} unused slots")
    if result["forms"] != expected["forms"]:
        problems.append(f"groups form in cycles {result['forms']}, expected {expected['forms']}")
    if result["idle"] != expected["idle"]:
        problems.append(f"stream_idle changes at (cycle, value) {result['idle']}, expected {expected['idle']}")
    if result["lost"] != expected["lost"]:
        problems.append(f"lost_event in cycles {result['lost']}, expected {expected['lost']}")
    for cycle in case.forming:
        if cycle not in expected["forms"]:
            problems.append(f"no group forms in cycle {cycle}, so the case misses its aim")
    summary = f"{len(groups)} groups, discards {result['discards']}, {result['drops']} drops"
    if expected["idle"]:
        summary += f", stream_idle {expected['idle']}"
    if expected["lost"]:
        summary += f", lost_event {expected['lost']}"
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Run the lane capture, front end and deskew unit tests.")
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder of the RTL under test")
    parser.add_argument("--only", choices=("frontend", "deskew"), help="run one testbench only")
    arguments = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)
    if not SRAM_MODEL.is_file():
        print(f"SRAM model {SRAM_MODEL} not found")
        print("0 passed, 1 failed")
        return 1

    rtl = arguments.rtl.resolve()
    tests = []
    if arguments.only in (None, "frontend"):
        frontend_cases = (("frontend no blanking", 11, 0x7FF, False),
                          ("frontend threshold 600", 12, 600, False),
                          ("frontend threshold 300", 13, 300, False),
                          ("frontend threshold 1023", 14, 1023, False),
                          ("frontend threshold 0", 15, 0, False),
                          ("frontend lane reset", 16, 500, True))
        try:
            frontend_binary = build("frontend", "lane_frontend_tb",
                                    [rtl / "sync_2ff.sv", rtl / "reset_sync.sv", rtl / "lane_capture.sv",
                                     rtl / "lane_frontend.sv", HERE / "lane_frontend_tb.sv"])
        except RuntimeError as error:
            frontend_binary = error
        for name, seed, threshold, reset in frontend_cases:
            tests.append((name, lambda name=name, seed=seed, threshold=threshold, reset=reset:
                          frontend_case(frontend_binary, name.replace(" ", "_"), seed, threshold, reset=reset)))
    if arguments.only in (None, "deskew"):
        cases = [skew_case("skews 0 64 128", (0, 64, 128), (0, 1, 2)),
                 skew_case("skews 128 0 64", (128, 0, 64), (1, 2, 0), symbols=5),
                 skew_case("skews 64 64 0", (64, 64, 0), (2, 0, 1), symbols=5),
                 abort_case(), refused_case(), reading_case(), clear_case(), replace_case(), timeout_case(),
                 stream_end_case(), late_quiet_case(), lost_symbol_case(), waiting_group_case(), cut_symbol_case(),
                 every_lane_case("lane clear on every lane", "clear"),
                 every_lane_case("stray marker on every lane", "abort"),
                 lost_at_idle_case(), restart_case(), form_abort_case(), early_clear_case(),
                 kept_member_case(), refused_timeout_case(), restart_write_case(), early_loss_case()]
        try:
            deskew_binary = build("deskew", "deskew_tb",
                                  [quiet_sram_model(), GATE_MODEL, rtl / "clock_gate.sv", rtl / "sram_512x32.sv",
                                   rtl / "deskew.sv", HERE / "deskew_tb.sv"])
        except RuntimeError as error:
            deskew_binary = error
        for number, case in enumerate(cases):
            tests.append((f"deskew {case.name}", lambda case=case, seed=number + 21: deskew_case(deskew_binary, case, seed)))

    passed = 0
    failed = 0
    for name, test in tests:
        try:
            problems, summary = test()
        except (RuntimeError, ValueError) as error:
            problems, summary = [str(error)], ""
        if problems:
            failed += 1
            print(f"FAIL {name}")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            passed += 1
            print(f"pass {name}: {summary}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
