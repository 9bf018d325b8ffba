#!/usr/bin/env python3
"""Write run-time copies of the SRAM timing views with a slew limit on each input pin."""
import argparse
import pathlib
import re
import sys


# The kit's SRAM views give default_max_transition, which the timer applies to
# output pins only, and characterize input slews up to the same value. Each
# input pin or bus gets that value as its own max_transition, so repair and
# sign-off hold the address, data, enable and clock pins inside the tables.
def limit_inputs(text, name):
    default = re.search(r"default_max_transition\s*:\s*([0-9.]+)\s*;", text)
    if not default:
        sys.exit(f"{name}: no default_max_transition")
    limit = default.group(1)

    # Every table under an input pin is indexed by input slews.
    input_slews = []
    depth = 0
    pin_depth = None
    is_input = False
    for line in text.splitlines():
        if re.match(r"\s*(pin|bus)\s*\(", line) and pin_depth is None:
            pin_depth = depth
            is_input = False
        if re.match(r"\s*direction\s*:\s*input\s*;", line) and pin_depth is not None:
            is_input = True
        row = re.search(r'index_[12]\s*\(\s*"([0-9., ]+)"\s*\)', line)
        if row and is_input:
            input_slews += [float(value) for value in row.group(1).split(",")]
        depth += line.count("{") - line.count("}")
        if pin_depth is not None and depth <= pin_depth:
            pin_depth = None
            is_input = False
    if not input_slews:
        sys.exit(f"{name}: no input slew table found")
    if max(input_slews) > float(limit):
        sys.exit(f"{name}: input slew tables reach {max(input_slews)}, past default_max_transition {limit}")

    lines = text.splitlines(keepends=True)
    out = []
    added = 0
    for line in lines:
        out.append(line)
        match = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if match:
            out.append(f"{match.group(1)}max_transition : {limit};\n")
            added += 1
    if added == 0:
        sys.exit(f"{name}: no input pin found")
    return "".join(out), limit, added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("libs", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        text, limit, added = limit_inputs(lib.read_text(), lib.name)
        (args.out / lib.name).write_text(f"/* written by flow/sram_views.py from {lib} */\n" + text)
        print(f"{lib.name}: max_transition {limit} on {added} input pins and buses")


if __name__ == "__main__":
    main()
