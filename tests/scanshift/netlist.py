#!/usr/bin/env python3
"""Cell models, scan chain table and SRAM checks for the scan shift testbench."""

import argparse
import glob
import gzip
import os
import re
import sys

CHAIN_COUNT = 12

# Cells with hand-written models in tb/macros
MACRO_CELLS = {
    "ICGx2_ASAP7_75t_L": {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"},
    "fakeram7_2048x39": None,
    "fakeram7_256x32": None,
    "fakeram_256x128": None,
}
SRAM_DEPTH = {"fakeram7_2048x39": 2048, "fakeram7_256x32": 256, "fakeram_256x128": 256}
SRAM_WIDTH = {"fakeram7_2048x39": 39, "fakeram7_256x32": 32, "fakeram_256x128": 128}


class ChainError(Exception):
    pass


# Netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("module "):]
    inputs = set()
    outputs = set()
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|wire)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)$", statement)
        if declaration:
            kind, bus, name = declaration.groups()
            bits = [name]
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            if kind == "input":
                inputs.update(bits)
            elif kind == "output":
                outputs.update(bits)
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance.group(1) in ("module", "assign"):
            continue
        cell, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", connections):
            pins[pin] = net.strip()
        instances.append((cell, name, pins))
    return inputs, outputs, instances


# Liberty

def liberty_groups(text, keyword):
    """Yield (name, body) of every group 'keyword (name) { ... }' at any depth."""
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():position - 1]


def top_level(body):
    """Body of a group with its nested groups removed."""
    result = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            result.append(char)
    return "".join(result)


def attribute(body, name):
    match = re.search(r"(?<![\w])" + name + r'\s*:\s*"?([^";]*)"?\s*;', top_level(body))
    return match.group(1).strip() if match else None


def verilog_expression(function):
    if not re.fullmatch(r"[\w\s!*+^()]*", function):
        raise ValueError(f"unsupported Liberty function '{function}'")
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([01])\b", r"1'b\1", expression)


def read_liberty(cells, library_files):
    found = {}
    for path in library_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in cells - set(found):
            start = text.find(f"cell ({name})")
            if start < 0:
                continue
            cell_name, body = next(liberty_groups(text[start:], "cell"))
            pins = {}
            for pin, pin_body in liberty_groups(body, "pin"):
                pins[pin] = (attribute(pin_body, "direction"), attribute(pin_body, "function"))
            storage = []
            for kind in ("ff", "latch"):
                for state, state_body in liberty_groups(body, kind):
                    storage.append((kind, state.split(",")[0].strip(), state_body))
            found[name] = (pins, storage)
    return found


