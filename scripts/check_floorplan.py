#!/usr/bin/env python3
"""Floorplan and scan target check"""
import argparse
import itertools
import os
import re
import subprocess
import sys

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
RAIL_CLEARANCE = 0.48 + 0.005
ROW_HEIGHT = 2.72
SIGNAL_PIN_LAYERS = {"met2", "met3"}
LANE_PORTS = ("rx_clk", "rx_rst_n", "rx_data")
SOUTH_PORTS = ("core_clk", "core_rst_n", "test_clk", "test_mode", "scan_en", "scan_in", "scan_out")
CHAINS = {"core_clk": 8, "rx_clk0": 1, "rx_clk1": 1, "rx_clk2": 1, "ring_clk": 1}
ROOTS = {"u_core_clock_mux": "core_clk", "g_lane[0].u_rx_clock_mux": "rx_clk0",
         "g_lane[1].u_rx_clock_mux": "rx_clk1", "g_lane[2].u_rx_clock_mux": "rx_clk2",
         "u_ring_clock_mux": "ring_clk"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE {name}: {detail}", flush=True)


def load(path):
    import odb
    if not os.path.isfile(path):
        sys.exit(f"check_floorplan: {path} is missing; build it with make first")
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    return database.getChip().getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def find_keepout(block):
    core = box_um(block, block.getCoreArea())
    for blockage in block.getBlockages():
        box = box_um(block, blockage.getBBox())
        if not blockage.isSoft() and abs(box[0] - core[0]) < 0.01 and abs(box[1] - core[1]) < 0.01:
            return box
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clean(name):
    return name.replace("\\", "")


def check_settings(report, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    report.check("routing_layers", low == "met1" and high == "met4",
                 f"signals route on {low} to {high}; met1 to met4 wanted, met5 carries power alone")
    report.check("clock_layers", settings.get("MIN_CLK_ROUTING_LAYER") in LAYERS[:4],
                 f"clocks from {settings.get('MIN_CLK_ROUTING_LAYER')} to {high}")
    report.check("utilization_setting", settings.get("CORE_UTILIZATION") == "45",
                 f"CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, 45 wanted")
    report.check("keepout_setting", settings.get("KEEPOUT_FRACTION") == "0.2",
                 f"KEEPOUT_FRACTION is {settings.get('KEEPOUT_FRACTION')}, a fifth of the core height wanted")
    spacing = float(settings.get("MACRO_SPACING", "0"))
    report.check("spacing_setting", spacing >= 60.0, f"MACRO_SPACING is {spacing:g} um, at least 60 wanted")


def check_floorplan(report, block, settings):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("outline", abs(width / height - 1.6) < 0.01 and width > height,
                 f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1, long side east-west")

    keepout = find_keepout(block)
    if keepout is None:
        report.check("keepout", False, "no placement blockage at the south-west corner of the core")
        return
    side = keepout[2] - keepout[0]
    row = 2.72
    report.check("keepout", abs(side - (keepout[3] - keepout[1])) <= row and abs(side - height / 5) <= row,
                 f"{side:.2f} x {keepout[3] - keepout[1]:.2f} um at the south-west corner, "
                 f"a fifth of the core height is {height / 5:.2f}")

    # Utilization counts cells, taps and macros over the core less the keep-out.
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += um(block, master.getWidth()) * um(block, master.getHeight())
    free = width * height - side * (keepout[3] - keepout[1])
    utilization = 100.0 * used / free
    target = float(settings.get("CORE_UTILIZATION", "45"))
    report.check("utilization", abs(utilization - 45.0) <= 1.0 and target == 45.0,
                 f"{utilization:.2f}% of the core less the keep-out, 45 +- 1 wanted")


def check_placed(report, block, settings, global_placement=False):
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    keepout = find_keepout(block)
    if keepout is None:
        report.check("keepout_placed", False, "the placed database has no keep-out")
        return

    # Utilization as placed: cells, taps and macros, without fill, over the core less the keep-out.
    used = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if re.search(r"__(fill|decap)_", master.getName()):
            continue
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        used += area
        macros += area if master.isBlock() else 0.0
    free = (core[2] - core[0]) * (core[3] - core[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    report.note("utilization_placed", f"{100.0 * used / free:.2f}% of the core less the keep-out, "
                f"{used - macros:.0f} um2 of cells and taps and {macros:.0f} um2 of macros")

    # Routing blockages on met1 to met4 cover the keep-out, and nothing is placed in it. On met1
    # the blockage may stop up to one rail width (0.48 um) short of the top edge, where the rail of
    # the first row above the keep-out runs.
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        area = box_um(block, box)
        layer = box.getTechLayer().getName()
        clearance = RAIL_CLEARANCE if layer == "met1" else 0.0
        if (area[0] <= keepout[0] and area[1] <= keepout[1] and area[2] >= keepout[2]
                and area[3] >= keepout[3] - clearance):
            covered.add(layer)
    missing = [layer for layer in LAYERS[:4] if layer not in covered]
    report.check("keepout_routing", not missing,
                 "routing blockages on met1 to met4" if not missing else f"no routing blockage on {', '.join(missing)}")
    # Global placement is not yet on rows, and a cell beside the keep-out can reach up to a row
    # over its edge until the legalizer moves it out. There a cell counts as inside only past
    # that depth, and a legal placement is held to the edge itself.
    depth = ROW_HEIGHT if global_placement else 0.0
    shrunk = (keepout[0], keepout[1], keepout[2] - depth, keepout[3] - depth)
    inside = [clean(inst.getName()) for inst in block.getInsts()
              if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), shrunk)]
    edge = [clean(inst.getName()) for inst in block.getInsts()
            if inst.isPlaced() and overlaps(box_um(block, inst.getBBox()), keepout)] if global_placement else []
    report.check("keepout_empty", not inside,
                 "no cell or macro inside" if not inside else f"{len(inside)} inside, such as {inside[0]}")
    if edge and not inside:
        report.note("keepout_edge", f"{len(edge)} unlegalized cells within a row of the edge, such as {edge[0]}")

    # macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {clean(inst.getName()): box_um(block, inst.getBBox()) for inst in macros}
    wrong = [f"{clean(inst.getName())} {inst.getOrient()}" for inst in macros if inst.getOrient() not in ("R0", "MX")]
    report.check("macro_orientation", not wrong and macros,
                 f"{len(macros)} macros, all R0 or MX" if not wrong else f"rotated: {', '.join(wrong)}")
    spacing = float(settings.get("MACRO_SPACING", "60"))
    closest = None
    for (name_a, a), (name_b, b) in itertools.combinations(boxes.items(), 2):
        gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
        if closest is None or gap < closest[0]:
            closest = (gap, name_a, name_b)
    report.check("macro_spacing", closest is not None and closest[0] >= spacing,
                 f"closest pair {closest[1]} and {closest[2]}, {closest[0]:.2f} um apart, "
                 f"at least {spacing:g} wanted" if closest else "no macros")

    # Every macro has a channel above and below, and meets a core edge flush or 14 um away.
    short = []
    for name, box in boxes.items():
        above = min([core[3] - box[3]] + [b[1] - box[3] for other, b in boxes.items()
                                           if other != name and b[1] >= box[3] and b[0] < box[2] and box[0] < b[2]])
        floor = keepout[3] if box[0] < keepout[2] else core[1]
        below = min([box[1] - floor] + [box[1] - b[3] for other, b in boxes.items()
                                         if other != name and b[3] <= box[1] and b[0] < box[2] and box[0] < b[2]])
        if above < spacing or below < spacing:
            short.append(f"{name} ({above:.1f} above, {below:.1f} below)")
        for edge in (box[0] - core[0], core[2] - box[2]):
            if 0.01 < edge < 14.0:
                short.append(f"{name} ({edge:.2f} um from a core edge)")
    report.check("macro_channels", not short,
                 f"every macro has {spacing:g} um of channel above and below" if not short else "; ".join(short))
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]]
    report.check("macro_inside", not outside, "all inside the core" if not outside else ", ".join(outside))

    # pins by interface and edge
    sides = {}
    layers_seen = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                area = box_um(block, box)
                layers_seen.add(box.getTechLayer().getName())
                if area[0] <= die[0] + 0.01:
                    side = "west"
                elif area[2] >= die[2] - 0.01:
                    side = "east"
                elif area[1] <= die[1] + 0.01:
                    side = "south"
                elif area[3] >= die[3] - 0.01:
                    side = "north"
                else:
                    side = "inside"
                sides[bterm.getName()] = (side, area)
    report.check("pin_layers", layers_seen <= SIGNAL_PIN_LAYERS,
                 f"signal pins on {', '.join(sorted(layers_seen))}; met2 and met3 wanted")

    def expect(rule, names, side):
        wrong = [name for name in names if sides.get(name, ("missing",))[0] != side]
        report.check(rule, names and not wrong, f"{len(names)} pins on the {side} edge" if not wrong
                     else f"not on the {side} edge: {', '.join(wrong[:4])}")

    names = list(sides)
    lanes = {lane: [n for n in names if n.startswith(LANE_PORTS) and re.sub(r"\[\d+\]$", "", n).endswith(str(lane))]
             for lane in range(3)}
    expect("pins_lanes", sum(lanes.values(), []), "west")
    ordered = all(min(sides[n][1][1] for n in lanes[lane]) > max(sides[n][1][3] for n in lanes[lane + 1])
                  for lane in range(2) if lanes[lane] and lanes[lane + 1])
    lowest = min((sides[n][1][1] for n in lanes[2]), default=0.0)
    report.check("pins_lane_order", ordered and lowest >= keepout[3],
                 f"lane 0 highest, lane 2 lowest from {lowest:.2f} um, above the keep-out top at {keepout[3]:.2f}")
    south = [n for n in names if n.startswith(SOUTH_PORTS)]
    expect("pins_south", south, "south")
    east_of = all(sides[n][1][0] >= keepout[2] for n in south)
    beside = max(sides[n][1][0] for n in ("core_clk", "core_rst_n") if n in sides) <= \
        min(sides[n][1][0] for n in south if n not in ("core_clk", "core_rst_n"))
    report.check("pins_core_clock", east_of and beside,
                 "core_clk and core_rst_n beside the keep-out, test ports east of them")
    expect("pins_byte_link", [n for n in names if n.startswith("byte_")], "east")
    expect("pins_ring", [n for n in names if n.startswith("ring_")], "north")


def clock_root(block, iterm, depth=0):
    # Walk the clock net back through buffers and gates to the clock_mux of its domain.
    net = iterm.getNet()
    if net is None or depth > 64:
        return None
    for driver in net.getITerms():
        if not driver.isOutputSignal():
            continue
        inst = driver.getInst()
        name = clean(inst.getName())
        for prefix, clock in ROOTS.items():
            if name.startswith(prefix + "/"):
                return clock
        for pin in ("CLK", "A"):
            source = inst.findITerm(pin)
            if source is not None:
                return clock_root(block, source, depth + 1)
    return None


def next_in_chain(net, port, depth=64):
    # Search forward through repair buffers for the next scan input or the chain's output port.
    frontier = [net]
    seen = {net.getName()}
    for _ in range(depth):
        ahead = []
        for current in frontier:
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return "end", None
            for iterm in current.getITerms():
                if iterm.getMTerm().getName() == "SCD":
                    return "flop", iterm.getInst()
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if iterm.isInputSignal() and re.search(r"__(buf|clkbuf|dlygate|clkdlybuf)", inst.getMaster().getName()):
                    output = inst.findITerm("X")
                    if output is not None and output.getNet() is not None and output.getNet().getName() not in seen:
                        seen.add(output.getNet().getName())
                        ahead.append(output.getNet())
        frontier = ahead
    return "lost", None


def check_scan(report, block, require):
    # A chain runs from scan_in[k] through the SCD pins of its flops to scan_out[k].
    scan_flops = [inst for inst in block.getInsts() if re.search(r"__s(e)?df", inst.getMaster().getName())]
    if not scan_flops:
        if require:
            report.check("scan_chains", False, "no scan flops in the database")
        else:
            report.note("scan_chains", "no scan flops in the database yet, so the 12 chains are not judged")
        return
    found = {clock: 0 for clock in CHAINS}
    broken = []
    for index in range(12):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        flops = 0
        domain = None
        state = "lost"
        while net is not None and flops <= len(scan_flops):
            state, flop = next_in_chain(net, f"scan_out[{index}]")
            if state != "flop":
                break
            flops += 1
            domain = domain or clock_root(block, flop.findITerm("CLK"))
            output = flop.findITerm("Q") or flop.findITerm("Q_N")
            net = output.getNet() if output else None
        ended = state == "end" and flops > 0
        if ended and domain in found:
            found[domain] += 1
        else:
            broken.append(f"scan_in[{index}] ({flops} flops, {'ends at scan_out' if ended else 'no end'})")
    good = all(found[clock] == count for clock, count in CHAINS.items()) and not broken
    report.check("scan_chains", good, ", ".join(f"{clock} {found[clock]} of {count}" for clock, count in CHAINS.items())
                 + (f"; broken: {'; '.join(broken)}" if broken else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--require-scan", action="store_true")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    args = parser.parse_args()

    # The odb module exists only inside openroad, so the script runs itself there.
    if "odb" not in sys.modules and os.environ.get("CHECK_FLOORPLAN_INNER") != "1":
        environment = dict(os.environ, CHECK_FLOORPLAN_INNER="1")
        command = ["openroad", "-no_init", "-exit", "-threads", "4", "-python", __file__] + sys.argv[1:]
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in result.stdout.splitlines():
            if line.startswith(("PASS", "FAIL", "NOTE", "check_floorplan", "Traceback", "  ")) or \
                    re.match(r"\d+ passed", line) or "Error" in line:
                print(line)
        sys.exit(result.returncode)

    report = Report()
    settings = read_settings(args.settings)
    print(f"check_floorplan: settings {args.settings}, floorplan {args.floorplan}, placed {args.placed}")
    check_settings(report, settings)
    check_floorplan(report, load(args.floorplan), settings)
    placed = load(args.placed)
    check_placed(report, placed, settings, args.global_placement)
    check_scan(report, placed, args.require_scan)
    print(f"{report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
