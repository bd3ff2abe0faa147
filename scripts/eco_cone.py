#!/usr/bin/env python3

import argparse
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")


# NETLIST READER
# Flat structural Verilog as synthesis and the router write it: ports, wires,
# assigns and cell instances with named pins, buses as concatenations.
def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [match.group(0) for match in TOKEN.finditer(text)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.assigns = []


def read_reference(stream, i):
    token = stream[i]
    if token == "{":
        bits = []
        i += 1
        while stream[i] != "}":
            reference, i = read_reference(stream, i)
            bits.extend(reference)
            if stream[i] == ",":
                i += 1
        return bits, i + 1
    if re.match(r"\d+'", token):
        return [("const", token)], i + 1
    name = plain(token)
    i += 1
    if i < len(stream) and stream[i] == "[":
        if stream[i + 2] == ":":
            high, low = int(stream[i + 1]), int(stream[i + 3])
            step = -1 if high >= low else 1
            return [("net", f"{name}[{bit}]") for bit in range(high, low + step, step)], i + 5
        return [("net", f"{name}[{stream[i + 1]}]")], i + 3
    return [("net", name)], i


def read_netlist(path, top):
    stream = tokens(open(path).read())
    i = 0
    while i < len(stream):
        if stream[i] == "module" and plain(stream[i + 1]) == top:
            break
        i += 1
    else:
        sys.exit(f"{path}: no module {top}")
    module = Module(top)
    while stream[i] != ";":
        i += 1
    i += 1
    while stream[i] != "endmodule":
        token = stream[i]
        if token in ("input", "output", "inout", "wire"):
            i += 1
            width = None
            if stream[i] == "[":
                width = (int(stream[i + 1]), int(stream[i + 3]))
                i += 5
            while True:
                name = plain(stream[i])
                i += 1
                if token != "wire":
                    module.ports[name] = (token, width)
                if stream[i] != ",":
                    break
                i += 1
            i += 1
        elif token == "assign":
            left, i = read_reference(stream, i + 1)
            right, i = read_reference(stream, i + 1)
            module.assigns.append((left, right))
            i += 1
        else:
            cell = plain(token)
            name = plain(stream[i + 1])
            i += 3
            pins = {}
            while stream[i] != ")":
                pin = plain(stream[i + 1])
                i += 3
                if stream[i] == ")":
                    pins[pin] = []
                else:
                    pins[pin], i = read_reference(stream, i)
                i += 1
                if stream[i] == ",":
                    i += 1
            module.instances[name] = (cell, pins)
            i += 2
    return module


# MACRO PINS
def macro_outputs(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                if words[1] == "OUTPUT":
                    outputs.setdefault(macro, set()).add(pin)
    return outputs


# CELL FUNCTIONS
# The output functions of the cells, from their Liberty views, as Python
# expressions over the input pins.
def cell_functions(lib_paths):
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"\bI?QN?\b", text):
                        continue
                    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


# SIGNATURES
# Every net is simulated on the same random words at the leaves of both
# netlists (register outputs, ports and macro outputs, by name), so that two nets
# with one signature compute one function of the leaves.
WORDS = 4
MASK = (1 << (64 * WORDS)) - 1


def leaf_value(key):
    return random.Random(key).getrandbits(64 * WORDS)


def signatures(netlist, functions, wanted=None):
    values = {}

    def value(net, depth=0):
        if net in values:
            return values[net]
        if depth > 2000:
            sys.exit(f"{net}: logic too deep to simulate")
        if net in netlist.alias:
            reference = netlist.alias[net]
            result = (MASK if reference[1].endswith("1") else 0) if reference[0] == "const" \
                else value(reference[1], depth + 1)
        elif net in netlist.inputs or net not in netlist.driver:
            result = leaf_value("port " + net)
        else:
            instance, pin = netlist.driver[net]
            cell = netlist.cell(instance)
            expression = functions.get(cell, {}).get(pin)
            if expression is None:
                result = leaf_value(f"pin {instance}/{pin}")
            else:
                inputs = {}
                for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
                    reference = netlist.pin_net.get((instance, name))
                    if reference is None:
                        sys.exit(f"{instance}/{name}: not connected")
                    if reference[0] == "const":
                        inputs[name] = MASK if reference[1].endswith("1") else 0
                    else:
                        inputs[name] = value(reference[1], depth + 1)
                result = eval(expression, {}, inputs) & MASK
        values[net] = result
        return result

    for net in (wanted if wanted is not None else list(netlist.driver)):
        value(net)
    return values


# PROOF
# Random simulation misses functions that differ on a few input values (an
# address compare, say), so a net is taken as the same only once an equivalence
# proof of the two cones, over the same leaves, says so.
def cone_verilog(netlist, net, functions, tag, leaves, lines, named):
    if (tag, net) in named:
        return named[(tag, net)]
    if net in netlist.alias:
        reference = netlist.alias[net]
        if reference[0] == "const":
            result = "1'b1" if reference[1].endswith("1") else "1'b0"
        else:
            result = cone_verilog(netlist, reference[1], functions, tag, leaves, lines, named)
        named[(tag, net)] = result
        return result
    expression = None
    if net in netlist.inputs or net not in netlist.driver:
        key = "port " + net
    else:
        instance, pin = netlist.driver[net]
        key = f"pin {instance}/{pin}"
        expression = functions.get(netlist.cell(instance), {}).get(pin)
    if expression is None:
        result = leaves.setdefault(key, f"leaf{len(leaves)}")
        named[(tag, net)] = result
        return result
    wires = {}
    for name in set(re.findall(r"[A-Za-z_]\w*", expression)):
        reference = netlist.pin_net[(instance, name)]
        if reference[0] == "const":
            wires[name] = "1'b1" if reference[1].endswith("1") else "1'b0"
        else:
            wires[name] = cone_verilog(netlist, reference[1], functions, tag, leaves, lines, named)
    result = f"{tag}_{len(named)}"
    named[(tag, net)] = result
    text = re.sub(r"[A-Za-z_]\w*", lambda match: wires[match.group(0)], expression)
    text = re.sub(r"\b0\b", "1'b0", re.sub(r"\b1\b", "1'b1", text)) if re.fullmatch(r"\s*[01]\s*", expression) else text
    lines.append(f"  assign {result} = {text};")
    return result


def proved_same(left, left_net, right, right_net, functions, prover):
    leaves, named = {}, {}
    texts = []
    outputs = []
    for tag, netlist, net in (("a", left, left_net), ("b", right, right_net)):
        lines = []
        outputs.append(cone_verilog(netlist, net, functions, tag, leaves, lines, named))
        texts.append(lines)
    ports = ", ".join([f"input {name}" for name in leaves.values()] + ["output y"])
    modules = []
    for tag, lines, output in zip("ab", texts, outputs):
        wires = sorted(name for name in named.values() if name.startswith(tag + "_"))
        text = f"module cone({ports});\n" + "".join(f"  wire {name};\n" for name in wires)
        text += "\n".join(lines) + f"\n  assign y = {output};\nendmodule\n"
        modules.append(text)
    with tempfile.TemporaryDirectory() as folder:
        for name, text in zip(("golden.v", "candidate.v"), modules):
            with open(os.path.join(folder, name), "w") as stream:
                stream.write(text)
        run = subprocess.run([prover, folder], capture_output=True, text=True)
        log = open(os.path.join(folder, "proof.log")).read() if os.path.exists(os.path.join(folder, "proof.log")) else ""
    if run.returncode in (0, 1):
        return run.returncode == 0
    sys.exit(f"proof of {left_net} against {right_net} gave no answer (exit {run.returncode}):\n{run.stdout}{run.stderr}{log}")


# CONNECTIVITY
# Bus pins are split into bits, the first element of a concatenation being the
# highest bit.
class Connectivity:
    def __init__(self, module, outputs):
        self.module = module
        self.macros = set(outputs)
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, reference in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if reference[0] != "net":
                        self.pin_net[(name, bit_pin)] = reference
                        continue
                    net = reference[1]
                    self.pin_net[(name, bit_pin)] = reference
                    base = re.sub(r"\[\d+\]$", "", bit_pin)
                    if bit_pin in CELL_OUTPUTS or base in outputs.get(cell, ()):
                        if net in self.driver:
                            sys.exit(f"{net}: two drivers")
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))
        self.inputs = set()
        for port, (direction, width) in module.ports.items():
            names = [port] if width is None else [f"{port}[{bit}]" for bit in
                                                   range(min(width), max(width) + 1)]
            if direction == "input":
                self.inputs.update(names)
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target[1]] = source

    def cell(self, name):
        return self.module.instances[name][0]


