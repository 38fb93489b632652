#!/usr/bin/env python3
"""Floorplan check of the bank and the assembled top"""

import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME") or "/opt/orfs/flow", "platforms", "asap7")

# DEF orientations that mirror x, and those that put a cell's west edge east
FLIPS_X = {"FN", "S", "FW", "E"}
ROTATED = {"W", "E", "FW", "FE"}

BANK_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.015
CHANNEL_MAX = 12.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
TAP_INBOARD_MAX = 10.0
TOP_CHAINS = 9

# Spare groups: cells of a group with their masters less the flavour suffix
SPARE_CELLS = {
    "flop0": "SDFHx1", "flop1": "SDFHx1", "nand0": "NAND2xp5", "nand1": "NAND2xp5",
    "nor0": "NOR2xp33", "nor1": "NOR2xp33", "aoi0": "AOI21xp5", "aoi1": "AOI22xp5",
    "oai0": "OAI21xp5", "oai1": "OAI22xp5", "xor0": "XOR2xp5", "inv0": "INVx1",
    "inv1": "INVx1", "inv2": "INVx1", "buf0": "BUFx4f", "tie0": "TIELOx1",
}
SPARE_KINDS = {"flop": 2, "nand": 2, "nor": 2, "aoi": 2, "oai": 2, "xor": 1, "inv": 3, "buf": 1, "tie": 1}
SPARE_DISTANCE_MAX = 25.0
SPARE_SHIFT_MAX = 2.0
BANK_CELL_BAND = (5850.0, 6280.0)
EXEMPT_CLASSES = ("port", "tree", "repair", "logic")

