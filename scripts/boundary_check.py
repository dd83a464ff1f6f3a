#!/usr/bin/env python3
# Partition boundary registers

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

PARTITIONS = 4
REGISTERS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
BLACKBOXES = {
    "mpa_partition": "rtl/partition/mpa_partition.sv",
    "ICGx1_ASAP7_75t_R": "tests/fourstate/icg_model.v",
    "fakeram7_64x256": "rtl/models/fakeram7_64x256.sv",
    "fakeram_256x128": "rtl/models/fakeram_256x128.sv",
    "fakeram_256x64": "rtl/models/fakeram_256x64.sv",
}
FILL_INPUTS = ["fill_valid", "fill_data", "fill_type", "fill_last", "fill_error"]


def fail(message):
    print(f"boundary_check: FAIL, {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Check that each partition's fill and configuration pins meet registers placed for that "
        "partition alone, as the partition's interface budgets assume.")
    parser.add_argument("--root", default=None, help="check the RTL of another tree, such as a patched copy")
    parser.add_argument("--fault", action="store_true",
                        help="plant tests/cases/boundary_fault/shared_config.patch in a scratch copy and expect a failure")
    return parser.parse_args()


def write_stubs(tree, path):
    # Cut each blackbox down to its port list
    stubs = []
    for name, source in BLACKBOXES.items():
        text = open(os.path.join(tree, source)).read()
        start = text.find(f"module {name}")
        end = text.find(");", start)
        if start < 0 or end < 0:
            fail(f"no port list of {name} in {source}")
        stubs.append(text[start:end + 2] + "\nendmodule\n")
    with open(path, "w") as handle:
        handle.write("\n".join(stubs))


