#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict

UNANNOTATED_LIMIT_PCT = 3.0
SUM_TOLERANCE = 1e-4

# CELL CLASSES
BUFFER = re.compile(r"^(BUF|INV|CKINVDC|HB)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)\w*_ASAP7")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)\w*_ASAP7")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Names that the flow gives the cells it adds.
NAMED_GROUPS = [
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("timing repair", re.compile(r"^(rebuffer|remap|load_slew|split)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$|^port_buffer_")),
    ("scan buffers", re.compile(r"^scan_(en|out)_\w*buffer\d+$")),
]
ROWS = ["SRAM clock pins", "SRAM other pins", "SRAM leakage", "clock network", "registers",
        "combinational logic", "hold buffers", "timing repair", "port buffers", "scan buffers",
        "partition outputs"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# NETLIST
def read_netlist(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"missing netlist: {error}")
    for chunk in text.split("endmodule"):
        header = re.search(r"\bmodule\s+(\S+)\s*\(", chunk)
        if header and header.group(1) == top:
            body = chunk[header.end():]
            break
    else:
        fail(f"{path}: no module {top}")
    instances = {}
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            net = net.strip().lstrip("\\").strip()
            if net:
                pins[pin] = net
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return instances


def def_components(path):
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        fail(f"missing DEF: {error}")
    for line in stream:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            yield words[1].replace("\\", ""), words[2]


# CLOCK TREE
# From each clock port through buffers, inverters and clock gates to the sinks.
# Every sink keeps the gates on its way, nearest last.
def trace_clocks(instances, roots, macro, block):
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    network = set()
    gates = {}
    sinks = []
    for root in roots:
        if root not in loads:
            fail(f"clock {root} drives nothing")
        work = [(root, ())]
        seen = set()
        while work:
            net, path = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads[net]:
                cell, pins = instances[name]
                if BUFFER.match(cell) and pin == "A":
                    network.add(name)
                    work.append((pins["Y"], path))
                elif CLOCK_GATE.match(cell) and pin == "CLK":
                    network.add(name)
                    gates[name] = {"root": root, "enable": pins["ENA"]}
                    work.append((pins["GCLK"], path + (name,)))
                elif SEQUENTIAL.match(cell) and pin == "CLK":
                    sinks.append(("flop", name, root, path))
                elif cell == macro and pin == "clk":
                    sinks.append(("sram", name, root, path))
                elif cell == block and pin == "clk":
                    sinks.append(("partition", name, root, path))
                else:
                    sinks.append(("other", f"{name}/{pin}", root, path))
    return network, gates, sinks


def group_of(name, cell, network, macro, block):
    if cell == macro:
        return "SRAM"
    if cell == block:
        return "partition outputs"
    if name in network:
        return "clock network"
    if SEQUENTIAL.match(cell):
        return "registers"
    for group, pattern in NAMED_GROUPS:
        if pattern.match(name):
            return group
    return "combinational logic"


# VCD
def read_vcd(path, windows, clocks, enables, holds, quiet):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"missing VCD: {error}")
    scale = None
    scope = []
    dumped = None
    index = {}
    names = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            text = " ".join(words[1:-1] if words[-1] == "$end" else words[1:])
            if words[-1] != "$end":
                text += " " + " ".join(next(stream).split()[:-1])
            match = re.match(r"(\d+)\s*(fs|ps|ns)$", text.strip())
            if not match:
                fail(f"{path}: unparsed timescale {text}")
            scale = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if dumped is None:
                dumped = list(scope)
            elif scope != dumped:
                fail(f"{path}: signals of {'.'.join(scope)} beside {'.'.join(dumped)}")
            width, code, name = int(words[2]), words[3], words[4]
            bits = []
            if width == 1:
                bits = [name]
            else:
                match = re.match(r"\[(\d+):(\d+)\]$", words[5]) if len(words) > 6 else None
                if not match:
                    fail(f"{path}: unparsed vector {line.strip()}")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if code not in index:
                index[code] = []
                for bit in bits:
                    index[code].append(len(names))
                    names.append([bit])
            else:
                for slot, bit in zip(index[code], bits):
                    names[slot].append(bit)
        elif words[0] == "$enddefinitions":
            break
        elif words[0] in ("$date", "$version", "$comment") or words[0].startswith("$"):
            while words[-1] != "$end":
                words = next(stream).split() or ["-"]
    if scale is None:
        fail(f"{path}: no timescale")

    count = len(names)
    by_name = {name: slot for slot, aliases in enumerate(names) for name in aliases}
    for name in list(clocks) + [enable for enable, _ in enables.values()] + [hold[0] for hold in holds]:
        if name not in by_name:
            fail(f"{path}: no signal {name} in the dump")
    ticks = [(name, round(start / scale), round(end / scale) if end is not None else None)
             for name, start, end in windows]
    value = [None] * count
    since = [0] * count
    toggles = [[0.0] * count for _ in ticks]
    high = [[0] * count for _ in ticks]
    clock_slots = {by_name[name]: name for name in clocks}
    gate_slots = defaultdict(list)
    for gate, (enable, root) in enables.items():
        gate_slots[root].append((gate, by_name[enable]))
    cycles = [defaultdict(int) for _ in ticks]
    enabled = [defaultdict(int) for _ in ticks]
    hold_slots = {by_name[name] for name, _ in holds}
    hold_changes = defaultdict(list)
    time = 0
    block = []

    def settle(time):
        for slot, new in block:
            if slot in clock_slots and value[slot] == "0" and new == "1":
                root = clock_slots[slot]
                for number, (_, start, end) in enumerate(ticks):
                    if start <= time < (end if end is not None else time + 1):
                        cycles[number][root] += 1
                        for gate, enable in gate_slots[root]:
                            if value[enable] == "1":
                                enabled[number][gate] += 1
        for slot, new in block:
            old = value[slot]
            if old == new:
                continue
            if slot in hold_slots:
                hold_changes[slot].append((time, new))
            if old is not None:
                weight = 0.5 if "x" in (old, new) or "z" in (old, new) else 1.0
                for number, (_, start, end) in enumerate(ticks):
                    if old == "1":
                        overlap = min(time, end if end is not None else time) - max(since[slot], start)
                        if overlap > 0:
                            high[number][slot] += overlap
                    if start <= time and (end is None or time < end):
                        toggles[number][slot] += weight
            value[slot] = new
            since[slot] = time
        block.clear()

    for line in stream:
        head = line[:1]
        if head in "01xzXZ" and head:
            slots = index.get(line[1:].strip())
            if slots is None:
                fail(f"{path}: unknown code in {line.strip()}")
            block.append((slots[0], head.lower()))
        elif head == "#":
            new_time = int(line[1:])
            settle(time)
            time = new_time
        elif head in "bB":
            bits, code = line[1:].split()
            slots = index.get(code)
            if slots is None:
                fail(f"{path}: unknown code in {line.strip()}")
            bits = bits.lower().rjust(len(slots), bits[0].lower() if bits[0] in "xz" else "0")
            for slot, bit in zip(slots, bits[-len(slots):]):
                block.append((slot, bit))
        elif line.startswith(("$dumpvars", "$end", "$dumpall", "$dumpon", "$dumpoff")) or not line.strip():
            continue
        else:
            fail(f"{path}: unparsed line {line.strip()[:60]}")
    settle(time)
    end_time = time

    # WINDOW FIGURES
    result = {"end_ns": end_time * scale, "windows": {}, "gates": {}}
    for number, (name, start, end) in enumerate(ticks):
        end = end_time if end is None else end
        if end > end_time or start >= end:
            fail(f"window {name} {start * scale}..{end * scale} ns is outside the run of {end_time * scale} ns")
        for slot in range(count):
            if value[slot] == "1":
                overlap = end - max(since[slot], start)
                if overlap > 0:
                    high[number][slot] += overlap
        length = end - start
        nets = []
        for slot in range(count):
            density = toggles[number][slot] / (length * scale)
            duty = high[number][slot] / length
            for alias in names[slot]:
                nets.append((alias, density, duty))
        result["windows"][name] = {"start_ns": start * scale, "end_ns": end * scale,
                                   "cycles": dict(cycles[number]), "nets": nets}
        for gate, (enable, root) in enables.items():
            result["gates"].setdefault(gate, {})[name] = (
                enabled[number][gate] / cycles[number][root] if cycles[number][root] else None)

    # HELD SIGNALS
    problems = []
    for name, wanted in holds:
        slot = by_name[name]
        for window, start, end in ticks:
            if window != quiet:
                continue
            end = end_time if end is None else end
            level = None
            inside = []
            for time, new in [(0, None)] + hold_changes[slot]:
                if time <= start:
                    level = new
                elif time < end:
                    inside.append((time, new))
            if inside:
                problems.append(f"{name} changes {len(inside)} times in window {window}, "
                                f"first to {inside[0][1]} at {inside[0][0] * scale:.3f} ns")
            if level != wanted:
                problems.append(f"{name} is {level} at the start of window {window}, not {wanted}")
    result["holds"] = problems
    return result


