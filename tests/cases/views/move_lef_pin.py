import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--dy", type=float, required=True, help="move in um")
args = parser.parse_args()

text = open(args.source).read()
block = re.search(r"^\s*PIN\s+%s\s*\n.*?^\s*END\s+%s\s*$" % (re.escape(args.pin), re.escape(args.pin)), text, re.M | re.S)
if not block:
    sys.exit(f"no pin {args.pin} in {args.source}")


def move(match):
    left, bottom, right, top = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{left:g} {bottom + args.dy:g} {right:g} {top + args.dy:g} ;"


moved, count = re.subn(r"(RECT\s+)([-\d.]+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+)\s*;", move, block.group())
if not count:
    sys.exit(f"pin {args.pin} has no RECT")
open(args.out, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"{args.pin}: {count} shapes moved by {args.dy} um")
