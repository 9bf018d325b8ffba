#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# MACRO POWER AT FULL ACTIVITY (W)
MACRO_POWER = {
    "fakeram7_256x256": 3e-3,
    "fakeram_256x128": 2e-3,
    "fakeram7_256x32": 1e-3,
    "fakeram7_256x34": 1e-3,
}

DUTY_ROW = re.compile(r"^\s+(bank(\d+) (data|check|tag)|log way(\d+) half(\d+))\s+\(\w+\)\s+run\s+[\d.]+%\s+window\s+([\d.]+)%")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def die_area(def_path):
    units = None
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    fail(f"no DIEAREA in {def_path}")


def macro_duties(log_path):
    duties = {}
    window = None
    with open(log_path) as file:
        for line in file:
            match = re.match(r"macro enable duty: \d+ cycles in the run, (\d+) in the measured window", line)
            if match:
                window = int(match.group(1))
            match = DUTY_ROW.match(line)
            if not match:
                continue
            if match.group(2) is not None:
                name = f"gen_bank[{match.group(2)}].u_bank.u_{match.group(3)}.u_macro"
            else:
                name = f"u_log.gen_way[{match.group(4)}].gen_half[{match.group(5)}].u_macro.u_macro"
            duties[name] = float(match.group(6)) / 100.0
    if not window:
        fail(f"no measured window in {log_path}")
    return duties, window


# INPUTS: BUMPS AND INSTANCE POWERS
def inputs(args):
    out = Path(args.out)
    x_low, y_low, x_high, y_high = die_area(args.def_file)

    for net, offset, volts in (("vdd", 0.0, args.supply), ("vss", args.vss_offset, 0.0)):
        bumps = []
        x = x_low + offset
        while x <= x_high:
            y = y_low + offset
            while y <= y_high:
                bumps.append(f"{x:.3f},{y:.3f},{args.bump_size:.3f},{volts}")
                y += args.pitch
            x += args.pitch
        if not bumps:
            fail(f"no {net.upper()} bump falls on the die")
        (out / f"{net}.vsrc").write_text("\n".join(bumps) + "\n")
        print(f"{net.upper()} bumps: {len(bumps)} on a {args.pitch:g} um grid, offset {offset:g} um")

    duties, window = macro_duties(args.duty)
    cell_watts = 0.0
    macro_watts = 0.0
    macros = []
    rows = 0
    with open(args.instances) as source, open(out / "powers.csv", "w") as target:
        target.write("instance,watts\n")
        for row in csv.DictReader(source):
            rows += 1
            master = row["master"]
            total = float(row["total"])
            if master.startswith("fakeram"):
                if master not in MACRO_POWER:
                    fail(f"no power figure for macro {master}")
                if row["instance"] not in duties:
                    fail(f"no enable duty for macro {row['instance']}")
                duty = duties.pop(row["instance"])
                watts = MACRO_POWER[master] * duty * args.scale
                macro_watts += watts
                macros.append((row["instance"], master, duty, watts, total))
            elif total > 0.0:
                watts = total * args.scale
                cell_watts += watts
            else:
                # Fill, taps and decaps draw nothing
                continue
            # Brackets in a name are escaped, as in the DEF
            name = row["instance"].replace("[", "\\[").replace("]", "\\]")
            target.write(f"{name},{watts:.6e}\n")
    if rows == 0:
        fail(f"no instances in {args.instances}")
    if duties:
        fail(f"enable duty given for macros not in the layout: {', '.join(sorted(duties))}")
    if not macros:
        fail("no macro in the instance powers")

    with open(out / "macros.csv", "w") as file:
        file.write("instance,master,duty,ir_watts,liberty_watts\n")
        for name, master, duty, watts, liberty in macros:
            file.write(f"{name},{master},{duty:.4f},{watts:.6e},{liberty:.6e}\n")
    print(f"macro enable duty over a window of {window} cycles, from {args.duty}")
    print(f"standard cells: {cell_watts * 1e3:.2f} mW, macros: {macro_watts * 1e3:.2f} mW, "
          f"total: {(cell_watts + macro_watts) * 1e3:.2f} mW at {args.scale:g} times full load")
    (out / "total_watts.txt").write_text(f"{cell_watts + macro_watts:.6e}\n")