def figures_of(log):
    figures = {}
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(f"missing simulation log: {error}")
    for line in lines:
        if line.startswith("FIGURE "):
            words = line.split()
            if len(words) != 3:
                fail(f"{log}: unparsed line {line}")
            figures[words[1]] = float(words[2])
    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"{log}: the bench run did not pass")
    return figures


# The clock-to-output arcs of a block's view make the timer ignore the dumped
# activity of its outputs, and an arc from the clock instead would carry the
# clock's activity onto them. The copy keeps the pins and their loads.
def view(arguments):
    try:
        text = open(arguments.source).read()
    except OSError as error:
        fail(f"missing view: {error}")
    kept = []
    removed = 0
    position = 0
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        group = text[match.start():end + 1]
        kept.append(text[position:match.start()])
        if re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", group):
            removed += 1
        else:
            kept.append(group)
        position = end + 1
    kept.append(text[position:])
    if removed == 0:
        fail(f"{arguments.source}: no clock-to-output arc")
    open(arguments.out, "w").write("".join(kept))
    print(f"{removed} clock-to-output arcs left out of {arguments.out}")


def activity(arguments):
    figures = figures_of(arguments.log)
    windows = []
    for item in arguments.window:
        try:
            name, start, end = item.split(":")
            bounds = [None if text == "end" else float(figures.get(text, text)) for text in (start, end)]
        except ValueError:
            fail(f"window {item}: no figure or number")
        windows.append((name, *bounds))
    instances = read_netlist(arguments.netlist, arguments.top)
    network, gates, sinks = trace_clocks(instances, arguments.clock, arguments.macro, arguments.block)
    enables = {gate: (data["enable"], data["root"]) for gate, data in gates.items()}
    holds = [tuple(item.split("=")) for item in arguments.hold]
    result = read_vcd(arguments.vcd, windows, arguments.clock, enables, holds, arguments.quiet_window)
    for problem in result["holds"]:
        print(f"FAIL: {problem}")
    if result["holds"]:
        sys.exit(1)
    for name, window in result["windows"].items():
        with open(f"{arguments.out}/activity_{name}.txt", "w") as stream:
            for net, density, duty in window.pop("nets"):
                stream.write(f"{net} {density:.6g} {duty:.6g}\n")
        print(f"window {name}: {window['start_ns']:.3f} to {window['end_ns']:.3f} ns, "
              f"{' '.join(f'{root} {count} cycles' for root, count in window['cycles'].items())}")
    held = ", ".join(f"{name}={level}" for name, level in holds)
    result["quiet"] = {"window": arguments.quiet_window, "held": held}
    json.dump(result, open(f"{arguments.out}/windows.json", "w"), indent=1)


