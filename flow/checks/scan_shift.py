#!/usr/bin/env python3
"""Scan check of a scanned netlist, tile or top: the chains' structure against the
chain report, then a shift simulation through every chain."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

CHECKS = pathlib.Path(__file__).resolve().parent
ROOT = CHECKS.parent.parent
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(?:L|SL)\b")
MODEL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MEMORY_MODELS = ("fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCK_PATH = re.compile(r"^(BUF|HB|INV|ICG)")

# Tile chains as the tile model holds them, one flop each
TILE_MODEL_LENGTH = 1


class CheckFailed(Exception):
    pass


def read_chains(path):
    """Chains by scan bit, each with its length, clock and flops, and the flops
    left off the chains, from the chain report of the scan stage."""
    chains = {}
    unscanned = []
    current = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip():
            continue
        match = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\S+)$", text)
        if match:
            bit, in_bit, out_bit, length, clock = match.groups()
            if not bit == in_bit == out_bit or int(bit) in chains:
                raise CheckFailed(f"{path}:{number}: chain {bit} is listed twice or on other pins")
            current = chains[int(bit)] = {"length": int(length), "clock": clock, "flops": []}
            continue
        # The database escapes brackets in names, and the netlist does not
        match = re.match(r"  (\S+)$", text)
        if match and current is not None:
            current["flops"].append(match.group(1).replace("\\", ""))
            continue
        match = re.match(r"unscanned (\S+)$", text)
        if match:
            unscanned.append(match.group(1).replace("\\", ""))
            current = None
            continue
        raise CheckFailed(f"{path}:{number}: line not understood: {text}")
    if not chains:
        raise CheckFailed(f"{path} lists no chains")
    for bit, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise CheckFailed(f"chain {bit} gives {chain['length']} flops and lists {len(chain['flops'])}")
    return chains, unscanned


def name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def split_top(text, separator):
    """Splits at separators outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in (part.strip() for part in parts) if part]


