import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

TIMEOUT = 600


class CheckFailed(Exception):
    pass


def run(command, log):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{command[0]} timed out after {TIMEOUT} s, see {log}")
    if status != 0:
        raise CheckFailed(f"{command[0]} exited with {status}, see {log}")


def sources(design, replacements):
    try:
        files = json.load(open(design))["files"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckFailed(f"cannot read the RTL list from {design}: {error}")
    for original, replacement in replacements.items():
        if original not in files:
            raise CheckFailed(f"{original} is not an RTL file of {design}")
        files[files.index(original)] = replacement
    models = sorted(glob.glob("sim/*.sv") + glob.glob("sim/*.v"))
    missing = [path for path in files + ["scripts/xcheck_tb.sv"] if not os.path.isfile(path)]
    if missing or not models:
        raise CheckFailed(f"missing sources {missing}, {len(models)} models in sim/")
    return files + models


def simulate(files, work):
    binary = os.path.join(work, "xcheck.vvp")
    run(["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", "xcheck_tb",
         "scripts/xcheck_tb.sv"] + files, os.path.join(work, "iverilog.log"))
    log = os.path.join(work, "vvp.log")
    run(["vvp", "-n", binary], log)

    failures = []
    summary = None
    ended = False
    finish = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")
    for line in open(log).read().splitlines():
        if line.startswith("XCHECK PASS "):
            summary = line[len("XCHECK PASS "):]
        elif line.startswith("XCHECK FAIL "):
            failures.append(line[len("XCHECK FAIL "):])
        elif line == "XCHECK END":
            ended = True
        elif not finish.match(line):
            failures.append(f"unparsed simulator line: {line[:120]!r}")
    if failures:
        raise CheckFailed("; ".join(failures[:8]))
    if not ended or summary is None:
        raise CheckFailed(f"simulation ended early, see {log}")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CheckFailed(f"{tool} is not installed")
        replacements = {}
        for item in args.replace:
            original, _, copy = item.partition("=")
            replacements[original] = copy
        summary = simulate(sources(args.design, replacements), args.work)
    except CheckFailed as error:
        print(f"CHECK xcheck FAIL {error} ({time.time() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"CHECK xcheck FAIL the check crashed: {error!r} ({time.time() - start:.0f} s)")
        return 1
    print(f"CHECK xcheck PASS {summary} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
