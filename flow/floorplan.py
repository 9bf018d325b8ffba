#!/usr/bin/env python3
"""Floorplan of windlass from the synthesized netlist and the kit's LEF views."""

import argparse
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
ASPECT = 1.5                 # width over height
MARGIN = 2.16                # die edge to core edge, on the row, site, M4 and M5 grids
ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
MACRO_ROW_HEIGHT = 84.0
MIN_CENTRE_BAND = 24.0
MIN_CHANNEL = 16.0           # two pin edges, their keep-outs and the hold buffers between
MIN_EAST_STRIP = 20.0
MIN_GAP = 1.0                # macro clear of the other row's macro edge
STACK_GAP = 0.96             # between check and tag macros: on the M4 grid, and under twice the row halo
UNIT_DENSITY = 0.5           # cell density planned for the east strip and the log channels
PIN_EDGE_KEEPOUT = 3.0       # soft blockage in front of every macro pin edge
SCAN_CHAINS = 32

DATA, CHECK, TAG, LOG = ("fakeram7_256x256", "fakeram7_256x32",
                         "fakeram7_256x34", "fakeram_256x128")
EAST_UNITS = ("u_rsp0.", "u_rsp1.", "u_memport.", "u_epoch.")


# READERS

def read_lef_sizes(paths):
    """Size of every MACRO in the LEF files, and the pin rectangles of blocks."""
    sizes, pins = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if "CLASS BLOCK" in body:
                rects = {}
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE SIGNAL" in pin.group(2) or "USE CLOCK" in pin.group(2):
                        rect = re.search(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin.group(2))
                        rects[pin.group(1)] = tuple(float(v) for v in rect.groups())
                pins[name] = rects
    return sizes, pins


def read_tracks(path):
    """{layer: (offset, pitch)} in the layer's preferred direction."""
    tracks = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"make_tracks (M\d) -x_offset ([\d.]+) -x_pitch ([\d.]+)"
                         r" -y_offset ([\d.]+) -y_pitch ([\d.]+)", line)
        if match and match.group(1) not in tracks:
            layer = match.group(1)
            x_offset, x_pitch, y_offset, y_pitch = (float(v) for v in match.groups()[1:])
            vertical = int(layer[1:]) % 2 == 1
            tracks[layer] = (x_offset, x_pitch) if vertical else (y_offset, y_pitch)
    return tracks


def read_netlist(path):
    """Instances {name: master} and ports [(name, direction, width)] of the top."""
    instances, ports = {}, []
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high else 1
        ports.append((name, direction, width))
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        master, name = match.groups()
        if master != "module":
            instances[name.lstrip("\\")] = master
    return instances, ports


def scan_twins(instances):
    """Master of each flop after the scan swap; synchronizer stages stay plain."""
    sync_paths = {m.group(1) for n in instances for m in [re.match(r"(.*)\.meta(\$.*)?$", n)] if m}
    twins = {}
    for name, master in instances.items():
        flop = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
        stage = re.match(r"(.*)\.(meta|q)(\$.*)?$", name)
        if flop and not (stage and stage.group(1) in sync_paths):
            twins[name] = "SDF{}x{}_ASAP7_75t_{}".format(*flop.groups())
    return twins


# GEOMETRY

def snap(value, grid, offset=0.0, up=True):
    steps = (value - offset) / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(offset + steps * grid, 4)


def orientation(pins_east, north):
    # Pins sit on the macro's left edge in R0. North-row macros are flipped in
    # y so that their clock and address pins face the centre band.
    if north:
        return "R180" if pins_east else "MX"
    return "MY" if pins_east else "R0"