# CONE
def extract(new, old, changed, added, reuse, alternatives):
    copies = {}
    nets = {}
    sources = {}
    stops = []

    def old_net(instance, pin):
        reference = old.pin_net.get((instance, pin))
        if reference is None or reference[0] != "net":
            sys.exit(f"{instance}/{pin}: not connected in the old netlist")
        return reference[1]

    def cut_point(net):
        # A net that is a whole next state of a register kept in both netlists
        # is that register's D net in the old one.
        for instance, pin in new.loads.get(net, []):
            if pin == "D" and REGISTER.match(new.cell(instance)) \
                    and instance not in changed and instance not in added \
                    and instance in old.module.instances:
                return instance
        return None

    def source(net):
        if net in sources:
            return sources[net]
        if net in new.alias:
            reference = new.alias[net]
            result = ("const", reference[1]) if reference[0] == "const" else source(reference[1])
        elif net in new.inputs:
            result = ("net", net)
            stops.append(("port", net, net))
        elif net not in new.driver:
            sys.exit(f"{net}: no driver in the new netlist")
        else:
            instance, pin = new.driver[net]
            cell = new.cell(instance)
            if instance in added:
                result = ("net", nets.setdefault(net, f"eco_net{len(nets)}"))
            elif REGISTER.match(cell) or cell in new.macros:
                mapped = old_net(instance, pin)
                result = ("choice", tuple([mapped] + alternatives(mapped)))
                stops.append(("register" if REGISTER.match(cell) else "macro", f"{instance}/{pin}", result[1]))
            else:
                kept = cut_point(net)
                same = reuse(net)
                if kept:
                    mapped = old_net(kept, "D")
                    result = ("choice", tuple([mapped] + alternatives(mapped)))
                    stops.append(("next state", f"{kept}/D", result[1]))
                elif same:
                    result = ("choice", tuple(same))
                    stops.append(("same function", net, result[1]))
                else:
                    result = ("net", nets.setdefault(net, f"eco_net{len(nets)}"))
                    sources[net] = result
                    copy(instance)
        sources[net] = result
        return result

    def copy(instance):
        if instance in copies:
            return
        cell, pins = new.module.instances[instance]
        connections = {}
        copies[instance] = (cell, connections)
        for pin, bits in pins.items():
            if len(bits) != 1:
                sys.exit(f"{instance}/{pin}: bus pin on a logic cell")
            reference = bits[0]
            if pin in CELL_OUTPUTS:
                connections[pin] = ("net", nets.setdefault(reference[1], f"eco_net{len(nets)}"))
            elif reference[0] == "const":
                connections[pin] = reference
            else:
                connections[pin] = source(reference[1])

    roots = {}
    for register in sorted(changed | added):
        if register not in new.module.instances:
            sys.exit(f"{register}: not in the new netlist")
        cell, pins = new.module.instances[register]
        roots[register] = source(pins["D"][0][1])
    outputs = {}
    for register in sorted(added):
        cell, pins = new.module.instances[register]
        outputs[register] = {pin: ("net", nets.setdefault(bits[0][1], f"eco_net{len(nets)}"))
                             for pin, bits in pins.items() if pin in CELL_OUTPUTS}
    return copies, roots, outputs, stops


