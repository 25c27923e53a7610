#!/usr/bin/env python3
"""Hold a placed uta database and the flow's settings to the floorplan and scan targets."""

import argparse
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Starting utilization 45%, one point either way after placement
UTILIZATION = (44.0, 46.0)
NOTCH_SHARE = (0.20, 0.30)
MACRO_CHANNEL = 60.0
CORE_MARGIN = 40.0
SCAN_CHAINS = 8
SIGNAL_LAYERS = ("met1", "met4")
SUPPLY_LAYERS = {"met4", "met5"}
PIN_LAYERS = {"met2", "met3"}
TOLERANCE = 0.005

DUMP = r"""
import json, sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
tech = db.getTech()
block = db.getChip().getBlock()
scale = 1.0 / tech.getDbUnitsPerMicron()

def box(shape):
    return [shape.xMin() * scale, shape.yMin() * scale, shape.xMax() * scale, shape.yMax() * scale]

def layer_name(level):
    layer = tech.findRoutingLayer(level)
    return layer.getName() if layer else None

facts = {
    "die": box(block.getDieArea()),
    "core": box(block.getCoreArea()),
    "routing_layers": [layer_name(block.getMinRoutingLayer()), layer_name(block.getMaxRoutingLayer())],
    "routing_layer_names": [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"],
    "rows": [box(row.getBBox()) for row in block.getRows()],
    "obstructions": [[shape.getBBox().getTechLayer().getName()] + box(shape.getBBox()) for shape in block.getObstructions()],
    "blockages": [box(blockage.getBBox()) + [blockage.isSoft(), blockage.getMaxDensity()] for blockage in block.getBlockages()],
    "instances": [],
    "pins": [],
    "straps": [],
}
for inst in block.getInsts():
    master = inst.getMaster()
    signals = any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms())
    facts["instances"].append([inst.getName(), master.getName(), master.getType(), master.isBlock(), signals,
                               inst.isPlaced(), inst.getOrient(), box(inst.getBBox()),
                               master.getWidth() * scale * master.getHeight() * scale])
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            facts["pins"].append([bterm.getName(), bterm.getSigType(), shape.getTechLayer().getName()] + box(shape))
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia():
                    facts["straps"].append([net.getName(), shape.getTechLayer().getName()] + box(shape) + [shape.getWireShapeType()])
with open(sys.argv[2], "w") as out:
    json.dump(facts, out)
"""


class Report:
    def __init__(self):
        self.failed = 0

    def rule(self, name, ok, detail):
        self.failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def read_database(path):
    with tempfile.TemporaryDirectory() as folder:
        script, output = Path(folder) / "dump.py", Path(folder) / "facts.json"
        script.write_text(DUMP)
        run = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-python", "-exit", str(script), str(path), str(output)],
                             capture_output=True, text=True)
        if run.returncode or not output.is_file():
            sys.exit(f"check_floorplan: OpenROAD could not read {path}\n{run.stdout[-1500:]}{run.stderr[-1500:]}")
        return json.loads(output.read_text())


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if found:
            settings[found[1]] = found[2].strip("{}").split()
    return settings


def area(rect):
    return max(0.0, rect[2] - rect[0]) * max(0.0, rect[3] - rect[1])


