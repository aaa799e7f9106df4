#!/usr/bin/env python3
"""Scan shift simulation of the scanned tile netlist through both of its chains."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

CHECKS = pathlib.Path(__file__).resolve().parent
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(?:L|SL)\b")
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain lengths from the chain report of the scan stage."""
    lengths = {}
    for line in open(path):
        match = re.match(r"chain (\d+) \S+ \S+ (\d+)$", line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != [0, 1]:
        fail(f"{path} does not list chains 0 and 1")
    return lengths[0], lengths[1]


def cell_models(flow_home):
    folder = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = []
    for group in MODEL_FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} cell model in {folder}, found {len(found)}")
        models.append(found[0])
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scanned netlist (3_scan.v)")
    parser.add_argument("chains", help="chain report of the scan stage")
    parser.add_argument("--work", required=True, help="scratch folder for the simulation")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    args = parser.parse_args()

    tools = ("verilator", "make", "g++") if args.simulator == "verilator" else ("iverilog", "vvp")
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    if not os.path.isfile(args.netlist):
        fail(f"netlist {args.netlist} is missing")
    if not os.path.isfile(args.chains):
        fail(f"chain report {args.chains} is missing")
    models = cell_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    length0, length1 = read_chains(args.chains)

    # Every flop must be a scan flop, and every scan flop on a chain
    text = open(args.netlist).read()
    plain = len(re.findall(r"^\s*DFF\w+\s", text, re.M))
    scan = len(re.findall(r"^\s*SDF\w+\s", text, re.M))
    print(f"netlist: {scan} scan flops, {plain} other flops; chains of {length0} and {length1}")
    if plain:
        fail(f"{plain} flops are not scan flops")
    if scan != length0 + length1:
        fail(f"the chains hold {length0 + length1} flops, the netlist {scan}")
    if abs(length0 - length1) > 1:
        fail(f"chains of {length0} and {length1} flops differ by more than one")

    # The kit's models exist only in RVT, and the flavours differ only in timing.
    # Taps and other cells without pins have no model and are left out.
    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    netlist = work / "netlist.v"
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    netlist.write_text(CELL.sub(r"\1_ASAP7_75t_R", text))

    # Verilator runs the kit's gates with our own scan flop and clock gate
    # models. Icarus runs the kit's models alone, in about 15 minutes.
    tb = str(CHECKS / "scan_shift_tb.sv")
    if args.simulator == "verilator":
        models = [str(model) for model in models if "_SEQ_" not in model.name]
        build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
                 "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
                 "--Mdir", str(work / "obj"), "-CFLAGS", "-O1", "--output-split", "20000",
                 f"-GLENGTH0={length0}", f"-GLENGTH1={length1}",
                 tb, str(netlist), str(CHECKS / "scan_shift_cells.v")] + models
        run = [str(work / "obj" / "Vscan_shift_tb")]
    else:
        build = ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb",
                 f"-Pscan_shift_tb.LENGTH0={length0}", f"-Pscan_shift_tb.LENGTH1={length1}",
                 tb, str(netlist)] + [str(model) for model in models]
        run = ["vvp", "-n", str(work / "shift.vvp")]

    start = time.time()
    result = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(result.stdout)
    if result.returncode:
        print("\n".join(result.stdout.splitlines()[-20:]))
        fail(f"{build[0]} stopped with code {result.returncode}, see {work / 'build.log'}")
    built = time.time()

    result = subprocess.run(run, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (work / "run.log").write_text(result.stdout)
    print(result.stdout.rstrip())
    print(f"build {built - start:.0f} s, simulation {time.time() - built:.0f} s")
    if result.returncode or "SCAN SHIFT PASS" not in result.stdout.splitlines():
        fail("a chain did not shift the pattern through")
    print(f"PASS scan_shift: chains of {length0} and {length1} flops shift {length0 + 20} "
          f"and {length1 + 20} bits through")
    return 0


if __name__ == "__main__":
    sys.exit(main())
