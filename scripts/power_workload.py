#!/usr/bin/env python3
# Lohja-DEMOD workload power

import argparse
import hashlib
import os
import pathlib
import re
import resource
import subprocess
import sys
import time

PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
CELL_MODELS = [PDK / "sky130_fd_sc_hd/verilog/primitives.v", PDK / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"]
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
MACRO_MODELS = [PDK / f"sky130_sram_macros/verilog/{macro}.v" for macro in MACROS]
LIBERTY = PDK / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
BENCH = pathlib.Path("tb/lohja_demod_tb.sv")
TOP = "lohja_demod"
SCOPE = "lohja_demod_tb/dut"
BANK_BITS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def say(text):
    print(f"power: {text}", flush=True)


def fail(text):
    print(f"power: FAILED: {text}", flush=True)
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                preexec_fn=unlimited_stack).returncode
    if status != 0:
        fail(f"{command[0]} stopped with status {status}, see {log}")


def unlimited_stack():
    # Give every tool a 1 GB stack, as the sign-off command gives its benches, because the
    # evaluation of a large netlist can recurse past the usual 8 MB.
    resource.setrlimit(resource.RLIMIT_STACK, (1 << 30, 1 << 30))


def plain(name):
    return name[1:] if name.startswith("\\") else name


# sequential cells of the kit
def sequential_cells(liberty):
    cells = {}
    text = liberty.read_text()
    for chunk in text.split('cell ("')[1:]:
        name = chunk[:chunk.index('"')]
        if "clock_gating_integrated_cell" in chunk:
            continue
        clock = re.search(r'clocked_on\s*:\s*"!?(\w+)"', chunk) or re.search(r'\benable\s*:\s*"!?(\w+)"', chunk)
        if not clock or not re.search(r"\b(ff|latch)\s*\(", chunk):
            continue
        outputs = re.findall(r'pin \("(\w+)"\)\s*\{[^{}]*?direction : "output";[^{}]*?function : "(\w+)"', chunk)
        true_outputs = [pin for pin, function in outputs if function in ("IQ", "IQN")]
        if true_outputs:
            cells[name] = (clock[1], true_outputs[0])
    return cells


# netlist of the top module
class Netlist:
    def __init__(self, path):
        self.text = path.read_text()
        self.widths = {}
        self.ports = []
        self.instances = []
        tokens = TOKEN.findall(self.module_body())
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(tokens, position + 1, word != "wire")
            elif word == "assign":
                position = tokens.index(";", position) + 1
            elif word in ("endmodule",):
                break
            else:
                position = self.instance(tokens, position)

    def module_body(self):
        start = re.search(rf"^module {TOP}\b.*?;", self.text, re.M | re.S)
        if not start:
            fail(f"the netlist has no module {TOP}")
        self.body_start = start.end()
        self.body_end = self.text.index("endmodule", self.body_start)
        return self.text[self.body_start:self.body_end]

    def declaration(self, tokens, position, port):
        width = None
        if tokens[position] == "[":
            width = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        while tokens[position] != ";":
            if tokens[position] != ",":
                self.widths[plain(tokens[position])] = width
                if port:
                    self.ports.append(plain(tokens[position]))
            position += 1
        return position + 1

    def instance(self, tokens, position):
        master, name = tokens[position], plain(tokens[position + 1])
        if tokens[position + 2] != "(":
            fail(f"unexpected text after {master} {name} in the netlist")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            position, bits = self.expression(tokens, position + 3)
            pins[pin] = bits
            position += 1
        self.instances.append((master, name, pins))
        return tokens.index(";", position) + 1

    def expression(self, tokens, position):
        # Each bit is (net, index, Verilog text), with the most significant bit first.
        if tokens[position] == ")":
            return position, []
        if tokens[position] == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] != ",":
                    position, part = self.expression(tokens, position)
                    bits += part
                    continue
                position += 1
            return position + 1, bits
        word = tokens[position]
        if "'" in word:
            return position + 1, [(None, None, word)] * int(word.split("'")[0])
        net = plain(word)
        word = word + " " if word.startswith("\\") else word
        width = self.widths.get(net)
        if tokens[position + 1] == "[":
            if tokens[position + 3] == "]":
                index = int(tokens[position + 2])
                return position + 4, [(net, index, f"{word}[{index}]")]
            width = (int(tokens[position + 2]), int(tokens[position + 4]))
            position += 5
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return position + 1, [(net, index, f"{word}[{index}]") for index in range(high, low + step, step)]
        return position + 1, [(net, None, word)]


