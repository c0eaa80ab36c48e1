#!/usr/bin/env python3
# Net signatures for the stepping B change

"""Finds the nets of a gate netlist that carry given RTL signals.

The testbench runs the same tests on the RTL and on the netlist, each dumping
its design. Every RTL signal named in the role file is sampled before each
rising clock edge, and the netlist nets whose samples equal it, or its
complement, are listed. The ECO scripts take their nets from the written Tcl
file, and the equivalence check of the patched netlist then proves the choice.
"""

import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

import numpy

HARNESS = """// Signature harness
`timescale 1ns/1ps
module signature_top;
    switch_tile_tb bench ();
    initial begin
        $dumpfile("dump.vcd");
        $dumpvars({depth}, signature_top.bench.dut);
    end
endmodule
"""


def build_and_run(work, files, depth, command, tests, reuse, jobs):
    """Run each test in its own folder, some side by side, and return the dump files."""
    os.makedirs(work, exist_ok=True)
    harness = os.path.join(work, "signature_top.sv")
    with open(harness, "w") as handle:
        handle.write(HARNESS.replace("{depth}", str(depth)))

    def run(test):
        folder = os.path.join(work, test)
        os.makedirs(folder, exist_ok=True)
        dump = os.path.join(folder, "dump.vcd")
        if reuse and os.path.exists(dump):
            print(f"eco_signatures: reusing the dump of {test} in {folder}", flush=True)
            return dump
        with open(os.path.join(folder, "files.f"), "w") as handle:
            handle.writelines(os.path.abspath(name) + "\n" for name in files + [harness])
        print(f"eco_signatures: running {test} in {folder}", flush=True)
        with open(os.path.join(folder, "sim.log"), "w") as log:
            result = subprocess.run(f"{command} +test={test}", shell=True, cwd=folder, stdout=log,
                                    stderr=subprocess.STDOUT)
        with open(os.path.join(folder, "sim.log")) as log:
            text = log.read()
        if result.returncode != 0 or "BENCH PASS" not in text:
            raise RuntimeError(f"test {test} failed in {folder} (exit {result.returncode})")
        return dump

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        try:
            return list(pool.map(run, tests))
        except RuntimeError as error:
            sys.exit(f"eco_signatures: {error}")


def read_vcd(path, clock, wanted=None):
    """Sample every scalar bit before each rising edge of the clock."""
    codes = {}
    names = {}
    scope = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                width = int(words[2])
                code = words[3]
                name = words[4]
                if name.startswith("\\"):
                    name = name[1:]
                full = ".".join(scope[3:] + [name])
                if len(words) > 6 and words[5].startswith("["):
                    match = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                    high = int(match.group(1))
                    low = int(match.group(2)) if match.group(2) else high
                else:
                    high, low = width - 1, 0
                bits = []
                step = -1 if high >= low else 1
                for offset, index in enumerate(range(high, low + step, step)):
                    bit_name = full if width == 1 and high == low == 0 and len(words) <= 6 else f"{full}[{index}]"
                    if wanted is not None and bit_name not in wanted and full not in wanted:
                        bits.append(None)
                        continue
                    bits.append(bit_name)
                codes.setdefault(code, []).append(bits)
                names[full] = code
            elif words[0] == "$enddefinitions":
                break

        clock_code = names.get(clock)
        if clock_code is None:
            sys.exit(f"eco_signatures: no clock {clock} in {path}")

        # Keep changes per bit as (sample index, value)
        changes = {}
        for code, groups in codes.items():
            for bits in groups:
                for bit in bits:
                    if bit is not None:
                        changes[bit] = [(0, 2)]
        samples = 0
        clock_value = "0"
        pending = []
        for line in handle:
            if line[0] == "#":
                rise = any(code == clock_code and value == "1" for code, value in pending) and clock_value != "1"
                if rise:
                    samples += 1
                for code, value in pending:
                    if code == clock_code:
                        clock_value = value
                    apply_change(codes, changes, code, value, samples)
                pending = []
                continue
            if line[0] in "01xzXZ":
                pending.append((line[1:].strip(), line[0]))
            elif line[0] == "b":
                value, code = line[1:].split()
                pending.append((code, value))
        for code, value in pending:
            apply_change(codes, changes, code, value, samples)
    return changes, samples


