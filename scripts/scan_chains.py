#!/usr/bin/env python3
import argparse
import json
import re
import sys

CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
MAX_FLOPS = 500

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:=;]")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}


def bits(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(module, words, at):
    """Return the bit names of one expression and the position after it."""
    if words[at] == "{":
        found = []
        at += 1
        while words[at] != "}":
            part, at = parse_expression(module, words, at)
            found += part
            if words[at] == ",":
                at += 1
        return found, at + 1
    word = words[at]
    if "'" in word:
        width = int(word.split("'")[0])
        return [f"const:{word}"] * width, at + 1
    if words[at + 1] == "[" and not word.startswith("\\"):
        if words[at + 3] == ":":
            high, low = int(words[at + 2]), int(words[at + 4])
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)], at + 6
        return [f"{word}[{words[at + 2]}]"], at + 4
    return bits(module, word), at + 1


def parse(paths):
    modules = {}
    for path in paths:
        words = tokens(open(path).read())
        at = 0
        module = None
        while at < len(words):
            word = words[at]
            if word == "module":
                module = Module(words[at + 1])
                modules[module.name] = module
                at += 2
                while words[at] != ";":
                    if words[at] not in "(),":
                        module.ports.append(words[at])
                    at += 1
            elif word == "endmodule":
                module = None
            elif word in ("input", "output", "inout", "wire") and module:
                end = words.index(";", at)
                body = words[at + 1:end]
                span = None
                if body and body[0] == "[":
                    span = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                at = end
            elif word == "assign" and module:
                end = words.index(";", at)
                equals = words.index("=", at)
                target, _ = parse_expression(module, words, at + 1)
                source, _ = parse_expression(module, words, equals + 1)
                for index, (left, right) in enumerate(zip(target, source)):
                    module.instances[f"assign{at}_{index}"] = ("assign", {"A": [right], "Y": [left]})
                at = end
            elif module and at + 2 < len(words) and words[at + 2] == "(" and word not in ("begin", "end"):
                cell, name = word, words[at + 1]
                pins = {}
                at += 3
                while words[at] != ")":
                    if words[at] == ".":
                        pin = words[at + 1]
                        if words[at + 3] == ")":
                            pins[pin] = []
                            at += 4
                        else:
                            pins[pin], at = parse_expression(module, words, at + 3)
                            at += 1
                    else:
                        at += 1
                module.instances[name] = (cell, pins)
                at = words.index(";", at)
            at += 1
    return modules


def drivers(modules, module):
    found = {}
    for name, (cell, pins) in module.instances.items():
        child = modules.get(cell)
        for pin, nets in pins.items():
            if child:
                if child.directions.get(pin) != "output":
                    continue
                ports = bits(child, pin)
                for port, net in zip(ports, nets):
                    found[net] = (name, port)
            elif pin in CELL_OUTPUTS or (cell == "assign" and pin == "Y"):
                for net in nets:
                    found[net] = (name, pin)
    return found


def connection(modules, module, instance, port):
    cell, pins = module.instances[instance]
    child = modules[cell]
    pin = port.split("[")[0]
    return pins[pin][bits(child, pin).index(port)]


def trace(modules, top, port):
    """Walk back from an output port bit, crossing into and out of child modules."""
    stack = [(modules[top], None, drivers(modules, modules[top]))]
    cache = {}
    net = port
    flops = []
    inversions = 0
    for _ in range(100000):
        module, instance, driven = stack[-1]
        if net in module.ports or re.sub(r"\[\d+\]$", "", net) in module.ports:
            if module.directions.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                if instance is None:
                    return net, flops, inversions
                stack.pop()
                net = connection(modules, stack[-1][0], instance, net)
                continue
        if net not in driven:
            raise SystemExit(f"{port}: net {net} in {module.name} has no driver")
        name, pin = driven[net]
        cell, pins = module.instances[name]
        if cell in modules:
            child = modules[cell]
            if cell not in cache:
                cache[cell] = drivers(modules, child)
            stack.append((child, name, cache[cell]))
            net = pin
            continue
        path = ".".join([entry[1] for entry in stack[1:]] + [name])
        if cell == "assign" or re.match(r"(BUF|HB)", cell):
            net = pins["A"][0]
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins["A"][0]
        elif cell.startswith("SDFH"):
            inversions += 1
            flops.append(path)
            net = pins["SI"][0]
        else:
            raise SystemExit(f"{port}: {cell} {path} is not a buffer, inverter or scan flop")
    raise SystemExit(f"{port}: the chain does not end")


def registers(modules, module, prefix=""):
    """Every flop and latch under a module, by hierarchical name and cell."""
    found = {}
    for name, (cell, _) in module.instances.items():
        if cell in modules:
            found.update(registers(modules, modules[cell], f"{prefix}{name}."))
        elif re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
            found[prefix + name] = cell
    return found


def shifted(log, chains):
    """Compare each chain's output with its input delayed by its length, inverted where it inverts."""
    inputs, outputs = [], []
    for line in open(log):
        if line.startswith("shift "):
            _, _, applied, seen = line.split()
            inputs.append(applied[::-1])
            outputs.append(seen[::-1])
    if not inputs:
        raise SystemExit(f"{log}: no shift lines")
    failed = False
    for chain in chains:
        index, length, invert = chain["index"], chain["length"], chain["invert"]
        expected = [str(int(bits[index]) ^ invert) for bits in inputs]
        seen = [bits[index] for bits in outputs]
        compared = len(seen) - length
        misses = sum(seen[cycle + length] != expected[cycle] for cycle in range(compared))
        arrivals = [delay for delay in range(1, len(seen) - 63)
                    if all(seen[cycle + delay] == expected[cycle] for cycle in range(len(seen) - delay))]
        ok = compared >= 64 and misses == 0
        failed |= not ok
        print(f"chain {index:2d}: {compared} bits compared after {length} shifts, {misses} wrong, "
              f"pattern seen after {arrivals or 'no'} shifts{'' if ok else '  FAIL'}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", help="simulation log of the shift bench")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    modules = parse(options.netlists)
    chains = []
    failed = False
    for index in range(options.chains):
        start, flops, inversions = trace(modules, options.top, f"scan_out[{index}]")
        flops.reverse()
        ok = start == f"scan_in[{index}]" and 0 < len(flops) <= MAX_FLOPS
        failed |= not ok
        print(f"chain {index:2d}: {start} to scan_out[{index}], {len(flops)} flops, "
              f"{'inverting' if inversions % 2 else 'not inverting'}{'' if ok else '  FAIL'}")
        chains.append({"index": index, "start": start, "length": len(flops),
                       "invert": inversions % 2, "flops": flops})

    names = [flop for chain in chains for flop in chain["flops"]]
    if len(names) != len(set(names)):
        print("FAIL: a flop stands on more than one chain")
        failed = True
    on_chains = set(names)
    off_chains = {name: cell for name, cell in registers(modules, modules[options.top]).items()
                  if name not in on_chains}
    for name, cell in sorted(off_chains.items()):
        print(f"off the chains: {cell} {name.replace(chr(92), '')}")
        if cell.startswith("SDF"):
            print("FAIL: a scan flop is on no chain")
            failed = True
    lengths = [chain["length"] for chain in chains]
    print(f"{len(chains)} chains, {len(names)} flops, longest {max(lengths)} (at most {MAX_FLOPS})")
    json.dump(chains, open(options.out, "w"), indent=1)
    if options.log:
        failed |= shifted(options.log, chains)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