def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - place}]", bit) for place, bit in enumerate(bits)]


# registers grouped into banks by name
def banks_of(netlist, sequential):
    banks = {}
    for master, name, pins in netlist.instances:
        if master not in sequential:
            continue
        clock_pin, output_pin = sequential[master]
        if not pins.get(clock_pin) or not pins.get(output_pin) or pins[output_pin][0][0] is None:
            continue
        prefix, _, leaf = name.rpartition("/")
        base = re.sub(r"\[\d+\]", "", leaf.split("$")[0])
        order = tuple(int(index) for index in re.findall(r"\[(\d+)\]", leaf.split("$")[0]))
        key = f"{prefix}/{base}" if prefix else base
        banks.setdefault(key, []).append((order, name, pins[clock_pin][0], pins[output_pin][0]))
    wide = {}
    for key, members in banks.items():
        if len(members) >= BANK_BITS:
            members.sort(reverse=True)
            clocks = [member[2][2] for member in members]
            wide[key] = (max(set(clocks), key=clocks.count), members)
    return wide


def macro_ports(netlist):
    ports = []
    for master, name, pins in netlist.instances:
        if master in MACROS:
            for port in (0, 1):
                ports.append((name, master, port, pins[f"clk{port}"][0][2], pins[f"csb{port}"][0][2]))
    return ports


def monitor_source(banks, ports):
    lines = ["// Lohja-DEMOD workload monitor, written by scripts/power_workload.py", "",
             "module power_monitor (", "  input wire core_clk,", "  input wire byte_valid,", "  input wire byte_ready"]
    for index, (clock, members) in enumerate(banks.values()):
        lines += [f"  , input wire bank_clock_{index}", f"  , input wire [{len(members) - 1}:0] bank_value_{index}"]
    for index in range(len(ports)):
        lines += [f"  , input wire port_clock_{index}", f"  , input wire port_select_{index}"]
    lines += [");", "",
              "  string  saif_file;", "  real    from_ns = -1.0;", "  bit     opened = 1'b0;",
              "  longint core_edges = 0;", "  longint bytes = 0;", "",
              "  // open the window at a given time, else at the first byte", "  initial begin",
              '    if (!$value$plusargs("power_saif=%s", saif_file)) saif_file = "workload.saif";',
              '    if ($value$plusargs("power_from_ns=%f", from_ns)) begin', "      #(from_ns);", "      open_window();",
              "    end", "  end", "",
              "  always @(posedge core_clk) begin", "    if (opened) core_edges++;",
              "    if (byte_valid && byte_ready) begin", "      if (!opened && from_ns < 0.0) open_window();",
              "      if (opened) bytes++;", "    end", "  end", ""]
    for index, (clock, members) in enumerate(banks.values()):
        lines += [f"  longint bank_edges_{index} = 0, bank_changes_{index} = 0, bank_flips_{index} = 0;",
                  f"  logic [{len(members) - 1}:0] bank_last_{index};",
                  f"  always @(negedge bank_clock_{index}) if (opened) begin",
                  f"    bank_edges_{index}++;",
                  f"    if (bank_value_{index} != bank_last_{index}) bank_changes_{index}++;",
                  f"    bank_flips_{index} += $countones(bank_value_{index} ^ bank_last_{index});",
                  f"    bank_last_{index} = bank_value_{index};", "  end"]
    for index in range(len(ports)):
        # Read the select as the macro samples it at the rising edge, before that edge's updates.
        # At the falling edge the select register of a gated port has already moved on.
        lines += [f"  longint port_edges_{index} = 0, port_selected_{index} = 0;",
                  f"  always @(posedge port_clock_{index}) if (opened) begin",
                  f"    port_edges_{index}++;", f"    if (!$sampled(port_select_{index})) port_selected_{index}++;", "  end"]
    lines += ["", "  task automatic open_window();", "    opened = 1'b1;",
              '    $display("power window: opened at %0.3f ns", $realtime);']
    lines += [f"    bank_last_{index} = bank_value_{index};" for index in range(len(banks))]
    lines += ["    $dumpfile(saif_file);", "    $dumpvars;", "  endtask", "", "  final begin",
              '    $display("power window: closed at %0.3f ns, %0d core cycles, %0d bytes", $realtime, core_edges, bytes);']
    lines += [f'    $display("power bank {index} %0d %0d %0d", bank_edges_{index}, bank_changes_{index}, bank_flips_{index});'
              for index in range(len(banks))]
    lines += [f'    $display("power port {index} %0d %0d", port_edges_{index}, port_selected_{index});'
              for index in range(len(ports))]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def monitor_instance(banks, ports):
    connections = [".core_clk(core_clk)", ".byte_valid(byte_valid)", ".byte_ready(byte_ready)"]
    for index, (clock, members) in enumerate(banks.values()):
        values = ", ".join(member[3][2] for member in members)
        connections += [f".bank_clock_{index}({clock})", f".bank_value_{index}({{{values}}})"]
    for index, (_, _, _, clock, select) in enumerate(ports):
        connections += [f".port_clock_{index}({clock})", f".port_select_{index}({select})"]
    return " power_monitor u_power_monitor (" + ",\n    ".join(connections) + ");\n"


