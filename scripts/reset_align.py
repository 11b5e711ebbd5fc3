import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

# THE RULE
# 1. From each reset pin, the walk through combinational cells (no flop
#    crossed) may reach only the asynchronous clear or set pins of its
#    synchronizer flops, and the test-mode bypass. A gate whose output depends
#    on test_mode and on a flop output is taken as the bypass and ends the walk.
# 2. The last synchronizer flop (the one that feeds no other) must reach,
#    through combinational cells, exactly one flop, a plain one without an
#    asynchronous pin and only at its data input. That flop must in turn reach
#    exactly one more plain flop in the same way. Only after that second flop
#    may the reset fan out, so every synchronous flop of the domain enters reset
#    at the same edge.
# Scan inputs (SI, SE) are left out of both walks, since the scan path is not
# the reset path.

RESETS = ["core_rst_n", "chain_rst_n", "fab_rst_n"]
TEST_MODE = "test_mode"
ALIGNMENT_FLOPS = 2
TIMEOUT = 900

# Sequential cells: name pattern, kind, clock pins, asynchronous pins.
SEQUENTIAL = [
    (r"^DFFASRHQN", "flop", {"CLK"}, {"RESETN", "SETN"}),
    (r"^DFF[HL]Q", "flop", {"CLK"}, set()),
    (r"^SDF[HL]", "flop", {"CLK"}, set()),
    (r"^(DHL|DLL)", "latch", {"CLK"}, set()),
    (r"^ICG", "clock gate", {"CLK"}, set()),
    (r"^\$_DFF_[NP]_$", "flop", {"C"}, set()),
    (r"^\$_DFFE_[NP][NP]_$", "flop", {"C"}, set()),
    (r"^\$_(SDFF|SDFFE|SDFFCE)_", "flop", {"C"}, set()),
    (r"^\$_DFF_[NP][NP][01]_$", "flop", {"C"}, {"R"}),
    (r"^\$_DFFE_[NP][NP][01][NP]_$", "flop", {"C"}, {"R"}),
    (r"^\$_DFFSRE?_", "flop", {"C"}, {"S", "R"}),
    (r"^\$_ALDFFE?_", "flop", {"C"}, {"L", "AD"}),
    (r"^\$_DLATCH_[NP]_$", "latch", {"E"}, set()),
    (r"^\$_DLATCH_[NP][NP][01]_$", "latch", {"E"}, {"R"}),
    (r"^\$_DLATCHSR_", "latch", {"E"}, {"S", "R"}),
]
SCAN_PINS = {"SI", "SE"}
MACRO = re.compile(r"^fakeram")
IGNORED = {"$check", "$assert", "$assume", "$cover", "$print", "$scopeinfo", "$live", "$fair"}
WORD_LEVEL_STATE = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr",
                    "$dffsre", "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$ff",
                    "$_FF_", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2"}


class CheckFailed(Exception):
    pass


class Cell:
    def __init__(self, name, data):
        self.name = name
        self.type = data["type"]
        self.kind = "comb"
        self.clock = set()
        self.asynchronous = set()
        if self.type in IGNORED:
            self.kind = "ignored"
        elif self.type in WORD_LEVEL_STATE:
            raise CheckFailed(f"{name} is a word-level {self.type}, which the walk cannot follow")
        elif MACRO.match(self.type):
            self.kind = "macro"
        else:
            for pattern, kind, clock, asynchronous in SEQUENTIAL:
                if re.match(pattern, self.type):
                    self.kind, self.clock, self.asynchronous = kind, clock, asynchronous
                    break
        directions = data.get("port_directions") or {}
        self.inputs = {}
        self.outputs = []
        if self.kind == "ignored":
            return
        if not directions:
            raise CheckFailed(f"{name} ({self.type}) has no pin directions")
        for pin, bits in data["connections"].items():
            bits = [bit for bit in bits if isinstance(bit, int)]
            if directions.get(pin) == "output":
                self.outputs.extend(bits)
            else:
                self.inputs[pin] = bits

    @property
    def plain_flop(self):
        return self.kind == "flop" and not self.asynchronous


