import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
CLOCKS = ["core_clk", "fab_clk"]
SCAN_FLOP = re.compile(r"^SDF")
OTHER_FLOP = re.compile(r"^(DFF|DHL|DLL)")
ASYNC_FLOP = re.compile(r"^DFFASR")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
STEP_TIMEOUT = 3600


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, env=None):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env,
                                    timeout=STEP_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {STEP_TIMEOUT} s, see {log}")
    if status != 0:
        fail(f"{command[0]} exited with {status}, see {log}")


# NETLIST
class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist: {error}")
        self.insts = {}
        self.loads = {}
        self.driver = {}
        self.alias = {}
        self.ports = {}
        instance = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
        connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^(){}\s]*)\s*\)")
        header = True
        for statement in text.split(";"):
            statement = statement.strip()
            if header:
                if not statement.startswith("module cromarty_mtc"):
                    fail(f"netlist does not start with module cromarty_mtc: {statement[:80]!r}")
                header = False
                continue
            words = statement.split(None, 1)
            if not words or words[0] == "endmodule":
                continue
            if words[0] in ("input", "output"):
                for name in self.bits(words[1]):
                    self.ports[name] = words[0]
                continue
            if words[0] == "wire":
                continue
            if words[0] == "assign":
                match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
                if not match:
                    fail(f"unparsed assignment: {statement[:120]!r}")
                self.alias[match.group(1)] = match.group(2)
                continue
            match = instance.match(statement)
            if not match:
                fail(f"unparsed statement: {statement[:120]!r}")
            master, name, body = match.groups()
            pins = {}
            for pin, net in connection.findall(body):
                pins[pin] = net
            self.insts[name] = (master, pins)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if not net:
                    continue
                net = self.net(net)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.scan_out_of_net = {self.net(port): port for port, kind in self.ports.items()
                                if kind == "output" and port.startswith("scan_out[")}

    @staticmethod
    def bits(declaration):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)$", declaration)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            return [f"{name}[{bit}]" for bit in range(low, high + 1)]
        return [declaration.strip()]

    def net(self, name):
        seen = 0
        while name in self.alias and seen < 100:
            name = self.alias[name]
            seen += 1
        return name

    def master(self, inst):
        return self.insts[inst][0]

    def pin(self, inst, pin):
        net = self.insts[inst][1].get(pin)
        return self.net(net) if net else None


# CLOCK OF A FLOP
# A clock pin is followed back through buffers, inverters and clock gates to a
# clock port.
def clock_port(netlist, net, cache):
    path = []
    port = None
    while port is None:
        if net in cache:
            port = cache[net]
            break
        path.append(net)
        if net in netlist.ports:
            port = net
            break
        if net not in netlist.driver or len(path) > 200:
            port = f"no clock ({net})"
            break
        inst, _ = netlist.driver[net]
        master = netlist.master(inst)
        if BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin(inst, "A")
        elif CLOCK_GATE.match(master):
            net = netlist.pin(inst, "CLK")
        else:
            port = f"logic ({master} {inst})"
    for step in path:
        cache[step] = port
    return port


# CHAIN TRACING
# From a net, buffers and inverters are followed to the scan inputs and scan
# outputs that it reaches. Each link of a chain must reach exactly one.
def scan_loads(netlist, start):
    found = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.scan_out_of_net:
            found.append(("port", netlist.scan_out_of_net[net], inverted))
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.master(inst)
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", inst, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pin(inst, "Y")
                if output:
                    stack.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def trace(netlist):
    chains = []
    on_chain = {}
    clock_cache = {}
    for index in range(CHAINS):
        scan_in = f"scan_in[{index}]"
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(f"scan_out[{index}]") != "output":
            fail(f"chain {index}: port {scan_in} or scan_out[{index}] is missing")
        net = netlist.net(scan_in)
        flops = []
        inversions = 0
        clocks = set()
        last = scan_in
        while True:
            found = scan_loads(netlist, net)
            if len(found) != 1:
                names = ", ".join(target for _, target, _ in found[:4]) or "nothing"
                fail(f"chain {index}: {last} reaches {len(found)} scan inputs or outputs ({names})")
            kind, target, inverted = found[0]
            inversions += inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    fail(f"chain {index}: ends at {target}")
                break
            if target in on_chain:
                fail(f"chain {index}: {target} is already on chain {on_chain[target]}")
            on_chain[target] = index
            flops.append(target)
            clocks.add(clock_port(netlist, netlist.pin(target, "CLK"), clock_cache))
            inversions += 1
            net = netlist.pin(target, "QN")
            last = target
            if net is None:
                fail(f"chain {index}: {target} has no QN net")
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            fail(f"chain {index}: flops clocked from {sorted(clocks)}")
        chains.append((index, clocks.pop(), flops, inversions))

    off_chain = [name for name, (master, _) in netlist.insts.items()
                 if (SCAN_FLOP.match(master) or OTHER_FLOP.match(master))
                 and not ASYNC_FLOP.match(master) and name not in on_chain]
    if off_chain:
        fail(f"{len(off_chain)} flops on no chain, first {off_chain[0]}")
    return chains