# simulation copy of the netlist
def simulation_netlist(netlist, banks, ports, path):
    # SAIF names can't hold '/', so every instance is renamed with '.' in its place, as the
    # power session renames the database's instances.
    body = netlist.text[netlist.body_start:netlist.body_end]
    names = set()
    for _, name, _ in netlist.instances:
        renamed = name.replace("/", ".")
        if renamed in names:
            fail(f"two instances are named {renamed} once '/' is replaced")
        names.add(renamed)
    body = re.sub(r"^(\s*\w+\s+)\\(\S*/\S*)(\s+\()",
                  lambda match: match[1] + "\\" + match[2].replace("/", ".") + match[3], body, flags=re.M)
    text = netlist.text[:netlist.body_start] + body + monitor_instance(banks, ports) + netlist.text[netlist.body_end:]
    path.write_text(text)


def build(work, sources, jobs):
    digest = hashlib.sha256()
    for source in sources:
        digest.update(str(source).encode())
        digest.update(pathlib.Path(source).read_bytes())
    objects = work / "obj"
    stamp = objects / "inputs.sha256"
    if (objects / "bench").is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        say("simulation inputs unchanged, build reused")
        return objects / "bench"
    say(f"building the gate-level bench in {objects}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000", "--trace-saif", "--trace-underscore",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(objects), "--prefix", "Vbench",
               "--top-module", "lohja_demod_tb", "-o", "bench", "-Itb", *map(str, sources)]
    started = time.time()
    stamp.unlink(missing_ok=True)
    run(command, work / "build.log")
    stamp.write_text(digest.hexdigest())
    say(f"built in {time.time() - started:.0f} s")
    return objects / "bench"


def simulate(bench, work, from_ns):
    saif = work / "raw.saif"
    arguments = [str(bench), "+verilator+seed+1", "+verilator+rand+reset+2", "+test=workload", f"+power_saif={saif}"]
    if from_ns is not None:
        arguments.append(f"+power_from_ns={from_ns}")
    arguments.append("+period_ns=13.333")

    # Run the workload again only for another bench or window.
    inputs = (bench.parent / "inputs.sha256").read_text() + " ".join(arguments)
    stamp = work / "run.sha256"
    started = time.time()
    if stamp.is_file() and stamp.read_text() == inputs and saif.is_file() and (work / "run.log").is_file():
        say("bench and window unchanged, workload run reused")
    else:
        say("running the workload on the netlist")
        stamp.unlink(missing_ok=True)
        saif.unlink(missing_ok=True)
        run(arguments, work / "run.log")
        stamp.write_text(inputs)
    log = (work / "run.log").read_text()
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        fail(f"the workload did not pass on the netlist, see {work / 'run.log'}")
    opened = re.search(r"power window: opened at ([\d.]+) ns", log)
    closed = re.search(r"power window: closed at ([\d.]+) ns, (\d+) core cycles, (\d+) bytes", log)
    if not opened or not closed or not saif.is_file():
        fail(f"the workload's activity was not recorded, see {work / 'run.log'}")
    say(f"workload passed, window {float(opened[1]):.0f} to {float(closed[1]):.0f} ns, {closed[2]} core cycles, "
        f"{closed[3]} bytes" + (f", run in {time.time() - started:.0f} s" if time.time() - started > 1 else ""))
    banks = {int(index): tuple(map(int, counts)) for index, *counts in
             re.findall(r"^power bank (\d+) (\d+) (\d+) (\d+)$", log, re.M)}
    ports = {int(index): tuple(map(int, counts)) for index, *counts in
             re.findall(r"^power port (\d+) (\d+) (\d+)$", log, re.M)}
    return saif, float(opened[1]), float(closed[1]), int(closed[2]), banks, ports