class Macro:
    def __init__(self, name, master, size, pin_rects):
        self.name, self.master = name, master
        self.width, self.height = size
        # every signal pin lies on the left edge of the view
        xs = {round((r[0] + r[2]) / 2, 4) for r in pin_rects.values()}
        assert len(xs) == 1, f"{master}: pins on more than one edge"
        self.pin_x = xs.pop()
        self.x = self.y = None
        self.orient = None

    def place(self, x, y, pins_east, north, m5):
        """Lower left at or right of x, with the pin column on an M5 track."""
        offset, pitch = m5
        pin_local = self.width - self.pin_x if pins_east else self.pin_x
        self.x = round(snap(x + pin_local, pitch, offset) - pin_local, 4)
        self.y = y
        self.orient = orientation(pins_east, north)
        self.pins_east = pins_east
        return self.x + self.width


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes, block_pins = read_lef_sizes(args.lef)
    tracks = read_tracks(args.tracks)
    instances, ports = read_netlist(args.netlist)

    # AREAS
    macros = {n: m for n, m in instances.items() if m in block_pins}
    missing = sorted({m for m in instances.values() if m not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing)}")
    # The outline is sized for the netlist after the scan swap.
    twins = scan_twins(instances)
    scanned = {n: twins.get(n, m) for n, m in instances.items()}
    cell_area = sum(sizes[m][0] * sizes[m][1] for n, m in scanned.items() if n not in macros)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m in macros.values())
    # Gates of a flat netlist carry no unit name, so a unit's logic is taken in
    # proportion to its flops.
    flop_area = sum(sizes[m][0] * sizes[m][1] for m in scanned.values() if re.match(r"(DFF|SDF)", m))
    east_flops = sum(sizes[m][0] * sizes[m][1] for n, m in scanned.items()
                     if n.startswith(EAST_UNITS) and re.match(r"(DFF|SDF)", m))
    east_area = east_flops * cell_area / flop_area
    log_flops = sum(sizes[m][0] * sizes[m][1] for n, m in scanned.items()
                    if n.startswith("u_log.") and re.match(r"(DFF|SDF)", m))
    log_area = log_flops * cell_area / flop_area
    cells = len(instances) - len(macros)

    # OUTLINE
    core_area = (cell_area + macro_area) / UTILIZATION
    height = math.sqrt(core_area / ASPECT)
    # Rows come in a count of 4 modulo 8, so that both macro rows keep their
    # pins on M4 tracks when flush with the core's top and bottom edges.
    rows = round(height / ROW_HEIGHT)
    rows += (4 - rows % 8) % 8
    core_h = round(rows * ROW_HEIGHT, 4)
    core_w = round(round(core_area / core_h / SITE_WIDTH) * SITE_WIDTH, 4)
    core = (MARGIN, MARGIN, round(MARGIN + core_w, 4), round(MARGIN + core_h, 4))
    die = (0.0, 0.0, round(core[2] + MARGIN, 4), round(core[3] + MARGIN, 4))
    band = core_h - 2 * MACRO_ROW_HEIGHT
    if band < MIN_CENTRE_BAND:
        sys.exit(f"floorplan: centre band {band:.1f} um is under {MIN_CENTRE_BAND} um")

    # MACROS BY UNIT
    def of(master, pattern):
        found = sorted(n for n, m in macros.items() if m == master and re.match(pattern, n))
        return [Macro(n, master, sizes[master], block_pins[master]) for n in found]

    logs = of(LOG, r"u_log\.")
    bank_count = len(of(DATA, r"gen_bank\["))
    banks = {}
    for b in range(bank_count):
        prefix = rf"gen_bank\[{b}\]\."
        found = (of(DATA, prefix), of(CHECK, prefix), of(TAG, prefix))
        if [len(f) for f in found] != [1, 1, 1]:
            sys.exit(f"floorplan: bank {b} does not have one data, check and tag macro")
        banks[b] = [f[0] for f in found]
    if bank_count % 4 or len(logs) != 4 or len(macros) != 3 * bank_count + 4:
        sys.exit(f"floorplan: expected 4 log macros and a multiple of four banks,"
                 f" found {len(logs)} log and {len(macros)} macros in all")

    # A row holds two log macros facing their channel, then half the banks in
    # pairs. Every macro of a bank faces the same channel, where its read data,
    # check bits and tag meet at the decoder. In the north row a pair (A, B)
    # reads west to east: A's check and tag macros, a channel, A's data macro
    # back to back with B's, a channel, and B's check and tag macros. Over a
    # macro only M6 runs east-west, so where both rows hold a macro the centre
    # band alone carries the wiring between west and east, and it is too
    # narrow for that. The south row therefore leaves open the width of the
    # north pair's data macros: its pair reads C's data macro, a channel, C's
    # check and tag macros, the open width, D's check and tag macros, a
    # channel, and D's data macro.
    pairs = [(b, b + 1) for b in range(0, bank_count, 2)]
    row_pairs = {True: pairs[:len(pairs) // 2], False: pairs[len(pairs) // 2:]}
    column = max(sizes[CHECK][0], sizes[TAG][0])
    # Macros never abut: their edge obstructions break metal spacing on M1 to
    # M4 if they touch, so a gap is left after the log and between data macros.
    row_macro_width = (2 * sizes[LOG][0] + len(row_pairs[True]) * (2 * column + 2 * sizes[DATA][0])
                       + (1 + 2 * len(row_pairs[True])) * MIN_GAP)
    east_w = max(MIN_EAST_STRIP, east_area / (core_h * UNIT_DENSITY))
    # The log channel is sized for the log unit's own cells. The bank channels
    # share the rest of the row.
    log_channel = max(MIN_CHANNEL, log_area / 2 / (MACRO_ROW_HEIGHT * UNIT_DENSITY))
    bank_channels = 2 * len(row_pairs[True])
    channel = (core_w - row_macro_width - east_w - log_channel) / bank_channels
    if channel < MIN_CHANNEL:
        sys.exit(f"floorplan: core {core_w:.1f} um is too narrow for the macro rows")

    m5 = tracks["M5"]
    walls = []
    south_channels = []
    for north in (True, False):
        row_logs = logs[:2] if north else logs[2:]
        top = core[3] - MACRO_ROW_HEIGHT if north else core[1]

        def stack(bank, x, pins_east):
            # check and tag macros stacked in one column, pin edges aligned,
            # the check macro flush with the core edge
            check, tag = banks[bank][1], banks[bank][2]
            edge = x + column if pins_east else x
            for macro, y in ((check, top + sizes[TAG][1] if north else top),
                             (tag, top - STACK_GAP if north else top + sizes[CHECK][1] + STACK_GAP)):
                left = edge - macro.width if pins_east else edge
                macro.place(left, y, pins_east, north, m5)
            return max(check.x + check.width, tag.x + tag.width)

        x = core[0]
        x = row_logs[0].place(x, top, True, north, m5)
        x = row_logs[1].place(x + log_channel, top, False, north, m5)
        for index, (a, b) in enumerate(row_pairs[north]):
            if north:
                pair_start = x + MIN_GAP
                x = stack(a, pair_start, True)
                x = banks[a][0].place(x + channel, top, False, north, m5)
                x = banks[b][0].place(x + MIN_GAP, top, True, north, m5)
                wall = (banks[a][0].x, x)
                x = stack(b, x + channel, False)
                walls.append((pair_start, wall, x))
            else:
                pair_start, wall, pair_end = walls[index]
                banks[a][0].place(pair_start, top, True, north, m5)
                stack(a, wall[0] - column - MIN_GAP, False)
                stack(b, wall[1] + MIN_GAP, True)
                banks[b][0].place(pair_end - banks[b][0].width - 0.5, top, False, north, m5)
                south_channels += [min(banks[a][1].x, banks[a][2].x) - banks[a][0].x - banks[a][0].width,
                                   banks[b][0].x - max(m.x + m.width for m in banks[b][1:])]
                x = pair_end
        row_end = x
    east_x = round(row_end, 4)
    placed = logs + [m for b in banks.values() for m in b]

    # PINS
    port_bits = []
    for name, direction, width in ports:
        for bit in range(width):
            port_bits.append(f"{name}[{bit}]" if width > 1 else name)

    def group(*prefixes):
        return [p for p in port_bits if p.startswith(prefixes)]

    band_lo, band_hi = core[1] + MACRO_ROW_HEIGHT, core[3] - MACRO_ROW_HEIGHT
    pins = []

    def along(names, edge, lo, hi, layers):
        # spread evenly, alternating layers, each on a track of its layer
        step = (hi - lo) / max(len(names), 1)
        for i, name in enumerate(names):
            layer = layers[i % len(layers)]
            offset, pitch = tracks[layer]
            position = snap(lo + (i + 0.5) * step, pitch, offset, up=False)
            pins.append((name, edge, layer, position))

    # West requests enter through the centre band, between the log macros.
    west = group("west0_") + group("west1_")
    along(west, "left", band_lo + 1, band_hi - 1, ("M4", "M6"))
    # Responses and the memory port leave by the east strip, which has no macros.
    east = group("rsp0_", "rsp1_", "mem_rd_", "mem_wr_", "mem_fill_", "mem_durable_")
    along(east, "right", core[1] + 1, core[3] - 1, ("M4", "M6"))
    # Control, power loss and test controls on the north edge over the east strip.
    control = group("ahb_") + ["pl_fail", "hclk", "hresetn", "test_mode", "scan_en"]
    along(control, "top", east_x + 1, core[2] - 1, ("M5", "M7"))
    # Scan pins sit over the stripe whose flops form their chain.
    stripe = core_w / SCAN_CHAINS
    offset, pitch = tracks["M7"]
    for k in range(SCAN_CHAINS):
        centre = core[0] + (k + 0.5) * stripe
        pins.append((f"scan_in[{k}]", "top", "M7", snap(centre - 0.5, pitch, offset, up=False)))
        pins.append((f"scan_out[{k}]", "top", "M7", snap(centre + 0.5, pitch, offset, up=False)))
    # Core clock and reset in the middle of the south edge.
    middle = (core[0] + core[2]) / 2
    pins.append(("clk", "bottom", "M7", snap(middle - 1, pitch, offset, up=False)))
    pins.append(("rst_n", "bottom", "M7", snap(middle + 1, pitch, offset, up=False)))

    placed_names = {p[0] for p in pins}
    unplaced = [p for p in port_bits if p not in placed_names]
    if unplaced:
        sys.exit(f"floorplan: no edge for {', '.join(unplaced[:8])}")

    # WRITE
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.4f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.4f}' for v in core)}\n")

    tcl = ["set block [ord::get_db_block]", "", "# MACROS"]
    for macro in placed:
        tcl.append(f"place_macro -macro_name {{{macro.name}}} -location {{{macro.x:.4f} {macro.y:.4f}}}"
                   f" -orientation {macro.orient} -exact")
        tcl.append(f"[$block findInst {{{macro.name}}}] setPlacementStatus FIRM")

    tcl += ["", "# KEEP-OUTS",
            "# Global placement leaves a strip in front of each pin edge free, so that the",
            "# hold buffers of the macro inputs and the pin wiring find room there."]
    for macro in placed:
        if macro.pins_east:
            box = (macro.x + macro.width, macro.y, macro.x + macro.width + PIN_EDGE_KEEPOUT,
                   macro.y + macro.height)
        else:
            box = (macro.x - PIN_EDGE_KEEPOUT, macro.y, macro.x, macro.y + macro.height)
        dbu = " ".join(str(round(v * 1000)) for v in box)
        tcl.append(f"[odb::dbBlockage_create $block {dbu}] setSoft")

    tcl += ["", "# EAST STRIP",
            "# Response arbiters, memory port and epoch controller stay beside the east pins."]
    region = (east_x + 1, core[1], core[2], core[3])
    dbu = " ".join(str(round(v * 1000)) for v in region)
    tcl.append("set region [odb::dbRegion_create $block east_strip]")
    tcl.append(f"odb::dbBox_create $region {dbu}")
    tcl.append("set group [odb::dbGroup_create $region east_units]")
    tcl.append("foreach inst [$block getInsts] {")
    tcl.append("  if {[regexp {^(" + "|".join(re.escape(u) for u in EAST_UNITS) + ")} [$inst getName]]} {")
    tcl.append("    $group addInst $inst")
    tcl.append("  }")
    tcl.append("}")

    tcl += ["", "# PINS"]
    for name, edge, layer, position in pins:
        if edge in ("left", "right"):
            x = die[0] if edge == "left" else die[2]
            y = position
        else:
            x = position
            y = die[1] if edge == "bottom" else die[3]
        tcl.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.4f} {y:.4f}}}"
                   " -force_to_die_boundary")
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    # FIGURES
    report = [
        f"standard cells      {cells:8d}   {cell_area:10.1f} um2, {len(twins)} of them scan flops",
        f"macros              {len(macros):8d}   {macro_area:10.1f} um2",
        f"east strip units              {east_area:10.1f} um2, scaled from their flops",
        f"core at {UTILIZATION:.0%}                  {core_area:10.1f} um2 planned",
        f"core                {core_w:8.3f} x {core_h:.3f} um = {core_w * core_h:.1f} um2,"
        f" {rows} rows, aspect {core_w / core_h:.2f}",
        f"die                 {die[2]:8.3f} x {die[3]:.3f} um, margin {MARGIN} um",
        f"utilization         {(cell_area + macro_area) / (core_w * core_h):.1%} of the core",
        f"macro rows          2 x {MACRO_ROW_HEIGHT} um, centre band {band:.1f} um",
        f"channels            log {log_channel:.2f} um, banks north {channel:.2f} um,"
        f" south {' and '.join(f'{w:.2f}' for w in south_channels)} um",
        f"east strip          from x = {east_x:.3f} um, {core[2] - east_x:.2f} um wide",
        f"pins                {len(pins)}: west {len(west)}, east {len(east)},"
        f" north {len(control) + 2 * SCAN_CHAINS}, south 2",
    ]
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