def apply_change(codes, changes, code, value, sample):
    groups = codes.get(code)
    if groups is None:
        return
    for bits in groups:
        padded = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
        for bit, char in zip(bits, padded[-len(bits):]):
            if bit is None:
                continue
            level = 1 if char == "1" else 0 if char == "0" else 2
            history = changes[bit]
            if history[-1][0] == sample:
                history[-1] = (sample, level)
            elif history[-1][1] != level:
                history.append((sample, level))


def sample_array(history, samples):
    values = numpy.full(samples, 2, dtype=numpy.uint8)
    for position, (start, level) in enumerate(history):
        end = history[position + 1][0] if position + 1 < len(history) else samples
        values[start:end] = level
    return values


def sample_test(rtl_dump, netlist_dump, wanted, skip):
    """Samples of one test: the wanted RTL bits and every netlist bit."""
    rtl_changes, rtl_samples = read_vcd(rtl_dump, "core_clk", wanted)
    net_changes, net_samples = read_vcd(netlist_dump, "core_clk")
    if rtl_samples != net_samples:
        sys.exit(f"eco_signatures: {rtl_samples} RTL cycles against {net_samples} netlist cycles in {rtl_dump}")
    missing = [signal for signal in wanted if signal not in rtl_changes]
    if missing:
        sys.exit(f"eco_signatures: RTL signal {missing[0]} is not in {rtl_dump}")
    rtl_arrays = {signal: sample_array(rtl_changes[signal], rtl_samples)[skip:] for signal in wanted}
    net_arrays = {net: sample_array(history, net_samples)[skip:] for net, history in net_changes.items()}
    return rtl_arrays, net_arrays


def register_support(netlist):
    """Function returning the registers and ports in the fan-in cone of a net of the netlist."""
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from check_scan import read_netlist
    _, instances, _ = read_netlist(netlist)
    outputs = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs or (master.startswith("fakeregfile") and pin.startswith("r")):
                driver[net] = (name, master)

    def support(net):
        seen = set()
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in driver:
                found.add("port " + net)
                continue
            name, master = driver[net]
            if master.startswith(("SDF", "DFF", "fakeregfile", "ICG")):
                found.add(name)
                continue
            stack.extend(other for pin, other in instances[name][1].items() if pin not in outputs)
        return frozenset(found)
    return support