NUMBER = r"-?\d+(?:\.\d+)?"
SPARE_LINES = {
    "level": re.compile(r"level (\S+)$"),
    "groups": re.compile(r"groups (\d+)$"),
    "kind": re.compile(r"kind ([a-z]+) (\d+)$"),
    "group": re.compile(rf"group (\S+) grid ({NUMBER}|none) ({NUMBER}|none) centre ({NUMBER}) ({NUMBER}) "
                        rf"shift ({NUMBER}) cells (\d+)$"),
    "cell": re.compile(rf"cell (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) dont_touch ([01]) load (\d+)$"),
    "area": re.compile(rf"area ({NUMBER})$"),
    "logic": re.compile(rf"logic (\d+) largest ({NUMBER}) cell (\S*) group (\S*)$"),
    "exempt": re.compile(rf"exempt (\S+) (\S+) (\S+) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "end": re.compile(r"end$"),
}
SPARE_ONCE = ("level", "groups", "area", "logic", "end")
SPARE_NAME = re.compile(r"^(spare_[a-z]+_\d+_\d+)_([a-z]+)(\d+)$")
TAKEN_LINE = re.compile(r"cell (\S+) (\S+) group (\S+)$")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1
        return ok


# Read a LEF for macro sizes, classes and pin shapes
def read_lef(path, macros):
    if not os.path.exists(path):
        raise SystemExit(f"missing LEF {path}")
    name = pin = layer = None
    in_obs = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = []
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None and not in_obs:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                macros[name]["pins"][pin].append((layer, x0, y0, x1, y1))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
                    in_obs = False
            elif words[0] == "END" and in_obs:
                in_obs = False


def read_def(path):
    if not os.path.exists(path):
        raise SystemExit(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = {"path": path, "components": {}, "pins": {}, "blockages": [], "nets": {}, "regions": {}, "groups": {}}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit(f"{path}: no UNITS line")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise SystemExit(f"{path}: no DIEAREA line")
    design["die"] = tuple(int(v) / scale for v in die.groups())

    # Split the sections into statements
    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip()]

    for statement in section("COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unread component {statement[:60]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(v) / scale for v in halo.groups()) if halo else None,
        }

    for statement in section("PINS"):
        match = re.match(r"- (\S+)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise SystemExit(f"{path}: unread pin {statement[:60]}")
        if not place or not layer:
            design["pins"][match.group(1)] = None
            continue
        design["pins"][match.group(1)] = {
            "layer": layer.group(1),
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
        }

    for statement in section("BLOCKAGES"):
        if not statement.startswith("- PLACEMENT"):
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not rect:
            raise SystemExit(f"{path}: unread blockage {statement[:60]}")
        box = tuple(int(v) / scale for v in rect.groups())
        design["blockages"].append({"box": box, "soft": "SOFT" in statement,
                                    "partial": "PARTIAL" in statement})

    for statement in section("REGIONS"):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise SystemExit(f"{path}: unread region {statement[:60]}")
        boxes = re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        design["regions"][match.group(1)] = [tuple(int(v) / scale for v in box) for box in boxes]

    for statement in section("GROUPS"):
        match = re.match(r"- (\S+)(.*?)(?:\+ REGION (\S+))?\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: unread group {statement[:60]}")
        members = [name.replace("\\", "") for name in match.group(2).split()]
        design["groups"][match.group(1)] = {"members": set(members), "region": match.group(3)}

    for statement in section("NETS"):
        match = re.match(r"- (\S+)", statement)
        if not match:
            raise SystemExit(f"{path}: unread net {statement[:60]}")
        body = statement.split("+", 1)[0]
        design["nets"][match.group(1)] = [
            (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)]
    return design


def read_settings(path):
    """Read the plain 'set name value' lines of a flow's settings file."""
    if not os.path.exists(path):
        raise SystemExit(f"missing settings {path}")
    values = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^set (\w+) (.+?)\s*$", text, re.M):
        values[match.group(1)] = match.group(2).strip()
    braces = re.finditer(r"^set (\w+) \{\n(.*?)^\}", text, re.M | re.S)
    for match in braces:
        values[match.group(1)] = match.group(2)
    return values


def footprint(component, macros):
    size = macros[component["master"]]["size"]
    width, height = size
    if component["orient"] in ROTATED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, macros):
    """The side of the placed macro that holds its pins, from its pin shapes."""
    master = macros[component["master"]]
    width, _ = master["size"]
    xs = [(r[1] + r[3]) / 2 for pin, rects in master["pins"].items()
          if pin not in ("VDD", "VSS") for r in rects]
    west = sum(xs) / len(xs) < width / 2
    if component["orient"] in FLIPS_X:
        west = not west
    return "west" if west else "east"


def cell_area(component, macros):
    size = macros.get(component["master"], {}).get("size")
    if size is None:
        raise SystemExit(f"no LEF size for {component['master']}")
    return size[0] * size[1]


# Check the bank's utilization, keep-outs, pins and SRAM orientation
def check_bank(report, args, macros, settings, spare_area):
    print(f"bank floorplan {args.bank_def}")
    design = read_def(args.bank_def)
    x0, y0, x1, y1 = design["die"]
    centre_x = (x0 + x1) / 2
    margin = float(settings.get("bank_core_margin", "0"))
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    cells = macro_total = 0.0
    srams = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area = cell_area(component, macros)
        if master.startswith("fakeram"):
            macro_total += area
            srams[name] = component
        else:
            cells += area
    utilization = (cells + macro_total) / core_area
    report.check(abs(utilization - BANK_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"bank utilization {utilization:.3f} (cells {cells:.0f} um2, SRAMs {macro_total:.0f} um2, "
                 f"core {core_area:.0f} um2) within {UTILIZATION_TOLERANCE:.3f} of {BANK_UTILIZATION}")
    low, high = BANK_CELL_BAND
    if spare_area is None:
        report.check(False, f"bank cell area {cells:.1f} um2 with the spares, which the spare report does not give")
    else:
        total = cells + spare_area
        report.check(low <= total <= high, f"bank cell area {cells:.1f} um2 scan-inserted plus {spare_area:.3f} um2 "
                     f"of spares is {total:.1f} um2, band {low:.0f} to {high:.0f} um2")
    scan_flops = sum(1 for c in design["components"].values() if c["master"].startswith("SDF"))
    plain_flops = sum(1 for c in design["components"].values() if c["master"].startswith("DFF"))
    report.check(scan_flops > 0 and plain_flops == 0,
                 f"bank floorplan netlist is scan-inserted ({scan_flops} scan flops, {plain_flops} plain flops)")

    # Check the four SRAMs for keep-outs and pins that face the middle
    report.check(len(srams) == 4, f"bank holds {len(srams)} SRAMs, 4 expected")
    for name, component in sorted(srams.items()):
        box = footprint(component, macros)
        kept = component["halo"] is not None or any(
            b["box"][0] <= box[0] and b["box"][1] <= box[1] and b["box"][2] >= box[2] and b["box"][3] >= box[3]
            for b in design["blockages"])
        report.check(kept, f"bank SRAM {name} has a halo or a placement blockage over it")
        side = pin_side(component, macros)
        facing = "east" if (box[0] + box[2]) / 2 < centre_x else "west"
        report.check(side == facing, f"bank SRAM {name} ({component['orient']}) has its pins on the {side}, "
                                     f"facing the middle needs {facing}")
    observation = [n for n in srams if "obs" in n]
    reference = [n for n in srams if "ref" in n]
    if observation and reference:
        low = max(footprint(srams[n], macros)[1] for n in observation)
        high = min(footprint(srams[n], macros)[1] for n in reference)
        report.check(low < high, "bank observation SRAMs stand next to the pin edge, reference SRAMs behind them")
    else:
        report.check(False, "bank SRAMs named obs and ref found")

    # Check the abstract's pins: south edge, middle third, tap pins inboard
    abstract = macros.get("cal_bank")
    if not report.check(abstract is not None, f"bank abstract {args.bank_lef} holds cal_bank"):
        return
    width, height = abstract["size"]
    off_south = []
    off_middle = []
    for pin, rects in abstract["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        if not rects or min(r[2] for r in rects) > 0.001:
            off_south.append(pin)
        x = sum((r[1] + r[3]) / 2 for r in rects) / max(len(rects), 1)
        if re.match(r"(obs_|xb_|wr_)", pin) and not (width / 3 <= x <= 2 * width / 3):
            off_middle.append(pin)
    report.check(not off_south, f"bank signal pins on the south edge ({len(off_south)} elsewhere"
                 + (f": {', '.join(sorted(off_south)[:5])}" if off_south else "") + ")")
    report.check(not off_middle, f"bank obs_, xb_ and wr_ pins in the middle third ({len(off_middle)} outside"
                 + (f": {', '.join(sorted(off_middle)[:5])}" if off_middle else "") + ")")
    obs_boxes = sorted((footprint(srams[n], macros) for n in observation), key=lambda b: b[0])
    if len(obs_boxes) == 2:
        west_edge = obs_boxes[0][2]
        east_edge = obs_boxes[1][0]
        for prefix, low, high in (("tap_in", west_edge, west_edge + TAP_INBOARD_MAX),
                                  ("tap_out", east_edge - TAP_INBOARD_MAX, east_edge)):
            xs = [(r[1] + r[3]) / 2 for p, rects in abstract["pins"].items() if p.startswith(prefix) for r in rects]
            report.check(bool(xs) and low <= min(xs) and max(xs) <= high,
                         f"bank {prefix} pins between {low:.1f} and {high:.1f} um, just inboard of the "
                         f"observation SRAM" + (f" (found {min(xs):.1f} to {max(xs):.1f})" if xs else " (none found)"))

    # Check the bank flow's top routing layer
    layers = settings.get("bank_signal_layers", "")
    report.check(layers.endswith("-M6"), f"bank routes signals up to M6 (flow setting bank_signal_layers {layers or 'missing'})")


def check_chains(report, label, design, expected, taken=()):
    """Every chain runs from scan_in to scan_out and every flop is a scan
    flop. Every scan flop with a load is on a chain; spare flops whose
    output drives nothing, and the spare flops of the taken list, are
    counted apart."""
    masters = {name: c["master"] for name, c in design["components"].items()}
    by_pin = {}
    for net, terms in design["nets"].items():
        for term in terms:
            by_pin[term] = net
    plain = sorted(n for n, m in masters.items() if m.startswith("DFF"))
    report.check(not plain, f"{label}: every flop is a scan flop ({len(plain)} plain flops"
                 + (f", such as {plain[0]}" if plain else "") + ")")
    nets_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            nets_of.setdefault(inst, {})[pin.replace("\\", "")] = net

    def passes(inst):
        return masters.get(inst, "").startswith(("BUF", "INV", "HB"))

    # Walk from the port through port buffers to the first chain element
    def forward(net, depth=0):
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" or passes(inst) and pin == "Y":
                continue
            if passes(inst) and depth < 64:
                found += forward(nets_of[inst].get("Y"), depth + 1)
            else:
                found.append((inst, pin))
        return found

    def backward(net, depth=0):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                continue
            if passes(inst) and pin == "Y" and depth < 64:
                return backward(nets_of[inst].get("A"), depth + 1)
            if pin in ("Q", "QN") or pin.startswith("scan_out"):
                return inst, pin
        return None

    # Walk a whole chain back from its scan output, through flops, buffers,
    # inverters and the banks' segments, collecting its flops
    def walk(chain, net):
        flops = []
        segments = []
        for _ in range(len(masters) + 1):
            if net is None:
                return flops, segments, "an open input"
            terms = [(inst, pin.replace("\\", "")) for inst, pin in design["nets"].get(net, [])]
            if ("PIN", f"scan_in[{chain}]") in terms:
                return flops, segments, None
            step = None
            for inst, pin in terms:
                master = masters.get(inst, "")
                if master.startswith("SDF") and pin in ("Q", "QN"):
                    flops.append(inst)
                    step = nets_of[inst].get("SI")
                elif passes(inst) and pin == "Y":
                    step = nets_of[inst].get("A")
                elif master == "cal_bank" and pin.startswith("scan_out"):
                    segments.append(inst)
                    step = nets_of[inst].get("scan_in" + pin[len("scan_out"):])
                else:
                    continue
                break
            else:
                return flops, segments, f"net {net}, which no flop, buffer or bank drives"
            net = step
        return flops, segments, "a loop"

    chained = set()
    for chain in range(expected):
        head = by_pin.get(("PIN", f"scan_in[{chain}]"))
        tail = by_pin.get(("PIN", f"scan_out[{chain}]"))
        loads = forward(head) if head else []
        driver = backward(tail) if tail else None
        starts = any(p == "SI" or p.startswith("scan_in") for _, p in loads)
        ends = driver is not None and masters.get(driver[0], "").startswith(("SDF", "cal_bank"))
        report.check(starts and ends, f"{label}: chain {chain} enters at scan_in[{chain}] and leaves at "
                     f"scan_out[{chain}] (first {loads[0] if loads else 'nothing'}, last {driver or 'nothing'})")
        flops, segments, stop = walk(chain, tail) if tail else ([], [], "no net on the port")
        chained.update(flops)
        report.check(stop is None, f"{label}: chain {chain} walks back from scan_out[{chain}] to scan_in[{chain}] "
                     f"through {len(flops)} flops of the level"
                     + (f" and {len(segments)} banks" if segments else "") + (f", stopped at {stop}" if stop else ""))

    # Sort the scan flops off every chain
    idle = []
    listed = []
    loaded = []
    for name, master in sorted(masters.items()):
        if not master.startswith("SDF") or name in chained:
            continue
        outputs = [nets_of.get(name, {}).get(pin) for pin in ("Q", "QN")]
        count = sum(len(design["nets"].get(net, [])) - 1 for net in outputs if net)
        spare_flop = SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) == "flop"
        if spare_flop and name in taken:
            listed.append(name)
        elif count == 0 and spare_flop:
            idle.append(name)
        else:
            loaded.append((name, count))
    spares_on = sum(1 for name in chained if SPARE_NAME.match(name))
    example = ""
    if loaded:
        name, count = loaded[0]
        example = f", such as {name} with {count} load" + ("" if count == 1 else "s")
    report.check(not loaded, f"{label}: every loaded scan flop is on a chain ({len(chained)} on the chains, "
                 f"{spares_on} of them spares, {len(idle)} idle spare flops apart"
                 + (f", {len(listed)} taken spare flops apart" if listed else "")
                 + f", {len(loaded)} other flops off the chains{example})")
    return chained


# Check the top's die, banks, channels, keep-outs, pins and layers
def check_top(report, args, macros, settings, design):
    print(f"top layout {args.top_def}")
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    report.check(abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"top die {width:.3f} x {height:.3f} um, width over height {width / height:.4f}, 3:2 expected")

    slots = settings.get("bank_slots", "").split()
    if not report.check(len(slots) == 24, "top settings give six bank slots"):
        return
    banks = {}
    for i in range(0, 24, 4):
        name, row, column, orient = slots[i:i + 4]
        component = design["components"].get(name)
        if not report.check(component is not None and component["master"] == "cal_bank",
                            f"top holds bank {name}"):
            return
        banks[name] = (row, int(column), component)
        want = {"R0": "N", "R180": "S"}[orient]
        report.check(component["orient"] == want and component["status"] in ("FIXED", "PLACED"),
                     f"top bank {name} in the {row} row is {component['orient']}, {want} expected")
        report.check(component["halo"] is not None and min(component["halo"]) > 0,
                     f"top bank {name} has a halo {component['halo']}")

    # Check the rows: banks 0, 1, 2 west to east in the north, 3, 4, 5 east to west in the south
    order = {"north": ["u_bank0", "u_bank1", "u_bank2"], "south": ["u_bank5", "u_bank4", "u_bank3"]}
    boxes = {name: footprint(c, macros) for name, (_, _, c) in banks.items()}
    for row, names in order.items():
        xs = [boxes[n][0] for n in names]
        report.check(xs == sorted(xs), f"top {row} row runs {', '.join(names)} west to east")
        for west, east in zip(names, names[1:]):
            gap = boxes[east][0] - boxes[west][2]
            report.check(0 < gap <= CHANNEL_MAX, f"top channel between {west} and {east} is {gap:.3f} um, "
                                                 f"at most {CHANNEL_MAX} um")
            channel = (boxes[west][2], min(boxes[west][1], boxes[east][1]), boxes[east][0],
                       max(boxes[west][3], boxes[east][3]))
            covered = any(b["box"][0] <= channel[0] + 0.01 and b["box"][2] >= channel[2] - 0.01
                          and b["box"][1] <= channel[1] + 0.01 and b["box"][3] >= channel[3] - 0.01
                          for b in design["blockages"] if b["soft"] or b["partial"])
            report.check(covered, f"top channel between {west} and {east} has a soft or partial placement blockage")
    spine_low = max(boxes[n][3] for n in order["south"])
    spine_high = min(boxes[n][1] for n in order["north"])
    spine_min = float(settings.get("spine_min", "45"))
    report.check(spine_high - spine_low >= spine_min,
                 f"top spine {spine_high - spine_low:.3f} um high, at least {spine_min} um")
    report.check(all(boxes[n][3] <= y1 + 0.001 for n in boxes) and all(boxes[n][1] >= y0 - 0.001 for n in boxes),
                 "top banks lie inside the die")

    # Check the pins by edge and order
    edges = settings.get("pin_edges", "")
    entries = re.findall(r"(west|east|north|south)\s+(\S+)\s+(\S+)\s+\{([^}]*)\}", edges)
    if not report.check(len(entries) == 4, "top settings give the pins of four edges"):
        return
    mouths = {}
    for key, row in (("north_mouth", "north"), ("south_mouth", "south")):
        index = int(settings.get(key, "-1"))
        names = order[row]
        if 0 <= index < 2:
            mouths[row] = (boxes[names[index]][2], boxes[names[index + 1]][0])
    placed = {name: pin for name, pin in design["pins"].items() if pin is not None}
    unplaced = sorted(name for name, pin in design["pins"].items() if pin is None)
    report.check(not unplaced, f"top pins all placed ({len(unplaced)} not)")
    claimed = set()
    for edge, layer, _, patterns in entries:
        groups = []
        for pattern in patterns.split():
            found = sorted(n for n in placed if fnmatch.fnmatchcase(n, pattern.replace("[*]", "[[]*[]]"))
                           and n not in claimed)
            claimed.update(found)
            report.check(bool(found), f"top port pattern {pattern} on the {edge} edge matches ports")
            groups.append(found)
        wrong = []
        for found in groups:
            for name in found:
                pin = placed[name]
                on_edge = {"west": abs(pin["x"] - x0) < 1.0, "east": abs(pin["x"] - x1) < 1.0,
                           "south": abs(pin["y"] - y0) < 1.0, "north": abs(pin["y"] - y1) < 1.0}[edge]
                if not on_edge:
                    wrong.append(name)
        report.check(not wrong, f"top {edge} pins on the {edge} edge ({len(wrong)} elsewhere"
                     + (f": {', '.join(wrong[:4])}" if wrong else "") + ")")
        # Check that the groups follow each other north to south, or west to east
        along = (lambda p: -p["y"]) if edge in ("west", "east") else (lambda p: p["x"])
        spans = [(min(along(placed[n]) for n in g), max(along(placed[n]) for n in g)) for g in groups if g]
        ordered = all(a[1] <= b[0] for a, b in zip(spans, spans[1:]))
        report.check(ordered, f"top {edge} pins in the order {patterns.strip()}")
        if edge in mouths:
            low, high = mouths[edge]
            outside = [n for g in groups for n in g if not (low <= placed[n]["x"] <= high)]
            report.check(not outside, f"top {edge} pins inside the channel mouth {low:.1f} to {high:.1f} um "
                                      f"({len(outside)} outside)")
        if edge in ("west", "east"):
            outside = [n for g in groups for n in g if not (spine_low <= placed[n]["y"] <= spine_high)]
            report.check(not outside, f"top {edge} pins face the spine ({len(outside)} outside)")
    signal_ports = {n for n in placed if n not in ("VDD", "VSS")}
    report.check(signal_ports <= claimed, f"top pins all given an edge ({len(signal_ports - claimed)} not)")

    layer = settings.get("max_signal_layer", "missing")
    report.check(layer == "M7", f"top routes signals up to M7 (flow setting max_signal_layer {layer})")

    check_bank_pin_tracks(report, design, macros, banks)
    print(f"top placement {args.top_place_def}")
    placed = read_def(args.top_place_def)
    check_fences(report, design, placed, settings, (spine_low, spine_high))
    return design


def check_bank_pin_tracks(report, design, macros, banks):
    """Every bank's signal pins lie on the tracks of their layer, mirrored copies too."""
    tracks = {}
    with open(design["path"]) as handle:
        for start, step, layer in re.findall(r"TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;", handle.read()):
            tracks[layer] = (int(start), int(step))
    master = macros["cal_bank"]
    width = master["size"][0]
    for name, (_, _, component) in sorted(banks.items()):
        off = []
        for pin, rects in master["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            for layer, x0, _, x1, _ in rects:
                centre = (x0 + x1) / 2
                if component["orient"] in FLIPS_X:
                    centre = width - centre
                x = round((component["x"] + centre) * 1000)
                start, step = tracks.get(layer, (0, 1))
                if (x - start) % step:
                    off.append(pin)
        report.check(not off, f"top bank {name} ({component['orient']}) has its pins on their tracks "
                              f"({len(off)} off" + (f", such as {off[0]}" if off else "") + ")")


def check_fences(report, design, placed, settings, spine):
    """The stream and coefficient pin registers stand in fences at their ends of
    the spine, and the root gates, enable flops and controller in the root box
    at its centre. Only the root fence stays to the final layout: the others
    are held on the placed layout, and their registers' places on both."""
    entries = re.findall(r"^\s*(\w+) \{([^}]*)\} (\w+) (\w+)\s*$", settings.get("place_regions", ""), re.M)
    if not report.check(bool(entries), "top settings give the placement regions"):
        return
    x0, _, x1, _ = design["die"]
    low, high = spine
    span = float(settings.get("region_end_span", "0"))
    centre_x = (x0 + x1) / 2
    centre_y = (low + high) / 2
    root_span = float(settings.get("region_root_span", "0"))
    root_height = float(settings.get("region_root_height", "0"))
    wanted = {
        "west": (x0, low, x0 + span, high),
        "east": (x1 - span, low, x1, high),
        "root": (centre_x - root_span / 2, centre_y - root_height / 2,
                 centre_x + root_span / 2, centre_y + root_height / 2),
    }
    parts = {part for _, _, part, _ in entries}
    for part in ("west", "east", "root"):
        report.check(part in parts, f"top settings fence registers in the {part} part")
    for name, patterns, part, mode in entries:
        if part not in wanted:
            continue
        box = wanted[part]
        report.check(mode == "fence", f"top unit {name} is fenced in the {part} part (setting {mode})")
        fenced = design if part == "root" else placed
        stage = "final" if part == "root" else "placed"
        regions = fenced["regions"].get(name, [])
        fits = bool(regions) and all(box[0] - 0.01 <= r[0] and r[2] <= box[2] + 0.01
                                     and box[1] - 0.01 <= r[1] and r[3] <= box[3] + 0.01 for r in regions)
        report.check(fits, f"top region {name} lies in the {part} box {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f}"
                     f" ({stage}" + ("" if regions else ", no such region") + ")")
        layouts = [("final", design)] if part == "root" else [("placed", placed), ("final", design)]
        for stage_name, layout in layouts:
            names = [n for n in layout["components"]
                     if layout["components"][n]["master"].startswith(("SDF", "DFF", "ICG"))
                     and any(fnmatch.fnmatchcase(n, p.replace("[", "[[]")) for p in patterns.split())]
            outside = []
            for reg in names:
                c = layout["components"][reg]
                if c["x"] is None or not (box[0] - 0.01 <= c["x"] <= box[2] and box[1] - 0.01 <= c["y"] <= box[3]):
                    outside.append(reg)
            report.check(bool(names) and not outside,
                         f"top unit {name}: {len(names) - len(outside)} of {len(names)} registers and gates in the "
                         f"{part} box ({stage_name}" + (f", {outside[0]} outside" if outside else "") + ")")
            if layout is not fenced:
                continue
            group = fenced["groups"].get(name, {"members": set()})["members"]
            missing = [n for n in names if n not in group]
            report.check(bool(names) and not missing, f"top unit {name}: every register in group {name} "
                         f"({stage_name}, {len(missing)} not" + (f", such as {missing[0]}" if missing else "") + ")")


def read_spare_report(report, label, path):
    """Read a spare report, failing on a missing file, kind of line or an
    unread line."""
    if not report.check(os.path.exists(path), f"{label} spare report {path} exists"):
        return None
    data = {"kinds": {}, "groups": {}, "cells": {}, "exempt": [], "count": None}
    unread = []
    seen = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = SPARE_LINES[kind].match(line) if kind in SPARE_LINES else None
        if not match or "end" in seen or (kind in SPARE_ONCE and kind in seen):
            unread.append(f"line {number} '{line[:60]}'")
            continue
        seen.add(kind)
        values = match.groups()
        if kind == "level":
            data["level"] = values[0]
        elif kind == "groups":
            data["count"] = int(values[0])
        elif kind == "kind":
            data["kinds"][values[0]] = int(values[1])
        elif kind == "group":
            grid = None if values[1] == "none" else (float(values[1]), float(values[2]))
            data["groups"][values[0]] = {"grid": grid, "shift": float(values[5]), "cells": int(values[6])}
        elif kind == "cell":
            data["cells"][values[0]] = {"master": values[1], "status": values[2], "x": float(values[3]),
                                        "y": float(values[4]), "dont_touch": int(values[5]), "load": int(values[6])}
        elif kind == "area":
            data["area"] = float(values[0])
        elif kind == "logic":
            data["logic"] = (int(values[0]), float(values[1]), values[2], values[3])
        elif kind == "exempt":
            data["exempt"].append((values[0], values[2], float(values[5])))
    report.check(not unread, f"{label} spare report lines all read ({len(unread)} not"
                 + (f", first {unread[0]}" if unread else "") + ")")
    missing = [kind for kind in SPARE_LINES if kind != "exempt" and kind not in seen]
    report.check(not missing, f"{label} spare report holds every kind of line"
                 + (f" ({', '.join(missing)} missing)" if missing else ""))
    return data if not unread and not missing else None


def spare_group_names(level, settings):
    if level == "bank":
        columns = int(settings.get("bank_spare_columns", "0"))
        rows = int(settings.get("bank_spare_rows", "0"))
        names = {f"spare_bank_{c}_{r}" for c in range(1, columns + 1) for r in range(rows)}
        names |= {f"spare_bank_0_{rows // 2}", f"spare_bank_{columns + 1}_{rows // 2}"}
        return names, f"{columns} x {rows} + 2"
    columns = int(settings.get("top_spare_columns", "0"))
    return {f"spare_top_{c}_{r}" for c in range(columns) for r in (0, 1)}, f"{columns} x 2"


def read_taken(report, label, path):
    """Read the list of taken spares, failing on a missing file, an unread
    line or a cell listed twice."""
    if not report.check(os.path.exists(path), f"{label} taken spare list {path} exists"):
        return None
    taken = {}
    unread = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        match = TAKEN_LINE.match(line)
        if not match or match.group(1) in taken:
            unread.append(f"line {number} '{line[:60]}'")
            continue
        taken[match.group(1)] = {"master": match.group(2), "group": match.group(3)}
    report.check(not unread, f"{label} taken spare list lines all read, {len(taken)} cells "
                 f"({len(unread)} not" + (f", first {unread[0]}" if unread else "") + ")")
    return taken


# Check the spares of the report against the layout
def check_spare_places(report, label, data, design):
    components = design["components"]
    differ = []
    for name, cell in sorted(data["cells"].items()):
        placed = components.get(name)
        if placed is None:
            differ.append(f"{name} not in the layout")
        elif (placed["master"] != cell["master"] or placed["status"] != cell["status"]
              or abs(placed["x"] - cell["x"]) > 0.0005 or abs(placed["y"] - cell["y"]) > 0.0005):
            differ.append(f"{name} {placed['status']} at {placed['x']:.3f} {placed['y']:.3f} in the layout, "
                          f"{cell['status']} at {cell['x']:.3f} {cell['y']:.3f} in the report")
    unreported = sorted(n for n in components if SPARE_NAME.match(n) and n not in data["cells"])
    examples = differ + [f"{n} not in the report" for n in unreported]
    report.check(not examples, f"{label}: every spare of the report stands in {os.path.basename(design['path'])} "
                 f"with its master, state and place, and the report holds every spare of the layout "
                 f"({len(differ)} differ, {len(unreported)} not reported"
                 + (f", such as {examples[0]}" if examples else "") + ")")


def tie_loads(design, names):
    """Loads of each tie cell's net in the layout, and those outside its own group."""
    nets = {name: [] for name in names}
    for terms in design["nets"].values():
        for inst, _ in terms:
            if inst in nets:
                nets[inst].append(terms)
    found = {}
    for name, tied in nets.items():
        group = SPARE_NAME.match(name).group(1)
        loads = [term for terms in tied for term in terms if term[0] != name]
        outside = [f"{inst} {pin}" for inst, pin in loads
                   if not (SPARE_NAME.match(inst) and SPARE_NAME.match(inst).group(1) == group)]
        found[name] = (loads, outside)
    return found


# Hold the taken spares to their list and every other spare idle. A tie
# cell drives the inputs of its own group, so a tie is idle when it drives
# nothing else; with no taken list every spare must be idle.
def check_spare_use(report, label, data, design, taken):
    listed = taken or {}
    kinds = {n: SPARE_NAME.match(n) for n in data["cells"]}
    ties = tie_loads(design, [n for n, m in kinds.items() if m and m.group(2) == "tie"])

    # Listed cells against the report
    unknown = []
    for name, entry in sorted(listed.items()):
        cell = data["cells"].get(name)
        group = kinds[name].group(1) if cell is not None and kinds[name] else None
        if cell is None:
            unknown.append(f"{name}, no spare of the {label}")
        elif cell["master"] != entry["master"] or group != entry["group"]:
            unknown.append(f"{name} {entry['master']} group {entry['group']}, "
                           f"{cell['master']} group {group} in the report")
    if taken is not None:
        report.check(not unknown, f"{label}: every taken spare of the list is a spare of the report with its "
                     f"master and group ({len(listed)} listed, {len(unknown)} not"
                     + (f", such as {unknown[0]}" if unknown else "") + ")")
        if not listed:
            print(f"note  {label}: the taken spare list is empty")

    # Each taken spare drives a load
    for name, entry in sorted(listed.items()):
        cell = data["cells"].get(name)
        if cell is None:
            continue
        load = len(ties[name][1]) if name in ties else cell["load"]
        report.check(load > 0, f"{label}: taken spare {name} {entry['master']} group {entry['group']} drives "
                     f"{load} load" + ("" if load == 1 else "s") + (" outside its group" if name in ties else ""))

    # Every other spare is idle
    busy = []
    for name, cell in sorted(data["cells"].items()):
        if name in listed:
            continue
        if name in ties and ties[name][1]:
            busy.append(f"{name} driving {ties[name][1][0]} outside its group")
        elif name not in ties and cell["load"] > 0:
            busy.append(f"{name} with load {cell['load']}")
    report.check(not busy, f"{label}: every spare " + ("off the taken list " if taken is not None else "")
                 + f"is idle, no load but a tie cell's own group ({len(busy)} not"
                 + (f", such as {busy[0]}" if busy else "") + ")")

    # Taken spare flops
    flops = sorted(n for n in listed if n in kinds and kinds[n] and kinds[n].group(2) == "flop")
    if taken is not None:
        print(f"note  {label}: " + (f"spare flops taken: {len(flops)}, {', '.join(flops)}" if flops
                                    else "no spare flop is taken"))


# Check a level's spare groups, their cells and their reach
def check_spares(report, level, data, settings, design, taken=None):
    label = level
    expected, rule = spare_group_names(level, settings)
    flavour = settings.get(f"{level}_spare_flavour", "missing")
    report.check(data["level"] == level, f"{label} spare report is of level {data['level']}, {level} expected")
    listed = set(data["groups"])
    report.check(data["count"] == len(expected) and len(listed) == len(expected),
                 f"{label} spare groups: {data['count']} counted, {len(listed)} listed, "
                 f"{len(expected)} expected ({rule})")
    absent = sorted(expected - listed)
    extra = sorted(listed - expected)
    report.check(not absent and not extra, f"{label} spare groups named by their grid places ("
                 f"{len(absent)} missing, {len(extra)} unknown" + "".join(f", {n}" for n in (absent + extra)[:3]) + ")")

    # Cells of each group, their masters, states and dont_touch
    members = {}
    stray = []
    for name in data["cells"]:
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in listed:
            stray.append(name)
            continue
        members.setdefault(match.group(1), set()).add(match.group(2) + match.group(3))
    wrong = [g for g in sorted(listed) if members.get(g, set()) != set(SPARE_CELLS) or data["groups"][g]["cells"] != 16]
    kinds = ", ".join(f"{k} {n}" for k, n in SPARE_KINDS.items())
    report.check(not wrong and not stray, f"{label}: every group holds exactly 16 cells, {kinds} ("
                 f"{len(wrong)} groups not, {len(stray)} cells of no group"
                 + (f", such as {(wrong + stray)[0]}" if wrong or stray else "") + ")")
    report.check(flavour in ("L", "R"), f"{label} spares take the {flavour} flavour of the settings, never SL")
    masters = []
    for name, cell in sorted(data["cells"].items()):
        match = SPARE_NAME.match(name)
        base = SPARE_CELLS.get(match.group(2) + match.group(3)) if match else None
        if base is None or cell["master"] != f"{base}_ASAP7_75t_{flavour}" or cell["master"].endswith("_SL"):
            masters.append(f"{name} {cell['master']}")
    report.check(not masters, f"{label}: every spare has its kind's master in flavour {flavour} ("
                 f"{len(masters)} not" + (f", such as {masters[0]}" if masters else "") + ")")
    loose = [n for n, c in sorted(data["cells"].items()) if c["status"] != "FIXED"]
    report.check(not loose, f"{label}: every spare FIXED ({len(loose)} not"
                 + (f", such as {loose[0]} {data['cells'][loose[0]]['status']}" if loose else "") + ")")
    touch = [n for n, c in sorted(data["cells"].items())
             if c["dont_touch"] != (0 if SPARE_NAME.match(n) and SPARE_NAME.match(n).group(2) == "flop" else 1)]
    report.check(not touch, f"{label}: dont_touch on every spare gate, buffer and tie cell, off every spare flop "
                 f"({len(touch)} not" + (f", such as {touch[0]}" if touch else "") + ")")

    # Shift from the grid and reach of the logic cells
    shifts = {g: v["shift"] for g, v in data["groups"].items()}
    far = sorted(g for g, s in shifts.items() if s < 0 or s > SPARE_SHIFT_MAX)
    worst = max(shifts, key=shifts.get) if shifts else None
    report.check(bool(shifts) and not far, f"{label}: every group within {SPARE_SHIFT_MAX:.0f} rows of its grid point "
                 + (f"(largest {shifts[worst]:.2f} rows, {worst}" if worst else "(no groups")
                 + (f"; {len(far)} off, such as {far[0]} at {shifts[far[0]]:.2f}" if far else "") + ")")
    count, largest, cell, group = data["logic"]
    report.check(count > 0 and 0 <= largest <= SPARE_DISTANCE_MAX,
                 f"{label}: every logic cell within {SPARE_DISTANCE_MAX:.0f} um of a group ({count} cells, largest "
                 f"{largest:.3f} um, {cell or 'none'} to {group or 'none'})")

    # Kind totals against the groups
    counted = {kind: 0 for kind in SPARE_KINDS}
    for name in data["cells"]:
        match = SPARE_NAME.match(name)
        if match and match.group(2) in counted:
            counted[match.group(2)] += 1
    wanted = {kind: n * len(expected) for kind, n in SPARE_KINDS.items()}
    totals = " ".join(f"{kind} {data['kinds'].get(kind, 0)}" for kind in SPARE_KINDS)
    report.check(data["kinds"] == wanted and counted == wanted,
                 f"{label}: kind totals {totals}, "
                 f"{len(expected)} groups' worth expected"
                 + ("" if counted == data["kinds"] else ", and the cell lines count otherwise"))

    # Places against the layout, and the use of each spare
    check_spare_places(report, label, data, design)
    check_spare_use(report, label, data, design, taken)

    # Spare flops: idle ones are counted apart, loaded ones off the list must be on a chain
    flops = [n for n in data["cells"] if SPARE_NAME.match(n) and SPARE_NAME.match(n).group(2) == "flop"]
    loaded = [n for n in flops if data["cells"][n]["load"] > 0]
    print(f"note  {label}: {len(flops)} spare flops, {len(flops) - len(loaded)} idle, {len(loaded)} driving a load, "
          f"which the chain check holds to a chain or the taken list; {data['area']:.3f} um2 of spares")

    # Cells outside the distance rule
    if level == "bank":
        report.check(not data["exempt"], f"bank spare report exempts no cell ({len(data['exempt'])} exempt)")
        return
    for kind in EXEMPT_CLASSES:
        distances = [d for _, c, d in data["exempt"] if c == kind]
        print(f"note  top exempt {kind} cells: {len(distances)}, largest "
              + (f"{max(distances):.3f} um from a group" if distances else "none") + " (no limit)")
    unknown = [n for n, c, _ in data["exempt"] if c not in EXEMPT_CLASSES]
    report.check(not unknown, f"top exempt cells all of a known class ({len(unknown)} not"
                 + (f", such as {unknown[0]}" if unknown else "") + ")")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build"), help="build folder of both levels")
    parser.add_argument("--top-def", help="routed top, default BUILD/imd3cal/final.def")
    parser.add_argument("--top-place-def", help="placed top, default BUILD/imd3cal/3_place.def")
    parser.add_argument("--bank-def", help="bank floorplan, default BUILD/cal_bank/2_floorplan.def")
    parser.add_argument("--bank-place-def", help="routed bank, default BUILD/cal_bank/final.def")
    parser.add_argument("--bank-lef", help="bank abstract, default BUILD/cal_bank/views/cal_bank.lef")
    parser.add_argument("--bank-spares", help="bank spare report, default BUILD/cal_bank/spares.rpt")
    parser.add_argument("--top-spares", help="top spare report, default BUILD/imd3cal/spares.rpt")
    parser.add_argument("--top-settings", default=os.path.join(ROOT, "flow/imd3cal/settings.tcl"))
    parser.add_argument("--bank-settings", default=os.path.join(ROOT, "flow/cal_bank/settings.tcl"))
    parser.add_argument("--top-chains", type=int, default=TOP_CHAINS,
                        help="chains that the top layout must carry; 0 before stitching")
    parser.add_argument("--top-taken", help="list of the top's taken spares after a metal-only change; "
                        "without it every spare must be idle")
    args = parser.parse_args()
    defaults = {
        "top_def": "imd3cal/final.def", "top_place_def": "imd3cal/3_place.def",
        "bank_def": "cal_bank/2_floorplan.def", "bank_place_def": "cal_bank/final.def",
        "bank_lef": "cal_bank/views/cal_bank.lef", "bank_spares": "cal_bank/spares.rpt",
        "top_spares": "imd3cal/spares.rpt",
    }
    for key, path in defaults.items():
        if getattr(args, key) is None:
            setattr(args, key, os.path.join(args.build, path))

    macros = {}
    for name in ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"):
        read_lef(os.path.join(PLATFORM, "lef", name), macros)
    read_lef(args.bank_lef, macros)
    bank_settings = read_settings(args.bank_settings)
    top_settings = read_settings(args.top_settings)

    report = Report()
    bank_place = read_def(args.bank_place_def)
    print(f"bank spares {args.bank_spares}")
    bank_spares = read_spare_report(report, "bank", args.bank_spares)
    if bank_spares is not None:
        check_spares(report, "bank", bank_spares, bank_settings, bank_place)
    check_bank(report, args, macros, bank_settings, bank_spares["area"] if bank_spares else None)
    chains = int(bank_settings.get("bank_chains", "0"))
    print(f"bank placement {args.bank_place_def}")
    report.check(chains == 8, f"bank flow stitches {chains} chains, 8 expected")
    check_chains(report, "bank", bank_place, chains)

    # A missing taken list holds every spare to idle
    design = read_def(args.top_def)
    taken = None
    if args.top_taken:
        print(f"top taken spares {args.top_taken}")
        taken = read_taken(report, "top", args.top_taken)
        taken = {} if taken is None else taken
    print(f"top spares {args.top_spares}")
    top_spares = read_spare_report(report, "top", args.top_spares)
    if top_spares is not None:
        check_spares(report, "top", top_spares, top_settings, design, taken)
    top = check_top(report, args, macros, top_settings, design)
    if top is not None and args.top_chains:
        check_chains(report, "top", top, args.top_chains, taken or {})
    elif top is not None:
        print("note  top scan chains not checked (--top-chains 0)")

    print(f"floorplan check: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
