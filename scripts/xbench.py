"""Four-state runs of the bench.

The bench of design.json runs under Icarus Verilog on the RTL and the SRAM
models, one run for each --test, side by side. In four states a bit that
nothing drives, or that no reset sets, is x, and where it reaches a record,
an AHB read or a control output the bench reports a miss. Verilator, which
runs the bench for sign-off, has two states and gives such a bit 0, so there
the same fault can pass.

A run passes when its last line before $finish is BENCH PASS and no line
carries a miss, a failure or an error. A run that does not finish in
--timeout seconds fails.
"""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

from xcheck import CheckFailed, run, sources

FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")
BAD = re.compile(r"BENCH FAIL|BENCH MISS|ERROR|FATAL|Assertion|assertion")


def bench(design):
    try:
        config = json.load(open(design))
        files = config["bench"]["files"]
        top = config["bench"]["top"]
        period = float(config["clocks"][0]["period_ns"])
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise CheckFailed(f"cannot read the bench from {design}: {error}")
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise CheckFailed(f"missing bench files {missing}")
    return top, files, period


def judge(name, log):
    lines = [line for line in open(log).read().splitlines() if not FINISH.match(line)]
    bad = [line for line in lines if BAD.search(line)]
    if bad:
        return f"{name}: " + "; ".join(line.strip()[:160] for line in bad[:3])
    if not lines or lines[-1] != "BENCH PASS":
        return f"{name}: the run ended without BENCH PASS, see {log}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--test", action="append", required=True, metavar="NAME",
                        help="a run, as the bench's +test= takes it")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    parser.add_argument("--timeout", type=int, default=1200)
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
        top, bench_files, period = bench(args.design)
        binary = os.path.join(args.work, "bench.vvp")
        run(["iverilog", "-g2012", "-gsupported-assertions", "-o", binary, "-s", top] + bench_files
            + sources(args.design, replacements), os.path.join(args.work, "iverilog.log"))

        runs = {}
        for name in args.test:
            log = os.path.join(args.work, f"{name.replace(',', '_')}.log")
            out = open(log, "w")
            command = ["vvp", "-n", binary, f"+test={name}", f"+period_ns={period:g}"]
            runs[name] = (subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT), out, log, time.time())
        ended = {}
        while len(ended) < len(runs):
            for name, (process, out, log, begin) in runs.items():
                if name in ended:
                    continue
                status = process.poll()
                if status is None and time.time() - begin > args.timeout:
                    process.kill()
                    process.wait()
                    ended[name] = (None, time.time() - begin)
                elif status is not None:
                    ended[name] = (status, time.time() - begin)
                if name in ended:
                    out.close()
            time.sleep(1)
        failures = []
        summary = []
        for name, (process, out, log, begin) in runs.items():
            status, seconds = ended[name]
            if status is None:
                failures.append(f"{name}: timed out after {args.timeout} s, see {log}")
                continue
            verdict = judge(name, log)
            if verdict is None and status != 0:
                verdict = f"{name}: vvp exited with {status}, see {log}"
            if verdict:
                failures.append(verdict)
                continue
            checked = [line for line in open(log).read().splitlines() if line.startswith("core cycles ")]
            summary.append(f"{name}: {checked[-1] if checked else 'no count printed'}, {seconds:.0f} s")
        if failures:
            raise CheckFailed(" | ".join(failures))
    except CheckFailed as error:
        print(f"CHECK xbench FAIL {error} ({time.time() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"CHECK xbench FAIL the check crashed: {error!r} ({time.time() - start:.0f} s)")
        return 1
    print(f"CHECK xbench PASS {'; '.join(summary)} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