# activity of each pin from the nets of the top
def convert_saif(raw, netlist, opened_ns, closed_ns, path):
    text = raw.read_text()
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}
    if not timescale or timescale[2] not in units:
        fail(f"{raw} has no TIMESCALE that can be read")
    per_ns = 1.0 / (int(timescale[1]) * units[timescale[2]])
    duration = round((closed_ns - opened_ns) * per_ns)
    nets = {}
    stack = []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "(INSTANCE":
            stack.append(words[1])
        elif words[0] == "(NET":
            stack.append(None)
        elif words[0] == ")":
            stack = stack[:-1]
        elif stack and stack[-1] is None and [name for name in stack if name][-2:] == ["lohja_demod_tb", "dut"]:
            entry = re.fullmatch(r"\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)", line.strip())
            if entry:
                bus = re.fullmatch(r"(.*)\\\[(\d+)\\\]", entry[1])
                key = (bus[1], int(bus[2])) if bus else (entry[1], None)
                nets[key] = (int(entry[2]), int(entry[3]))
    if not nets:
        fail(f"{raw} holds no nets of {SCOPE}")

    def entry(pin, key):
        high, toggles = nets[key]
        pin = pin.replace("[", "\\[").replace("]", "\\]")
        return f"   ({pin} (T0 {duration - high}) (T1 {high}) (TZ 0) (TX 0) (TB 0) (TC {toggles}))"

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(PROGRAM_NAME "power_workload.py")',
             "(DIVIDER / )", f"(TIMESCALE {timescale[1]} {timescale[2]})", f"(DURATION {duration})",
             "(INSTANCE lohja_demod_tb", " (INSTANCE dut", "  (NET"]
    for name in netlist.ports:
        width = netlist.widths[name]
        keys = [(name, None)] if width is None else [(name, index) for index in range(min(width), max(width) + 1)]
        lines += [entry(name if index is None else f"{name}[{index}]", (name, index)) for name, index in keys
                  if (name, index) in nets]
    lines.append("  )")
    missing = 0
    for master, name, pins in netlist.instances:
        found = []
        for pin, bits in pins.items():
            for bit_pin, (net, index, _) in pin_bits(pin, bits):
                if net is not None and (net, index) in nets:
                    found.append(entry(bit_pin, (net, index)))
                elif net is not None:
                    missing += 1
        if found:
            instance = name.replace("/", ".").replace("[", "\\[").replace("]", "\\]")
            lines += [f"  (INSTANCE {instance}", "   (NET", *found, "   )", "  )"]
    lines += [" )", ")", ")", ""]
    path.write_text("\n".join(lines))
    return missing


def prepare_simulation(netlist, banks, ports, simulation):
    simulation.mkdir(exist_ok=True)
    simulation_netlist(netlist, banks, ports, simulation / "netlist.v")
    (simulation / "power_monitor.sv").write_text(monitor_source(banks, ports))
    quiet = [f"*/{model.name}" for model in MACRO_MODELS]
    (simulation / "trace.vlt").write_text("`verilator_config\n" + "".join(
        f'tracing_off -file "{path}"\n'
        for path in ["*/tb/lohja_demod_tb.sv", "*/power_monitor.sv", *map(str, CELL_MODELS), *quiet]))

    # Quiet the macro models, which print every access.
    models = []
    for model in MACRO_MODELS:
        models.append(simulation / model.name)
        models[-1].write_text(re.sub(r"parameter VERBOSE = 1\b", "parameter VERBOSE = 0", model.read_text()))
    return [simulation / "trace.vlt", *CELL_MODELS, *models, simulation / "netlist.v",
            simulation / "power_monitor.sv", BENCH]


def record_counts(work, banks, ports, bank_counts, port_counts, window):
    with (work / "banks.tsv").open("w") as table:
        table.write("bank\tbits\tclock\tedges\tchanges\tflips\tregisters\n")
        for index, (key, (clock, members)) in enumerate(banks.items()):
            edges, changes, flips = bank_counts.get(index, (0, 0, 0))
            names = " ".join(member[1] for member in members)
            table.write(f"{key}\t{len(members)}\t{plain(clock.strip())}\t{edges}\t{changes}\t{flips}\t{names}\n")
    with (work / "ports.tsv").open("w") as table:
        table.write("instance\tmaster\tport\tedges\tselected\n")
        for index, (name, master, port, _, _) in enumerate(ports):
            edges, selected = port_counts.get(index, (0, 0))
            table.write(f"{name}\t{master}\t{port}\t{edges}\t{selected}\n")
    (work / "window.tsv").write_text("opened_ns\tclosed_ns\tcore_cycles\n" + "\t".join(map(str, window)) + "\n")


