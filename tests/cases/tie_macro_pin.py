import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--instance", required=True, help="instance name as in the netlist, without the backslash")
parser.add_argument("--pin", required=True)
parser.add_argument("--bit", type=int, help="bit of a bus pin, 0 the least significant")
parser.add_argument("--value", type=int, choices=(0, 1), required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# INSTANCE
match = re.search(rf"^\s*\w+\s+\\?{re.escape(args.instance)}\s+\((.*?)\);", text, re.S | re.M)
if not match:
    sys.exit(f"no instance {args.instance} in {args.netlist}")
body_start = match.start(1)
body = match.group(1)

# PIN
pin = re.search(rf"\.{re.escape(args.pin)}\(", body)
if not pin:
    sys.exit(f"{args.instance} has no pin {args.pin}")
depth = 0
for end in range(pin.end() - 1, len(body)):
    depth += {"(": 1, ")": -1}.get(body[end], 0)
    if depth == 0:
        break
connection = body[pin.end():end].strip()
tie = f"1'b{args.value}"

if args.bit is None:
    if connection.startswith("{"):
        sys.exit(f"{args.pin} of {args.instance} is a bus, give --bit")
    tied = tie
    before = connection
else:
    if not connection.startswith("{"):
        sys.exit(f"{args.pin} of {args.instance} is not a concatenation")
    nets = [net.strip() for net in connection.strip("{}").split(",")]
    if args.bit >= len(nets):
        sys.exit(f"{args.pin} of {args.instance} has {len(nets)} bits")
    before = nets[-1 - args.bit]
    nets[-1 - args.bit] = tie
    tied = "{" + ",\n    ".join(nets) + "}"

start = body_start + pin.end()
text = text[:start] + tied + text[body_start + end:]
open(args.copy, "w").write(text)
bit = "" if args.bit is None else f"[{args.bit}]"
print(f"{args.instance} {args.pin}{bit} cut from {before} and tied to {args.value}")