# SIMULATION
# The platform ships its cell models in the RVT flavour only. The copy of the
# netlist that is simulated names the RVT twin of every LVT and SLVT cell,
# which has the same function. Cells with a model in sim/ keep their names.
def simulation_netlist(source, target, own_models):
    text = open(source).read()

    def rename(match):
        if match.group(1) + match.group(2) in own_models:
            return match.group(0)
        return f" {match.group(1)}R"

    text = re.sub(r"(?m)^ (\w+_ASAP7_75t_)(L|SL|R)\b", rename, text)
    with open(target, "w") as out:
        out.write(text)


def simulate(args, chains, work):
    own = sorted(glob.glob("sim/*.v") + glob.glob("sim/*.sv"))
    stdcell = os.path.join(args.flow_home, "platforms/asap7/verilog/stdcell")
    platform = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*.v"))) + [os.path.join(stdcell, "empty.v")]
    if not own or len(platform) < 6 or not all(os.path.isfile(path) for path in platform):
        fail(f"cell models missing: sim/ has {len(own)}, {stdcell} has {len(platform) - 1}")
    own_models = set()
    for path in own:
        own_models.update(re.findall(r"(?m)^\s*module\s+(\w+)", open(path).read()))

    netlist = os.path.join(work, "scan_netlist.v")
    simulation_netlist(args.netlist, netlist, own_models)
    table = os.path.join(work, "chains.hex")
    with open(table, "w") as out:
        for index, clock, flops, inversions in chains:
            out.write(f"{len(flops):x}\n{inversions % 2:x}\n{CLOCKS.index(clock):x}\n")

    binary = os.path.join(work, "scan_sim.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_sim_tb", "scripts/scan_sim_tb.sv", netlist]
        + own + platform, os.path.join(work, "iverilog.log"))
    # Every simulation shifts the whole netlist, so the chains are dealt out
    # to a few of them running side by side, and each checks its own share.
    jobs = []
    for job in range(args.jobs):
        mask = sum(1 << index for index in range(CHAINS) if index % args.jobs == job)
        log = os.path.join(work, f"vvp_{job}.log")
        command = ["vvp", "-n", binary, f"+chains={table}", f"+lanes={mask:04x}"]
        jobs.append((log, mask, subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT)))

    passed = set()
    failures = []
    pattern = re.compile(r"^SCAN PASS chain (\d+) length (\d+) bits \d+$")
    finish = re.compile(r"^\S+:\d+: \$finish called at \d+ \(1ps\)$")
    for log, mask, process in jobs:
        try:
            status = process.wait(timeout=STEP_TIMEOUT)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "a time-out"
        ended = False
        for line in open(log).read().splitlines():
            match = pattern.match(line)
            if match:
                index, length = int(match.group(1)), int(match.group(2))
                if length != len(chains[index][2]) or not mask >> index & 1:
                    failures.append(f"chain {index} shifted {length} cycles, traced {len(chains[index][2])}")
                passed.add(index)
            elif line.startswith("SCAN FAIL "):
                failures.append(line[len("SCAN FAIL "):])
            elif line == "SCAN END":
                ended = True
            elif not finish.match(line):
                failures.append(f"unparsed simulator line: {line[:120]!r}")
        if status != 0 or not ended:
            failures.append(f"vvp ended with {status} before the end, see {log}")
    missing = sorted(set(range(CHAINS)) - passed)
    if failures:
        fail("; ".join(failures[:6]))
    if missing:
        fail(f"chains without a result {missing}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", help="placed or later database, written out as the netlist")
    parser.add_argument("--netlist", help="netlist to check, used as it is when --odb is not given")
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--jobs", type=int, default=4, help="simulations run side by side")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    chains = []
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None and (tool != "openroad" or args.odb):
                fail(f"{tool} is not installed")
        if args.odb:
            if not os.path.isfile(args.odb):
                fail(f"database {args.odb} is missing")
            args.netlist = os.path.join(args.work, "netlist.v")
            env = dict(os.environ, SCAN_SIM_ODB=args.odb, SCAN_SIM_NETLIST=args.netlist)
            run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/scan_sim_netlist.tcl"],
                os.path.join(args.work, "netlist.log"), env)
        if not args.netlist:
            fail("no --odb or --netlist given")
        chains = trace(Netlist(args.netlist))
        with open(os.path.join(args.work, "chains.txt"), "w") as out:
            for index, clock, flops, inversions in chains:
                out.write(f"chain {index} {clock} {len(flops)} inversions {inversions}\n")
                out.writelines(f"  {flop}\n" for flop in flops)
        simulate(args, chains, args.work)
    except CheckFailed as error:
        print(f"CHECK scan_sim FAIL {error} ({time.time() - start:.0f} s)")
        return 1
    except Exception as error:
        print(f"CHECK scan_sim FAIL the check crashed: {error!r} ({time.time() - start:.0f} s)")
        return 1
    figures = []
    for clock in CLOCKS:
        lengths = [len(flops) for _, chain_clock, flops, _ in chains if chain_clock == clock]
        if lengths:
            figures.append(f"{len(lengths)} on {clock} of {min(lengths)} to {max(lengths)} flops")
    total = sum(len(flops) for _, _, flops, _ in chains)
    print(f"CHECK scan_sim PASS chains {len(chains)}, {', '.join(figures)}, {total} flops "
          f"({time.time() - start:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