def power_views(source, work):
    # Make the macros' clocked output arcs combinational, since the timer's activity search
    # does not pass a clock-to-output arc and would leave the read data, and every pin that it
    # feeds, without the workload's activity.
    views = work / "views"
    views.mkdir(exist_ok=True)
    for macro in MACROS:
        view = f"{macro}_TT_1p8V_25C.lib"
        (views / view).write_text(re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational",
                                         (source / view).read_text()))
    return views


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", type=pathlib.Path, required=True, help="database of any stage")
    parser.add_argument("--netlist", type=pathlib.Path, help="netlist of the database, else written from it")
    parser.add_argument("--spef-dir", type=pathlib.Path,
                        help="extracted parasitics with tt_025C_1v80.spef, else placement estimates")
    parser.add_argument("--clock-tree", action="store_true", help="the database has its clock tree")
    parser.add_argument("--clock-slew", type=float, default=0.121,
                        help="slew in ns at every clock pin of a database without its tree")
    parser.add_argument("--views", type=pathlib.Path, default=pathlib.Path("build/flow/views"))
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/flow/power"))
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path("build/flow/reports/power"))
    parser.add_argument("--from-ns", type=float, help="start of the window in ns, else the first byte out")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs of the bench's build")
    options = parser.parse_args()
    started = time.time()
    spef = options.spef_dir / "tt_025C_1v80.spef" if options.spef_dir else None
    for path in [options.db, options.netlist, spef, LIBERTY, BENCH, *CELL_MODELS, *MACRO_MODELS,
                 *[options.views / f"{macro}_TT_1p8V_25C.lib" for macro in MACROS]]:
        if path and not path.is_file():
            fail(f"{path} is missing")
    options.work.mkdir(parents=True, exist_ok=True)
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "breakdown.txt").unlink(missing_ok=True)

    # write the netlist of the database
    netlist_path = options.netlist
    if not netlist_path:
        netlist_path = options.work / "netlist.v"
        say(f"writing the netlist of {options.db}")
        run(["openroad", "-no_init", "-exit", "flow/power_netlist.tcl"], options.work / "netlist.log",
            dict(os.environ, INPUT_DB=str(options.db), NETLIST=str(netlist_path)))
    netlist = Netlist(netlist_path)
    say(f"{netlist_path}: {len(netlist.instances)} instances")

    # find the register banks and macro ports to count
    banks = banks_of(netlist, sequential_cells(LIBERTY))
    ports = macro_ports(netlist)
    say(f"{len(banks)} register banks of {BANK_BITS} bits or more, {len(ports)} macro ports")

    # simulate the workload on the netlist
    simulation = options.work / "simulation"
    bench = build(simulation, prepare_simulation(netlist, banks, ports, simulation), options.jobs)
    raw, opened, closed, cycles, bank_counts, port_counts = simulate(bench, simulation, options.from_ns)
    record_counts(options.work, banks, ports, bank_counts, port_counts, (opened, closed, cycles))

    # give each pin its net's activity
    saif = options.work / "workload.saif"
    missing = convert_saif(raw, netlist, opened, closed, saif)
    say(f"wrote {saif}, {missing} connected pins on nets without activity")

    # measure the power at tt
    say("measuring the power at tt" + (f" with {spef}" if spef else " on placement estimates"))
    measuring = time.time()
    environment = dict(os.environ, INPUT_DB=str(options.db), SAIF=str(saif), POWER_WORK=str(options.work),
                       POWER_VIEWS=str(power_views(options.views, options.work)), SPEF=str(spef or ""),
                       CLOCK_TREE="1" if options.clock_tree or spef else "0", CLOCK_SLEW=str(options.clock_slew))
    # Run the power session on one thread. On two, report_power gave some registers an absurd
    # internal power (20 kW to 1e34 W in all) in four runs of seven on the same inputs.
    run(["openroad", "-no_init", "-exit", "-threads", "1", "flow/power_report.tcl"],
        options.work / "power.log", environment)
    (options.out / "power.rpt").write_text((options.work / "power.rpt").read_text())
    say(f"measured in {time.time() - measuring:.0f} s")

    # break the power down
    status = subprocess.run([sys.executable, "scripts/power_breakdown.py", "--work", str(options.work),
                             "--views", str(options.views), "--out", str(options.out / "breakdown.txt")]).returncode
    say(f"finished in {time.time() - started:.0f} s")
    return status


if __name__ == "__main__":
    sys.exit(main())