class Netlist:
    """Instances, pins and nets of a flat netlist from OpenROAD's write_verilog."""

    def __init__(self, text):
        self.module = None
        self.ports = {}
        self.bus_widths = {}
        self.instances = {}
        self.aliases = {}
        for statement in self.statements(text):
            self.read_statement(statement)
        if self.module is None:
            raise CheckFailed("the netlist holds no module")
        self.drivers = {}
        self.loads = {}
        for inst, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.drivers.setdefault(net, []).append((inst, pin))
                else:
                    self.loads.setdefault(net, []).append((inst, pin))

    @staticmethod
    def statements(text):
        statement = []
        for line in text.splitlines():
            stripped = line.strip()
            if not stripped or stripped.startswith("//"):
                continue
            statement.append(stripped)
            if stripped.endswith(";") or stripped == "endmodule":
                yield " ".join(statement)
                statement = []

    def read_statement(self, statement):
        word = statement.split(None, 1)[0]
        if word == "module":
            self.module = statement.split()[1].split("(")[0]
        elif word in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(?:\[(\d+):(\d+)\]\s+)?(.+);$", statement)
            direction, high, low, port = match.groups()
            port = name(port)
            self.ports[port] = direction
            if high is not None:
                self.bus_widths[port] = (int(high), int(low))
        elif word == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$", statement)
            left, right = name(match.group(1)), name(match.group(2))
            self.aliases.setdefault(left, set()).add(right)
            self.aliases.setdefault(right, set()).add(left)
        elif word not in KEYWORDS:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*;$", statement)
            if not match:
                raise CheckFailed(f"netlist statement not understood: {statement[:120]}")
            master, inst, body = match.groups()
            pins = {}
            for connection in split_top(body, ","):
                pin_match = re.match(r"\.(\\\S+|\w+)\s*\((.*)\)$", connection)
                if not pin_match:
                    raise CheckFailed(f"connection not understood on {name(inst)}: {connection}")
                pin, net = name(pin_match.group(1)), pin_match.group(2).strip()
                if net.startswith("{"):
                    bits = split_top(net[1:-1], ",")
                    for index, bit_net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit_net)
                else:
                    pins[pin] = self.net(net)
            self.instances[name(inst)] = (master, pins)

    @staticmethod
    def net(text):
        text = text.strip()
        if not text or re.match(r"\d+'[bh]", text):
            return None
        return name(text)

    def is_output(self, master, pin):
        if master == "hsr_tile":
            return pin.split("[")[0] in TILE_OUTPUTS
        if master in MEMORY_MODELS:
            return pin.split("[")[0] in ("rd_out", "rdata_out")
        return pin in OUTPUT_PINS

    def master(self, inst):
        return self.instances[inst][0]

    def pin_net(self, inst, pin):
        return self.instances[inst][1].get(pin)

    def port_of(self, net, direction):
        """The port of the given direction that is the net or one of its aliases."""
        seen, todo = set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            base = re.sub(r"\[\d+\]$", "", net)
            if self.ports.get(net) == direction or (base in self.bus_widths and self.ports.get(base) == direction):
                return net
            todo += self.aliases.get(net, ())
        return None

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def back(self, net, allowed, limit=64):
        """The start of a net's driver path through the allowed cells, as a
        port's name or an instance and pin, or None where the path ends open."""
        for _ in range(limit):
            port = self.port_of(net, "input")
            if port:
                return ("port", port)
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            master = self.master(inst)
            if not allowed.match(master):
                return ("pin", inst, pin)
            net = self.pin_net(inst, "CLK" if master.startswith("ICG") else "A")
            if net is None:
                return None
        return None

    def forward_to_ports(self, net):
        """The output ports that a net reaches through buffers alone."""
        ports, todo, seen = set(), [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            port = self.port_of(net, "output")
            if port:
                ports.add(port)
            for inst, pin in self.loads.get(net, []):
                if BUFFER.match(self.master(inst)) and pin == "A":
                    todo.append(self.pin_net(inst, "Y"))
        return ports

    def forward_to_scan_inputs(self, net):
        """The flops whose SI pin a net reaches through buffers alone."""
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if pin == "SI" and self.master(inst).startswith("SDF"):
                    found.append(inst)
                elif BUFFER.match(self.master(inst)) and pin == "A":
                    todo.append(self.pin_net(inst, "Y"))
        return found

    def forward_to_flops(self, net, flops):
        """The flops whose D pin a net reaches through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst in flops and pin == "D":
                    found.append(inst)
                elif PASS_THROUGH.match(self.master(inst)) and pin == "A":
                    todo.append(self.pin_net(inst, "Y"))
        return found


TILE_OUTPUTS = {"pair_credit", "pair_issued", "pair_flushed", "fill_req", "fill_req_fill", "fill_req_mt",
                "fill_req_buffer", "evict_valid", "evict_pair", "evict_mt", "evict_buffer", "evict_data",
                "scan_out"}


def check_structure(netlist, chains, unscanned):
    """Flops, clocks, chain ends, clock gates and tile scan pins. Returns the
    length of every scan bit for the simulation."""
    flops = {inst: master for inst, (master, _) in netlist.instances.items() if re.match(r"(SDF|DFF)", master)}
    scan = {inst for inst, master in flops.items() if master.startswith("SDF")}
    plain = set(flops) - scan
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    print(f"netlist {netlist.module}: {len(scan)} scan flops, {len(plain)} other flops; "
          + ", ".join(f"chain {bit} {chain['length']} on {chain['clock']}" for bit, chain in sorted(chains.items())))

    # Every scan flop on exactly one chain, and every other flop a synchroniser's
    if len(listed) != len(set(listed)):
        raise CheckFailed("a flop is listed on more than one chain")
    if set(listed) != scan:
        missing, extra = scan - set(listed), set(listed) - scan
        raise CheckFailed(f"{len(missing)} scan flops are on no chain and {len(extra)} chain members "
                          f"are not scan flops (e.g. {sorted(missing | extra)[:3]})")
    synchronisers = {}
    for net in netlist.loads:
        match = re.match(r"(.*sync)\.stage1$", net)
        if not match:
            continue
        start = netlist.back(net, PASS_THROUGH)
        if not start or start[0] != "pin" or start[1] not in flops:
            raise CheckFailed(f"no flop drives {net}")
        second = netlist.forward_to_flops(net, flops)
        if len(second) != 1:
            raise CheckFailed(f"{net} reaches {len(second)} second stages")
        synchronisers[match.group(1)] = (start[1], second[0])
    synchroniser_flops = {flop for pair in synchronisers.values() for flop in pair}
    if plain != set(unscanned):
        raise CheckFailed(f"the netlist has {len(plain)} flops that are not scan flops, "
                          f"the chain report {len(unscanned)}")
    if plain - synchroniser_flops:
        raise CheckFailed(f"flops off the chains that are not synchroniser flops: {sorted(plain - synchroniser_flops)[:5]}")
    if synchroniser_flops & scan:
        raise CheckFailed(f"synchroniser flops on a chain: {sorted(synchroniser_flops & scan)}")
    if synchronisers:
        print(f"synchronisers: {len(synchronisers)}, their {len(synchroniser_flops)} flops off the chains")

    # Each chain walked from its scan input, one clock a chain, and no chain
    # that ends on a synchroniser's first stage
    first_stages = {pair[0] for pair in synchronisers.values()}
    for bit, chain in sorted(chains.items()):
        for flop in chain["flops"]:
            start = netlist.back(netlist.pin_net(flop, "CLK"), CLOCK_PATH)
            if not start or start[0] != "port" or start[1] != chain["clock"]:
                raise CheckFailed(f"chain {bit} flop {flop} is clocked from {start}, not {chain['clock']}")
        walked = []
        following = netlist.forward_to_scan_inputs(f"scan_in[{bit}]")
        while len(following) == 1 and len(walked) <= len(chain["flops"]):
            walked.append(following[0])
            following = netlist.forward_to_scan_inputs(netlist.pin_net(following[0], "QN"))
        if walked != chain["flops"]:
            index = next((i for i, (a, b) in enumerate(zip(walked, chain["flops"])) if a != b),
                         min(len(walked), len(chain["flops"])))
            raise CheckFailed(f"chain {bit} in the netlist leaves the chain report at flop {index}: "
                              f"{len(walked)} flops walked from scan_in[{bit}], {len(chain['flops'])} listed")
        last = chain["flops"][-1]
        if netlist.forward_to_ports(netlist.pin_net(last, "QN")) != {f"scan_out[{bit}]"}:
            raise CheckFailed(f"the last flop of chain {bit}, {last}, does not reach scan_out[{bit}] through buffers")
        if last in first_stages:
            raise CheckFailed(f"chain {bit} ends on a synchroniser's first stage, {last}")
    print("chains: as listed from scan_in to scan_out, one clock each, none ending on a synchroniser")

    # Clock gates forced open by scan_en
    gates = [inst for inst, (master, _) in netlist.instances.items() if master.startswith("ICG")]
    for gate in gates:
        start = netlist.back(netlist.pin_net(gate, "SE"), BUFFER)
        if start != ("port", "scan_en"):
            raise CheckFailed(f"clock gate {gate} has its SE pin on {start}, not scan_en")
    print(f"clock gates: {len(gates)}, every SE pin on scan_en through buffers")

    # Tile chains: tile t's pins scan_in[j] and scan_out[j] on the top's bit 2t + j
    lengths = {bit: chain["length"] for bit, chain in chains.items()}
    tiles = sorted(inst for inst, (master, _) in netlist.instances.items() if master == "hsr_tile")
    for tile in tiles:
        number = re.search(r"(\d+)$", tile)
        if not number:
            raise CheckFailed(f"tile {tile} has no number")
        number = int(number.group(1))
        for pin in range(2):
            bit = 2 * number + pin
            start = netlist.back(netlist.pin_net(tile, f"scan_in[{pin}]"), BUFFER)
            if start != ("port", f"scan_in[{bit}]"):
                raise CheckFailed(f"{tile} scan_in[{pin}] is fed from {start}, not scan_in[{bit}]")
            ports = netlist.forward_to_ports(netlist.pin_net(tile, f"scan_out[{pin}]"))
            if ports != {f"scan_out[{bit}]"}:
                raise CheckFailed(f"{tile} scan_out[{pin}] reaches {sorted(ports)}, not scan_out[{bit}]")
            if bit in lengths:
                raise CheckFailed(f"scan bit {bit} is both a top chain and {tile}'s")
            lengths[bit] = TILE_MODEL_LENGTH
    if tiles:
        print(f"tiles: {len(tiles)}, each scan_in[j] and scan_out[j] on the top's bit 2t + j through buffers")

    width = netlist.bus_widths.get("scan_in", (0, 0))[0] + 1
    if sorted(lengths) != list(range(width)):
        raise CheckFailed(f"scan bits {sorted(set(range(width)) - set(lengths))} have no chain")
    return [lengths[bit] for bit in range(width)]


def cell_models(flow_home):
    folder = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    models = []
    for group in MODEL_FILES:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckFailed(f"expected one {group} cell model in {folder}, found {len(found)}")
        models.append(found[0])
    return models


def simulate(text, module, lengths, work, simulator):
    """Builds and runs the shift testbench, which must pass every chain."""
    models = cell_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # The kit's models exist only in RVT, and the flavours differ only in timing.
    # Taps and other cells without pins have no model and are left out.
    netlist = work / "netlist.v"
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.M)
    netlist.write_text(CELL.sub(r"\1_ASAP7_75t_R", text))
    cases = "".join(f"        {bit}: return {length};\n" for bit, length in enumerate(lengths))
    (work / "scan_chains.svh").write_text(
        f"localparam int WIDTH = {len(lengths)};\n"
        f"localparam int MOST = {max(lengths)};\n\n"
        "function automatic int chain_length(input int bit_index);\n"
        "    case (bit_index)\n"
        f"{cases}"
        "        default: return 0;\n"
        "    endcase\n"
        "endfunction\n")
    sources = [str(netlist)]
    defines = []
    if module == "hsr_top":
        sources.append(str(CHECKS / "scan_shift_tile.v"))
        sources += [str(ROOT / "tb/models" / f"{memory}.v") for memory in MEMORY_MODELS]
        defines.append("SCAN_TOP")
    elif module != "hsr_tile":
        raise CheckFailed(f"no testbench for module {module}")

    # Verilator runs the kit's gates with our own flop and clock gate models.
    # Icarus runs the kit's models alone, in about 12 minutes for the tile.
    tb = str(CHECKS / "scan_shift_tb.sv")
    if simulator == "verilator":
        models = [str(model) for model in models if "_SEQ_" not in model.name]
        build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
                 "--timescale", "1ns/10ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING",
                 "--Mdir", str(work / "obj"), "-CFLAGS", "-O1", "--output-split", "20000", f"-I{work}"]
        build += [f"+define+{define}" for define in defines]
        build += [tb] + sources + [str(CHECKS / "scan_shift_cells.v")] + models
        run = [str(work / "obj" / "Vscan_shift_tb")]
    else:
        build = ["iverilog", "-g2012", "-o", str(work / "shift.vvp"), "-s", "scan_shift_tb", "-I", str(work)]
        build += [f"-D{define}" for define in defines]
        build += [tb] + sources + [str(model) for model in models]
        run = ["vvp", "-n", str(work / "shift.vvp")]

    start = time.time()
    result = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "build.log").write_text(result.stdout)
    if result.returncode:
        print("\n".join(result.stdout.splitlines()[-20:]))
        raise CheckFailed(f"{build[0]} stopped with code {result.returncode}, see {work / 'build.log'}")
    built = time.time()

    result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / "run.log").write_text(result.stdout)
    print(result.stdout.rstrip())
    print(f"build {built - start:.0f} s, simulation {time.time() - built:.0f} s")
    if result.returncode or "SCAN SHIFT PASS" not in result.stdout.splitlines():
        raise CheckFailed("a chain did not shift the pattern through")


def check(text, chains, unscanned, work, simulator):
    netlist = Netlist(text)
    lengths = check_structure(netlist, chains, unscanned)
    simulate(text, netlist.module, lengths, work, simulator)
    return lengths


# Self-test mutants: one cut in a chain of the block's own, and at the top one
# cut between a scan port and a tile
def mutants(text, chains):
    bit, chain = sorted(chains.items())[0]
    middle = chain["flops"][len(chain["flops"]) // 2]
    plain_name = re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", middle)
    pattern = re.compile(r"(\s" + re.escape(middle if plain_name else f"\\{middle} ")
                         + r"\s*\([^;]*?\.SI\()([^)]*)(\))", re.S)
    cut, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise CheckFailed(f"self-test could not find the SI pin of {middle}")
    yield f"chain {bit} cut at {middle}", cut

    buffer = re.search(r"\s(BUF\w+)\s+(\S+)\s*\(\.A\(scan_in\[5\]\)", text)
    if buffer:
        yield "scan_in[5] cut from its tile", text.replace(buffer.group(0), buffer.group(0).replace("scan_in[5]", "1'b0"), 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scanned netlist (3_scan.v)")
    parser.add_argument("chains", help="chain report of the scan stage")
    parser.add_argument("--work", required=True, help="scratch folder for the simulation")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--selftest", action="store_true",
                        help="check copies of the netlist with a chain cut, each of which must fail")
    args = parser.parse_args()

    try:
        tools = ("verilator", "make", "g++") if args.simulator == "verilator" else ("iverilog", "vvp")
        for tool in tools:
            if shutil.which(tool) is None:
                raise CheckFailed(f"{tool} is not on PATH")
        if not os.path.isfile(args.netlist):
            raise CheckFailed(f"netlist {args.netlist} is missing")
        if not os.path.isfile(args.chains):
            raise CheckFailed(f"chain report {args.chains} is missing")
        chains, unscanned = read_chains(args.chains)
        text = open(args.netlist).read()

        if not args.selftest:
            lengths = check(text, chains, unscanned, pathlib.Path(args.work), args.simulator)
            own = ", ".join(f"{bit} ({chain['length']} flops)" for bit, chain in sorted(chains.items()))
            links = len(lengths) - len(chains)
            print(f"PASS scan_shift: chains {own}" + (f" and {links} tile links" if links else "")
                  + f" shift {sum(lengths) + 20 * len(lengths)} bits through")
            return 0

        # Every mutant must fail both the structural check and the simulation,
        # which runs with the lengths of the unchanged netlist
        lengths = check_structure(Netlist(text), chains, unscanned)
        total = 0
        missed = []
        for label, mutant in mutants(text, chains):
            total += 1
            print(f"-- mutant {total}: {label}")
            for part in ("structure", "simulation"):
                try:
                    if part == "structure":
                        check_structure(Netlist(mutant), chains, unscanned)
                    else:
                        simulate(mutant, Netlist(mutant).module, lengths,
                                 pathlib.Path(args.work) / f"mutant{total}", args.simulator)
                    missed.append(f"{part} of mutant {total}")
                    print(f"{part}: not caught")
                except CheckFailed as failure:
                    print(f"{part}: caught, {failure}")
        if missed:
            raise CheckFailed(f"self-test: {', '.join(missed)} passed")
        print(f"PASS scan_shift self-test: {total} mutant{'' if total == 1 else 's'}, each failing the structural check and the simulation")
        return 0
    except CheckFailed as failure:
        print(f"FAIL scan_shift: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
