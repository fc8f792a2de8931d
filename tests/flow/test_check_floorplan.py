#!/usr/bin/env python3
"""Floorplan check test"""
import pathlib
import subprocess
import sys

FLOW = pathlib.Path("build/flow")
WORK = FLOW / "tests"
FLOORPLAN = FLOW / "floorplan.odb"
PLACED = FLOW / "stitched.odb"

# Each spoiled database is written by openroad's Python from the placed one.
SPOIL = {
    "moved_macro": """
inst = [i for i in block.getInsts() if i.getMaster().isBlock() and "u_first" in i.getName()][0]
inst.setPlacementStatus("PLACED")
inst.setOrient("R90")
x, y = inst.getLocation()
inst.setLocation(x - 80000, y)
inst.setPlacementStatus("FIRM")
""",
    "pin_moved": """
bterm = block.findBTerm("byte_valid")
die = block.getDieArea()
for bpin in bterm.getBPins():
    for box in bpin.getBoxes():
        layer = box.getTechLayer()
    odb.dbBPin.destroy(bpin)
bpin = odb.dbBPin.create(bterm)
x = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(bpin, layer, x, die.yMax() - 1000, x + 280, die.yMax())
bpin.setPlacementStatus("FIRM")
""",
    "broken_chain": """
net = block.findBTerm("scan_in[5]").getNet()
first = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"][0]
second = [iterm for iterm in first.getInst().findITerm("Q").getNet().getITerms() if iterm.getMTerm().getName() == "SCD"][0]
second.disconnect()
""",
    "cell_in_keepout": """
core = block.getCoreArea()
cell = [i for i in block.getInsts() if not i.getMaster().isBlock()][0]
cell.setLocation(core.xMin() + 20000, core.yMin() + 20000)
""",
    "cell_on_keepout_edge": """
core = block.getCoreArea()
cell = [i for i in block.getInsts() if not i.getMaster().isBlock()][0]
cell.setLocation(core.xMin() + 20000, core.yMin() + 416160 - 1000)
""",
}

WRITER = """
import odb, sys
database = odb.dbDatabase.create()
database = odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
{spoil}
odb.write_db(database, sys.argv[2])
"""


def run_check(settings, placed, legal):
    command = [sys.executable, "scripts/check_floorplan.py", "--settings", str(settings),
               "--floorplan", str(FLOORPLAN), "--placed", str(placed)]
    if not legal:
        command.append("--global-placement")
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def spoil(name):
    script = WORK / f"{name}.py"
    script.write_text(WRITER.format(spoil=SPOIL[name]))
    output = WORK / f"{name}.odb"
    subprocess.run(["openroad", "-no_init", "-threads", "4", "-python", str(script), str(PLACED), str(output)],
                   stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, check=True)
    return output


def main():
    for path in (FLOORPLAN, PLACED):
        if not path.is_file():
            print(f"test_check_floorplan: {path} is missing; run make ci-flow first")
            print("0 passed, 1 failed")
            sys.exit(1)
    WORK.mkdir(parents=True, exist_ok=True)
    wrong_layer = WORK / "config_met5.mk"
    wrong_layer.write_text(pathlib.Path("flow/config.mk").read_text().replace(
        "MAX_ROUTING_LAYER = met4", "MAX_ROUTING_LAYER = met5"))

    # name, settings, placed database (or the spoiler that makes it), whether it is held as a
    # legal placement, failures that must show
    cases = [
        ("clean", "flow/config.mk", PLACED, False, []),
        ("met5_signals", wrong_layer, PLACED, False, ["FAIL routing_layers"]),
        ("moved_macro", "flow/config.mk", "moved_macro", False, ["FAIL macro_orientation", "FAIL macro_spacing"]),
        ("pin_moved", "flow/config.mk", "pin_moved", False, ["FAIL pins_byte_link"]),
        ("cell_in_keepout", "flow/config.mk", "cell_in_keepout", False, ["FAIL keepout_empty"]),
        ("cell_on_keepout_edge_legal", "flow/config.mk", "cell_on_keepout_edge", True, ["FAIL keepout_empty"]),
        ("broken_chain", "flow/config.mk", "broken_chain", False, ["FAIL scan_chains"]),
    ]
    passed = failed = 0
    for name, settings, placed, legal, expected in cases:
        print(f"test {name}: running", flush=True)
        if isinstance(placed, str):
            placed = spoil(placed)
        status, output = run_check(settings, placed, legal)
        missing = [line for line in expected if line not in output]
        good = (status == 0) if not expected else (status != 0 and not missing)
        if good:
            passed += 1
            print(f"test {name}: passed ({'clean' if not expected else ', '.join(expected)})")
        else:
            failed += 1
            print(f"test {name}: FAILED, status {status}, missing {missing}")
            print(output)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
