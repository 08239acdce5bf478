# deliberate test bug: one flop of a scan chain is bypassed, so the chain is a flop short of its report.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default="build/flow/final.v")
parser.add_argument("--chains", default="build/flow/scan_chains.txt")
parser.add_argument("--output", default=None)
parser.add_argument("--chain", type=int, default=3)
parser.add_argument("--position", type=int, default=100)
args = parser.parse_args()

# the chain's flops in report order
cells = []
inside = False
with open(args.chains) as handle:
    for line in handle:
        header = re.match(r"Scan chain '(\S+)' has", line)
        if header:
            inside = header.group(1) == f"chain_{args.chain}"
        elif inside and line.startswith("  ") and line.strip():
            cells.append(re.sub(r"\\(.)", r"\1", line.split()[0]))
if len(cells) < args.position + 3:
    sys.exit(f"chain_{args.chain} has {len(cells)} flops, too few to break at {args.position}")
bypassed = cells[args.position + 1]
following = cells[args.position + 2]

# The flop after the bypassed one takes the scan input of the bypassed one.
with open(args.netlist) as handle:
    text = handle.read()


def instance(name):
    match = re.search(r"\s\\?" + re.escape(name) + r"\s*\((.*?)\);", text, flags=re.S)
    if not match:
        sys.exit(f"{args.netlist}: instance {name} not found")
    return match


source = re.search(r"\.SCD\((.*?)\)\s*[,)]", instance(bypassed).group(1), flags=re.S)
target = instance(following)
scan_pin = re.search(r"\.SCD\((.*?)\)(\s*[,)])", target.group(1), flags=re.S)
if not source or not scan_pin:
    sys.exit("scan input pins not found")
pins = target.group(1)
pins = pins[:scan_pin.start()] + f".SCD({source.group(1)}){scan_pin.group(2)}" + pins[scan_pin.end():]
text = text[:target.start(1)] + pins + text[target.end(1):]
with open(args.output or args.netlist, "w") as handle:
    handle.write(text)
print(f"chain_{args.chain}: {bypassed} bypassed, {following} now shifts from {source.group(1).strip()}")
