import argparse
import os
import re
import subprocess
import sys

import scan_sim

# A tied scan input is found by the tracer. A tied scan enable leaves the
# stitching intact, so only the shift simulation can find it.
FAULTS = [
    ("si_tied", 5, "SI", r"^CHECK scan_sim FAIL chain 5: "),
    ("se_tied", 10, "SE", r"^CHECK scan_sim FAIL chain 10 (cycle \d+ expected|known value)"),
]


def tie_pin(text, inst, pin):
    match = re.search(rf" {re.escape(inst)}\s+\(", text)
    if not match:
        sys.exit(f"scan_sim_fault: {inst} is not in the netlist")
    start = match.start()
    end = text.find(";", start)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"scan_sim_fault: {inst} has no single {pin} pin")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    netlist = os.path.join(args.work, "netlist.v")
    env = dict(os.environ, SCAN_SIM_ODB=args.odb, SCAN_SIM_NETLIST=netlist)
    subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/scan_sim_netlist.tcl"],
                   env=env, check=True, stdout=subprocess.DEVNULL)
    chains = scan_sim.trace(scan_sim.Netlist(netlist))
    text = open(netlist).read()

    for name, chain, pin, expected in FAULTS:
        flops = chains[chain][2]
        inst = flops[len(flops) // 2]
        edited = os.path.join(args.work, f"{name}.v")
        with open(edited, "w") as out:
            out.write(tie_pin(text, inst, pin))
        result = subprocess.run([sys.executable, "scripts/scan_sim.py", "--netlist", edited,
                                 "--work", os.path.join(args.work, name)], capture_output=True, text=True)
        line = result.stdout.strip()
        print(f"{name}: {pin} of {inst} on chain {chain} tied low")
        print(line)
        others = set(re.findall(r"chain (\d+)", line)) - {str(chain)}
        if result.returncode == 0 or not re.match(expected, line) or others:
            print(f"scan_sim did not fail on chain {chain} alone with {pin} tied low")
            return 1
    print("scan_sim failed on both broken chains, as it must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