def cell_model(name, pins, storage):
    ports = [f"  {direction} {pin}" for pin, (direction, _) in pins.items()]
    lines = [f"module {name} (", ",\n".join(ports), ");"]
    for kind, state, body in storage:
        lines.append(f"  reg {state};")
        if kind == "ff":
            clock = verilog_expression(attribute(body, "clocked_on"))
            next_state = verilog_expression(attribute(body, "next_state"))
            if not re.fullmatch(r"\w+", clock):
                raise ValueError(f"{name}: clock '{clock}' is not a pin")
            lines.append(f"  always @(posedge {clock}) {state} <= {next_state};")
        else:
            enable = verilog_expression(attribute(body, "enable"))
            data = verilog_expression(attribute(body, "data_in"))
            lines.append(f"  always @* if ({enable}) {state} = {data};")
    for pin, (direction, function) in pins.items():
        if direction == "output":
            if function is None:
                raise ValueError(f"{name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


# Chains

def trace_chains(inputs, outputs, instances, directions):
    driver = {}
    for net in inputs:
        driver[net] = ("port", net, None)
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if net and directions.get(cell, {}).get(pin) == "output":
                driver[net] = (cell, name, pins)

    chains = []
    for chain in range(CHAIN_COUNT):
        net = f"scan_out[{chain}]"
        if net not in outputs:
            raise ChainError(f"chain {chain}: no port {net}")
        flops = []
        latches = 0
        parity = 0
        seen = set()
        while net != f"scan_in[{chain}]":
            if net in seen or net not in driver:
                raise ChainError(f"chain {chain}: net {net} has no driver, {len(flops)} flops from the end")
            seen.add(net)
            cell, name, pins = driver[net]
            if cell == "port":
                raise ChainError(f"chain {chain}: reaches input port {net}, {len(flops)} flops from the end")
            if cell.startswith("SDFH"):
                flops.append(name)
                parity ^= 1
                net = pins.get("SI", "")
            elif cell.startswith("DLL"):
                latches += 1
                net = pins.get("D", "")
            else:
                functions = directions[cell]["functions"]
                output = next(pin for pin in pins if directions[cell].get(pin) == "output")
                function = (functions.get(output) or "").replace(" ", "")
                single = re.fullmatch(r"\(?(!?)(\w+)\)?", function)
                if not single:
                    raise ChainError(f"chain {chain}: net {net} is driven by {name} ({cell}), not a scan path cell")
                parity ^= 1 if single.group(1) else 0
                net = pins.get(single.group(2), "")
        chains.append((len(flops), parity, latches, flops))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    inputs, outputs, instances = read_netlist(args.netlist)
    used = {cell for cell, _, _ in instances}
    library = read_liberty(used - set(MACRO_CELLS), args.liberty)

    # Cell models; a cell outside Liberty is accepted only if it has no connections
    directions = {}
    models = []
    for cell in sorted(used):
        if cell in MACRO_CELLS:
            directions[cell] = dict(MACRO_CELLS[cell] or {})
            directions[cell]["functions"] = {}
            continue
        if cell not in library:
            if any(pins for name_cell, _, pins in instances if name_cell == cell):
                sys.exit(f"netlist: no Liberty for {cell}")
            models.append(f"module {cell} ();\nendmodule\n")
            directions[cell] = {"functions": {}}
            continue
        pins, storage = library[cell]
        models.append(cell_model(cell, pins, storage))
        directions[cell] = {pin: direction for pin, (direction, _) in pins.items()}
        directions[cell]["functions"] = {pin: function for pin, (_, function) in pins.items()}
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write("\n".join(models))

    # Chain table, one line a chain: length, parity, lockup latches
    scan_flops = {name for cell, name, _ in instances if cell.startswith("SDFH")}
    try:
        chains = trace_chains(inputs, outputs, instances, directions)
    except ChainError as error:
        print(f"netlist: {error}")
        return 1
    chained = [flop for _, _, _, flops in chains for flop in flops]
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for length, parity, latches, _ in chains:
            handle.write(f"{length} {parity} {latches}\n")
    problems = []
    if len(chained) != len(set(chained)):
        problems.append(f"{len(chained) - len(set(chained))} flops on two chains")
    missing = scan_flops - set(chained)
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
    other_flops = [name for cell, name, _ in instances
                   if cell in library and library[cell][1] and library[cell][1][0][0] == "ff" and not cell.startswith("SDFH")]
    if other_flops:
        problems.append(f"{len(other_flops)} flops without scan, first {other_flops[0]}")

    # SRAM preload and compare, by hierarchical reference into the models
    srams = [(cell, name) for cell, name, _ in instances if cell in SRAM_DEPTH]
    lines = ["task automatic preload_srams;"]
    for index, (cell, name) in enumerate(srams):
        path = f"dut.{name} "
        lines.append(f"  for (int i = 0; i < {SRAM_DEPTH[cell]}; i++) {path}.mem[i] = sram_word({index}, i);")
    lines.append("endtask\n")
    lines.append("task automatic check_srams(inout int changed);")
    for index, (cell, name) in enumerate(srams):
        path = f"dut.{name} "
        lines.append(f"  for (int i = 0; i < {SRAM_DEPTH[cell]}; i++)")
        lines.append(f"    if ({path}.mem[i] !== {SRAM_WIDTH[cell]}'(sram_word({index}, i))) changed++;")
    lines.append("endtask\n")
    lines.append("always @(posedge core_clk) begin")
    for cell, name in srams:
        lines.append(f"  if (checking && dut.{name} .ce_in !== 1'b0) sram_enables++;")
    lines.append("end")
    with open(os.path.join(args.out, "srams.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"netlist: {len(scan_flops)} scan flops, {len(srams)} SRAMs, "
          f"{sum(latches for _, _, latches, _ in chains)} lockup latches")
    for problem in problems:
        print(f"netlist: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
