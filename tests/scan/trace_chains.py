#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import json
import re
import sys

PARTITION = "mpa_partition"
PARTITION_CHAINS = 12
TOP_CHAINS = 24
FAB_CHAIN = 11

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^(DLL|DHL)x")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class TraceError(Exception):
    pass


def clean(name):
    return name.replace("\\", "").strip()


class Module:
    def __init__(self, name, body):
        self.name = name
        self.cells = body["cells"]
        self.ports = body["ports"]
        self.netnames = body["netnames"]
        self.port_of_bit = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                self.port_of_bit[bit] = (port, index, info["direction"])
        self.driver_of_bit = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    self.driver_of_bit[bit] = (cell_name, pin, index)

    def port_bits(self, port):
        if port not in self.ports:
            raise TraceError(f"{self.name} has no port {port}")
        return self.ports[port]["bits"]

    def net_name(self, bit):
        for name, info in self.netnames.items():
            if bit in info["bits"]:
                return name
        return str(bit)


class Tracer:
    def __init__(self, design, top):
        self.modules = {name: Module(name, body) for name, body in design["modules"].items()
                        if "cells" in body and not body.get("attributes", {}).get("blackbox")}
        if top not in self.modules:
            raise TraceError(f"the netlist has no module {top}")
        self.top = top
        self.chain_cache = {}

    # Follow a net back through buffers, inverters and clock gates to a port
    def port_behind(self, module, bit, depth=0):
        if depth > 200:
            raise TraceError(f"{module.name}: clock path too deep at {module.net_name(bit)}")
        if bit in module.port_of_bit:
            port, index, direction = module.port_of_bit[bit]
            if direction == "input":
                return port
        if bit not in module.driver_of_bit:
            return None
        cell_name, pin, index = module.driver_of_bit[bit]
        cell = module.cells[cell_name]
        kind = cell["type"]
        if BUFFER.match(kind) or INVERTER.match(kind):
            return self.port_behind(module, cell["connections"]["A"][0], depth + 1)
        if CLOCK_GATE.match(kind):
            return self.port_behind(module, cell["connections"]["CLK"][0], depth + 1)
        return None

    # Trace every chain of a module from its scan_out bits back to scan_in
    def chains(self, module_name):
        if module_name in self.chain_cache:
            return self.chain_cache[module_name]
        module = self.modules[module_name]
        outputs = module.port_bits("scan_out")
        result = []
        for chain, bit in enumerate(outputs):
            try:
                result.append(self.trace(module, chain, bit))
            except TraceError as error:
                result.append({"flops": [], "inversions": 0, "lockups": 0, "start": None, "error": str(error)})
        self.chain_cache[module_name] = result
        return result

    def trace(self, module, chain, bit):
        flops = []
        inversions = 0
        lockups = 0
        seen = set()
        while True:
            if bit in ("0", "1", "x", "z"):
                raise TraceError(f"{module.name} chain {chain}: reaches a constant {bit}")
            if bit in seen:
                raise TraceError(f"{module.name} chain {chain}: loops at net {module.net_name(bit)}")
            seen.add(bit)
            if bit in module.port_of_bit and module.port_of_bit[bit][2] == "input":
                port, start, _ = module.port_of_bit[bit]
                if port != "scan_in":
                    raise TraceError(f"{module.name} chain {chain}: starts at input {port}[{start}], not scan_in")
                break
            if bit not in module.driver_of_bit:
                raise TraceError(f"{module.name} chain {chain}: net {module.net_name(bit)} has no driver")
            cell_name, pin, index = module.driver_of_bit[bit]
            cell = module.cells[cell_name]
            kind = cell["type"]
            connections = cell["connections"]
            if SCAN_FLOP.match(kind):
                flops.append((clean(cell_name), module, connections["CLK"][0]))
                inversions += 1
                bit = connections["SI"][0]
            elif BUFFER.match(kind):
                bit = connections["A"][0]
            elif INVERTER.match(kind):
                inversions += 1
                bit = connections["A"][0]
            elif LOCKUP.match(kind):
                lockups += 1
                bit = connections["D"][0]
            elif kind in self.modules and pin == "scan_out":
                inner = self.chains(kind)[index]
                if "error" in inner:
                    raise TraceError(f"{module.name} chain {chain}: runs through {clean(cell_name)}, where {inner['error']}")
                if inner["start"] != index:
                    raise TraceError(f"{module.name} chain {chain}: runs through {clean(cell_name)} chain {index}, "
                                     f"which starts at scan_in[{inner['start']}]")
                prefix = clean(cell_name) + "/"
                clock_bits = {port: connections[port][0] for port in ("core_clk", "fab_clk") if port in connections}
                for name, clock in reversed(inner["flops"]):
                    flops.append((prefix + name, module, clock_bits.get(clock)))
                inversions += inner["inversions"]
                lockups += inner["lockups"]
                bit = connections["scan_in"][index]
            else:
                raise TraceError(f"{module.name} chain {chain}: passes through {clean(cell_name)} ({kind}) pin {pin}")
        flops.reverse()
        named = []
        for name, clock_module, clock_bit in flops:
            clock = None if clock_bit is None else self.port_behind(clock_module, clock_bit)
            named.append((name, clock))
        return {"flops": named, "inversions": inversions, "lockups": lockups, "start": start}

    # Count the scan flops of a module, its partitions included
    def scan_flops(self, module_name):
        module = self.modules[module_name]
        count = 0
        for cell in module.cells.values():
            if SCAN_FLOP.match(cell["type"]):
                count += 1
            elif cell["type"] in self.modules:
                count += self.scan_flops(cell["type"])
        return count

    def cell_types(self):
        used = {}
        for module in self.modules.values():
            for cell in module.cells.values():
                if cell["type"] in self.modules:
                    continue
                connected = any(len(bits) for bits in cell["connections"].values())
                used[cell["type"]] = used.get(cell["type"], False) or connected
        return used


