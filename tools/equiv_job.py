#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"the netlist has no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port stays as a wire, so that whatever drove it still has a net.
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire {m.group(2) or ''}{port};", text, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port}")
    return text


def job_keys_from_hints(hints):
    # The hints name, in comments at their head, the keys that the job needs.
    keys = {}
    with open(os.path.join(hints, "hints.lec")) as file:
        for line in file:
            if not line.startswith("#"):
                break
            match = re.match(r"#\s*the job needs\s+(\w+):\s*(\S+)", line)
            if match:
                keys[match.group(1)] = match.group(2)
    return keys


def golden_x(findings):
    kinds = set()
    with open(findings) as file:
        for line in file:
            if line.strip():
                kinds.add(line.split()[0])
    if "stop" in kinds:
        sys.exit("the reference was not written, see its findings")
    if kinds & {"x", "undriven", "full_case", "parallel_case"}:
        return "dont_care"
    return "free"


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-copy", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--job", required=True)
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]

    with open(args.netlist) as file:
        netlist = file.read()
    with open(args.netlist_copy, "w") as file:
        file.write(remove_ports(netlist, top, args.remove_port))

    run = os.path.dirname(os.path.realpath(args.job))
    inputs = [os.path.realpath(path) for path in (args.reference, args.netlist_copy, args.hints)]
    for path in inputs:
        if os.path.dirname(path) == run or not path.startswith(run + os.sep):
            sys.exit(f"{path} must lie in a folder below {run}")
    reference, netlist_copy, hints = inputs
    boxes = reference + ".boxes"

    constants = dict(item.split("=") for item in args.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([reference, boxes])}",
        f"  - {quoted([netlist_copy, boxes])}",
        f"verilog_design1_top: {top}",
        f"verilog_design2_top: {top}",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x(args.findings)}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]

    # Several clocks leave the pulse guard nothing it can decide.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    for key, value in job_keys_from_hints(args.hints).items():
        lines.append(f"{key}: {value}")
    lines += [
        f"hints: {quoted([hints])}",
        f"budget_wall_s: {args.budget}",
        f"report_json: {os.path.join(run, 'report.json')}",
        f"log_file: {os.path.join(run, 'equiv.log')}",
    ]
    with open(args.job, "w") as file:
        file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
