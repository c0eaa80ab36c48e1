#!/usr/bin/env python3
"""Scan shift simulation of a switch tile netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys

FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]*)\s*\)")


class NetlistError(Exception):
    pass


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+\S+\s*\(.*?\);", text, re.S)
    end = text.find("endmodule", start.end() if start else 0)
    if not start or end < 0:
        raise NetlistError("no module found")

    ports = {}
    instances = {}
    aliases = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise NetlistError(f"unparsed port line: {statement[:80]}")
            high, low = (int(match.group(1)), int(match.group(2))) if match.group(1) else (None, None)
            ports[match.group(3)] = (word, high, low)
        elif word == "wire":
            continue
        elif word == "assign":
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                raise NetlistError(f"unparsed assign: {statement[:80]}")
            aliases[match.group(1).strip()] = match.group(2).strip()
        else:
            match = INSTANCE.match(statement)
            if not match:
                raise NetlistError(f"unparsed statement: {statement[:80]}")
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            instances[match.group(2).strip()] = (match.group(1), pins)

    # Join nets that an assign makes equal
    def resolve(net):
        seen = 0
        while net in aliases and seen < 100:
            net = aliases[net]
            seen += 1
        return net

    for name, (master, pins) in instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    return ports, instances, resolve


class ChainTracer:
    def __init__(self, instances, resolve):
        self.instances = instances
        self.resolve = resolve
        self.inversions = {}
        self.loads = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(net, []).append((name, pin))

    def ends(self, net, chain):
        """Scan inputs and the chain's output reached from a net through buffers and inverters."""
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            net, parity = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            if self.resolve(f"scan_out[{chain}]") == net:
                found.append(("port", parity))
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if FLOP.match(master) and pin == "SI":
                    found.append((name, parity))
                elif pin == "A" and BUFFER.match(master) and "Y" in pins:
                    frontier.append((pins["Y"], parity))
                elif pin == "A" and INVERTER.match(master) and "Y" in pins:
                    frontier.append((pins["Y"], parity ^ 1))
        return found

    def trace(self, chain, taken):
        net = self.resolve(f"scan_in[{chain}]")
        order = []
        parity = 0
        while True:
            found = self.ends(net, chain)
            if len(found) != 1:
                names = ", ".join(name for name, _ in found[:3]) or "nothing"
                raise NetlistError(f"chain {chain} leads to {names} after {len(order)} flops (net {net})")
            name, step = found[0]
            parity ^= step
            if name == "port":
                return order, parity
            if name in taken:
                raise NetlistError(f"chain {chain} reaches {name} a second time after {len(order)} flops")
            taken.add(name)
            order.append(name)
            self.inversions[name] = parity
            # QN gives the complement of the captured bit
            parity ^= 1
            net = self.instances[name][1].get("QN")
            if net is None:
                raise NetlistError(f"chain {chain}: {name} has no QN connection")


def compare_chains(orders, inversions, reference):
    """Differences between the traced chains and those of a reference netlist, one line a chain."""
    ports, instances, resolve = read_netlist(reference)
    word, high, low = ports.get("scan_in", (None, None, None))
    if word is None:
        raise NetlistError(f"reference {reference} has no scan_in port")
    count = high - low + 1 if high is not None else 1
    if count != len(orders):
        return [f"{len(orders)} chains, the reference has {count}"]
    tracer = ChainTracer(instances, resolve)
    taken = set()
    differences = []
    for chain, order in enumerate(orders):
        expected, parity = tracer.trace(chain, taken)
        if order == expected and inversions[chain] == parity:
            continue
        if len(order) != len(expected):
            differences.append(f"chain {chain}: {len(order)} flops, the reference has {len(expected)}")
        elif order != expected:
            position = next(index for index, (name, other) in enumerate(zip(order, expected)) if name != other)
            differences.append(f"chain {chain}: flop {position + 1} is {order[position]}, "
                               f"the reference has {expected[position]}")
        else:
            differences.append(f"chain {chain}: scan_out inverts {inversions[chain]}, the reference {parity}")
    return differences


