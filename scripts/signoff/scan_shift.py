#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's final netlist."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

CHAIN_COUNT = {"prach_bank": 4, "prach_top": 21}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTERS = re.compile(r"sg13g2_inv\w*$")
LATCHES = re.compile(r"sg13g2_dllrq\w*$")
FLOPS = re.compile(r"sg13g2_s?df\w*$")
MUXES = re.compile(r"sg13g2_mux2_\d+$")
GATES = re.compile(r"sg13g2_(n?and|n?or)\d_\d+$")
TIES = {"sg13g2_tielo": ("L_LO", 0), "sg13g2_tiehi": ("L_HI", 1)}
SHIFT_PORTS = ("scan_en", "test_mode")


def fail(text):
    print(f"MISS scan_shift: {text}")
    sys.exit(1)


def parse_netlist(path, modules):
    """Instances, assigns and port directions of each module in a structural netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        module = {"inputs": set(), "outputs": set(), "instances": [], "assigns": []}
        for direction, declaration in re.findall(r"\b(input|output)\s+(.*?);", body, re.S):
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
            names = (width.group(3) if width else declaration).replace(",", " ").split()
            for port in names:
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        module[direction + "s"].add(f"{port}[{bit}]")
                else:
                    module[direction + "s"].add(port)
        for target, source in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.S):
            module["assigns"].append((normal(target), normal(source)))
        for cell, instance, pins in re.findall(
                r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\);", body, re.S | re.M):
            if cell in ("input", "output", "wire", "assign", "module"):
                continue
            connections = {pin: normal(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S)}
            module["instances"].append((cell, instance, connections))
        modules[name] = module


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].split()[0] if " " in net else net[1:]
    return net.replace(" ", "")


def bits(expression, width):
    """Nets of a connection to a bus port, least significant first."""
    if expression.startswith("{"):
        nets = [normal(net) for net in expression.strip("{}").split(",")]
        return list(reversed(nets))
    bus = re.match(r"(.+)\[(\d+):(\d+)\]$", expression)
    if bus:
        high, low = int(bus.group(2)), int(bus.group(3))
        step = 1 if high >= low else -1
        return [f"{bus.group(1)}[{bit}]" for bit in range(low, high + step, step)]
    return [f"{expression}[{bit}]" for bit in range(width)]


def block_pins(modules, cell, connections):
    """Connections of a block instance, one per bit of each bus port."""
    ports = modules[cell]["inputs"] | modules[cell]["outputs"]
    expanded = {}
    for pin, net in connections.items():
        width = sum(1 for port in ports if port.startswith(pin + "["))
        if width == 0:
            expanded[pin] = net
            continue
        for bit, bit_net in enumerate(bits(net, width)):
            expanded[f"{pin}[{bit}]"] = bit_net
    return expanded


def loads_of(modules, module):
    """net -> [(cell, instance, pin, connections)] for every input pin, and assigns as buffers."""
    loads = defaultdict(list)
    for cell, instance, connections in module["instances"]:
        if cell in modules:
            connections = block_pins(modules, cell, connections)
        for pin, net in connections.items():
            loads[net].append((cell, instance, pin, connections))
    for target, source in module["assigns"]:
        loads[source].append(("assign", target, "A", {"A": source, "X": target}))
    return loads


def evaluate(cell, connections, values):
    """Output net and value of a buffer, inverter, simple gate or mux2 from known inputs, else None."""
    def value(pin):
        return values.get(connections.get(pin))

    if cell == "assign" or BUFFERS.match(cell):
        return connections.get("X"), value("A")
    if INVERTERS.match(cell):
        return connections.get("Y"), None if value("A") is None else 1 - value("A")
    if MUXES.match(cell):
        select = value("S")
        return connections.get("X"), None if select is None else value("A1" if select else "A0")
    gate = GATES.match(cell)
    if not gate:
        return None, None
    kind = gate.group(1)
    output = "Y" if kind.startswith("n") else "X"
    inputs = [values.get(net) for pin, net in connections.items() if pin != output]
    controlling = 0 if kind.endswith("and") else 1
    if controlling in inputs:
        result = controlling
    elif None in inputs:
        return connections.get(output), None
    else:
        result = 1 - controlling
    return connections.get(output), result ^ kind.startswith("n")


def shift_constants(modules, name, cache):
    """Nets of a module that hold a constant in shift mode, from scan_en, test_mode and the tie cells."""
    key = ("constants", name)
    if key in cache:
        return cache[key]
    module = modules[name]
    loads = cache.setdefault(("loads", name), loads_of(modules, module))
    values = {port: 1 for port in SHIFT_PORTS if port in module["inputs"]}
    values.update({"1'b0": 0, "1'b1": 1})
    for cell, _, connections in module["instances"]:
        if cell in TIES and TIES[cell][0] in connections:
            pin, value = TIES[cell]
            values[connections[pin]] = value
    pending = list(values)
    while pending:
        net = pending.pop()
        for cell, _, _, connections in loads.get(net, []):
            output, value = evaluate(cell, connections, values)
            if output is not None and value is not None and output not in values:
                values[output] = value
                pending.append(output)
    cache[key] = values
    return values


def is_counted_flop(cell, connections, constants):
    """A scan flop, or a plain flop whose clock is not constant in shift mode."""
    if not FLOPS.match(cell):
        return False
    if "SCD" in connections:
        return True
    clock = connections.get("CLK")
    return clock is not None and clock not in constants


def trace(modules, name, port, cache):
    """Flops from an input port of a module to the scan output it reaches: (length, output port)."""
    key = (name, port)
    if key in cache:
        return cache[key]
    module = modules[name]
    loads = cache.setdefault(("loads", name), loads_of(modules, module))
    constants = shift_constants(modules, name, cache)
    net = port
    flops = 0
    inversions = 0
    for _ in range(100000):
        ends = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inverted = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in module["outputs"] and current.startswith("scan_out"):
                ends.append(("port", current, inverted))
            for cell, instance, pin, connections in loads.get(current, []):
                if cell == "assign" or (BUFFERS.match(cell) and pin == "A"):
                    output = connections.get("X")
                    if output:
                        pending.append((output, inverted))
                elif INVERTERS.match(cell) and pin == "A":
                    pending.append((connections.get("Y"), inverted ^ 1))
                elif LATCHES.match(cell) and pin == "D":
                    pending.append((connections.get("Q"), inverted))
                elif MUXES.match(cell) and pin in ("A0", "A1") and constants.get(connections.get("S")) == int(pin[1]):
                    pending.append((connections.get("X"), inverted))
                elif pin == "SCD" or (FLOPS.match(cell) and pin == "D" and "SCD" not in connections):
                    ends.append(("flop", connections.get("Q"), inverted))
                elif cell in modules and pin.startswith("scan_in"):
                    ends.append(("block", (cell, instance, pin, connections), inverted))
        if len(ends) != 1:
            fail(f"{name}: the chain from {port} reaches {len(ends)} scan inputs at net {net} ({ends[:3]})")
        kind, what, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            result = (flops, what, inversions % 2)
            cache[key] = result
            return result
        if kind == "flop":
            flops += 1
            net = what
        else:
            cell, instance, pin, connections = what
            length, out_port, inverted = trace(modules, cell, pin, cache)
            flops += length
            inversions += inverted
            net = connections.get(out_port)
            if net is None:
                fail(f"{name}: {instance}.{out_port} is unconnected")
    fail(f"{name}: the chain from {port} does not end")


def flat_flops(modules, name, cache):
    """Flops of a module that shift, its blocks' included."""
    constants = shift_constants(modules, name, cache)
    count = 0
    for cell, _, connections in modules[name]["instances"]:
        if cell in modules:
            count += flat_flops(modules, cell, cache)
        elif is_counted_flop(cell, connections, constants):
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CHAIN_COUNT))
    parser.add_argument("--netlist", action="append", help="netlists, block first (default: each level's final.v)")
    parser.add_argument("--work", default="build/signoff_scripts_135/scan")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    level = arguments.level
    netlists = arguments.netlist or (
        ["build/prach_bank_135/eco/final.v"] + (["build/prach_top_135/eco/final.v"] if level == "prach_top" else []))
    for path in netlists:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # chains, traced from each scan input
    modules = {}
    for path in netlists:
        parse_netlist(path, modules)
    if level not in modules:
        fail(f"no module {level} in {' '.join(netlists)}")
    cache = {}
    lengths = []
    for chain in range(CHAIN_COUNT[level]):
        length, out_port, inverted = trace(modules, level, f"scan_in[{chain}]", cache)
        if out_port != f"scan_out[{chain}]" or inverted or length == 0:
            fail(f"{level}: scan_in[{chain}] reaches {out_port} through {length} flops"
                 f"{' inverted' if inverted else ''}")
        lengths.append(length)
    flops = flat_flops(modules, level, cache)
    if sum(lengths) != flops:
        fail(f"{level}: the chains hold {sum(lengths)} of its {flops} flops")
    print(f"info scan_shift {level}: {len(lengths)} chains traced, lengths {' '.join(map(str, lengths))}")

    # cell models from the kit's Liberty, with the clock gate's own model
    os.makedirs(arguments.work, exist_ok=True)
    liberty = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = os.path.join(arguments.work, "sg13g2_cells.v")
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {cells}"],
                   check=True)
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    chain_file = os.path.join(arguments.work, f"{level}_chains.hex")
    with open(chain_file, "w") as stream:
        stream.write("".join(f"{length:x}\n" for length in lengths))

    # Icarus, zero delay: flops from Liberty update on non-blocking
    # assignments, so a buffered clock loses no bit.
    binary = os.path.join(arguments.work, f"{level}_scan.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "scan_shift_tb"]
    if level == "prach_top":
        compile_command.append("-DTOP_LEVEL")
    compile_command += [cells, "tb/scan/sg13g2_slgcp_1.v",
                        f"{sram}/RM_IHPSG13_2P_256x32_c2_bm_bist.v", f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
                        f"{sram}/RM_IHPSG13_1P_256x64_c2_bm_bist.v", f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                        *netlists, "tb/scan/scan_shift_tb.sv"]
    built = subprocess.run(compile_command, capture_output=True, text=True)
    if built.returncode != 0:
        errors = [line for line in built.stderr.splitlines() if "error" in line] or [f"exit {built.returncode}"]
        fail(f"iverilog: {errors[0]}")
    try:
        run = subprocess.run(["vvp", "-n", binary, f"+chains={chain_file}"], capture_output=True, text=True,
                             timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{level}: simulation ran past {arguments.timeout} s")
    results = [line for line in run.stdout.splitlines() if line.startswith("SCAN")]
    with open(os.path.join(arguments.work, f"{level}_scan.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)

    # one line per chain
    passed = run.returncode == 0 and bool(results) and results[-1].startswith("SCAN PASS")
    for line in results[:-1]:
        chain = re.match(r"SCAN (?:FAIL )?chain (\d+)", line)
        if not chain:
            print(f"MISS scan_shift {level}: {line}")
            passed = False
        elif line.endswith(" ok"):
            print(f"ok   scan_shift {level}: {line[5:]}")
        else:
            print(f"MISS scan_shift {level}: {line[10:]}")
    if not passed:
        fail(f"{level}: {results[-1] if results else 'no result from the simulation'}")
    print(f"ok   scan_shift {level}: {len(lengths)} chains, {sum(lengths)} of {flops} flops shifted")


if __name__ == "__main__":
    main()
