# Scan chains traced in a netlist, then shifted in Icarus
#
#   python3 checks/scan_shift.py NETLIST.v|DATABASE.odb [--work build/checks/scan_shift] [--seed N]
#
# ASAP7's SDFH has only QN, so each flop inverts the bit it shifts, and a chain of odd length
# (with no inverter between flops) hands out the complement of what went in.

import argparse
import glob
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kit_models import kit_models
from netlist import Netlist, netlist_of_database

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
EXTRA_CYCLES = 64


class Connections:
    def __init__(self, netlist):
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[self.net(left)] = self.net(right)
        self.loads = {}
        self.outputs = {}
        self.flops = []
        for instance in netlist.instances:
            master = instance.master
            if master.startswith("SDFH"):
                self.flops.append(instance.name)
                self.load(instance, "SI", ("flop", instance.name))
                self.outputs[instance.name] = self.pin_net(instance, "QN")
            elif master.startswith(("BUF", "INV", "HB")):
                # HB*xp67 are the kit's delay cells, which hold repair puts on scan paths
                output = self.pin_net(instance, "Y")
                if output is not None:
                    self.load(instance, "A", ("inverter" if master.startswith("INV") else "buffer", output))
        self.ports = {self.net(f"scan_out[{chain}]"): f"scan_out[{chain}]" for chain in range(CHAINS)}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin, [])
        return self.net(bits[0]) if len(bits) == 1 else None

    def load(self, instance, pin, sink):
        net = self.pin_net(instance, pin)
        if net is not None:
            self.loads.setdefault(net, []).append(sink)

    def sinks(self, net):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        flops = []
        ports = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports:
                ports.append((self.ports[net], inversions))
            for kind, target in self.loads.get(net, []):
                if kind == "flop":
                    flops.append((target, inversions))
                else:
                    stack.append((target, inversions + (kind == "inverter")))
        return flops, ports


def trace(connections):
    """(length, parity) of each chain, and the faults found."""
    chains = []
    faults = []
    chained = set()
    for chain in range(CHAINS):
        net = connections.net(f"scan_in[{chain}]")
        length = 0
        inversions = 0
        while True:
            flops, ports = connections.sinks(net)
            if len(flops) == 1 and not ports:
                flop, path_inversions = flops[0]
                if flop in chained:
                    faults.append(f"chain {chain} meets {flop} a second time")
                    break
                chained.add(flop)
                length += 1
                inversions += path_inversions + 1
                net = connections.outputs[flop]
                if net is None:
                    faults.append(f"chain {chain}: {flop} has no QN net")
                    break
            elif not flops and len(ports) == 1:
                port, path_inversions = ports[0]
                if port != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {port}")
                chains.append((length, (inversions + path_inversions) % 2))
                break
            else:
                faults.append(f"chain {chain} after {length} flops reaches {len(flops)} scan inputs "
                              f"and {len(ports)} scan outputs")
                break
    missing = len(connections.flops) - len(chained)
    if missing:
        faults.append(f"{missing} of {len(connections.flops)} flops in no chain")
    return chains, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    try:
        if args.netlist.endswith(".odb"):
            args.netlist = netlist_of_database(args.netlist, args.work)
        netlist = Netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: {error}")
        return 1
    connections = Connections(netlist)
    chains, faults = trace(connections)
    for chain, (length, parity) in enumerate(chains):
        print(f"chain {chain:2}: {length} flops, scan_out gives the {'complement' if parity else 'value'} "
              f"of scan_in after {length} shift clocks")
    if faults or len(chains) != CHAINS:
        for fault in faults:
            print(f"trace: {fault}")
        print("SCAN SHIFT FAIL")
        return 1
    print(f"trace: {len(connections.flops)} flops in {CHAINS} chains ({time.time() - start:.0f} s)")

    # simulation
    os.makedirs(args.work, exist_ok=True)
    chains_file = os.path.join(args.work, "chains.txt")
    with open(chains_file, "w") as file:
        file.writelines(f"{length} {parity}\n" for length, parity in chains)
    cycles = max(length for length, _ in chains) + EXTRA_CYCLES
    binary = os.path.join(args.work, "scan_shift.vvp")
    sources = [os.path.join(ROOT, "checks/scan_shift_tb.sv")]
    sources += sorted(glob.glob(os.path.join(ROOT, "tb/macros/*.sv")))
    sources += kit_models(os.path.join(args.work, "cells"))
    sources.append(args.netlist)
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources,
                                 capture_output=True, text=True)
    errors = [line for line in compile_run.stderr.splitlines() if "sorry: ifnone" not in line]
    if compile_run.returncode != 0:
        print("\n".join(errors[-20:]))
        print("SCAN SHIFT FAIL: iverilog could not compile the netlist")
        return 1
    print(f"compiled ({time.time() - start:.0f} s)")

    simulation = subprocess.run(["vvp", "-n", binary, f"+chains={chains_file}", f"+cycles={cycles}",
                                 f"+seed={args.seed}"], capture_output=True, text=True)
    output = simulation.stdout.splitlines()
    print("\n".join(line for line in output if not line.startswith("VCD")))
    passed = simulation.returncode == 0 and "SCAN SHIFT PASS" in output and "SCAN SHIFT FAIL" not in output
    if not passed:
        print(simulation.stderr.strip()[-2000:])
        print("SCAN SHIFT FAIL")
    print(f"({time.time() - start:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