def write_report(path, netlist, orders, inversions, tracer, instances):
    """One row a flop from scan_in to scan_out, with the inversions ahead of its scan input."""
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# Scan chains of {os.path.basename(netlist)}, written by check_scan.py\n")
        handle.write("# inverted: 1 where the bit at the flop's SI is the complement of the bit at scan_in\n")
        handle.write("# a chain's last row is its scan_out port\n")
        handle.write("chain,position,instance,cell,inverted\n")
        for chain, order in enumerate(orders):
            for position, name in enumerate(order, start=1):
                handle.write(f"{chain},{position},{name},{instances[name][0]},{tracer.inversions[name]}\n")
            handle.write(f"{chain},{len(order) + 1},scan_out[{chain}],port,{inversions[chain]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-models", required=True)
    parser.add_argument("--macro-model", default="sim/fakeregfile_32x46.v")
    parser.add_argument("--harness", default="tests/scan_shift_tb.sv")
    parser.add_argument("--simulate", required=True, help="simulator command, run in the work folder")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report", help="chain report to write, one row a flop")
    parser.add_argument("--reference", help="netlist whose chains this one must repeat, flop for flop")
    arguments = parser.parse_args()

    failures = []
    try:
        # Trace the chains
        print(f"reading {arguments.netlist}")
        ports, instances, resolve = read_netlist(arguments.netlist)
        if "scan_in" not in ports or "scan_out" not in ports:
            raise NetlistError("netlist has no scan_in or scan_out port")
        word, high, low = ports["scan_in"]
        chains = high - low + 1 if high is not None else 1
        flops = {name for name, (master, _) in instances.items() if FLOP.match(master)}
        gates = sum(1 for master, _ in instances.values() if master.startswith("ICG"))
        print(f"  {len(instances)} cells, {len(flops)} scan flops, {gates} clock gates, {chains} chains")

        tracer = ChainTracer(instances, resolve)
        taken = set()
        lengths = []
        inversions = []
        orders = []
        for chain in range(chains):
            try:
                order, parity = tracer.trace(chain, taken)
            except NetlistError as error:
                failures.append(str(error))
                order, parity = [], 0
            lengths.append(len(order))
            inversions.append(parity)
            orders.append(order)
            print(f"  chain {chain}: {len(order)} flops, {'inverting' if parity else 'not inverting'}")

        orphans = sorted(flops - taken)
        if orphans:
            failures.append(f"{len(orphans)} scan flops on no chain, such as {orphans[0]}")
        traced = [length for length in lengths if length]
        if traced and max(traced) - min(traced) > 1:
            failures.append(f"chain lengths {min(traced)} to {max(traced)} differ by more than one")

        # Compare each chain with the reference netlist's
        if arguments.reference:
            print(f"reading reference {arguments.reference}")
            differences = compare_chains(orders, inversions, arguments.reference)
            for difference in differences:
                print(f"  {difference}")
            if differences:
                failures.append(f"{len(differences)} chains differ from the reference")
            else:
                print("  every chain repeats the reference's flops, order and inversion")

        # Write the chain table and the file list
        os.makedirs(arguments.work, exist_ok=True)
        with open(os.path.join(arguments.work, "scan_chains.svh"), "w") as handle:
            handle.write(f"localparam int CHAINS = {chains};\n")
            handle.write(f"localparam int SHORTEST = {min(lengths)};\n")
            handle.write(f"localparam int LONGEST = {max(lengths)};\n")
            handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
            handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        files = [arguments.cell_models, arguments.macro_model, arguments.netlist, arguments.harness]
        for name in files:
            if not os.path.exists(name):
                raise NetlistError(f"missing {name}")
        with open(os.path.join(arguments.work, "files.f"), "w") as handle:
            handle.write(f"+incdir+{os.path.abspath(arguments.work)}\n")
            handle.writelines(os.path.abspath(name) + "\n" for name in files)
    except (NetlistError, OSError) as error:
        print(f"scan check FAIL: {error}")
        return 1

    # Shift every chain
    if min(lengths) == 0:
        failures.append("a chain could not be traced, so its shift is not simulated")
        print("scan check FAIL: " + "; ".join(failures))
        return 1
    log_path = os.path.join(arguments.work, "simulation.log")
    print(f"simulating, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(shlex.split(arguments.simulate), cwd=arguments.work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        print(f"scan check FAIL: simulation ran past {arguments.timeout} s")
        return 1
    except OSError as error:
        print(f"scan check FAIL: simulator did not start: {error}")
        return 1

    log = open(log_path).read()
    for line in log.splitlines():
        if re.search(r"^(scan shift|chain \d+)|error", line, re.I):
            print("  " + line.strip())
    summary = re.search(r"scan shift: (\d+) of (\d+) chains shift correctly", log)
    if result.returncode != 0:
        failures.append(f"simulator exited with {result.returncode}")
    if not summary:
        failures.append("the harness printed no summary")
    elif summary.group(1) != summary.group(2) or int(summary.group(2)) != chains:
        failures.append(f"{summary.group(1)} of {summary.group(2)} chains shift correctly")

    if failures:
        print("scan check FAIL: " + "; ".join(failures))
        return 1
    # Write the chain report of a netlist that passed
    if arguments.report:
        write_report(arguments.report, arguments.netlist, orders, inversions, tracer, instances)
        print(f"chain report in {arguments.report}")
    print(f"scan check PASS: {chains} chains of {min(lengths)} to {max(lengths)} flops shift exactly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
