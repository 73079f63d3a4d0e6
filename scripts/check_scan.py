#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist through every chain."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
CLOCK_GATE = re.compile(r"__sdlclkp_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def plain(name):
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path, top):
        self.ports = []
        self.cells = {}
        self.drivers = {}
        self.alias = {}
        tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
        self.parse(tokens, top)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def parse(self, tokens, top):
        position = 0
        inside = False
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                inside = plain(tokens[position + 1]) == top
                position = tokens.index(";", position) + 1
                continue
            if not inside:
                position += 1
                continue
            end = tokens.index(";", position) if token != "endmodule" else position
            statement = tokens[position:end]
            position = end + 1
            if token == "endmodule":
                inside = False
            elif token in ("input", "output", "inout"):
                self.declare(statement)
            elif token == "assign":
                left, right = self.expression(statement[1:statement.index("=")]), \
                    self.expression(statement[statement.index("=") + 1:])
                for a, b in zip(left, right):
                    self.alias[a] = b
            elif token not in ("wire", "supply0", "supply1", "tri"):
                self.instance(statement)
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if pin.split("[")[0] in OUTPUT_PINS or pin.startswith("dout"):
                    self.drivers[self.net(net)] = (name, pin)

    def declare(self, statement):
        direction = statement[0]
        width = 1
        rest = statement[1:]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            width = abs(high - low) + 1
            rest = rest[5:]
        for name in rest:
            if name != ",":
                self.ports.append((direction, plain(name), width))

    def expression(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            name = plain(token)
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                name = f"{name}[{tokens[position + 2]}]"
                position += 3
            bits.append(name)
            position += 1
        return bits

    def instance(self, statement):
        master, name = statement[0], plain(statement[1])
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 3
                cursor = start
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    cursor += 1
                bits = self.expression(statement[start:cursor])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                position = cursor + 1
            else:
                position += 1
        self.cells[name] = {"master": master, "pins": pins}

    def driver(self, net):
        return self.drivers.get(self.net(net))

    def through_buffers(self, net):
        """Follows a net back through buffers and inverters; returns the net and the number of inversions."""
        inversions = 0
        while True:
            found = self.driver(net)
            if not found:
                return self.net(net), inversions
            cell = self.cells[found[0]]
            if BUFFER.search(cell["master"]):
                net = cell["pins"]["A"]
            elif INVERTER.search(cell["master"]):
                net = cell["pins"]["A"]
                inversions += 1
            else:
                return self.net(net), inversions

    def clock_root(self, net):
        while True:
            net = self.net(net)
            found = self.driver(net)
            if not found:
                return net
            cell = self.cells[found[0]]
            if BUFFER.search(cell["master"]) or INVERTER.search(cell["master"]):
                net = cell["pins"]["A"]
            elif CLOCK_GATE.search(cell["master"]):
                net = cell["pins"]["CLK"]
            else:
                return f"{found[0]}/{found[1]}"


def trace(netlist, chain):
    """Returns the flops of a chain from scan_in to scan_out, the inversions, and a fault or None."""
    net, inversions = netlist.through_buffers(f"scan_out[{chain}]")
    flops = []
    seen = set()
    while True:
        found = netlist.driver(net)
        if not found:
            break
        name, pin = found
        cell = netlist.cells[name]
        if not SCAN_FLOP.search(cell["master"]) or pin not in ("Q", "Q_N"):
            return flops, inversions, f"scan_out[{chain}] traces back to {name}/{pin} ({cell['master']})"
        if name in seen:
            return flops, inversions, f"chain {chain} loops at {name}"
        seen.add(name)
        flops.insert(0, name)
        inversions += pin == "Q_N"
        if "SCD" not in cell["pins"]:
            return flops, inversions, f"{name}/SCD is not connected"
        net, more = netlist.through_buffers(cell["pins"]["SCD"])
        inversions += more
    if net != f"scan_in[{chain}]":
        return flops, inversions, f"chain {chain} begins at net {net}, not scan_in[{chain}]"
    if not flops:
        return flops, inversions, f"chain {chain} holds no flip-flop"
    return flops, inversions, None


def read_chain_list(path):
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit():
            continue
        chain, order, name = int(fields[0]), int(fields[1]), plain(fields[2])
        chains[chain].append((order, name))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list (chain order flop), compared with the traced chains")
    parser.add_argument("--top", default="sic_top")
    parser.add_argument("--work", help="simulation folder, by default check_scan beside the netlist")
    parser.add_argument("--sync", default="*sync_stage1*",
                        help="name pattern of synchronizer first stages, which must not end a chain")
    parser.add_argument("--hold", action="append", default=[],
                        help="input held during shift, NAME=VALUE (resets inactive by default)")
    arguments = parser.parse_args()

    started = time.time()
    netlist = Netlist(arguments.netlist, arguments.top)
    inputs = {name: width for direction, name, width in netlist.ports if direction == "input"}
    outputs = {name: width for direction, name, width in netlist.ports if direction != "input"}
    if "scan_in" not in inputs or "scan_out" not in outputs:
        print(f"FAIL: {arguments.top} has no scan_in and scan_out ports")
        return 1
    count = inputs["scan_in"]
    faults = []

    # chains traced from the netlist, with their clocks and scan enables
    chains = {}
    clocks = {}
    for chain in range(count):
        flops, inversions, fault = trace(netlist, chain)
        if fault:
            faults.append(fault)
            continue
        roots = set()
        for name in flops:
            pins = netlist.cells[name]["pins"]
            roots.add(netlist.clock_root(pins.get("CLK", pins.get("CLK_N", ""))))
            enable, _ = netlist.through_buffers(pins.get("SCE", ""))
            if enable != "scan_en":
                faults.append(f"{name}/SCE comes from {enable}, not scan_en")
        if len(roots) != 1 or next(iter(roots)) not in inputs:
            faults.append(f"chain {chain} is clocked from {', '.join(sorted(roots))}")
            continue
        if fnmatch.fnmatchcase(flops[-1], arguments.sync):
            faults.append(f"chain {chain} ends on the synchronizer first stage {flops[-1]}")
        chains[chain] = (flops, inversions % 2)
        clocks[chain] = next(iter(roots))
        print(f"chain {chain}: {len(flops)} flops on {clocks[chain]}"
              f"{', inverted' if inversions % 2 else ''}, {flops[0]} to {flops[-1]}")
    for name, cell in netlist.cells.items():
        if CLOCK_GATE.search(cell["master"]):
            enable, _ = netlist.through_buffers(cell["pins"].get("SCE", ""))
            if enable != "scan_en":
                faults.append(f"clock gate {name}/SCE comes from {enable}, not scan_en")
    flop_count = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.search(cell["master"]))
    on_chains = sum(len(flops) for flops, _ in chains.values())
    print(f"{on_chains} of {flop_count} scan flip-flops on {len(chains)} chains")
    if on_chains != flop_count:
        faults.append(f"{flop_count - on_chains} scan flip-flops are on no chain")

    if arguments.chains:
        listed = read_chain_list(arguments.chains)
        for chain in range(count):
            if chain in chains and listed.get(chain) != chains[chain][0]:
                faults.append(f"chain {chain} differs from {arguments.chains} "
                              f"({len(listed.get(chain, []))} listed, {len(chains[chain][0])} traced)")
    for fault in faults:
        print(f"FAIL: {fault}")
    if len(chains) < count:
        return 1

    # testbench header: clocks, held inputs, chain lengths and the design
    work = Path(arguments.work or Path(arguments.netlist).parent / "check_scan").resolve()
    work.mkdir(parents=True, exist_ok=True)
    held = {"test_mode": "test_mode", "scan_en": "scan_en", "scan_in": "scan_in"}
    for name in inputs:
        if re.search(r"rst_n$|reset_n$", name):
            held[name] = "1'b1"
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = value
    clock_ports = sorted(set(clocks.values()))
    lines = []
    for index, port in enumerate(clock_ports):
        # the clocks are skewed by a quarter period, since they are asynchronous in test too
        lines.append(f"logic {port} = 1'b0;")
        lines.append(f"initial begin #({index} * HALF_PERIOD / 2); forever #(HALF_PERIOD) {port} = ~{port}; end")
    for chain in range(count):
        lines.append(f"assign chain_clock[{chain}] = {clocks[chain]};")
    lines.append("initial begin")
    for chain in range(count):
        flops, inverted = chains[chain]
        lines.append(f"  length[{chain}] = {len(flops)};")
        lines.append(f"  invert[{chain}] = {inverted};")
    lines.append("end")
    connections = []
    for name, width in inputs.items():
        if name in clock_ports:
            connections.append(f".{name}({name})")
        else:
            connections.append(f".{name}({held.get(name, f'{width}' + chr(39) + 'd0')})")
    for name in outputs:
        connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
    lines.append(f"{arguments.top} dut (")
    lines.append("  " + ",\n  ".join(connections))
    lines.append(");")
    (work / "check_scan_dut.svh").write_text("\n".join(lines) + "\n")

    # macro models without their access messages, with the memory declared ahead of its first use for Icarus
    pdk = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref"
    cells = pdk / "sky130_fd_sc_hd" / "verilog"
    models = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    masters = {cell["master"] for cell in netlist.cells.values()}
    for model in sorted((pdk / "sky130_sram_macros" / "verilog").glob("*.v")):
        if model.stem in masters:
            quiet = work / model.name
            text = re.sub(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", model.read_text())
            memory = re.search(r"^\s*reg\s*\[DATA_WIDTH-1:0\]\s*mem\s*\[[^;]*;\s*$", text, re.M)
            if memory:
                text = text.replace(memory.group(0), "")
                text = re.sub(r"^(\s*reg\s+csb0_reg;)", lambda found: memory.group(0).strip() + "\n" + found.group(1),
                              text, count=1, flags=re.M)
            quiet.write_text(text)
            models.append(quiet)

    # flops get a unit delay and the clock tree none, so that no flop sees its neighbour's new state in the
    # edge that launched it
    testbench = Path(__file__).resolve().with_name("check_scan.sv")
    binary = work / "check_scan.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-I", str(work), "-s", "check_scan_tb",
               "-o", str(binary)] + [str(model) for model in models] + [arguments.netlist, str(testbench)]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        print("FAIL: the netlist does not compile")
        return 1
    compile_seconds = time.time() - started
    simulated = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, cwd=work)
    (work / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    results = [line for line in simulated.stdout.splitlines() if line.startswith(("chain ", "RESULT"))]
    print("\n".join(results))
    print(f"compile {compile_seconds:.0f} s, simulation {time.time() - started - compile_seconds:.0f} s")
    if simulated.returncode != 0 or "RESULT PASS" not in simulated.stdout:
        print("FAIL: scan shift mismatch")
        return 1
    if faults:
        print(f"check_scan: {len(faults)} faults")
        return 1
    print("check_scan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
