#!/usr/bin/env python3
"""Holds one level of windlass, the bank or the top, to its floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BANK = "bank"
TOP = "windlass"
UTILIZATION_TOLERANCE = 0.02
SLVT_SHARE = 0.28
PIN_EDGE_KEEPOUT = 3.0           # um of soft blockage in front of an SRAM pin edge
SPINE_KEEPOUT = 1.08             # um of soft blockage along a bank copy's spine edge
GRID = 0.048                     # M4 and M5 pitch, the macros' placement grid
EPSILON = 1e-3

LEVELS = {
    BANK: {
        "utilization": 0.67,
        "chains": 4,
        "lockups": 0,
        "max_layer": "M5",
        "stack_gap": 0.96,
    },
    TOP: {
        "utilization": 0.62,
        "chains": 32,
        "lockups": 2,                # into and out of the fabric clock's flops
        "max_layer": "M7",
        "banks": 8,
        "logs": 4,
    },
}
TOP_PIN_SIDES = [                # (port prefix, edge)
    ("west", "W"), ("rsp", "E"), ("mem_", "E"),
    ("ahb_", "N"), ("pl_fail", "N"), ("hclk", "N"), ("hresetn", "N"),
    ("scan_", "N"), ("test_mode", "N"), ("clk", "S"), ("rst_n", "S"),
]
TOP_PIN_LAYERS = {"W": {"M4", "M6"}, "E": {"M4", "M6"}, "N": {"M5", "M7"}, "S": {"M7"}}
BANK_PIN_LAYERS = {"N": {"M5"}, "W": {"M4"}, "E": {"M4"}, "S": set()}
BANK_MIDDLE_PINS = ("clk", "rst_n", "test_mode", "scan_en")
PINS_TOWARD = {"N": "W", "FS": "W", "S": "E", "FN": "E"}  # DEF orientation: pin edge of a LEF with pins on its left


class Unreadable(Exception):
    pass


# READERS

def read_lef(paths):
    """{master: (width, height, class, pin x centre)}, {site: height} and {block: [pin centre]}."""
    masters, sites, block_pins = {}, {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if not size or not kind:
                raise Unreadable(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pin = re.search(r"USE SIGNAL.*?RECT ([\d.]+) [\d.]+ ([\d.]+)", body, re.S)
            centre = (float(pin.group(1)) + float(pin.group(2))) / 2 if pin else None
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1), centre)
            if kind.group(1) == "BLOCK":
                pins = []
                for port in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
                    if re.search(r"USE (POWER|GROUND)", port.group(2)):
                        continue
                    rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", port.group(2))
                    if not rect:
                        raise Unreadable(f"{path}: pin {port.group(1)} of {match.group(1)} has no RECT")
                    x0, y0, x1, y1 = (float(v) for v in rect.groups())
                    pins.append((port.group(1), (x0 + x1) / 2, (y0 + y1) / 2))
                block_pins[match.group(1)] = pins
    if not masters or not sites:
        raise Unreadable("no MACRO or SITE found in the LEF files")
    return masters, sites, block_pins


def statements(text, path, section):
    """The ';'-ended statements of a DEF section, each joined into one line."""
    body = re.search(rf"^{section} \d+ ;\s*$(.*?)^END {section}\s*$", text, re.S | re.M)
    if not body:
        raise Unreadable(f"{path}: no {section} section")
    parts = [" ".join(s.split()) for s in body.group(1).split(";")]
    return [p for p in parts if p]


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not design or not units or not die:
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA line")
    scale = float(units.group(1))
    layout = {"path": path, "design": design.group(1), "die": tuple(int(v) / scale for v in die.groups()),
              "rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": [],
              "special_layers": defaultdict(set)}

    for line in re.findall(r"^ROW .*$", text, re.M):
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        if not row:
            raise Unreadable(f"{path}: cannot read '{line}'")
        layout["site"] = row.group(1)
        x, y, across, up, step_x, step_y = (int(v) for v in row.groups()[1:])
        layout["rows"].append((x / scale, y / scale, across, up, step_x / scale, step_y / scale))
    if not layout["rows"]:
        raise Unreadable(f"{path}: no ROW lines")

    for entry in statements(text, path, "COMPONENTS"):
        found = re.match(r"- (\S+) (\S+)(.*)$", entry)
        if not found:
            raise Unreadable(f"{path}: cannot read component '{entry[:80]}'")
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if not place and re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\b", rest):
            raise Unreadable(f"{path}: cannot read the place of component '{entry[:80]}'")
        status = place.group(1) if place else "UNPLACED"
        xy = (int(place.group(2)) / scale, int(place.group(3)) / scale) if place else None
        layout["components"][unescape(name)] = (master, status, xy, place.group(4) if place else None)

    for entry in statements(text, path, "PINS"):
        found = re.match(r"- (\S+) \+ NET (\S+)(.*)$", entry)
        if not found:
            raise Unreadable(f"{path}: cannot read pin '{entry[:80]}'")
        if re.search(r"\+ (SPECIAL|USE POWER|USE GROUND)\b", found.group(3)):
            continue
        layer = re.search(r"\+ LAYER (\w+)", found.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", found.group(3))
        if not place and re.search(r"\+ (PLACED|FIXED|FIRM)\b", found.group(3)):
            raise Unreadable(f"{path}: cannot read the place of pin '{entry[:80]}'")
        layout["pins"][unescape(found.group(1))] = (
            layer.group(1) if layer else None,
            (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None)

    for entry in statements(text, path, "NETS"):
        found = re.match(r"- (\S+)(.*)$", entry)
        if not found:
            raise Unreadable(f"{path}: cannot read net '{entry[:80]}'")
        name, rest = found.groups()
        head = rest.split(" + ")[0]
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        if head.count("(") != len(pins):
            raise Unreadable(f"{path}: cannot read the connections of net '{entry[:80]}'")
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
        layout["nets"][unescape(name)] = (pins, layers)

    if re.search(r"^SPECIALNETS", text, re.M):
        for entry in statements(text, path, "SPECIALNETS"):
            found = re.match(r"- (\S+)(.*)$", entry)
            if not found:
                raise Unreadable(f"{path}: cannot read special net '{entry[:80]}'")
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD) (M\d+|Pad)", found.group(2)):
                layout["special_layers"][layer].add(found.group(1))

    if re.search(r"^BLOCKAGES", text, re.M):
        for entry in statements(text, path, "BLOCKAGES"):
            found = re.match(r"- (PLACEMENT|LAYER)(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", entry)
            if not found:
                raise Unreadable(f"{path}: cannot read blockage '{entry[:80]}'")
            kind = "soft" if "+ SOFT" in found.group(2) else "partial" if "+ PARTIAL" in found.group(2) else "hard"
            box = tuple(int(v) / scale for v in found.groups()[2:])
            layout["blockages"].append((found.group(1), kind, box))
    return layout


def unescape(name):
    return name.replace("\\", "")


def read_make_variables(paths, names):
    """The last value that the config files give each name, in the order make reads them."""
    values = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        for found in re.finditer(r"^(?:export\s+)?(\w+)\s*([:?]?=)\s*(\S+)\s*$", text, re.M):
            name, operator, value = found.groups()
            if name in names and not (operator == "?=" and name in values):
                values[name] = value
    missing = [n for n in names if n not in values]
    if missing:
        raise Unreadable(f"{', '.join(missing)} not set in {' '.join(paths)}")
    return values


# GEOMETRY

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_box(row, site):
    x, y, across, up, step_x, step_y = row
    return (x, y, x + across * step_x, y + site)


def core_box(layout, site):
    boxes = [row_box(row, site) for row in layout["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_boxes(layout, masters):
    """{name: (master, orientation, status, box)} of every BLOCK component."""
    boxes = {}
    for name, (master, status, xy, orient) in layout["components"].items():
        if master not in masters:
            raise Unreadable(f"no LEF for {master}")
        width, height, kind, pin_x = masters[master]
        if kind != "BLOCK":
            continue
        if xy is None:
            raise Unreadable(f"{layout['path']}: block {name} is not placed")
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, orient, status, (xy[0], xy[1], xy[0] + width, xy[1] + height))
    return boxes


def area_use(layout, masters):
    """Cell and macro area, fill and decap left out."""
    cells = macros = 0.0
    for master, status, xy, orient in layout["components"].values():
        if master not in masters:
            raise Unreadable(f"no LEF for {master}")
        width, height, kind, pin_x = masters[master]
        if kind == "BLOCK":
            macros += width * height
        elif not re.match(r"(FILLER|DECAP)", master):
            cells += width * height
    return cells, macros


def pin_edge(macro):
    master, orient, status, (x0, y0, x1, y1) = macro
    return x1 if PINS_TOWARD.get(orient) == "E" else x0


def edge_of(xy, die):
    return min((abs(xy[0] - die[0]), "W"), (abs(xy[0] - die[2]), "E"),
               (abs(xy[1] - die[1]), "S"), (abs(xy[1] - die[3]), "N"))[1]


def block_pin_place(macro, x, y):
    """Place in the parent of a block pin at (x, y) in the block's LEF."""
    master, orient, status, (x0, y0, x1, y1) = macro
    width, height = x1 - x0, y1 - y0
    if orient in ("FN", "S"):
        x = width - x
    if orient in ("FS", "S"):
        y = height - y
    return x0 + x, y0 + y