def elaborate(tree, work):
    # Flatten the top with the partitions, SRAMs and clock gates as blackboxes
    os.makedirs(work, exist_ok=True)
    stubs = os.path.join(work, "stubs.sv")
    write_stubs(tree, stubs)
    design = json.load(open(os.path.join(tree, "design.json")))
    files = []
    for pattern in design["files"]:
        if pattern.startswith("rtl/partition"):
            continue
        matches = sorted(glob.glob(os.path.join(tree, pattern)))
        if not matches:
            fail(f"no file matches {pattern}")
        files += matches
    files.insert(1, stubs)
    netlist = os.path.join(work, "top.json")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --empty-blackboxes --top pitta_mpa {' '.join(files)}\n")
        handle.write("hierarchy -top pitta_mpa\nproc\nflatten\n")
        handle.write("delete t:$check t:$assert t:$print\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(work, "yosys.log")
    print(f"boundary_check: elaborating {tree} with Yosys, log in {log}")
    result = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(netlist):
        fail(f"Yosys stopped with status {result.returncode}, see {log}")
    return json.load(open(netlist))["modules"]["pitta_mpa"]


def cell_path(name):
    # Strip Yosys's decoration from a flattened cell name
    return re.sub(r"\$\d+$", "", re.sub(r"^\$(driver\$)?", "", name))


def build_graph(module):
    drivers = {}
    sinks = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[port] == "output":
                    drivers[bit] = (name, port)
                else:
                    sinks.setdefault(bit, []).append((name, port))
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if not isinstance(bit, int):
                continue
            if port["direction"] == "input":
                drivers[bit] = (f"port {name}", name)
            else:
                sinks.setdefault(bit, []).append((f"port {name}", name))
    return drivers, sinks


def is_endpoint(module, name):
    if name.startswith("port "):
        return True
    kind = module["cells"][name]["type"]
    return kind in REGISTERS or kind == "$memwr_v2" or not kind.startswith("$")


def partition_pin(module, index, pin):
    cell = module["cells"].get(f"u_partition{index}")
    if cell is None or cell["type"] != "mpa_partition":
        fail(f"no partition instance u_partition{index}")
    bits = cell["connections"].get(pin)
    if not bits:
        fail(f"u_partition{index} has no pin {pin}")
    return bits


def check_inputs(module, drivers, index, pins, allowed, tied_allowed=False):
    # Every bit must come straight from a register of the allowed scope, or be
    # tied where the partition reads nothing of it
    problems = []
    count = 0
    for pin in pins:
        for bit in partition_pin(module, index, pin):
            count += 1
            if not isinstance(bit, int):
                if not tied_allowed:
                    problems.append(f"{pin} tied to {bit}")
                continue
            driver = drivers.get(bit)
            if driver is None:
                problems.append(f"{pin} has no driver")
                continue
            name = driver[0]
            if name.startswith("port ") or module["cells"][name]["type"] not in REGISTERS:
                problems.append(f"{pin} driven by {cell_path(name)} ({module['cells'].get(name, {}).get('type', 'port')})")
            elif not cell_path(name).startswith(allowed):
                problems.append(f"{pin} driven by register {cell_path(name)}")
    return count, problems


def check_outputs(module, drivers, sinks, index, pin, allowed):
    # Every register, clock gate or port that the pin reaches must lie in the allowed scope
    bits = partition_pin(module, index, pin)
    seen = set()
    frontier = [bit for bit in bits if isinstance(bit, int)]
    endpoints = set()
    while frontier:
        bit = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for name, port in sinks.get(bit, []):
            if is_endpoint(module, name):
                endpoints.add(name)
                continue
            for out_port, out_bits in module["cells"][name]["connections"].items():
                if module["cells"][name]["port_directions"][out_port] == "output":
                    frontier += [out_bit for out_bit in out_bits if isinstance(out_bit, int)]
    problems = [f"{pin} reaches {cell_path(name)}" for name in sorted(endpoints) if not cell_path(name).startswith(allowed)]
    return len(endpoints), problems


def check(tree, work):
    module = elaborate(tree, work)
    drivers, sinks = build_graph(module)
    failures = 0
    for index in range(PARTITIONS):
        fill_scope = f"u_distributor.g_partition[{index}].u_fill_buffer."
        counter_scope = f"u_distributor.free_contexts[{index}]"
        checks = [
            ("fill inputs", check_inputs(module, drivers, index, FILL_INPUTS, fill_scope)),
            ("cfg_word", check_inputs(module, drivers, index, ["cfg_word"], f"g_config[{index}].u_config_copy.", True)),
            ("fill_ready", check_outputs(module, drivers, sinks, index, "fill_ready", fill_scope)),
            ("fill_release", check_outputs(module, drivers, sinks, index, "fill_release", counter_scope)),
        ]
        for label, (count, findings) in checks:
            problems = sorted(set(findings))
            status = "ok" if not findings else f"{len(findings)} outside the partition's own registers"
            print(f"boundary_check: u_partition{index} {label}: {count} bits or endpoints, {status}")
            for problem in problems[:6]:
                print(f"  {problem}")
            if len(problems) > 6:
                print(f"  and {len(problems) - 6} more")
            failures += len(findings)
    return failures


def main():
    arguments = parse_arguments()
    project = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    work = os.path.join(project, "build", "boundary")

    if arguments.fault:
        # Plant the fault in a scratch copy
        patch = os.path.join(project, "tests", "cases", "boundary_fault", "shared_config.patch")
        if not os.path.isfile(patch):
            fail(f"missing {patch}")
        tree = os.path.join(work, "fault_tree")
        shutil.rmtree(tree, ignore_errors=True)
        os.makedirs(tree)
        for entry in ["rtl", "tests", "design.json"]:
            source = os.path.join(project, entry)
            (shutil.copytree if os.path.isdir(source) else shutil.copy)(source, os.path.join(tree, entry))
        result = subprocess.run(["patch", "-s", "-p1", "-d", tree, "-i", patch])
        if result.returncode != 0:
            fail("the fault patch does not apply")
        failures = check(tree, os.path.join(work, "fault"))
        if failures == 0:
            fail("the check passed a top whose partitions share one configuration register")
        print(f"boundary_check: PASS, the planted fault gave {failures} findings as it must")
        return

    tree = os.path.abspath(arguments.root) if arguments.root else project
    failures = check(tree, os.path.join(work, "check"))
    if failures:
        fail(f"{failures} findings")
    print("boundary_check: PASS")


if __name__ == "__main__":
    main()
