#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

CELL_GROUPS = ("Sequential", "Combinational", "Clock", "Pad")
PARTS = ("internal", "switching", "leakage", "total")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_run(out, name):
    annotation = (out / f"{name}.annotation.txt").read_text()
    counts = dict(re.findall(r"^\s*(\w+)\s+(\d+)\s*$", annotation, re.MULTILINE))
    if "unannotated" not in counts:
        fail(f"{name}: no count of unannotated pins in {name}.annotation.txt")
    from_dump = int(counts.get("vcd", 0))
    if from_dump == 0:
        fail(f"{name}: no pin took its activity from the dump")
    if int(counts["unannotated"]) != 0:
        fail(f"{name}: {counts['unannotated']} pins without activity from the dump, {from_dump} with")

    groups = json.loads((out / f"{name}.power.json").read_text())
    for group in CELL_GROUPS + ("Macro", "Total"):
        if group not in groups or any(part not in groups[group] for part in PARTS):
            fail(f"{name}: no {group} row in {name}.power.json")
    cells = {part: sum(float(groups[group][part]) for group in CELL_GROUPS) for part in PARTS}
    macros = {part: float(groups["Macro"][part]) for part in PARTS}
    total = float(groups["Total"]["total"])
    if abs(cells["total"] + macros["total"] - total) > 1e-3 * total + 1e-9:
        fail(f"{name}: the groups do not add up to the total of {total:.4e} W")
    if cells["total"] <= 0.0:
        fail(f"{name}: no standard-cell power")

    window = (out / f"{name}.window.txt").read_text().split()
    return {"cells": cells, "macros": macros, "cycles": int(window[0]), "from": int(window[1]),
            "pins": from_dump}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--idle-limit", type=float, default=15.0)
    parser.add_argument("--quarter-limit", type=float, default=40.0)
    args = parser.parse_args()
    out = Path(args.out)

    runs = {name: read_run(out, name) for name in ("workload", "quarter", "idle")}
    full = runs["workload"]["cells"]["total"]
    limits = {"workload": None, "quarter": args.quarter_limit, "idle": args.idle_limit}

    # TABLE
    lines = ["power at TT, 25 C, in mW, over each run's window"]
    lines.append(f"{'run':<10}{'window':>8}{'from':>7}  {'part':<15}{'internal':>10}{'switching':>10}"
                 f"{'leakage':>9}{'total':>9}{'of full':>9}{'limit':>7}")
    ratios = {}
    for name, run in runs.items():
        ratios[name] = 100.0 * run["cells"]["total"] / full
        for part in ("cells", "macros"):
            values = run[part]
            if part == "cells":
                label = "standard cells"
                share = f"{ratios[name]:>8.1f}%{(f'{limits[name]:.0f}%' if limits[name] else '-'):>7}"
            else:
                label = "macros"
                share = ""
            lead = f"{name:<10}{run['cycles']:>8}{run['from']:>7}" if part == "cells" else " " * 25
            lines.append(f"{lead}  {label:<15}{values['internal'] * 1e3:>10.3f}{values['switching'] * 1e3:>10.3f}"
                         f"{values['leakage'] * 1e3:>9.4f}{values['total'] * 1e3:>9.3f}{share}")
    table = "\n".join(lines)
    print(table)
    (out / "power.txt").write_text(table + "\n")

    with open(out / "power.csv", "w") as file:
        file.write("run,window_cycles,from_cycle,cell_internal_w,cell_switching_w,cell_leakage_w,cell_total_w,"
                   "macro_internal_w,macro_switching_w,macro_leakage_w,macro_total_w,share_of_full_load\n")
        for name, run in runs.items():
            values = [run["cells"][part] for part in PARTS] + [run["macros"][part] for part in PARTS]
            file.write(f"{name},{run['cycles']},{run['from']}," + ",".join(f"{value:.6e}" for value in values)
                       + f",{ratios[name] / 100.0:.4f}\n")

    # VERDICT
    summary = (f"idle {ratios['idle']:.1f}% (limit {args.idle_limit:g}%), quarter load {ratios['quarter']:.1f}% "
               f"(limit {args.quarter_limit:g}%) of {full * 1e3:.2f} mW at full load")
    missed = [name for name in ("idle", "quarter") if ratios[name] > limits[name]]
    if missed:
        print(f"FAIL: {' and '.join(missed)} over the limit, {summary}")
        sys.exit(1)
    print(f"PASS: {summary}")


if __name__ == "__main__":
    main()