# TCL
def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the macros")
    parser.add_argument("--lib", action="append", default=[], help="cell timing views, for the functions")
    parser.add_argument("--prover", required=True, help="command that proves two cones in a folder equal")
    parser.add_argument("--registers", required=True, help="file of changed registers, new names")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    outputs = macro_outputs(arguments.lef)
    new = Connectivity(read_netlist(arguments.new, arguments.top), outputs)
    old = Connectivity(read_netlist(arguments.old, arguments.top), outputs)

    requested = set(open(arguments.registers).read().split())
    added = {name for name in requested if name not in old.module.instances}
    changed = requested - added
    for name in sorted(new.module.instances):
        if REGISTER.match(new.cell(name)) and name not in old.module.instances and name not in added:
            sys.exit(f"{name}: a new register that is not listed")
    for name in sorted(old.module.instances):
        if REGISTER.match(old.cell(name)) and name not in new.module.instances:
            sys.exit(f"{name}: a register of the old netlist that the new one lacks")

    # Logic of the released netlist that computes a net of the cone already is
    # used as it stands. Clock and scan nets are not taken.
    functions = cell_functions(arguments.lib)
    old_values = signatures(old, functions)
    by_value = {}
    for net, signature in sorted(old_values.items()):
        if net not in old.driver:
            continue
        instance, pin = old.driver[net]
        cell = old.cell(instance)
        if REGISTER.match(cell) or cell in old.macros or cell not in functions \
                or re.match(r"(clk|clock|scan)", net) or re.match(r"(clk|clock|scan)", instance):
            continue
        if signature in (0, MASK):
            continue
        by_value.setdefault(signature, []).append(net)
    new_values = {}

    proofs = []

    def reuse(net):
        if net not in new_values:
            new_values.update(signatures(new, functions, [net]))
        same = []
        for candidate in by_value.get(new_values[net], []):
            verdict = proved_same(new, net, old, candidate, functions, arguments.prover)
            proofs.append({"new": net, "old": candidate, "same": verdict})
            if verdict:
                same.append(candidate)
        return same

    def alternatives(net):
        same = []
        for candidate in by_value.get(old_values.get(net), []):
            if candidate == net:
                continue
            verdict = proved_same(old, net, old, candidate, functions, arguments.prover)
            proofs.append({"new": net, "old": candidate, "same": verdict})
            if verdict:
                same.append(candidate)
        return same

    copies, roots, register_outputs, stops = extract(new, old, changed, added, reuse, alternatives)

    # A source with several nets of its function in the released layout is
    # chosen in the layout, by distance.
    choices = []

    def reference_text(reference):
        if reference[0] == "net":
            return reference[1]
        if reference[0] == "const":
            return "const:" + reference[1]
        if list(reference[1]) not in choices:
            choices.append(list(reference[1]))
        return f"choice:{choices.index(list(reference[1]))}"

    lines = [f"# Generated by scripts/eco_cone.py from {arguments.new} and {arguments.old}."]
    lines.append("set eco_cells {")
    for instance, (cell, _) in sorted(copies.items()):
        lines.append(f"  {{{'eco' + instance.strip('_')} {cell}}}")
    lines.append("}")
    lines.append("set eco_pins {")
    for instance, (cell, connections) in sorted(copies.items()):
        for pin, reference in sorted(connections.items()):
            lines.append(f"  {{{'eco' + instance.strip('_')} {pin} {tcl_word(reference_text(reference))}}}")
    lines.append("}")
    lines.append("set eco_added {")
    for register in sorted(added):
        cell = new.cell(register)
        match = SCAN_FLOP.match(cell)
        if not match:
            sys.exit(f"{register}: {cell} has no scan flop")
        scan_cell = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
        clock = new.module.instances[register][1]["CLK"][0][1]
        peers = sorted(name for name in old.module.instances
                       if REGISTER.match(old.cell(name)) and name in new.module.instances
                       and new.module.instances[name][1].get("CLK", [("", "")])[0][1] == clock)
        if not peers:
            sys.exit(f"{register}: no register of the old netlist on clock net {clock}")
        lines.append(f"  {{{tcl_word(register)} {scan_cell} {tcl_word(reference_text(roots[register]))} "
                     f"{tcl_word(register_outputs[register]['QN'][1])} {tcl_word(' '.join(peers))}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for register in sorted(changed):
        lines.append(f"  {{{tcl_word(register)} {tcl_word(reference_text(roots[register]))}}}")
    lines.append("}")
    lines.append("set eco_choices {")
    for candidates in choices:
        lines.append("  {" + " ".join(tcl_word(net) for net in candidates) + "}")
    lines.append("}")
    open(arguments.tcl, "w").write("\n".join(lines) + "\n")

    summary = {
        "added_registers": sorted(added),
        "changed_registers": sorted(changed),
        "copied_cells": len(copies),
        "cells_by_type": {},
        "sources": [{"kind": kind, "at": at, "nets": net} for kind, at, net in stops],
        "proofs": proofs,
    }
    for cell, _ in copies.values():
        summary["cells_by_type"][cell] = summary["cells_by_type"].get(cell, 0) + 1
    json.dump(summary, open(arguments.json, "w"), indent=1, sort_keys=True)
    print(f"{len(added)} added and {len(changed)} changed registers, {len(copies)} cells copied, "
          f"{len(stops)} sources in the old netlist")


if __name__ == "__main__":
    main()
