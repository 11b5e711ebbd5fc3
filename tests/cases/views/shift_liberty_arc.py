import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("out")
parser.add_argument("--arcs", required=True, help="arcs of the source as the Liberty check compared them")
parser.add_argument("--ps", type=float, required=True)
parser.add_argument("--chosen", required=True, help="file that receives the shifted arc")
args = parser.parse_args()

TABLES = {"rise": ("rise_constraint", "cell_rise"), "fall": ("fall_constraint", "cell_fall")}

# The arc must agree with the timer before the shift, so that only the shift
# can fail it. Setup, hold and clock-to-output arcs come before the rest.
candidates = []
for line in open(args.arcs):
    corner, measure, pin, related, transition, view, timer, difference = line.split("\t")
    if float(difference) < 5.0 and measure != "transition":
        candidates.append((measure not in ("setup_rising", "hold_rising", "rising_edge"), pin, measure, transition,
                           float(view) - float(timer)))
if not candidates:
    sys.exit(f"no arc in {args.arcs} agrees with the timer within 5 ps")
_, pin, measure, transition, sign = sorted(candidates)[0]
shift = args.ps if sign >= 0 else -args.ps

text = open(args.source).read()
start = re.search(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)
tables = "|".join(TABLES[transition])
arc = re.compile(r'timing_type : %s;.*?(?:%s)\([^)]*\)\s*\{.*?values\("([^"]*)"\)' % (measure, tables), re.S)
match = arc.search(text, start.end()) if start else None
if not match or re.search(r'^\s*pin\(', text[start.end():match.start()], re.M):
    sys.exit(f"no {measure} {transition} arc on {pin} in {args.source}")

# Every entry of the table moves, so the arc is off at any slew or load.
values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))
open(args.out, "w").write(text[:match.start(1)] + values + text[match.end(1):])
open(args.chosen, "w").write(f"{measure}\t{pin}\t{transition}\n")
print(f"{pin} {measure} {transition}: {match.group(1)} -> {values}")