# MAPS
COLORS = [0x2040ff, 0x2080ff, 0x20c0ff, 0x20e0c0, 0x40e060, 0xa0e020, 0xe0e020, 0xffc020, 0xff8020, 0xff4020]
OVER_LIMIT = 0xc000c0


def tool_reports(log_path):
    reports = {}
    net = None
    with open(log_path) as file:
        for line in file:
            match = re.match(r"Net\s*:\s*(\S+)", line)
            if match:
                net = match.group(1)
                reports[net] = {}
            match = re.match(r"(Total power|Worstcase IR drop)\s*:\s*(\S+)", line)
            if match and net:
                reports[net][match.group(1)] = float(match.group(2))
    return reports


def macro_boxes(def_path, lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
    boxes = []
    units = 1000.0
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (\S+) (fakeram\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(x) / units, int(y) / units
                boxes.append((name.replace("\\", ""), (x, y, x + width, y + height)))
            if line.startswith("END COMPONENTS"):
                break
    return boxes


def draw(path, title, die, cells, macros, bumps, worst, limit):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir")
    x_low, y_low, x_high, y_high = die
    width = x_high - x_low
    classes = len(COLORS)

    # Bins of one class each, merged
    regions = [db.Region() for _ in range(classes + 1)]
    for (column, row), drop in cells.items():
        level = max(0, min(int(drop / limit * classes), classes))
        regions[level].insert(db.Box(column * 1000, row * 1000, (column + 1) * 1000, (row + 1) * 1000))
    for level, region in enumerate(regions):
        top.shapes(layout.layer(level + 1, 0)).insert(region.merged())

    frames = layout.layer(100, 0)
    top.shapes(frames).insert(db.DBox(x_low, y_low, x_high, y_high))
    for box, drop in macros:
        level = max(0, min(int(drop / limit * classes), classes))
        top.shapes(layout.layer(level + 1, 0)).insert(db.DBox(*box))
        top.shapes(frames).insert(db.DBox(*box))
    marks = layout.layer(101, 0)
    for x, y in bumps:
        top.shapes(marks).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    worst_x, worst_y = worst
    for half in (3.0, 3.5):
        top.shapes(frames).insert(db.DBox(worst_x - half, worst_y - half, worst_x + half, worst_y + half))

    # Title and legend
    texts = layout.layer(102, 0)
    top.shapes(texts).insert(db.DText(title, db.DTrans(db.DVector(x_low, y_high + 8))))
    key_x = x_high + 12
    step = (y_high - y_low) / (classes + 2)
    for level in range(classes + 1):
        y = y_low + level * step
        top.shapes(layout.layer(level + 1, 0)).insert(db.DBox(key_x, y, key_x + 10, y + step * 0.8))
        if level < classes:
            label = f"{limit * level / classes:.2f} to {limit * (level + 1) / classes:.2f}%"
        else:
            label = f"over {limit:.2f}%"
        top.shapes(texts).insert(db.DText(label, db.DTrans(db.DVector(key_x + 13, y + step * 0.2))))
    top.shapes(texts).insert(db.DText("drop of the supply", db.DTrans(db.DVector(key_x, y_low + (classes + 1) * step + 2))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("default-text-size", f"{width / 40:.1f}")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.add_missing_layers()
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        number = properties.source_layer
        if number <= classes:
            color = COLORS[number - 1]
        elif number == classes + 1:
            color = OVER_LIMIT
        else:
            color = 0x000000
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 1 if number >= 100 else 0
        properties.width = 1
        view.set_layer_properties(layers, properties)
        layers.next()
    view.max_hier()
    view.zoom_box(db.DBox(x_low - 5, y_low - 5, x_high + width * 0.3, y_high + 20))
    view.save_image(str(path), 1600, int(1600 * (y_high - y_low + 25) / (width * 1.3 + 5)))


def maps(args):
    out = Path(args.out)
    die = die_area(args.def_file)
    reports = tool_reports(args.log)
    expected = float((out / "total_watts.txt").read_text())
    macro_sites = macro_boxes(args.def_file, args.lef)
    failed = []
    lines = []
    figures = []
    for net in ("VDD", "VSS"):
        report = reports.get(net, {})
        if "Total power" not in report or "Worstcase IR drop" not in report:
            fail(f"no IR report for {net} in {args.log}")

        # Every instance power must have reached the tool
        if abs(report["Total power"] - expected) > 0.001 * expected:
            fail(f"{net}: the tool took {report['Total power'] * 1e3:.2f} mW, "
                 f"not the {expected * 1e3:.2f} mW given")

        path = out / f"{net.lower()}.voltage.csv"
        cells = {}
        macros = {}
        worst = None
        pins = 0
        with open(path) as file:
            for row in csv.DictReader(file):
                volts = float(row["Voltage"])
                drop = args.supply - volts if net == "VDD" else volts
                x = float(row["X location"])
                y = float(row["Y location"])
                name = row["Instance"].replace("\\", "")
                pins += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, name, x, y)
                key = (int(x), int(y))
                if drop > cells.get(key, -1.0):
                    cells[key] = drop
                macros[name] = drop
        if pins == 0:
            fail(f"no voltages in {path}")
        if abs(worst[0] - report["Worstcase IR drop"]) > 1e-4:
            fail(f"{net}: worst drop {worst[0] * 1e3:.2f} mV in {path}, "
                 f"{report['Worstcase IR drop'] * 1e3:.2f} mV in the log")

        percent = 100.0 * worst[0] / args.supply
        macro_drops = [(box, 100.0 * macros[name] / args.supply) for name, box in macro_sites if name in macros]
        cell_percent = {key: 100.0 * drop / args.supply for key, drop in cells.items()}
        vsrc = (out / f"{net.lower()}.vsrc").read_text().split()
        bumps = [tuple(float(value) for value in line.split(",")[:2]) for line in vsrc]
        title = (f"{net} static IR drop, {args.run}: worst {worst[0] * 1e3:.1f} mV ({percent:.2f}%) "
                 f"at ({worst[2]:.1f}, {worst[3]:.1f}) um (boxed), bumps as squares")
        draw(out / f"{net.lower()}.png", title, die, cell_percent, macro_drops, bumps, worst[2:], args.limit)

        line = (f"{net}: worst drop {worst[0] * 1e3:.2f} mV ({percent:.2f}% of {args.supply:g} V) "
                f"at ({worst[2]:.2f}, {worst[3]:.2f}) um, {worst[1]}")
        print(line)
        lines.append(line)
        figures.append(f"{net} {worst[0] * 1e3:.2f} mV ({percent:.2f}%)")
        if percent > args.limit:
            failed.append(net)

    (out / "ir.txt").write_text("\n".join(lines) + "\n")
    if failed:
        print(f"FAIL: drop over {args.limit:g}% on {' and '.join(failed)}, {', '.join(figures)}")
        sys.exit(1)
    print(f"PASS: {', '.join(figures)}, limit {args.limit:g}%")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("inputs")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--instances", required=True)
    command.add_argument("--duty", required=True)
    command.add_argument("--scale", type=float, default=1.25)
    command.add_argument("--supply", type=float, default=0.7)
    command.add_argument("--pitch", type=float, default=50.0)
    command.add_argument("--vss-offset", type=float, default=25.0)
    command.add_argument("--bump-size", type=float, default=10.0)
    command.add_argument("--out", required=True)

    command = commands.add_parser("maps")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--run", default="workload")
    command.add_argument("--supply", type=float, default=0.7)
    command.add_argument("--limit", type=float, default=3.0)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "inputs":
        inputs(args)
    else:
        maps(args)


if __name__ == "__main__":
    main()