def expected_clock(level, chain):
    if level == PARTITION:
        return "fab_clk" if chain == FAB_CHAIN else "core_clk"
    if chain < TOP_CHAINS:
        return "core_clk"
    return "fab_clk" if (chain - TOP_CHAINS) % PARTITION_CHAINS == FAB_CHAIN else "core_clk"


def read_chain_list(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = [field for field in re.split(r"[\s,]+", line.strip()) if field]
            if not fields or fields[0].startswith("#"):
                continue
            if not fields[0].isdigit():
                continue
            if len(fields) < 3 or not fields[1].isdigit():
                raise TraceError(f"{path}:{number}: expected chain, position, instance")
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, {})
            if position in chains[chain]:
                raise TraceError(f"{path}:{number}: chain {chain} position {position} listed twice")
            chains[chain][position] = clean(fields[2])
    return {chain: [entries[position] for position in sorted(entries)] for chain, entries in chains.items()}


def write_models(path, used, modelled):
    lines = ["// Generated by tests/scan/trace_chains.py for the scan shift check", ""]
    missing = []
    for kind in sorted(used):
        if kind in modelled:
            continue
        if CLOCK_GATE.match(kind):
            lines += [f"module {kind} (input CLK, input ENA, input SE, output GCLK);",
                      "  asap7_clock_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
                      "endmodule", ""]
        elif PHYSICAL.match(kind) and not used[kind]:
            lines += [f"module {kind};", "endmodule", ""]
        else:
            missing.append(kind)
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return missing


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("level", choices=[PARTITION, "pitta_mpa"])
    parser.add_argument("netlist_json")
    parser.add_argument("--chains-file", help="chain list written by the stitcher")
    parser.add_argument("--limit", type=int, default=500)
    parser.add_argument("--models", nargs="*", default=[], help="files whose modules model cells")
    parser.add_argument("--expected", required=True, help="hex file of lengths and inversions for the bench")
    parser.add_argument("--cells", required=True, help="Verilog file of generated cell models")
    arguments = parser.parse_args()

    with open(arguments.netlist_json) as stream:
        design = json.load(stream)
    tracer = Tracer(design, arguments.level)
    chain_count = PARTITION_CHAINS if arguments.level == PARTITION else TOP_CHAINS + 4 * PARTITION_CHAINS
    errors = []

    # Model the cells that Liberty leaves out
    modelled = set()
    for path in arguments.models:
        with open(path) as stream:
            modelled.update(re.findall(r"^\s*module\s+\\?([A-Za-z_][\w$]*)", stream.read(), re.M))
    missing = write_models(arguments.cells, tracer.cell_types(), modelled)
    for kind in missing:
        errors.append(f"no simulation model for cell {kind}")

    # Trace the chains
    outputs = len(tracer.modules[arguments.level].port_bits("scan_out"))
    if outputs != chain_count:
        errors.append(f"{arguments.level} has {outputs} scan outputs, expected {chain_count}")
    chains = tracer.chains(arguments.level)
    print(f"trace: {len(chains)} chains in {arguments.level}")

    # Check every chain's length and clock
    on_chains = {}
    rows = []
    for chain, info in enumerate(chains):
        names = [name for name, clock in info["flops"]]
        clocks = sorted({str(clock) for name, clock in info["flops"]})
        for name in names:
            on_chains[name] = on_chains.get(name, 0) + 1
        problems = []
        if "error" in info:
            problems.append(info["error"])
        elif info["start"] != chain:
            problems.append(f"starts at scan_in[{info['start']}]")
        if not names and "error" not in info:
            problems.append("no flop")
        if len(names) > arguments.limit:
            problems.append(f"over the limit of {arguments.limit}")
        if clocks != [expected_clock(arguments.level, chain)] and names:
            problems.append(f"clocked by {', '.join(clocks)}, expected {expected_clock(arguments.level, chain)}")
        rows.append((chain, len(names), info["inversions"], info["lockups"], ",".join(clocks), problems))
        for problem in problems:
            errors.append(problem if problem.startswith(f"{arguments.level} chain") else f"chain {chain}: {problem}")

    # Check that every scan flop is on exactly one chain
    total = tracer.scan_flops(arguments.level)
    twice = [name for name, count in on_chains.items() if count > 1]
    if twice:
        errors.append(f"{len(twice)} flops on more than one chain, first {twice[0]}")
    if len(on_chains) != total:
        errors.append(f"{total - len(on_chains)} of {total} scan flops are on no chain")
    print(f"trace: {len(on_chains)} of {total} scan flops on chains")

    # Compare with the stitcher's chain list
    listed = {}
    if arguments.chains_file:
        try:
            listed = read_chain_list(arguments.chains_file)
        except (OSError, TraceError) as error:
            errors.append(f"chain list: {error}")
        print(f"trace: comparing with {arguments.chains_file}, {len(listed)} chains listed")
        for chain, names in sorted(listed.items()):
            if chain >= len(chains):
                errors.append(f"chain list: chain {chain} is not in the netlist")
                continue
            traced = [name for name, clock in chains[chain]["flops"]]
            if traced == names:
                continue
            if len(traced) != len(names):
                errors.append(f"chain list: chain {chain} has {len(names)} flops, the netlist {len(traced)}")
                continue
            position = next(index for index, pair in enumerate(zip(traced, names)) if pair[0] != pair[1])
            errors.append(f"chain list: chain {chain} differs at position {position}: "
                          f"netlist {traced[position]}, list {names[position]}")
    else:
        print("trace: no chain list given, so the order is not compared")

    # Report the chains
    print(f"{'chain':>5} {'flops':>5} {'inversions':>10} {'lockups':>7}  clock")
    for chain, length, inversions, lockups, clocks, problems in rows:
        print(f"{chain:>5} {length:>5} {inversions:>10} {lockups:>7}  {clocks}")

    # Write the bench's expectations, as parity in bit 16 and length below
    with open(arguments.expected, "w") as stream:
        stream.write("// Generated by tests/scan/trace_chains.py\n")
        for chain, length, inversions, lockups, clocks, problems in rows:
            stream.write(f"{(inversions % 2) << 16 | length:05x}\n")

    for error in errors:
        print(f"trace: ERROR {error}")
    print(f"trace: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
