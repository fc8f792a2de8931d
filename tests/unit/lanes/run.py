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
        self.lost = []
        self.forming = []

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
        cycle = None
        for index in range(last):
            cycle = start + index if start is not None else self.index_cycle(lane, symbol, index)
            if until is not None and cycle >= until:
                break
            self.sample(lane, cycle, index, symbol_id, training, index in blanked)
        if abort_at is not None:
            self.set_bits(self.index_cycle(lane, symbol, abort_at), 1 << (40 * lane + 31))
        return cycle

    def clear(self, lane, start, length):
        for cycle in range(start, start + length):
            self.set_bits(cycle, 1 << (40 * lane + 32))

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
    case = DeskewCase("stray abort", (0, 64, 128))
    for symbol in range(6):
        for lane in range(3):
            case.symbol(lane, symbol, abort_at=100 if (symbol, lane) == (2, 1) else None)
        if symbol != 2:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 3)
    case.discards = [1, 0, 1]
    return case


def refused_case():
    # Credits are withheld until symbol 6, so groups 2 and 3 wait and symbol 4 is refused on every
    # lane. Symbol 6 is admitted on lane 0 alone: its first sample comes 10 cycles after the
    # boundary at which group 2 starts, while lanes 1 and 2 still wait for their slots. Lane 2 is
    # cleared in symbol 5, which must leave its two grouped halves alone, and its refused symbol 5
    # never completes, so the refused members of symbol 5 time out without an event.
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
    case.drops = 2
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
    # while its symbol 5 waits in the window and its symbol 6 is being written.
    clear_lane2 = case.index_cycle(2, 1, 255) + 130
    clear_lane0 = case.index_cycle(0, 5, 255) + 300
    case.clear(2, clear_lane2, 30)
    case.clear(0, clear_lane0, 30)
    for symbol in range(9):
        for lane in range(3):
            until = {(2, 2): clear_lane2, (0, 6): clear_lane0}.get((lane, symbol))
            case.symbol(lane, symbol, until=until)
    for symbol in (0, 1, 3, 4, 7, 8):
        case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol in (3, 7))
    case.discards = [2, 3, 2]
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
    # so the discard and the new group fall in one cycle, and the group must carry the gap.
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
    # freed halves can mark group 5.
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
    return case


def lost_at_idle_case():
    # Every lane is reset inside symbol 4 and is quiet from the reset to the marker of symbol 5. The
    # stream is idle once group 3 has left its slots, and lost_event reports the loss there.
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
    lost = max(cut, slots_free(case, 3)) + 1
    case.idle += [(lost, 1), (first_completion(case, 5) + 2, 0), (max(quiet, slots_free(case, 7)) + 1, 1)]
    case.lost = [lost]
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
    # completes symbol 3 and group 3 forms, and lane 2 never sends symbol 4. Group 3 stays whole and
    # group 5 carries the loss. A lane clear would discard the lane's member and no group would form.
    case = DeskewCase("stray marker as a group forms", (0, 64, 128))
    form = case.index_cycle(2, 3, 255)
    for symbol in range(7):
        for lane in range(3):
            if symbol != 4:
                case.symbol(lane, symbol)
            elif lane != 2:
                case.set_bits(form, 1 << (40 * lane + 31))
                case.symbol(lane, symbol, until=form)
        if symbol != 4:
            case.expect_group((0, 1, 2), [symbol + 1] * 3, False, gap=symbol == 5)
    case.forming = [form]
    return case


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


def deskew_case(binary, case, seed):
    case_directory = BUILD / "cases" / case.name.replace(" ", "_").replace(",", "")
    case_directory.mkdir(parents=True, exist_ok=True)
    cycles = case.write(case_directory)
    simulate(binary, case_directory, [f"+cycles={cycles}"], seed)
    result = read_deskew_log(case_directory / "deskew.log")
    groups, problems = observed_groups(result["slots"])
    problems += result["errors"]

    # The macro model warns of a read and a write of one address in one cycle.
    for line in (case_directory / "simulation.log").read_text().split("\n"):
        if "WARNING" in line:
            problems.append(f"SRAM model: {line.strip()}")
    if groups != case.groups:
        for number, (seen, wanted) in enumerate(zip(groups, case.groups)):
            if seen != wanted:
                problems.append(f"group {number}: got {seen}, expected {wanted}")
                break
        else:
            problems.append(f"{len(groups)} groups, expected {len(case.groups)}")
    if result["discards"] != case.discards:
        problems.append(f"discards {result['discards']}, expected {case.discards}")
    if result["drops"] != case.drops:
        problems.append(f"{result['drops']} drops, expected {case.drops}")
    if result["starts"] != len(groups):
        problems.append(f"{result['starts']} group starts for {len(groups)} groups")
    unused = sum(1 for slot in result["slots"] if not slot["valid"])
    if result["copies"] != unused:
        problems.append(f"{result['copies']} copy points for {unused} unused slots")
    if result["idle"] != case.idle:
        problems.append(f"stream_idle changes at (cycle, value) {result['idle']}, expected {case.idle}")
    if result["lost"] != case.lost:
        problems.append(f"lost_event in cycles {result['lost']}, expected {case.lost}")
    for cycle in case.forming:
        if cycle not in result["forms"]:
            problems.append(f"no group forms in cycle {cycle}, so the case misses its aim")
    summary = f"{len(groups)} groups, discards {result['discards']}, {result['drops']} drops"
    if case.idle:
        summary += f", stream_idle {case.idle}"
    if case.lost:
        summary += f", lost_event {case.lost}"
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
                 lost_at_idle_case(), restart_case(), form_abort_case()]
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
