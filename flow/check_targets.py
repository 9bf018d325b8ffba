#!/usr/bin/env python3
"""Holds the floorplan and the placed layout of windlass to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

START_UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.02
SCAN_CHAINS = 32
SLVT_SHARE = 0.28
STACK_GAP = 2.5                  # um between macros of one column
MACROS = 16                      # data, check and tag macros of four banks, and four log macros
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
PIN_SIDES = [                    # (port prefix, edge)
    ("west", "W"), ("rsp", "E"), ("mem_", "E"),
    ("ahb_", "N"), ("pl_fail", "N"), ("hclk", "N"), ("hresetn", "N"),
    ("scan_", "N"), ("test_mode", "N"), ("clk", "S"), ("rst_n", "S"),
]
PINS_TOWARD = {"N": "W", "FS": "W", "S": "E", "FN": "E"}  # DEF orientation: pin edge of a LEF with pins on its left


class Unreadable(Exception):
    pass


# READERS

def read_lef(paths):
    """{master: (width, height, class, pin x centre)} and {site: height} from LEF files."""
    masters, sites = {}, {}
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
    if not masters or not sites:
        raise Unreadable("no MACRO or SITE found in the LEF files")
    return masters, sites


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
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    layout = {"die": tuple(int(v) / scale for v in die.groups()), "rows": [],
              "components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": defaultdict(set)}

    for line in re.findall(r"^ROW .*$", text, re.M):
        row = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
        layout["site"] = row.group(1) if row else None
        if not row:
            raise Unreadable(f"{path}: cannot read '{line}'")
        x, y, across, up, step_x, step_y = (int(v) for v in row.groups()[1:])
        layout["rows"].append((x / scale, y / scale, across, up, step_x / scale, step_y / scale))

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


def read_make_variable(path, name):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = re.search(rf"^export {name}\s*=\s*(\S+)\s*$", text, re.M)
    if not found:
        raise Unreadable(f"{path}: {name} is not set")
    return found.group(1)


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, passed, target, figure):
        self.failed += not passed
        print(f"{'pass' if passed else 'FAIL'}  {target:<44} {figure}")


def core_box(layout, site):
    boxes = [row_box(row, site) for row in layout["rows"]]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, status, xy, orient) in layout["components"].items():
        width, height, kind, pin_x = masters[master]
        if kind == "BLOCK":
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, status, (xy[0], xy[1], xy[0] + width, xy[1] + height))
    return boxes


def area_use(layout, masters):
    cells = macros = 0.0
    for master, status, xy, orient in layout["components"].values():
        if master not in masters:
            raise Unreadable(f"no LEF for {master}")
        width, height, kind, pin_x = masters[master]
        if kind == "BLOCK":
            macros += width * height
        else:
            cells += width * height
    return cells, macros


def trace_chains(layout):
    """[(chain, flops, latches)] from each scan_in to its scan_out."""
    nets = layout["nets"]
    net_of = {}
    for net, (pins, layers) in nets.items():
        for pin in pins:
            net_of[pin] = net
    masters = {name: c[0] for name, c in layout["components"].items()}

    def next_stop(net, chain):
        # the one scan input that the net reaches through buffers and inverters
        stops, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets[current][0]:
                master = masters.get(inst, "")
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    stops.append(("out", None))
                elif pin == "SI" and master.startswith("SDF"):
                    stops.append(("flop", inst))
                elif pin == "D" and master.startswith("DLL"):
                    stops.append(("latch", inst))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and (inst, "Y") in net_of:
                    todo.append(net_of[(inst, "Y")])
                elif pin == "A" and inst == f"scan_out_gate_{chain}" and (inst, "Y") in net_of:
                    # the gate that holds scan_out low outside test mode
                    todo.append(net_of[(inst, "Y")])
        return stops

    chains = []
    for chain in range(SCAN_CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            chains.append((chain, None, 0, "scan_in has no net"))
            continue
        flops, latches, net, problem = 0, 0, start, None
        while True:
            stops = next_stop(net, chain)
            if len(stops) != 1:
                problem = f"{len(stops)} scan successors after {flops} flops"
                break
            kind, inst = stops[0]
            if kind == "out":
                break
            if kind == "latch":
                latches += 1
                net = net_of.get((inst, "Q"))
            else:
                flops += 1
                net = net_of.get((inst, "QN"))
            if net is None:
                problem = f"{inst} drives nothing"
                break
        chains.append((chain, flops, latches, problem))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    args = parser.parse_args()

    try:
        masters, sites = read_lef(args.lef)
        start = read_def(args.floorplan)
        placed = read_def(args.placed)
        max_layer = read_make_variable(args.config, "MAX_ROUTING_LAYER")
        halo_x = float(read_make_variable(args.config, "MACRO_ROWS_HALO_X"))
        halo_y = float(read_make_variable(args.config, "MACRO_ROWS_HALO_Y"))
        if start.get("site") not in sites:
            raise Unreadable(f"no LEF for the row site {start.get('site')}")
        site = sites[start["site"]]
        report = Report()

        # UTILIZATION
        core = core_box(start, site)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cells, macros = area_use(start, masters)
        use = (cells + macros) / core_area
        report.check(abs(use - START_UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"start utilization {START_UTILIZATION:.0%} +-{UTILIZATION_TOLERANCE:.0%}",
                     f"{use:.1%} of {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um")
        cells_placed, _ = area_use(placed, masters)
        print(f"      placed utilization                           {(cells_placed + macros) / core_area:.1%}")

        # MACROS
        boxes = macro_boxes(placed, masters)
        report.check(len(boxes) == MACROS, f"{MACROS} macros", f"{len(boxes)}")
        unfixed = [n for n, b in boxes.items() if b[2] not in ("FIXED", "FIRM")]
        report.check(not unfixed, "macros fixed", f"{len(unfixed)} not fixed")
        facing = []
        for name, (master, orient, status, box) in boxes.items():
            side = PINS_TOWARD.get(orient)
            probe = (box[2], box[1], box[2] + 2.0, box[3]) if side == "E" else (box[0] - 2.0, box[1], box[0], box[3])
            blocked = side is None or probe[0] < core[0] - 1e-3 or probe[2] > core[2] + 1e-3 or any(
                overlaps(probe, other[3]) for other_name, other in boxes.items() if other_name != name)
            if blocked:
                facing.append(name)
        # a macro is flush when it meets the core edge or stacks on one that
        # does, with at most STACK_GAP between them
        flush = {n for n, b in boxes.items() if abs(b[3][3] - core[3]) < 1e-3 or abs(b[3][1] - core[1]) < 1e-3}
        stacked = True
        while stacked:
            stacked = {n for n, b in boxes.items() if n not in flush and any(
                (-1e-3 < boxes[f][3][1] - b[3][3] < STACK_GAP or -1e-3 < b[3][1] - boxes[f][3][3] < STACK_GAP)
                and b[3][0] < boxes[f][3][2] and boxes[f][3][0] < b[3][2] for f in flush)}
            flush |= stacked
        flush = sorted(set(boxes) - flush)
        report.check(not facing, "pin edges face free core", f"{len(facing)} blocked {facing[:2]}")
        report.check(not flush, "macro columns flush with the core edge", f"{len(flush)} off the edge {flush[:2]}")

        # KEEP-OUTS
        near_rows = [b for b in boxes.values() if any(
            overlaps(row_box(r, site), (b[3][0] - halo_x + 1e-3, b[3][1] - halo_y + 1e-3,
                                        b[3][2] + halo_x - 1e-3, b[3][3] + halo_y - 1e-3))
            for r in placed["rows"])]
        report.check(not near_rows, f"row halo {halo_x} x {halo_y} um round macros", f"{len(near_rows)} macros with rows inside")
        soft = [b for b in placed["blockages"] if b[0] == "PLACEMENT" and b[1] == "soft"]
        guarded = [n for n, b in boxes.items() if any(
            touches_pin_edge(b, blockage[2]) for blockage in soft)]
        report.check(len(guarded) == len(boxes), "soft blockage at every pin edge",
                     f"{len(guarded)} of {len(boxes)} macros, {len(soft)} blockages")

        # PINS
        die = placed["die"]
        wrong_side, wrong_layer, unplaced = [], [], []
        for pin, (layer, xy) in placed["pins"].items():
            if xy is None:
                unplaced.append(pin)
                continue
            edge = min((abs(xy[0] - die[0]), "W"), (abs(xy[0] - die[2]), "E"),
                       (abs(xy[1] - die[1]), "S"), (abs(xy[1] - die[3]), "N"))[1]
            wanted = next((side for prefix, side in PIN_SIDES if pin.startswith(prefix)), None)
            if wanted != edge:
                wrong_side.append(f"{pin} on {edge}")
            if pin in ("clk", "rst_n") and not (die[2] / 3 < xy[0] < 2 * die[2] / 3):
                wrong_side.append(f"{pin} off the middle")
            if layer not in SIGNAL_LAYERS:
                wrong_layer.append(f"{pin} on {layer}")
        report.check(not unplaced, "pins placed", f"{len(unplaced)} unplaced")
        report.check(not wrong_side, "pin sides by interface", f"{len(wrong_side)} wrong {wrong_side[:3]}")
        report.check(not wrong_layer, "pins on M1 to M7", f"{len(wrong_layer)} wrong {wrong_layer[:3]}")

        # SCAN CHAINS
        chains = trace_chains(placed)
        broken = [c for c in chains if c[3]]
        lengths = [c[1] for c in chains if not c[3]]
        scan_flops = sum(1 for c in placed["components"].values() if c[0].startswith("SDF"))
        report.check(not broken and len(chains) == SCAN_CHAINS, f"{SCAN_CHAINS} chains traced",
                     f"{SCAN_CHAINS - len(broken)} traced" + (f", chain {broken[0][0]}: {broken[0][3]}" if broken else ""))
        if lengths:
            report.check(max(lengths) - min(lengths) <= 1, "chains balanced within one flop",
                         f"{min(lengths)} to {max(lengths)} flops")
            report.check(sum(lengths) == scan_flops, "every scan flop on a chain",
                         f"{sum(lengths)} of {scan_flops}")
        report.check(all(c[2] <= 1 for c in chains), "one lockup latch a chain at most",
                     f"{sum(c[2] for c in chains)} latches")

        # LAYERS
        report.check(max_layer == "M7", "MAX_ROUTING_LAYER M7", max_layer)
        signal_high = [n for n, (pins, layers) in placed["nets"].items() if layers & SUPPLY_LAYERS]
        report.check(not signal_high, "no signal wire on M8 or M9", f"{len(signal_high)} nets")
        mesh = {layer: sorted(placed["special_layers"].get(layer, ())) for layer in sorted(SUPPLY_LAYERS)}
        report.check(all(nets == ["VDD", "VSS"] for nets in mesh.values()), "M8 and M9 carry VDD and VSS only",
                     " ".join(f"{layer}:{','.join(nets) or 'none'}" for layer, nets in mesh.items()))

        # THRESHOLDS
        logic = [c[0] for c in placed["components"].values() if masters[c[0]][2] == "CORE"
                 and not re.match(r"(TAPCELL|FILLER|DECAP)", c[0])]
        slvt = sum(1 for m in logic if m.endswith("_SL"))
        report.check(slvt <= SLVT_SHARE * len(logic), f"SLVT at most {SLVT_SHARE:.0%} of cells",
                     f"{slvt / max(len(logic), 1):.1%} of {len(logic)}")
    except Unreadable as error:
        print(f"FAIL  input unreadable: {error}")
        return 1

    print(f"{report.failed} target(s) missed" if report.failed else "all targets met")
    return 1 if report.failed else 0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_box(row, site):
    x, y, across, up, step_x, step_y = row
    return (x, y, x + across * step_x, y + site)


def touches_pin_edge(macro, box):
    master, orient, status, (x0, y0, x1, y1) = macro
    edge = x1 if PINS_TOWARD.get(orient) == "E" else x0
    return (abs(box[0] - edge) < 0.01 or abs(box[2] - edge) < 0.01) and box[1] < y1 and y0 < box[3]


if __name__ == "__main__":
    sys.exit(main())