def evaluate(expression, targets):
    """AND of terms, each a signal or its complement, with 2 for unknown."""
    result = None
    for term in expression.split("&"):
        values = targets[term.lstrip("~")]
        if term.startswith("~"):
            values = numpy.where(values == 2, 2, 1 - values).astype(numpy.uint8)
        if result is None:
            result = values
        else:
            zero = (result == 0) | (values == 0)
            unknown = (result == 2) | (values == 2)
            result = numpy.where(zero, 0, numpy.where(unknown, 2, 1)).astype(numpy.uint8)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--roles", required=True, help="file of lines: ROLE RTL_SIGNAL")
    parser.add_argument("--rtl-files", required=True, nargs="+")
    parser.add_argument("--netlist-files", required=True, nargs="+")
    parser.add_argument("--bench-files", required=True, nargs="+")
    parser.add_argument("--rtl-simulate", required=True)
    parser.add_argument("--netlist-simulate", required=True)
    parser.add_argument("--tests", required=True, nargs="+")
    parser.add_argument("--work", required=True)
    parser.add_argument("--skip", type=int, default=20, help="cycles left out after the start")
    parser.add_argument("--output", required=True)
    parser.add_argument("--reuse", action="store_true", help="take dumps left by an earlier run")
    parser.add_argument("--jobs", type=int, default=4, help="tests sampled side by side")
    args = parser.parse_args()

    roles = []
    with open(args.roles) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                role, expression = line.split(maxsplit=1)
                roles.append((role, expression.replace(" ", "")))
    wanted = {term.lstrip("~") for _, expression in roles for term in expression.split("&")}

    # Run the tests on both designs
    rtl_dumps = build_and_run(os.path.join(args.work, "rtl"), args.rtl_files + args.bench_files, 0,
                              args.rtl_simulate, args.tests, args.reuse, args.jobs)
    netlist_dumps = build_and_run(os.path.join(args.work, "netlist"), args.netlist_files + args.bench_files, 1,
                                  args.netlist_simulate, args.tests, args.reuse, args.jobs)

    # Sample the wanted RTL signals and every netlist net, a test in each process
    targets = {signal: [] for signal in wanted}
    nets = {}
    jobs = [(rtl_dump, netlist_dump, wanted, args.skip) for rtl_dump, netlist_dump in zip(rtl_dumps, netlist_dumps)]
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for rtl_dump, (rtl_arrays, net_arrays) in zip(rtl_dumps, pool.map(sample_test, *zip(*jobs))):
            print(f"eco_signatures: {rtl_dump}: {len(next(iter(net_arrays.values())))} cycles sampled, "
                  f"{len(net_arrays)} netlist bits", flush=True)
            for signal in wanted:
                targets[signal].append(rtl_arrays[signal])
            for net, values in net_arrays.items():
                nets.setdefault(net, []).append(values)
    targets = {signal: numpy.concatenate(parts) for signal, parts in targets.items()}

    # Stack the nets, one row each
    names = sorted(nets)
    matrix = numpy.stack([numpy.concatenate(nets[name]) for name in names])
    del nets
    print(f"eco_signatures: {matrix.shape[0]} nets over {matrix.shape[1]} cycles", flush=True)

    # Read the netlist's structure, to compare the cones of matching nets
    support = register_support(args.netlist_files[-1]) if os.path.exists(args.netlist_files[-1]) else None
    if support is None:
        print("eco_signatures: no netlist to compare cones, every match is kept")

    # Match each role in both polarities where the RTL value is known
    lines = ["# Generated by scripts/eco_signatures.py: nets of the routed netlist that carry the RTL signals",
             f"# tests: {' '.join(args.tests)}"]
    failed = 0
    for role, signal in roles:
        values = evaluate(signal, targets)
        known = values != 2
        toggles = int(numpy.sum(values[known][1:] != values[known][:-1]))
        # A net may be unknown where four-state gates are more pessimistic than the RTL, as where a
        # comparator meets a DPID that is still unknown, but in less than a third of the cycles.
        # Screen every net on a few hundred cycles, then compare the survivors on all of them.
        positions = numpy.nonzero(known)[0]
        screen = positions[numpy.linspace(0, len(positions) - 1, min(400, len(positions))).astype(int)]
        found = []
        for polarity, pattern in (("true", values), ("inverted", numpy.where(values == 2, 2, 1 - values))):
            sample = matrix[:, screen]
            rows = numpy.nonzero(((sample == pattern[screen]) | (sample == 2)).all(axis=1))[0]
            for row in rows:
                net = matrix[row, positions]
                unknown = net == 2
                if unknown.sum() <= 0.3 * len(positions) and ((net == pattern[positions]) | unknown).all():
                    found.append((polarity, names[row]))
        # Drop a net whose cone holds registers beyond another match's: it carries extra conditions that
        # the runs never changed
        if support is not None and len(found) > 1:
            cones = {net: support(net) for _, net in found}
            kept = [(polarity, net) for polarity, net in found
                    if not any(cones[other] < cones[net] for _, other in found)]
            if len(kept) < len(found):
                print(f"eco_signatures: {role}: {len(found) - len(kept)} nets dropped for a wider cone")
            found = kept
        found.sort(key=lambda item: (item[0] != "true", len(item[1]), item[1]))
        listed = ", ".join(f"{net} ({polarity})" for polarity, net in found[:6])
        print(f"eco_signatures: {role} = {signal}: {int(numpy.sum(known))} known cycles, {toggles} toggles, "
              f"{len(found)} nets: {listed}", flush=True)
        if not found or toggles < 4:
            if role.endswith("?"):
                print(f"eco_signatures: {role} has no net, which the change allows")
            else:
                failed += 1
            continue
        role = role.rstrip("?")
        candidates = " ".join(f"{{{{{net}}} {polarity}}}" for polarity, net in found[:40])
        lines.append(f"set eco_nets({role}) {{{candidates}}}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if failed:
        sys.exit(f"eco_signatures: {failed} roles without a net that toggles")
    print(f"eco_signatures: wrote {len(roles)} roles to {args.output}")


if __name__ == "__main__":
    main()