class Design:
    def __init__(self, path):
        try:
            modules = json.load(open(path))["modules"]
            top = modules["cromarty_mtc"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckFailed(f"cannot read the design from {path}: {error}")
        self.cells = [Cell(name, data) for name, data in top["cells"].items()]

        # Cells that synthesis named itself are reported by the net they drive.
        names = {}
        for name, data in top.get("netnames", {}).items():
            if data.get("hide_name"):
                continue
            bits = data["bits"]
            for index, bit in enumerate(bits):
                if isinstance(bit, int) and bit not in names:
                    names[bit] = name if len(bits) == 1 else f"{name}[{index}]"
        for cell in self.cells:
            if cell.name.startswith("$") and cell.outputs and cell.outputs[0] in names:
                cell.name = f"{names[cell.outputs[0]]} ({cell.type})"
        self.ports = {name: (data["direction"], data["bits"]) for name, data in top["ports"].items()}
        self.output_bits = {bit: name for name, (direction, bits) in self.ports.items()
                            if direction == "output" for bit in bits}
        self.sinks = {}
        for cell in self.cells:
            if cell.kind == "ignored":
                continue
            for pin, bits in cell.inputs.items():
                for bit in bits:
                    self.sinks.setdefault(bit, []).append((cell, pin))
        for name in RESETS + [TEST_MODE]:
            if name not in self.ports or self.ports[name][0] != "input":
                raise CheckFailed(f"input port {name} is missing")

    def port_bits(self, name):
        return [bit for bit in self.ports[name][1] if isinstance(bit, int)]

    # Combinational walk from some bits. Returns the combinational cells passed
    # and every other load reached: (cell, pin) pairs and output ports.
    def walk(self, start, stop=lambda cell: False):
        passed = set()
        loads = []
        ports = set()
        stack = list(start)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.output_bits:
                ports.add(self.output_bits[bit])
            for cell, pin in self.sinks.get(bit, []):
                if cell.kind == "comb":
                    if cell in passed:
                        continue
                    passed.add(cell)
                    if stop(cell):
                        loads.append((cell, "bypass"))
                    else:
                        stack.extend(cell.outputs)
                elif pin not in SCAN_PINS or cell.kind == "macro":
                    loads.append((cell, pin))
        return passed, loads, ports


def describe(loads, limit=3):
    names = sorted({f"{cell.name}/{pin}" for cell, pin in loads}, key=lambda name: (name.startswith("$"), name))
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


def check(design):
    failures = []
    figures = []

    # The bypass gate depends on test_mode and on some flop output.
    from_test_mode, _, _ = design.walk(design.port_bits(TEST_MODE))
    flop_outputs = [bit for cell in design.cells if cell.kind == "flop" for bit in cell.outputs]
    from_flops, _, _ = design.walk(flop_outputs)
    bypass = from_test_mode & from_flops

    for reset in RESETS:
        # RULE 1
        _, loads, ports = design.walk(design.port_bits(reset), stop=lambda cell: cell in bypass)
        synchronizer = {cell for cell, pin in loads if cell.kind == "flop" and pin in cell.asynchronous}
        bad = [(cell, pin) for cell, pin in loads
               if pin != "bypass" and not (cell.kind == "flop" and pin in cell.asynchronous)]
        if bad or ports:
            failures.append(f"{reset} reaches {describe(bad)}{' and port ' if ports else ''}"
                            f"{', '.join(sorted(ports))} without crossing a flop")
            continue
        if not synchronizer:
            failures.append(f"{reset} clears no synchronizer flop")
            continue

        # RULE 2
        last = []
        for cell in synchronizer:
            _, reached, _ = design.walk(cell.outputs)
            if not any(other in synchronizer and pin not in other.asynchronous for other, pin in reached):
                last.append(cell)
        if len(last) != 1:
            failures.append(f"{reset} has {len(last)} last synchronizer flops ({describe([(c, 'QN') for c in last])})")
            continue
        current = last[0]
        chain = []
        for stage in range(ALIGNMENT_FLOPS):
            _, reached, ports = design.walk(current.outputs)
            flops = {cell for cell, _ in reached}
            if ports or len(flops) != 1:
                failures.append(f"{reset}: after {len(chain)} plain flops behind {last[0].name} the reset "
                                f"reaches {len(flops)} loads ({describe(reached)})"
                                f"{' and ports ' + ', '.join(sorted(ports)) if ports else ''}")
                break
            (target,) = flops
            pins = {pin for _, pin in reached}
            if not target.plain_flop or pins & (target.clock | target.asynchronous):
                failures.append(f"{reset}: {current.name} drives {target.name} ({target.type}) at "
                                f"{', '.join(sorted(pins))}, not the data input of a plain flop")
                break
            chain.append(target)
            current = target
        else:
            _, reached, _ = design.walk(current.outputs)
            fanout = len({cell for cell, _ in reached})
            figures.append(f"{reset} {len(synchronizer)}+{len(chain)} flops, fanout {fanout}")
    return failures, figures


def yosys_json(args, work):
    libs = sorted(glob.glob(os.path.join(args.flow_home, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_TT_nldm_*.lib*")))
    libs = [lib for lib in libs if re.search(r"_(AO|INVBUF|OA|SEQ|SIMPLE)_(LVT|RVT|SLVT)_TT_", lib)]
    libs += sorted(glob.glob(os.path.join(args.flow_home, "platforms/asap7/lib/NLDM/fakeram*.lib")))
    if len(libs) < 15:
        raise CheckFailed(f"only {len(libs)} Liberty files found under {args.flow_home}")
    env = dict(os.environ, RESET_ALIGN_LIBS=" ".join(libs), RESET_ALIGN_JSON=os.path.join(work, "design.json"))
    if args.netlist:
        if not os.path.isfile(args.netlist):
            raise CheckFailed(f"netlist {args.netlist} is missing")
        env["RESET_ALIGN_NETLIST"] = args.netlist
    else:
        try:
            files = json.load(open(args.design))["files"]
        except (OSError, ValueError, KeyError) as error:
            raise CheckFailed(f"cannot read the RTL list from {args.design}: {error}")
        for item in args.replace:
            original, _, copy = item.partition("=")
            if original not in files:
                raise CheckFailed(f"{original} is not an RTL file of {args.design}")
            files[files.index(original)] = copy
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise CheckFailed(f"missing sources {missing}")
        env["RESET_ALIGN_RTL"] = " ".join(files)
    log = os.path.join(work, "yosys.log")
    with open(log, "w") as out:
        try:
            status = subprocess.run(["yosys", "-q", "-c", "scripts/reset_align.tcl"], stdout=out,
                                    stderr=subprocess.STDOUT, env=env, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"yosys timed out after {TIMEOUT} s, see {log}")
    if status != 0:
        raise CheckFailed(f"yosys exited with {status}, see {log}")
    return env["RESET_ALIGN_JSON"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="synthesized netlist; without it the RTL of --design is read")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="read COPY in place of the RTL file")
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    try:
        if shutil.which("yosys") is None:
            raise CheckFailed("yosys is not installed")
        failures, figures = check(Design(yosys_json(args, args.work)))
        if failures:
            raise CheckFailed("; ".join(failures))
    except CheckFailed as error:
        print(f"CHECK reset_align FAIL {error} ({time.time() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"CHECK reset_align FAIL the check crashed: {error!r} ({time.time() - start:.0f} s)")
        return 1
    print(f"CHECK reset_align PASS {'; '.join(figures)} ({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
