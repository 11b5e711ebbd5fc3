"""Copy a SPEF with the parasitics of one clock leaf net left out."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
# Leaf nets of the builder's own core_clk tree, or of the trees below the
# designed trunk's taps.
parser.add_argument("--net-pattern", default=r"clknet_leaf_\d+_(core_clk|clktrunk_\d+_net)")
parser.add_argument("--name-file", required=True)
args = parser.parse_args()

# NAME MAP
index_of = {}
with open(args.spef) as spef:
    in_map = False
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.strip():
                continue
            fields = line.split()
            if not fields[0].startswith("*") or len(fields) != 2 or not fields[0][1:].isdigit():
                break
            if re.fullmatch(args.net_pattern, fields[1]):
                index_of[fields[1]] = fields[0]
                break
if not index_of:
    sys.exit(f"no net matches {args.net_pattern}")
(net, index), = index_of.items()

# COPY WITHOUT THE NET
dropped = False
with open(args.spef) as spef, open(args.out, "w") as out:
    skipping = False
    for line in spef:
        if line.startswith("*D_NET ") and line.split()[1] == index:
            skipping = True
            dropped = True
        if not skipping:
            out.write(line)
        elif line.startswith("*END"):
            skipping = False
if not dropped:
    sys.exit(f"no *D_NET section for {net} ({index})")
with open(args.name_file, "w") as name_file:
    name_file.write(net + "\n")
print(f"dropped {net} ({index})")
