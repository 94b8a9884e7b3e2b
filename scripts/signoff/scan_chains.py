#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist, through hardened blocks' netlists."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){},;.=:\[\]]")

# Cells a chain may pass through, with their input and output pins
BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^INV")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")

# Chains and scan flop counts of the blocks traced so far, by module
CHAINS = {}
FLOPS = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}


def bits(tokens):
    """Net names of a connection, most significant first."""
    names = []
    for token in tokens:
        if token in "{},":
            continue
        names.append(token.replace(" ", ""))
    return names


def parse(path, modules):
    text = open(path).read()
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        while tokens and tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
        if not tokens:
            continue
        if tokens[0] == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if tokens[0] in ("input", "output", "inout"):
            direction = tokens[0]
            if tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                for name in tokens[6:]:
                    if name != ",":
                        step = 1 if high >= low else -1
                        for index in range(high, low - step, -step):
                            module.ports[f"{name}[{index}]"] = direction
            else:
                for name in tokens[1:]:
                    if name != ",":
                        module.ports[name] = direction
            continue
        if tokens[0] in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left = bits(tokens[1:equal])
            right = bits(tokens[equal + 1:])
            for target, source in zip(left, right):
                module.loads.setdefault(source, []).append(("assign", target))
            continue
        if len(tokens) > 2 and tokens[2] == "(":
            cell, name = tokens[0], tokens[1]
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and index + 2 < len(tokens):
                    pin = tokens[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while end < len(tokens):
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = bits(tokens[start:end])
                    index = end + 1
                else:
                    index += 1
            name = name.replace(" ", "")
            module.instances[name] = (cell, pins)
            for pin, nets in pins.items():
                for offset, net in enumerate(nets):
                    module.loads.setdefault(net, []).append((name, pin, offset, len(nets)))


def pin_bit(pins, pin, index):
    nets = pins.get(pin, [])
    if not nets:
        return None
    return nets[len(nets) - 1 - index]


def next_steps(module, net):
    """Chain steps that a net feeds: (kind, instance or port, detail, inverted)."""
    steps = []
    for load in module.loads.get(net, []):
        if load[0] == "assign":
            steps.append(("net", load[1], None, False))
            continue
        name, pin, offset, width = load
        cell, pins = module.instances[name]
        index = width - 1 - offset
        if BUFFERS.match(cell) and pin == "A":
            steps.append(("net", pin_bit(pins, "Y", 0), name, False))
        elif INVERTERS.match(cell) and pin == "A":
            steps.append(("net", pin_bit(pins, "Y", 0), name, True))
        elif SCAN_FLOPS.match(cell) and pin == "SI":
            steps.append(("flop", name, pin_bit(pins, "QN", 0), True))
        elif pin == "scan_in" and cell in CHAINS:
            steps.append(("block", name, index, False))
    if module.ports.get(net) == "output":
        steps.append(("port", net, None, False))
    return steps


def scan_flops(module):
    """Scan flops of a module, those inside its blocks included."""
    count = 0
    for cell, _ in module.instances.values():
        if SCAN_FLOPS.match(cell):
            count += 1
        elif cell in FLOPS:
            count += FLOPS[cell]
    return count


def trace(module, start, end):
    """Follow one chain from input port bit to output port bit."""
    net = start
    flops = 0
    inverted = False
    path = []
    seen = set()
    while True:
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        frontier = [(net, False)]
        found = []
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for kind, target, detail, inverts in next_steps(module, current):
                if kind == "net":
                    frontier.append((target, parity ^ inverts))
                else:
                    found.append((kind, target, detail, parity ^ inverts))
        chain_steps = [step for step in found if step[0] != "port" or step[1] == end]
        if not chain_steps:
            raise ValueError(f"chain ends at net {net} after {flops} flops")
        if len(chain_steps) > 1:
            raise ValueError(f"chain forks at net {net}: " + ", ".join(str(step[1]) for step in chain_steps))
        kind, target, detail, parity = chain_steps[0]
        inverted ^= parity
        if kind == "port":
            return flops, inverted, path
        if kind == "flop":
            flops += 1
            path.append(target)
            net = detail
        else:
            cell, pins = module.instances[target]
            length, block_inverted = CHAINS[cell][detail]
            flops += length
            inverted ^= block_inverted
            path.append(f"{target}/scan_in[{detail}]")
            net = pin_bit(pins, "scan_out", detail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="module traced first, used as a macro")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        parse(path, modules)

    for block in arguments.block:
        module = modules[block]
        chain_count = sum(1 for port in module.ports if port.startswith("scan_in["))
        CHAINS[block] = []
        for chain in range(chain_count):
            length, inverted, _ = trace(module, f"scan_in[{chain}]", f"scan_out[{chain}]")
            CHAINS[block].append((length, inverted))
        FLOPS[block] = scan_flops(module)

    top = modules[arguments.top]
    result = {"top": arguments.top, "chains": []}
    for chain in range(arguments.chains):
        try:
            length, inverted, path = trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]")
            result["chains"].append({"chain": chain, "length": length, "inverted": inverted,
                                     "first": path[0] if path else "", "last": path[-1] if path else ""})
        except ValueError as error:
            result["chains"].append({"chain": chain, "length": 0, "inverted": False, "error": str(error)})
            print(f"chain {chain}: {error}", file=sys.stderr)

    flops = scan_flops(top)
    on_chains = sum(chain["length"] for chain in result["chains"])
    result["scan_flops"] = flops
    result["off_chains"] = flops - on_chains
    with open(arguments.json, "w") as out:
        json.dump(result, out, indent=1)
    lengths = ", ".join(str(chain["length"]) for chain in result["chains"])
    inversions = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in result["chains"])
    with open(arguments.include, "w") as out:
        out.write("// Generated by scripts/signoff/scan_chains.py from the netlist\n")
        out.write(f"localparam int CHAINS = {arguments.chains};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inversions}}};\n")
        out.write(f"localparam int SCAN_FLOPS = {flops};\n")
        out.write(f"localparam int OFF_CHAINS = {flops - on_chains};\n")
    for chain in result["chains"]:
        print(f"chain {chain['chain']}: {chain['length']} flops" + (", inverted" if chain["inverted"] else ""))
    print(f"{flops} scan flops, {flops - on_chains} of them on no chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