# SCAN CHAINS

def trace_chains(layout, count, bank_segments=None):
    """[(chain, flops, latches, [(bank, segment)], problem)] from each scan_in to its scan_out.

    A chain that enters a bank copy's scan_in[s] takes the bank segment's
    flops from bank_segments and goes on from that copy's scan_out[s]."""
    nets = layout["nets"]
    net_of = {}
    for net, (pins, layers) in nets.items():
        for pin in pins:
            net_of[pin] = net
    masters = {name: c[0] for name, c in layout["components"].items()}

    def next_stops(net, chain):
        # every scan input that the net reaches through buffers and inverters
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets[current][0]:
                master = masters.get(inst, "")
                segment = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    stops.append(("out", None))
                elif pin == "SI" and master.startswith("SDF"):
                    stops.append(("flop", inst))
                elif pin == "D" and master.startswith("DLL"):
                    stops.append(("latch", inst))
                elif segment and master == BANK:
                    stops.append(("bank", (inst, int(segment.group(1)))))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
                elif pin == "A" and inst == f"scan_out_gate_{chain}" and (inst, "Y") in net_of:
                    # the gate that holds scan_out low outside test mode
                    todo.append(net_of[(inst, "Y")])
        return stops

    chains = []
    for chain in range(count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            chains.append((chain, 0, 0, [], "scan_in has no net"))
            continue
        flops, latches, banks, visited, problem = 0, 0, [], set(), None
        while True:
            stops = next_stops(net, chain)
            if len(stops) != 1:
                problem = f"{len(stops)} scan successors after {flops} flops"
                break
            kind, stop = stops[0]
            if kind == "out":
                break
            if stop in visited:
                problem = f"loops back to {stop}"
                break
            visited.add(stop)
            if kind == "bank":
                inst, segment = stop
                length = (bank_segments or {}).get(segment)
                if length is None:
                    problem = f"enters segment {segment} of {inst}, which the bank layout does not trace"
                    break
                banks.append(stop)
                flops += length
                net = net_of.get((inst, f"scan_out[{segment}]"))
            elif kind == "latch":
                latches += 1
                net = net_of.get((stop, "Q"))
            else:
                flops += 1
                net = net_of.get((stop, "QN"))
            if net is None:
                problem = f"{stop} drives nothing"
                break
        chains.append((chain, flops, latches, banks, problem))
    return chains


# CHECKS

class Report:
    def __init__(self, pending=()):
        self.failed = 0
        self.pending = set(pending)

    def check(self, passed, target, figure, key=None):
        # A miss that signoff/pending lists under its key is printed as open
        # and does not fail the check. The row gives its figure and cause.
        if not passed and key in self.pending:
            print(f"open  {target:<52} {figure} (listed as {key})")
            return
        self.failed += not passed
        print(f"{'pass' if passed else 'FAIL'}  {target:<52} {figure}")

    def note(self, target, figure):
        print(f"      {target:<52} {figure}")


def check_srams(report, boxes, srams, core, rows, site, halo):
    """Pin edges, row halos and keep-outs of the SRAM macros."""
    facing = []
    for name in srams:
        master, orient, status, box = boxes[name]
        side = PINS_TOWARD.get(orient)
        probe = (box[2], box[1], box[2] + 2.0, box[3]) if side == "E" else (box[0] - 2.0, box[1], box[0], box[3])
        blocked = side is None or probe[0] < core[0] - EPSILON or probe[2] > core[2] + EPSILON or any(
            overlaps(probe, other[3]) for other_name, other in boxes.items() if other_name != name)
        if blocked:
            facing.append(name)
    report.check(not facing, "SRAM pin edges face free core", f"{len(facing)} blocked {facing[:2]}")

    halo_x, halo_y = halo
    near_rows = [n for n in srams if any(
        overlaps(row_box(r, site), (boxes[n][3][0] - halo_x + EPSILON, boxes[n][3][1] - halo_y + EPSILON,
                                    boxes[n][3][2] + halo_x - EPSILON, boxes[n][3][3] + halo_y - EPSILON))
        for r in rows)]
    report.check(not near_rows, f"row halo {halo_x} x {halo_y} um round SRAMs",
                 f"{len(near_rows)} with rows inside {near_rows[:2]}")
    return near_rows


def check_keepouts(report, boxes, srams, blockages):
    soft = [b[2] for b in blockages if b[0] == "PLACEMENT" and b[1] == "soft"]
    guarded = []
    for name in srams:
        master, orient, status, (x0, y0, x1, y1) = boxes[name]
        edge = pin_edge(boxes[name])
        outward = 1 if PINS_TOWARD.get(orient) == "E" else -1
        for box in soft:
            near, far = (box[0], box[2]) if outward > 0 else (box[2], box[0])
            if abs(near - edge) < 0.01 and (far - near) * outward >= PIN_EDGE_KEEPOUT - 0.01 \
                    and box[1] <= y0 + 0.01 and box[3] >= y1 - 0.01:
                guarded.append(name)
                break
    report.check(len(guarded) == len(srams), f"soft blockage {PIN_EDGE_KEEPOUT} um at SRAM pin edges",
                 f"{len(guarded)} of {len(srams)} SRAMs, {len(soft)} soft blockages")


def check_layers(report, routed, max_layer, wanted_max, forbidden, level):
    report.check(max_layer == wanted_max, f"MAX_ROUTING_LAYER {wanted_max}", max_layer)
    # The top on the frozen RTL has not routed yet, and with the stand-in
    # router neither has the bank, so CI traces their chains on the clock-tree
    # layouts. The missing wires are then a listed miss, and the wire layers
    # are left unjudged.
    wired = sum(1 for pins, layers in routed["nets"].values() if layers)
    report.check(wired > 0, "signal nets routed", f"{wired} nets with wires in {routed['path']}",
                 key="top_global_route" if level == TOP else "layout_tool")
    label = f"no signal wire above {wanted_max}" if level == BANK else "no signal wire on M8 or M9"
    if wired:
        high = [n for n, (pins, layers) in routed["nets"].items() if layers & forbidden]
        report.check(not high, label, f"{len(high)} nets {high[:2]}")
    else:
        report.note(label, "not judged, no routed wires")
    mesh = {layer: sorted(routed["special_layers"].get(layer, ())) for layer in sorted(forbidden)}
    if level == TOP:
        report.check(all(nets == ["VDD", "VSS"] for nets in mesh.values()), "M8 and M9 carry VDD and VSS only",
                     " ".join(f"{layer}:{','.join(nets) or 'none'}" for layer, nets in mesh.items()))
    else:
        above = {layer: nets for layer, nets in mesh.items() if nets}
        report.check(not above, f"no grid above {wanted_max}",
                     " ".join(f"{layer}:{','.join(nets)}" for layer, nets in above.items()) or "none")


def check_slvt(report, routed, masters):
    logic = [c[0] for c in routed["components"].values() if masters[c[0]][2] == "CORE"
             and not re.match(r"(TAPCELL|FILLER|DECAP)", c[0])]
    slvt = sum(1 for m in logic if m.endswith("_SL"))
    report.check(slvt <= SLVT_SHARE * len(logic), f"SLVT at most {SLVT_SHARE:.0%} of cells",
                 f"{slvt / max(len(logic), 1):.1%} of {len(logic)}")


def check_bank(report, target, start, placed, routed, masters, site, settings):
    core = core_box(start, site)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # UTILIZATION
    cells, macros = area_use(start, masters)
    use = (cells + macros) / core_area
    report.check(abs(use - target["utilization"]) <= UTILIZATION_TOLERANCE,
                 f"start utilization {target['utilization']:.0%} +-{UTILIZATION_TOLERANCE:.0%}",
                 f"{use:.1%} of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    cells_placed, _ = area_use(placed, masters)
    report.note("placed utilization", f"{(cells_placed + macros) / core_area:.1%}")

    # MACROS
    boxes = macro_boxes(placed, masters)
    report.check(len(boxes) == 3, "3 macros", f"{len(boxes)}")
    unfixed = [n for n, b in boxes.items() if b[2] not in ("FIXED", "FIRM")]
    report.check(not unfixed, "macros fixed", f"{len(unfixed)} not fixed")
    # The outer edge is the south edge. A macro stands on its first M4 track
    # or on the macro below it, at most the stack gap apart.
    outer = {n for n, b in boxes.items() if b[3][1] - core[1] < GRID + EPSILON}
    stacked = True
    while stacked:
        stacked = {n for n, b in boxes.items() if n not in outer and any(
            -EPSILON < b[3][1] - boxes[f][3][3] < target["stack_gap"] + GRID
            and b[3][0] < boxes[f][3][2] and boxes[f][3][0] < b[3][2] for f in outer)}
        outer |= stacked
    loose = sorted(set(boxes) - outer)
    report.check(not loose, "macros stacked on the outer edge", f"{len(loose)} off the edge {loose[:2]}")
    off_corner = sorted(n for n, b in boxes.items()
                        if b[3][0] - core[0] > GRID + EPSILON and core[2] - b[3][2] > GRID + EPSILON)
    report.check(not off_corner, "macro columns in the outer corners", f"{len(off_corner)} off {off_corner[:2]}")
    check_srams(report, boxes, sorted(boxes), core, placed["rows"], site, settings["halo"])
    check_keepouts(report, boxes, sorted(boxes), placed["blockages"])

    # PINS
    # The spine edge is the north edge. Side pins stay in the band above the
    # macros, where the top reaches them through the gaps between banks.
    die = placed["die"]
    macro_top = max((b[3][3] for b in boxes.values()), default=core[1])
    quarter = (core[2] - core[0]) / target["chains"]
    middle = (core[0] + core[2]) / 2
    unplaced, wrong_side, wrong_layer = [], [], []
    for pin, (layer, xy) in placed["pins"].items():
        if xy is None:
            unplaced.append(pin)
            continue
        edge = edge_of(xy, die)
        if edge == "S" or (edge in "WE" and xy[1] < macro_top):
            wrong_side.append(f"{pin} on {edge} at y {xy[1]:.2f}")
        scan = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", pin)
        if scan:
            segment = int(scan.group(1))
            lo = core[0] + segment * quarter
            if edge != "N" or not lo <= xy[0] <= lo + quarter:
                wrong_side.append(f"{pin} off quarter {segment}")
        if pin in BANK_MIDDLE_PINS and (edge != "N" or abs(xy[0] - middle) > quarter / 4):
            wrong_side.append(f"{pin} off the middle")
        if layer not in BANK_PIN_LAYERS[edge]:
            wrong_layer.append(f"{pin} on {edge} {layer}")
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced")
    report.check(not wrong_side, "pins on the spine edge and beside it", f"{len(wrong_side)} wrong {wrong_side[:3]}")
    report.check(not wrong_layer, "spine edge pins on M5, side pins on M4", f"{len(wrong_layer)} wrong {wrong_layer[:3]}")

    # SCAN SEGMENTS
    chains = trace_chains(routed, target["chains"])
    check_chains(report, target, routed, chains, "segments")

    # LAYERS
    check_layers(report, routed, settings["max_layer"], target["max_layer"],
                 {f"M{n}" for n in range(int(target["max_layer"][1:]) + 1, 10)}, BANK)
    check_slvt(report, routed, masters)


def check_chains(report, target, routed, chains, noun, top_flops=None):
    count = target["chains"]
    broken = [c for c in chains if c[4]]
    report.check(not broken, f"{count} {noun} traced",
                 f"{count - len(broken)} traced" + (f", {noun[:-1]} {broken[0][0]}: {broken[0][4]}" if broken else ""))
    lengths = [c[1] for c in chains if not c[4]]
    if not lengths:
        raise Unreadable(f"{routed['path']}: no {noun[:-1]} traced to its scan_out")
    over = " over both levels" if top_flops is not None else ""
    report.check(not broken and max(lengths) - min(lengths) <= 1, f"{noun} balanced within one flop{over}",
                 f"{min(lengths)} to {max(lengths)} flops")
    scan_flops = sum(1 for c in routed["components"].values() if c[0].startswith("SDF"))
    own = top_flops if top_flops is not None else sum(lengths)
    report.check(not broken and own == scan_flops, "every scan flop of the level on a chain", f"{own} of {scan_flops}")
    latches = [c[2] for c in chains]
    limit = target["lockups"]
    report.check(max(latches) <= limit, f"{limit} lockup latches a chain at most" if limit else "no lockup latch",
                 f"{sum(latches)} latches")


def check_top(report, target, start, placed, routed, masters, site, block_pins, bank_start, bank_routed, settings):
    core = core_box(start, site)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    middle_y = (core[1] + core[3]) / 2

    # UTILIZATION
    # Each bank copy counts as the bank's own cells and macros.
    cells, blocks = area_use(start, masters)
    start_boxes = macro_boxes(start, masters)
    copies = sum(1 for b in start_boxes.values() if b[0] == BANK)
    logs = sum(masters[b[0]][0] * masters[b[0]][1] for b in start_boxes.values() if b[0] != BANK)
    bank_cells, bank_macros = area_use(bank_start, masters)
    use = (cells + logs + copies * (bank_cells + bank_macros)) / core_area
    report.check(abs(use - target["utilization"]) <= UTILIZATION_TOLERANCE,
                 f"start utilization {target['utilization']:.0%} +-{UTILIZATION_TOLERANCE:.0%} over both levels",
                 f"{use:.1%} of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {copies} bank copies",
                 key="utilization")
    report.note("with each bank copy as a block", f"{(cells + blocks) / core_area:.1%}")

    # BLOCKS
    boxes = macro_boxes(placed, masters)
    banks = {n: b for n, b in boxes.items() if b[0] == BANK}
    srams = sorted(n for n in boxes if n not in banks)
    report.check(len(banks) == target["banks"] and len(srams) == target["logs"],
                 f"{target['banks']} bank blocks and {target['logs']} log macros", f"{len(banks)} and {len(srams)}")
    unfixed = [n for n, b in boxes.items() if b[2] not in ("FIXED", "FIRM")]
    report.check(not unfixed, "blocks and macros fixed", f"{len(unfixed)} not fixed")

    # BANK ROWS
    # gen_bank[0..3] stand against the north edge, mirrored in y, and
    # gen_bank[4..7] against the south edge, bank k + 4 under bank k.
    copy = {int(m.group(1)): n for n in banks for m in [re.match(r"gen_bank\[(\d+)\]\.u_bank$", n)] if m}
    half = target["banks"] // 2
    misplaced, unmirrored = [], []
    for index in range(target["banks"]):
        if index not in copy:
            misplaced.append(f"gen_bank[{index}] missing")
            continue
        master, orient, status, box = banks[copy[index]]
        north = index < half
        if abs((box[3] - core[3]) if north else (box[1] - core[1])) > EPSILON:
            misplaced.append(f"{index} off the {'north' if north else 'south'} edge")
        partner = copy.get(index - half if not north else index + half)
        if partner and abs(banks[partner][3][0] - box[0]) > EPSILON:
            misplaced.append(f"{index} off its column")
        previous = copy.get(index - 1) if index % half else None
        if previous and banks[previous][3][2] > box[0] + EPSILON:
            misplaced.append(f"{index} not east of {index - 1}")
        if orient != ("FS" if north else "N"):
            unmirrored.append(f"{index} {orient}")
    report.check(not misplaced, f"bank blocks in two rows of {half}", f"{len(misplaced)} wrong {misplaced[:3]}")
    report.check(not unmirrored, "north row mirrored (MX), south row R0", f"{len(unmirrored)} wrong {unmirrored[:3]}")

    # The pin side of a copy is the one toward the core's middle.
    away = []
    for name, macro in banks.items():
        box = macro[3]
        spine_y = box[1] if abs(box[1] - middle_y) < abs(box[3] - middle_y) else box[3]
        for pin, x, y in block_pins.get(BANK, []):
            _, py = block_pin_place(macro, x, y)
            if abs(py - spine_y) > (box[3] - box[1]) / 2:
                away.append(f"{name} {pin}")
                break
    report.check(BANK in block_pins and not away, "bank pins face the spine",
                 f"{len(away)} copies with pins on the outer half {away[:2]}")
    inside = sorted(n for n, b in banks.items() if any(
        overlaps(row_box(r, site), (b[3][0] + EPSILON, b[3][1] + EPSILON, b[3][2] - EPSILON, b[3][3] - EPSILON))
        for r in placed["rows"]))
    report.check(not inside, "no rows inside bank blocks", f"{len(inside)} with rows {inside[:2]}")
    soft = [b[2] for b in placed["blockages"] if b[0] == "PLACEMENT" and b[1] == "soft"]
    bare = []
    for name, (master, orient, status, box) in banks.items():
        facing_south = abs(box[1] - middle_y) < abs(box[3] - middle_y)
        edge = box[1] if facing_south else box[3]
        if not any(abs((k[3] if facing_south else k[1]) - edge) < 0.01
                   and abs(k[3] - k[1]) >= SPINE_KEEPOUT - 0.01
                   and k[0] <= box[0] + 0.01 and k[2] >= box[2] - 0.01 for k in soft):
            bare.append(name)
    report.check(not bare, f"soft blockage {SPINE_KEEPOUT} um along spine edges", f"{len(bare)} bare {bare[:2]}")

    # LOG MACROS
    # Two columns at the west end, a pair against each of the north and south
    # edges, the west column flush with the core's west edge.
    west_end = min((b[3][0] for b in banks.values()), default=core[2])
    astray = [n for n in srams if boxes[n][3][2] > west_end + EPSILON
              or (abs(boxes[n][3][3] - core[3]) > EPSILON and abs(boxes[n][3][1] - core[1]) > EPSILON)]
    north = sum(1 for n in srams if abs(boxes[n][3][3] - core[3]) <= EPSILON)
    west = min((boxes[n][3][0] for n in srams), default=core[2])
    report.check(not astray and north == len(srams) - north and west - core[0] <= GRID + EPSILON,
                 "log macros at the west end, a pair on each edge",
                 f"{len(astray)} astray {astray[:2]}, {north} north, west column {west - core[0]:.3f} um in")
    check_srams(report, boxes, srams, core, placed["rows"], site, settings["halo"])
    check_keepouts(report, boxes, srams, placed["blockages"])

    # PINS
    die = placed["die"]
    column_of = {}
    for index, name in copy.items():
        column_of[index % half] = banks[name][3]
    gap = (column_of[1][2], column_of[2][0]) if 1 in column_of and 2 in column_of else (0.0, 0.0)
    unplaced, wrong_side, wrong_layer = [], [], []
    for pin, (layer, xy) in placed["pins"].items():
        if xy is None:
            unplaced.append(pin)
            continue
        edge = edge_of(xy, die)
        wanted = next((side for prefix, side in TOP_PIN_SIDES if pin.startswith(prefix)), None)
        if wanted != edge:
            wrong_side.append(f"{pin} on {edge}")
        scan = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", pin)
        if scan:
            column = column_of.get((int(scan.group(1)) // LEVELS[BANK]["chains"]) % half)
            if column is None or not column[0] <= xy[0] <= column[2]:
                wrong_side.append(f"{pin} off its bank's column")
            if layer != "M7":
                wrong_layer.append(f"{pin} on {layer}")
        if pin in ("clk", "rst_n") and not gap[0] < xy[0] < gap[1]:
            wrong_side.append(f"{pin} off the gap of banks 5 and 6")
        if layer not in TOP_PIN_LAYERS[edge]:
            wrong_layer.append(f"{pin} on {edge} {layer}")
    report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced")
    report.check(not wrong_side, "pin sides by interface", f"{len(wrong_side)} wrong {wrong_side[:3]}")
    report.check(not wrong_layer, "pin layers by edge", f"{len(wrong_layer)} wrong {wrong_layer[:3]}")

    # SCAN CHAINS
    # Chain k runs through the top's own flops into segment k mod 4 of
    # bank k div 4, whose length the bank's own layout gives.
    bank_target = LEVELS[BANK]["chains"]
    bank_chains = trace_chains(bank_routed, bank_target)
    segments = {c[0]: c[1] for c in bank_chains if not c[4]}
    chains = trace_chains(routed, target["chains"], segments)
    top_flops = sum(c[1] - sum(segments[s] for b, s in c[3]) for c in chains if not c[4])
    check_chains(report, target, routed, chains, "chains", top_flops)
    strays = [c[0] for c in chains if not c[4] and
              c[3] != [(f"gen_bank[{c[0] // bank_target}].u_bank", c[0] % bank_target)]]
    report.check(not strays and len(segments) == bank_target,
                 f"chain k through segment k mod {bank_target} of bank k div {bank_target}",
                 f"{len(strays)} astray {strays[:3]}, {len(segments)} of {bank_target} bank segments traced")

    # LAYERS
    check_layers(report, routed, settings["max_layer"], target["max_layer"], {"M8", "M9"}, TOP)
    check_slvt(report, routed, masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--routed", required=True, help="final DEF, with the scan chains and the wires")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cells, SRAMs, and at the top the bank")
    parser.add_argument("--config", nargs="+", required=True,
                        help="the flow's config.mk and then the level's own, the last setting taken")
    parser.add_argument("--bank-floorplan", help="at the top, the bank level's floorplan DEF")
    parser.add_argument("--bank-routed", help="at the top, the bank level's final DEF")
    parser.add_argument("--pending", help="signoff/pending, whose own keys mark listed misses")
    args = parser.parse_args()

    try:
        masters, sites, block_pins = read_lef(args.lef)
        values = read_make_variables(args.config, ["MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
        settings = {"max_layer": values["MAX_ROUTING_LAYER"],
                    "halo": (float(values["MACRO_ROWS_HALO_X"]), float(values["MACRO_ROWS_HALO_Y"]))}
        start, placed, routed = (read_def(path) for path in (args.floorplan, args.placed, args.routed))
        designs = {layout["design"] for layout in (start, placed, routed)}
        if len(designs) != 1 or not designs <= set(LEVELS):
            raise Unreadable(f"the DEFs name {', '.join(sorted(designs))}, not one of {', '.join(LEVELS)}")
        level = designs.pop()
        if start["site"] not in sites:
            raise Unreadable(f"no LEF for the row site {start['site']}")
        site = sites[start["site"]]
        print(f"level {level}: {args.floorplan}, {args.placed}, {args.routed}")
        pending = []
        if args.pending:
            pending = [line.split()[0] for line in Path(args.pending).read_text().splitlines()
                       if line.strip() and not line.startswith("#")]
        report = Report(pending)
        if level == BANK:
            check_bank(report, LEVELS[BANK], start, placed, routed, masters, site, settings)
        else:
            if not args.bank_floorplan or not args.bank_routed:
                raise Unreadable("the top needs --bank-floorplan and --bank-routed")
            bank_start, bank_routed = read_def(args.bank_floorplan), read_def(args.bank_routed)
            if {bank_start["design"], bank_routed["design"]} != {BANK}:
                raise Unreadable("the bank DEFs are not of the bank level")
            check_top(report, LEVELS[TOP], start, placed, routed, masters, site, block_pins,
                      bank_start, bank_routed, settings)
    except Unreadable as error:
        print(f"FAIL  input unreadable: {error}")
        return 1

    print(f"{report.failed} target(s) missed" if report.failed else "all targets met")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
