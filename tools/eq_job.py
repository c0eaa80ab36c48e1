#!/usr/bin/env python3
"""Equivalence job files"""

import argparse
import os
import re
import shutil
import sys

DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def remove_ports(text, top, ports):
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
    if not header:
        sys.exit(f"eq job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eq job: the netlist has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2",
                              text, flags=re.M)
        if count != 1:
            sys.exit(f"eq job: found {count} declarations of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=8)
    arguments = parser.parse_args()
    inputs = os.path.join(arguments.dir, "in")

    # Copy the netlist without the ports that the reference lacks
    print(f"eq job: copying {arguments.netlist} without {', '.join(arguments.remove_port) or 'no port'}")
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.remove_port:
        text = remove_ports(text, arguments.top, arguments.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # Copy the synthesis stages as hints
    hints = os.path.join(inputs, "stages")
    if not os.path.isdir(arguments.hints):
        sys.exit(f"eq job: no synthesis stages in {arguments.hints}")
    shutil.rmtree(hints, ignore_errors=True)
    shutil.copytree(arguments.hints, hints)

    # Take the reference's x as a don't-care where its findings name one, because a free x fails the proof
    with open(arguments.findings) as handle:
        findings = [line.split(None, 1) for line in handle if line.strip()]
    if any(kind == "stop" for kind, *_ in findings):
        sys.exit("eq job: the reference was not written")
    loose = [" ".join(finding).strip() for finding in findings if finding[0] in DONT_CARE_KINDS]
    for finding in loose:
        print(f"eq job: reference finding: {finding}")
    golden_x = "dont_care" if loose else "free"

    for library in arguments.liberty:
        if not os.path.isfile(library):
            sys.exit(f"eq job: no library {library}")
    constants = {}
    for constant in arguments.constant:
        name, value = constant.split("=")
        constants[name] = int(value)

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [%s]" % ", ".join(f"'{library}'" for library in arguments.liberty),
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(f"'{clock}'" for clock in arguments.clock),
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if constants:
        job.append("constants: {%s}" % ", ".join(f"{name}: {value}" for name, value in constants.items()))
    with open(os.path.join(arguments.dir, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")
    print(f"eq job: wrote {os.path.join(arguments.dir, 'job.yaml')} with golden_x {golden_x}")


if __name__ == "__main__":
    main()
