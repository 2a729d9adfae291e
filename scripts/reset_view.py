#!/usr/bin/env python3
# ============================================================================
# reset_view.py  Reset views reach only synchronizer first stages
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce",
         "$aldff", "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch",
         "$dlatchsr", "$sr"}


class CheckError(Exception):
    pass


# ============================================================================
# Netlists
# ============================================================================

def run_yosys(design, rtl_dir, top, folder):
    files = [os.path.join(rtl_dir, os.path.relpath(name, "rtl")) for name in design["files"]]
    includes = " ".join(f"-I {os.path.join(rtl_dir, os.path.relpath(name, 'rtl'))}"
                        for name in design.get("inc", []))
    hierarchy = os.path.join(folder, "hierarchy.json")
    flat = os.path.join(folder, "flat.json")
    # The kit's clock gate and the hardened tiles are black boxes here
    stubs = os.path.join(folder, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write("(* blackbox *)\n"
                     "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n"
                     "endmodule\n")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in design.get("macros", []))
    script = "\n".join([
        f"read_verilog -lib {stubs}",
        f"read_slang --keep-hierarchy {includes} --top {top} {blackboxes} {' '.join(files)}",
        f"hierarchy -top {top}",
        "proc",
        "opt_clean",
        f"write_json {hierarchy}",
        "flatten",
        "opt_clean",
        f"write_json {flat}",
    ])
    script_path = os.path.join(folder, "reset_view.ys")
    with open(script_path, "w") as handle:
        handle.write(script + "\n")
    log = os.path.join(folder, "yosys.log")
    result = subprocess.run(["yosys", "-q", "-l", log, "-s", script_path],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                            timeout=900)
    if result.returncode != 0:
        raise CheckError(f"yosys stopped with status {result.returncode}, see {log}")
    with open(hierarchy) as handle:
        hierarchical = json.load(handle)
    with open(flat) as handle:
        flattened = json.load(handle)
    return hierarchical, flattened


def instance_paths(modules, module, prefix, kind):
    paths = []
    for name, cell in modules[module]["cells"].items():
        child = cell["type"]
        # read_slang names each elaborated module KIND$PATH
        if child.split("$")[0] == kind:
            paths.append(prefix + name)
        elif child in modules and not modules[child].get("attributes", {}).get("blackbox"):
            paths.extend(instance_paths(modules, child, prefix + name + ".", kind))
    return paths


# ============================================================================
# Fan-out search
# ============================================================================

def reached_sinks(module, start_bits):
    sinks_of = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks_of.setdefault(bit, []).append((name, port))

    output_bits = {}
    for port, entry in module["ports"].items():
        if entry["direction"] == "output":
            for bit in entry["bits"]:
                if isinstance(bit, int):
                    output_bits[bit] = port

    seen = set(start_bits)
    queue = list(start_bits)
    sinks = set()
    while queue:
        bit = queue.pop()
        if bit in output_bits:
            sinks.add(("port", output_bits[bit], ""))
        for name, port in sinks_of.get(bit, []):
            cell = module["cells"][name]
            if cell["type"] in FLOPS or not cell["type"].startswith("$"):
                sinks.add(("cell", name, port))
                continue
            directions = cell.get("port_directions", {})
            for out_port, bits in cell["connections"].items():
                if directions.get(out_port) != "output":
                    continue
                for out_bit in bits:
                    if isinstance(out_bit, int) and out_bit not in seen:
                        seen.add(out_bit)
                        queue.append(out_bit)
    return sinks


def register_name(module, cell_name):
    cell = module["cells"][cell_name]
    bits = cell["connections"].get("Q", [])
    names = []
    for net, entry in module["netnames"].items():
        if entry.get("hide_name"):
            continue
        if any(bit in entry["bits"] for bit in bits if isinstance(bit, int)):
            names.append(net)
    return min(names, key=len) if names else cell_name


# ============================================================================
# Check
# ============================================================================

def check(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    folder = arguments.work
    os.makedirs(folder, exist_ok=True)
    hierarchical, flattened = run_yosys(design, arguments.rtl, top, folder)

    modules = hierarchical["modules"]
    if top not in modules or top not in flattened["modules"]:
        raise CheckError(f"{top} is missing from the yosys netlist")
    synchronizers = instance_paths(modules, top, "", "sync_cell")
    if not synchronizers:
        raise CheckError("no sync_cell instance found")
    first_stages = {path + ".first_stage" for path in synchronizers}

    module = flattened["modules"][top]
    failed = 0
    for view in arguments.view:
        if view not in module["netnames"]:
            raise CheckError(f"net {view} not found in {top}")
        start_bits = [bit for bit in module["netnames"][view]["bits"] if isinstance(bit, int)]
        if not start_bits:
            raise CheckError(f"net {view} is a constant")
        sinks = reached_sinks(module, start_bits)
        if not sinks:
            print(f"FAIL reset-view {view}: reaches no register")
            failed += 1
            continue
        for kind, name, port in sorted(sinks):
            if kind == "port":
                print(f"FAIL reset-view {view}: reaches output port {name}")
                failed += 1
                continue
            register = register_name(module, name)
            cell_type = module["cells"][name]["type"]
            if register in first_stages and port == "D" and cell_type == "$dff":
                print(f"CHECK reset-view {view}: {register} ({cell_type} {port}) synchronizer first stage")
            else:
                print(f"FAIL reset-view {view}: reaches {register} ({cell_type} {port})")
                failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/pyxis_tr.json")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--view", action="append", required=True,
                        help="net of an asynchronously asserted reset that resets nothing")
    parser.add_argument("--work", default=None)
    arguments = parser.parse_args()
    if arguments.work is None:
        arguments.work = tempfile.mkdtemp(prefix="reset_view.")
    try:
        failed = check(arguments)
    except (CheckError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL reset-view: {error}")
        return 1
    if failed:
        print(f"FAIL reset-view: {failed} sink(s) outside a synchronizer first stage")
        return 1
    print("PASS reset-view: every view reaches only synchronizer first stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