# REPORT
def read_table(path, numbers):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing table: {error}")
    for line in lines:
        fields = line.split("\t")
        try:
            if len(fields) != len(numbers) + 1 + (len(numbers) > 1):
                raise ValueError
            rows.append([fields[0].replace("\\", "")] + fields[1:-len(numbers)] +
                        [float(field) for field in fields[-len(numbers):]])
        except ValueError:
            fail(f"{path}: unparsed line {line[:80]}")
    return rows


def read_summary(path):
    summary = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"missing summary: {error}")
    for line in lines:
        words = line.split()
        try:
            if words[0] == "design_w" and len(words) == 5:
                summary["design_w"] = [float(word) for word in words[1:]]
            elif len(words) == 2 and words[0] in ("nets", "unknown_nets", "pins", "unannotated_pins"):
                summary[words[0]] = int(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}: unparsed line {line}")
    if len(summary) != 5:
        fail(f"{path}: {5 - len(summary)} lines missing")
    return summary


def report(arguments):
    out = arguments.out
    windows = json.load(open(f"{out}/windows.json"))
    instances = read_netlist(arguments.netlist, arguments.top)
    network, gates, sinks = trace_clocks(instances, arguments.clock, arguments.macro, arguments.block)
    config = tomllib.load(open(arguments.config, "rb"))
    macro_mw = config["power"]["macro_mw"][arguments.macro]
    try:
        figures = json.load(open(arguments.signoff))["figures"]
        signoff = {name: figures[f"{name}_power_mw"] for name in ("internal", "switching", "leakage")}
        signoff["power"] = figures["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no sign-off power in {arguments.signoff} ({error})")
    partition = json.load(open(arguments.partition)) if arguments.partition else None
    problems = []

    # DEF AND NETLIST
    placed = {}
    physical = 0
    for name, master in def_components(arguments.def_file):
        if PHYSICAL.match(master):
            physical += 1
        else:
            placed[name] = master
    if set(placed) != set(instances):
        missing = sorted(set(placed) ^ set(instances))
        fail(f"DEF and netlist differ in {len(missing)} cells, such as {missing[:3]}")

    others = [sink for sink in sinks if sink[0] == "other"]
    for kind, name, root, _ in others:
        problems.append(f"clock {root} reaches {name}, which is neither a flop nor a clock pin")
    strays = [name for name in instances if re.match(r"^(clkbuf|clock_|sram_clock)", name) and name not in network]
    for name in strays:
        problems.append(f"{name} is named as a clock buffer but is not on a clock tree")

    # GROUPS
    groups = {}
    table_json = {}
    for window in windows["windows"]:
        summary = read_summary(f"{out}/summary_{window}.txt")
        rows = read_table(f"{out}/instances_{window}.tsv", ("internal", "switching", "leakage"))
        clocks = {name: value for name, value in read_table(f"{out}/macro_clocks_{window}.tsv", ("internal",))}
        try:
            clocked = open(f"{out}/clock_pins_{window}.txt").read().split()
        except OSError as error:
            fail(f"missing clock pin list: {error}")
        for pin in clocked:
            name, _, port = pin.replace("\\", "").rpartition("/")
            cell = instances.get(name, ("", {}))[0]
            if name not in network and not (port in ("CLK", "clk") and (
                    SEQUENTIAL.match(cell) or cell in (arguments.macro, arguments.block))):
                summary["unannotated_pins"] += 1
        share = 100.0 * summary["unannotated_pins"] / summary["pins"]
        if share > UNANNOTATED_LIMIT_PCT:
            problems.append(f"{window}: {share:.1f}% of pins unannotated, above {UNANNOTATED_LIMIT_PCT}%")
        unknown = 100.0 * summary["unknown_nets"] / max(1, summary["nets"] + summary["unknown_nets"])
        if unknown > UNANNOTATED_LIMIT_PCT:
            problems.append(f"{window}: {unknown:.1f}% of dumped nets not in the netlist")
        if len(rows) != len(instances):
            problems.append(f"{window}: {len(rows)} cells powered, {len(instances)} in the netlist")
        sums = {row: [0.0, 0.0, 0.0] for row in ROWS}
        cells = defaultdict(int)
        for name, cell, internal, switching, leakage in rows:
            group = group_of(name, cell, network, arguments.macro, arguments.block)
            if group == "SRAM":
                if name not in clocks:
                    problems.append(f"{window}: no clock pin split for {name}")
                    continue
                sums["SRAM clock pins"][0] += clocks[name]
                sums["SRAM other pins"][0] += internal - clocks[name]
                sums["SRAM other pins"][1] += switching
                sums["SRAM leakage"][2] += leakage
                cells["SRAM clock pins"] += 1
            else:
                for column, value in enumerate((internal, switching, leakage)):
                    sums[group][column] += value
                cells[group] += 1
        total = [sum(sums[row][column] for row in ROWS) for column in range(3)]
        design = summary["design_w"]
        for column, label in enumerate(("internal", "switching", "leakage")):
            if abs(total[column] - design[column]) > SUM_TOLERANCE * max(design[3], 1e-12):
                problems.append(f"{window}: groups add to {total[column] * 1e3:.4f} mW {label}, "
                                f"the timer's design total is {design[column] * 1e3:.4f} mW")
        mw = {row: [value * 1e3 for value in sums[row]] for row in ROWS}
        timer_mw = sum(total) * 1e3
        fixed = cells["SRAM clock pins"] * macro_mw
        blocks = 0.0
        if partition and cells["partition outputs"]:
            blocks = cells["partition outputs"] * partition["windows"][window]["total_mw"]
        groups[window] = {
            "rows": mw, "cells": dict(cells), "timer_mw": timer_mw, "fixed_macro_mw": fixed,
            "partitions_mw": blocks, "total_mw": timer_mw + fixed + blocks,
            "leakage_mw": total[2] * 1e3, "unannotated_pins": summary["unannotated_pins"],
            "pins": summary["pins"], "start_ns": windows["windows"][window]["start_ns"],
            "end_ns": windows["windows"][window]["end_ns"], "cycles": windows["windows"][window]["cycles"],
        }

    # CLOCK GATING
    normal = arguments.normal_window
    behind = defaultdict(lambda: defaultdict(int))
    coverage = {"flop": [0, 0, 0], "sram": [0, 0, 0], "partition": [0, 0, 0]}
    for kind, name, root, path in sinks:
        if kind == "other":
            continue
        if path:
            behind[path[-1]][kind] += 1
        closes = any(windows["gates"][gate][normal] is not None and windows["gates"][gate][normal] < 1.0
                     for gate in path)
        coverage[kind][0] += 1
        coverage[kind][1] += bool(path)
        coverage[kind][2] += closes

    # TEXT
    lines = []
    level = arguments.top
    lines.append(f"Power of {level} at TT, mode func, in mW")
    lines.append("")
    names = list(groups)
    for window in names:
        data = groups[window]
        lines.append(f"{window}: {data['start_ns']:.1f} to {data['end_ns']:.1f} ns, "
                     + ", ".join(f"{count} {root} cycles" for root, count in data["cycles"].items()))
        lines.append(f"{'group':34} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
        for row in ROWS:
            values = data["rows"][row]
            if row.startswith("SRAM") and not data["cells"].get("SRAM clock pins"):
                continue
            if row == "partition outputs" and not data["cells"].get(row):
                continue
            count = data["cells"].get("SRAM clock pins" if row.startswith("SRAM") else row, "")
            lines.append(f"{row:34} {count:>7} {values[0]:9.3f} {values[1]:9.3f} {values[2]:9.3f} "
                         f"{sum(values):9.3f} {100 * sum(values) / data['total_mw']:5.1f}%")
        columns = [sum(data["rows"][row][column] for row in ROWS) for column in range(3)]
        lines.append(f"{'timer total':34} {'':>7} {columns[0]:9.3f} {columns[1]:9.3f} {columns[2]:9.3f} {data['timer_mw']:9.3f} "
                     f"{100 * data['timer_mw'] / data['total_mw']:5.1f}%")
        if data["fixed_macro_mw"]:
            label = f"SRAM fixed, {macro_mw} mW a macro"
            lines.append(f"{label:34} {'':>7} {'':>9} {'':>9} {'':>9} {data['fixed_macro_mw']:9.3f} "
                         f"{100 * data['fixed_macro_mw'] / data['total_mw']:5.1f}%")
        if data["partitions_mw"]:
            label = f"partitions, {data['cells']['partition outputs']} x own breakdown"
            lines.append(f"{label:34} {'':>7} {'':>9} {'':>9} {'':>9} {data['partitions_mw']:9.3f} "
                         f"{100 * data['partitions_mw'] / data['total_mw']:5.1f}%")
        lines.append(f"{'total':34} {'':>7} {'':>9} {'':>9} {'':>9} {data['total_mw']:9.3f}")
        lines.append(f"unannotated pins {data['unannotated_pins']} of {data['pins']}")
        lines.append("")

    run = groups.get(arguments.run_window)
    if run:
        timer = signoff["internal"] + signoff["switching"] + signoff["leakage"]
        columns = [sum(run["rows"][row][column] for row in ROWS) for column in range(3)]
        lines.append(f"{'whole run':34} {'':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'timer':>9} {'added':>9} {'total':>9}")
        lines.append(f"{'sign-off':34} {'':>7} {signoff['internal']:9.3f} {signoff['switching']:9.3f} "
                     f"{signoff['leakage']:9.3f} {timer:9.3f} {signoff['power'] - timer:9.3f} {signoff['power']:9.3f}")
        lines.append(f"{'this breakdown':34} {'':>7} {columns[0]:9.3f} {columns[1]:9.3f} {columns[2]:9.3f} "
                     f"{run['timer_mw']:9.3f} {run['total_mw'] - run['timer_mw']:9.3f} {run['total_mw']:9.3f}")
        lines.append(f"difference {run['total_mw'] - signoff['power']:+.3f} mW "
                     f"({100 * (run['total_mw'] - signoff['power']) / signoff['power']:+.2f}%)")
        lines.append("")

    lines.append(f"Clock gates (enable high, share of cycles; {windows['quiet']['window']} holds "
                 f"{windows['quiet']['held']})")
    lines.append(f"{'gate':44} {'flops':>6} {'SRAM':>5} {'parts':>5} " + " ".join(f"{window:>9}" for window in names))
    for gate in sorted(gates):
        shares = []
        for window in names:
            value = windows["gates"][gate][window]
            shares.append(f"{'-' if value is None else f'{100 * value:.2f}%':>9}")
        lines.append(f"{gate:44} {behind[gate]['flop']:6} {behind[gate]['sram']:5} {behind[gate]['partition']:5} "
                     + " ".join(shares))
    for kind, label in (("flop", "flops"), ("sram", "SRAM clock pins"), ("partition", "partition clock pins")):
        total, gated, closing = coverage[kind]
        if total:
            lines.append(f"{label}: {total}, {gated} behind a clock gate ({100 * gated / total:.1f}%), "
                         f"{closing} behind one that closes in {normal} ({100 * closing / total:.1f}%)")
    lines.append(f"cells without a Liberty model in the DEF (decap, fill, tap): {physical}, not counted")
    for problem in problems:
        lines.append(f"FAIL: {problem}")
    text = "\n".join(lines) + "\n"
    open(f"{out}/power.txt", "w").write(text)
    print(text, end="")

    figures = {"level": level, "signoff_mw": signoff, "macro_mw": macro_mw,
               "windows": groups, "coverage": {kind: dict(zip(("sinks", "gated", "closing"), values))
                                               for kind, values in coverage.items()},
               "gates": {gate: {"flops": behind[gate]["flop"], "srams": behind[gate]["sram"],
                                "partitions": behind[gate]["partition"], "enable_high": windows["gates"][gate]}
                         for gate in gates},
               "physical_cells": physical, "problems": problems}
    json.dump(figures, open(f"{out}/power.json", "w"), indent=1)
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("view")
    command.add_argument("source")
    command.add_argument("out")
    for name in ("activity", "report"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--top", required=True)
        command.add_argument("--clock", action="append", required=True)
        command.add_argument("--macro", default="fakeram_256x64")
        command.add_argument("--block", default="smu_bank")
        command.add_argument("--out", required=True)
    commands.choices["activity"].add_argument("--vcd", required=True)
    commands.choices["activity"].add_argument("--log", required=True)
    commands.choices["activity"].add_argument("--window", action="append", required=True)
    commands.choices["activity"].add_argument("--quiet-window", required=True)
    commands.choices["activity"].add_argument("--hold", action="append", default=[])
    commands.choices["report"].add_argument("--def", dest="def_file", required=True)
    commands.choices["report"].add_argument("--config", required=True)
    commands.choices["report"].add_argument("--signoff", required=True)
    commands.choices["report"].add_argument("--partition")
    commands.choices["report"].add_argument("--normal-window", required=True)
    commands.choices["report"].add_argument("--run-window", required=True)
    arguments = parser.parse_args()
    {"view": view, "activity": activity, "report": report}[arguments.command](arguments)


if __name__ == "__main__":
    main()