def overlap(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def gap(a, b):
    """Edge-to-edge distance of two rectangles; negative when they overlap."""
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    return max(dx, dy)


def find_notch(facts):
    """The rectangle that carries an obstruction on every routing layer."""
    by_box = {}
    for layer, *rect in facts["obstructions"]:
        by_box.setdefault(tuple(round(value, 3) for value in rect), set()).add(layer)
    every = set(facts["routing_layer_names"])
    return [list(rect) for rect, layers in by_box.items() if layers >= every]


def check(facts, settings, report, routed=False):
    core = facts["core"]
    notches = find_notch(facts)
    report.rule("notch_blockage", len(notches) == 1,
                f"{len(notches)} rectangles carry a routing obstruction on all of {', '.join(facts['routing_layer_names'])}")
    if len(notches) != 1:
        return
    notch = notches[0]
    at_corner = abs(notch[2] - core[2]) < TOLERANCE and abs(notch[3] - core[3]) < TOLERANCE
    share = area(notch) / area(core)
    report.rule("notch_corner", at_corner, f"notch {notch} against the core's northeast corner {core[2:]}")
    report.rule("notch_share", NOTCH_SHARE[0] <= share <= NOTCH_SHARE[1], f"{100 * share:.1f}% of the bounding box")
    report.rule("notch_placement_blockage", any(not soft and all(abs(a - b) < TOLERANCE for a, b in zip(rect, notch))
                                                for *rect, soft, _ in facts["blockages"]), "a hard placement blockage covers the notch")

    rows_in = [rect for rect in facts["rows"] if overlap(rect, notch)]
    report.rule("notch_rows", not rows_in, f"{len(rows_in)} rows reach into the notch")
    straps_in = [strap for strap in facts["straps"] if overlap(strap[2:6], notch)]
    report.rule("notch_straps", not straps_in, f"{len(straps_in)} supply shapes reach into the notch"
                + (f", the first {straps_in[0][0]} on {straps_in[0][1]}" if straps_in else ""))
    placed = [inst for inst in facts["instances"] if inst[5]]
    cells_in = [inst[0] for inst in placed if overlap(inst[7], notch)]
    report.rule("notch_cells", not cells_in, f"{len(cells_in)} placed instances lie in the notch" + (f", as {cells_in[0]}" if cells_in else ""))

    # Utilization as the sign-off command counts it (cells with signal pins, taps
    # and macros over the core), but over the L alone.
    used = sum(inst[8] for inst in facts["instances"] if inst[3] or inst[2] == "CORE_WELLTAP" or (inst[2].startswith("CORE") and inst[4]))
    l_area = area(core) - area(notch)
    utilization = 100 * used / l_area
    # The 45% is a starting utilization, which the clock tree and repairs
    # raise, so a routed database has it judged on its placed one
    if routed:
        print(f"NOTE utilization: {utilization:.1f}% of the L ({l_area / 1e6:.3f} mm2) after routing, "
              f"not judged here, since the starting utilization is judged on the placed database")
    else:
        report.rule("utilization", UTILIZATION[0] <= utilization <= UTILIZATION[1],
                    f"{utilization:.1f}% of the L ({l_area / 1e6:.3f} mm2), between {UTILIZATION[0]:g} and {UTILIZATION[1]:g}%")

    check_macros(facts, core, notch, report)
    check_pins(facts, core, notch, report)

    stripes = {strap[1] for strap in facts["straps"] if strap[6] == "STRIPE"}
    rails = {strap[1] for strap in facts["straps"] if strap[6] == "FOLLOWPIN"}
    report.rule("supply_layers", stripes == SUPPLY_LAYERS and rails == {"met1"},
                f"straps on {', '.join(sorted(stripes)) or 'nothing'}, rails on {', '.join(sorted(rails)) or 'nothing'}")
    supply_pins = {pin[2] for pin in facts["pins"] if pin[1] in ("POWER", "GROUND")}
    report.rule("supply_pins", supply_pins == {"met5"}, f"block supply pins on {', '.join(sorted(supply_pins)) or 'nothing'}")
    routing = tuple(facts["routing_layers"])
    report.rule("signal_layers_database", routing == SIGNAL_LAYERS, f"the database routes signals on {routing[0]} to {routing[1]}")
    setting = tuple(settings.get("signal_layers", []))
    report.rule("signal_layers_setting", setting == SIGNAL_LAYERS, f"setup.tcl gives signal_layers {' '.join(setting)}")
    setting = set(settings.get("supply_layers", []))
    report.rule("supply_layers_setting", setting == SUPPLY_LAYERS, f"setup.tcl gives supply_layers {' '.join(sorted(setting))}")

    chains = settings.get("scan_chains", ["none"])[0]
    report.rule("scan_chains_setting", chains == str(SCAN_CHAINS), f"setup.tcl gives scan_chains {chains}")
    ports = {re.sub(r"\[\d+\]$", "", pin[0]) for pin in facts["pins"]}
    counts = [len({pin[0] for pin in facts["pins"] if pin[0].startswith(f"{name}[")}) for name in ("scan_in", "scan_out")]
    report.rule("scan_ports", counts == [SCAN_CHAINS] * 2 and "scan_en" in ports, f"{counts[0]} scan inputs and {counts[1]} scan outputs")


def check_macros(facts, core, notch, report):
    macros = {inst[0]: inst for inst in facts["instances"] if inst[3]}
    unplaced = [name for name, inst in macros.items() if not inst[5]]
    report.rule("macros_placed", macros and not unplaced, f"{len(macros)} macros, {len(unplaced)} unplaced")
    rotated = [f"{name} {inst[6]}" for name, inst in macros.items() if inst[6] not in ("R0", "MX", "MY", "R180")]
    report.rule("macro_rotation", not rotated, f"{len(rotated)} macros rotated by 90 degrees" + (f", as {rotated[0]}" if rotated else ""))

    close = [f"{a} and {b} ({gap(macros[a][7], macros[b][7]):.2f} um)" for a, b in itertools.combinations(sorted(macros), 2)
             if gap(macros[a][7], macros[b][7]) < MACRO_CHANNEL - TOLERANCE]
    report.rule("macro_channels", not close, f"{len(close)} pairs closer than {MACRO_CHANNEL:g} um" + (f", as {close[0]}" if close else ""))
    edge = []
    for name, inst in macros.items():
        rect = inst[7]
        margin = min(rect[0] - core[0], rect[1] - core[1], core[2] - rect[2], core[3] - rect[3], gap(rect, notch))
        if margin < CORE_MARGIN - TOLERANCE:
            edge.append(f"{name} ({margin:.2f} um)")
    report.rule("macro_core_margin", not edge, f"{len(edge)} macros closer than {CORE_MARGIN:g} um to the core edge or the notch"
                + (f", as {edge[0]}" if edge else ""))

    def find(pattern):
        found = [inst for name, inst in macros.items() if re.search(pattern, name)]
        return found[0] if len(found) == 1 else None

    column = [(lane, find(rf"u_ram_lane{lane}_bank0\b"), find(rf"u_ram_lane{lane}_bank1\b")) for lane in (0, 1)]
    faults = []
    for lane, bank0, bank1 in column:
        if not bank0 or not bank1:
            faults.append(f"lane {lane} lacks a bank")
            continue
        if (bank0[6], bank1[6]) != ("R0", "MX"):
            faults.append(f"lane {lane} is {bank0[6]}/{bank1[6]}")
        if abs(bank0[7][0] - bank1[7][0]) > TOLERANCE or bank1[7][1] <= bank0[7][3]:
            faults.append(f"lane {lane} bank 1 is not above bank 0")
    if not faults:
        lane0, lane1 = column[0][2], column[1][1]
        if abs(lane0[7][0] - lane1[7][0]) > TOLERANCE or lane1[7][1] <= lane0[7][3]:
            faults.append("lane 1 is not above lane 0")
        if min(inst[7][0] for inst in macros.values()) < column[0][1][7][0] - TOLERANCE:
            faults.append("the column is not the westmost")
    report.rule("macro_column", not faults, "; ".join(faults) or "lanes 0 and 1 in a west column, bank 0 R0 and bank 1 MX above it")

    row = [find(rf"u_ram_lane{lane}_bank{bank}\b") for lane in (2, 3) for bank in (0, 1)]
    faults = []
    if not all(row):
        faults.append("a lane 2 or 3 bank is missing")
    else:
        if {inst[6] for inst in row} != {"R0"}:
            faults.append("not all R0")
        if max(inst[7][1] for inst in row) - min(inst[7][1] for inst in row) > TOLERANCE:
            faults.append("not in one row")
        if all(column[0][1:]) and min(inst[7][0] for inst in row) < column[0][1][7][2]:
            faults.append("not east of the column")
    report.rule("macro_row", not faults, "; ".join(faults) or "lanes 2 and 3 in a south row, R0")

    records = [find(rf"u_ram_word{word}\b") for word in (0, 1)]
    faults = []
    if not all(records) or not all(row):
        faults.append("a record macro is missing")
    else:
        if {inst[6] for inst in records} != {"MX"}:
            faults.append("not MX")
        if min(inst[7][1] for inst in records) <= max(inst[7][3] for inst in row):
            faults.append("not above the row")
        if max(inst[7][2] for inst in records) > max(inst[7][2] for inst in row) + TOLERANCE:
            faults.append("beyond the row's east end")
    report.rule("macro_records", not faults, "; ".join(faults) or "above the east end of the row, MX")


def check_pins(facts, core, notch, report):
    signal = [pin for pin in facts["pins"] if pin[1] not in ("POWER", "GROUND")]
    layers = {pin[2] for pin in signal}
    report.rule("pin_layers", layers <= PIN_LAYERS, f"signal pins on {', '.join(sorted(layers))}")
    macros = [inst[7] for inst in facts["instances"] if inst[3]]
    column_top = max((rect[3] for rect in macros if rect[0] - core[0] < CORE_MARGIN + 1), default=core[1])
    row_east = max((rect[2] for rect in macros if rect[1] - core[1] < 2 * MACRO_CHANNEL), default=core[0])

    def centre(pin):
        return (pin[3] + pin[5]) / 2, (pin[4] + pin[6]) / 2

    def west(pin):
        x, y = centre(pin)
        return pin[3] - core[0] < 1.0 and y > column_top

    def notch_south(pin):
        x, y = centre(pin)
        return abs(pin[6] - notch[1]) < 1.0 and notch[0] < x < notch[2]

    def notch_west(pin):
        x, y = centre(pin)
        return abs(pin[5] - notch[0]) < 1.0 and notch[1] < y < notch[3]

    def south(pin):
        x, y = centre(pin)
        return pin[4] - core[1] < 1.0 and x > row_east

    sides = [
        ("pins_channels", r"ch[01]_", west, "on the west edge above the context column"),
        ("pins_grants", r"gate_(valid|llid|start|length)", notch_south, "on the notch's south edge"),
        ("pins_gate_time", r"gate_time", notch_west, "on the notch's west edge"),
        ("pins_south", r"(rec_|h[a-z]|irq|core_|fabric_|scan_|test_mode)", south, "on the south edge east of the context row"),
    ]
    claimed = set()
    for name, pattern, side, words in sides:
        group = [pin for pin in signal if re.match(pattern, pin[0])]
        wrong = [pin[0] for pin in group if not side(pin)]
        claimed |= {pin[0] for pin in group}
        report.rule(name, group and not wrong, f"{len(group) - len(wrong)} of {len(group)} pins {words}" + (f", not {wrong[0]}" if wrong else ""))
    stray = sorted({pin[0] for pin in signal} - claimed)
    report.rule("pins_assigned", not stray, f"{len(stray)} pins belong to no planned side" + (f", as {stray[0]}" if stray else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", type=Path, help="an .odb from the floorplan stage or later")
    parser.add_argument("--setup", type=Path, default=Path("flow/uta/setup.tcl"), help="the flow's block settings")
    parser.add_argument("--routed", action="store_true", help="a routed database, whose placed one has its utilization judged")
    args = parser.parse_args()
    for path in (args.database, args.setup):
        if not path.is_file():
            sys.exit(f"check_floorplan: {path} does not exist")

    report = Report()
    check(read_database(args.database), read_settings(args.setup), report, args.routed)
    if report.failed:
        sys.exit(f"check_floorplan: FAIL, {report.failed} rules broken")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
