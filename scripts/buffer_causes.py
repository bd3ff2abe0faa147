#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

import cell_classes
from cell_classes import Stop

# Rows of scripts/cell_classes.py whose cells are sorted here.
SORTED_ROWS = ["hold buffers", "timing repair buffers", "timing repair logic"]
CAUSES = [
    "input port first cells",
    "output port last cells",
    "scan links",
    "SRAM pins",
    "flop to flop",
    "partition boundary",
    "other",
]
PASSING = {"buffer", "inverter"}
SEQUENTIAL = {"flop", "scan flop", "latch", "clock gate"}
SCAN_PORTS = {"scan_in": "in", "scan_out": "out"}

# Start and end kinds that a chain or a cone can reach.
SCAN_STARTS = {"flop output", "scan_in port", "partition scan_out"}
SCAN_ENDS = {"scan input", "scan_out port", "partition scan_in"}
FLOP_ENDS = {"flop data", "scan input", "scan enable", "flop set or reset", "clock gate enable"}
FLOP_PINS = {"D": "flop data", "SI": "scan input", "SE": "scan enable", "RESETN": "flop set or reset",
             "SETN": "flop set or reset", "ENA": "clock gate enable"}


# LEF
def lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"] and len(words) > 3:
                    areas[macro] = float(words[1]) * float(words[3])
                    macro = None
    return areas


def bus_width(pins, name):
    found = [int(match.group(1)) for pin in pins
             for match in [re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin)] if match]
    return max(found) + 1 if found else 0


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    with open(path) as text:
        tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Stop(f"{path}: netlist ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Stop(f"{path}: expected '{expected}', read '{token}' near token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def net():
        name = take().lstrip("\\")
        if peek() == "[" and not tokens[position - 1].startswith("\\"):
            take("[")
            name += f"[{take()}]"
            take("]")
        elif re.match(r"\d+'", name):
            return None
        return name

    while peek() is not None and peek() != "module":
        take()
    take("module")
    design = take().lstrip("\\")
    while take() != ";":
        pass

    ports = {}
    instances = {}
    while True:
        word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = take().lstrip("\\")
                if word != "wire":
                    if width is None:
                        ports[name] = word
                    else:
                        for bit in range(min(width), max(width) + 1):
                            ports[f"{name}[{bit}]"] = word
                if take() == ";":
                    break
            continue
        if word == "assign":
            raise Stop(f"{path}: assign statements are not read")

        # Instance: MASTER NAME ( .PIN(expression), ... );
        master = word.lstrip("\\")
        name = take().lstrip("\\")
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = take().lstrip("\\")
            take("(")
            if peek() == "{":
                take("{")
                bits = []
                while True:
                    bits.append(net())
                    if take() == "}":
                        break
                take(")")
                pins[pin] = bits
            elif peek() == ")":
                take(")")
                pins[pin] = []
            else:
                pins[pin] = [net()]
                take(")")
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        if name in instances:
            raise Stop(f"{path}: instance {name} appears twice")
        instances[name] = (master, pins)
    return design, ports, instances


# GRAPH
class Level:
    def __init__(self, design, ports, instances, masters, kinds):
        self.design = design
        self.ports = ports
        self.instances = instances
        self.kinds = kinds
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.start_memo = {}
        self.end_memo = {}

        for port, direction in ports.items():
            if direction == "input":
                self.drive(port, ("port", port))
            elif direction == "output":
                self.loads[port].append(("port", port))
            else:
                raise Stop(f"{design}: inout port {port} is not traced")

        for name, (master, pins) in instances.items():
            if master not in masters:
                raise Stop(f"{design}: no LEF for {master} ({name})")
            lef_pins = masters[master]["pins"]
            for pin, nets in pins.items():
                if len(nets) == 1 and pin in lef_pins:
                    bits = [(pin, nets[0])]
                else:
                    width = bus_width(lef_pins, pin)
                    if width != len(nets):
                        raise Stop(f"{design}: {name} ({master}) pin {pin} has {len(nets)} bits, LEF {width}")
                    bits = [(f"{pin}[{width - 1 - index}]", bit) for index, bit in enumerate(nets)]
                for bit_pin, bit_net in bits:
                    if bit_net is None:
                        continue
                    info = lef_pins[bit_pin]
                    if info["use"] in ("POWER", "GROUND"):
                        continue
                    if info["direction"] == "OUTPUT":
                        self.drive(bit_net, (name, bit_pin))
                        self.outputs[name].append(bit_net)
                    elif info["direction"] == "INPUT":
                        self.loads[bit_net].append((name, bit_pin))
                        self.inputs[name].append(bit_net)
                    else:
                        raise Stop(f"{design}: {master} pin {bit_pin} is {info['direction'] or 'without direction'}")

    def drive(self, net, pin):
        if net in self.driver:
            raise Stop(f"{self.design}: net {net} has two drivers, {self.driver[net]} and {pin}")
        self.driver[net] = pin

    def kind(self, instance):
        return self.kinds[self.instances[instance][0]]

    # Kind of a pin that ends a chain of buffers and inverters; None for a logic gate.
    def start_kind(self, pin):
        instance, name = pin
        if instance == "port":
            base = name.split("[")[0]
            return "scan_in port" if SCAN_PORTS.get(base) == "in" else "input port"
        kind = self.kind(instance)
        if kind in ("flop", "scan flop", "latch"):
            return "flop output"
        if kind == "clock gate":
            return "clock gate output"
        if kind == "SRAM":
            return "SRAM output"
        if kind == "partition":
            return "partition scan_out" if name.startswith("scan_out") else "partition output"
        if kind == "tie":
            return "constant"
        return None

    def end_kind(self, pin):
        instance, name = pin
        if instance == "port":
            base = name.split("[")[0]
            return "scan_out port" if SCAN_PORTS.get(base) == "out" else "output port"
        kind = self.kind(instance)
        master = self.instances[instance][0]
        if kind in SEQUENTIAL:
            if self.masters[master]["pins"][name]["use"] == "CLOCK":
                return "clock pin"
            if name not in FLOP_PINS:
                raise Stop(f"{self.design}: {master} pin {name} has no end kind")
            return FLOP_PINS[name]
        if kind == "SRAM":
            return "SRAM clock" if self.masters[master]["pins"][name]["use"] == "CLOCK" or name == "clk" else "SRAM input"
        if kind == "partition":
            if name.startswith("scan_in"):
                return "partition scan_in"
            return "partition clock" if name == "clk" else "partition input"
        return None

    def clock_net(self, instance):
        master, pins = self.instances[instance]
        for pin, nets in pins.items():
            if self.masters[master]["pins"].get(pin, {}).get("use") == "CLOCK":
                return nets[0] if nets else None
        return None

    # Backward through buffers and inverters to the pins that drive the chain.
    def chain_starts(self, instance):
        starts = set()
        seen = set()
        stack = list(self.inputs[instance])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            pin = self.driver.get(net)
            if pin is None:
                starts.add(("undriven", net))
            elif pin[0] != "port" and self.kind(pin[0]) in PASSING:
                stack.extend(self.inputs[pin[0]])
            else:
                starts.add(pin)
        return starts

    # Forward through buffers and inverters to the pins that the chain ends on.
    def chain_ends(self, instance):
        ends = set()
        seen = set()
        stack = list(self.outputs[instance])
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if not self.loads[net]:
                ends.add(("unloaded", net))
            for pin in self.loads[net]:
                if pin[0] != "port" and self.kind(pin[0]) in PASSING:
                    stack.extend(self.outputs[pin[0]])
                else:
                    ends.add(pin)
        return ends

    # Nearest start kinds behind a net, counted in logic gates; buffers and
    # inverters add no depth. Iterative, since cones run deep.
    def nearest_starts(self, net):
        return self.nearest(net, self.start_memo, self.start_step)

    def nearest_ends(self, net):
        return self.nearest(net, self.end_memo, self.end_step)

    def start_step(self, net):
        pin = self.driver.get(net)
        if pin is None:
            return {"undriven"}, []
        kind = self.start_kind(pin)
        if kind is not None:
            return {kind}, []
        return None, [(inner, 0 if self.kind(pin[0]) in PASSING else 1) for inner in self.inputs[pin[0]]]

    def end_step(self, net):
        kinds = set()
        steps = []
        if not self.loads[net]:
            kinds.add("unloaded")
        for pin in self.loads[net]:
            kind = self.end_kind(pin)
            if kind is not None:
                kinds.add(kind)
            else:
                cost = 0 if self.kind(pin[0]) in PASSING else 1
                steps.extend((outer, cost) for outer in self.outputs[pin[0]])
        return (kinds or None), steps

    def nearest(self, root, memo, step):
        if root in memo:
            return memo[root]
        stack = [(root, False)]
        active = set()
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            kinds, steps = step(net)
            if not expanded:
                active.add(net)
                stack.append((net, True))
                for inner, _ in steps:
                    if inner in active:
                        raise Stop(f"{self.design}: combinational loop through net {inner}")
                    if inner not in memo:
                        stack.append((inner, False))
                continue
            active.discard(net)
            best = (0, set(kinds)) if kinds else (None, set())
            for inner, cost in steps:
                depth, found = memo[inner]
                if depth is None:
                    continue
                depth += cost
                if best[0] is None or depth < best[0]:
                    best = (depth, set(found))
                elif depth == best[0]:
                    best[1].update(found)
            memo[net] = best
        return memo[root]


# CAUSES
def sort_cell(level, instance, top):
    direct_starts = defaultdict(set)
    direct_ends = defaultdict(set)
    near_starts = set()
    near_ends = set()
    start_pins = level.chain_starts(instance)
    end_pins = level.chain_ends(instance)
    for pin in start_pins:
        kind = "undriven" if pin[0] == "undriven" else level.start_kind(pin)
        if kind is None:
            for net in level.inputs[pin[0]]:
                near_starts.update(level.nearest_starts(net)[1])
        else:
            direct_starts[kind].add(pin[1].split("[")[0])
    for pin in end_pins:
        kind = "unloaded" if pin[0] == "unloaded" else level.end_kind(pin)
        if kind is None:
            for net in level.outputs[pin[0]]:
                near_ends.update(level.nearest_ends(net)[1])
        else:
            direct_ends[kind].add(pin[1].split("[")[0])

    # Each rule gives the cause, a detail and whether the chain's own ends decided it.
    # The first rule that fits wins. Scan links and input ports are judged on the
    # chain's own ends only, and SRAM and boundary pins win over flops.
    def names(found, kinds):
        return " ".join(sorted(set().union(*(found[kind] for kind in kinds if kind in found))))

    def side(cause, kinds, direct, near, label):
        if any(kind in direct for kind in kinds):
            return cause, f"{label} {names(direct, kinds)}", True
        if any(kind in near for kind in kinds):
            return cause, f"{label.split()[0]} {' or '.join(sorted(set(kinds) & near))} through logic", False
        return None

    if direct_starts and set(direct_starts) <= SCAN_STARTS and direct_ends and set(direct_ends) <= SCAN_ENDS \
            and not near_starts and not near_ends:
        detail = " and ".join(sorted(direct_starts)) + " to " + " and ".join(sorted(direct_ends))
        flops = {pin[0] for pin in start_pins | end_pins
                 if pin[0] not in ("port", "undriven", "unloaded") and level.kind(pin[0]) in SEQUENTIAL}
        if len(flops) > 1:
            clocks = {level.clock_net(flop) for flop in flops}
            detail += ", one clock net" if len(clocks) == 1 else ", on different clock nets"
        return "scan links", detail, True
    if {"input port", "scan_in port"} & set(direct_starts):
        return "input port first cells", f"from {names(direct_starts, ['input port', 'scan_in port'])}", True

    checks = [("SRAM pins", ["SRAM output"], direct_starts, near_starts, "from SRAM"),
              ("SRAM pins", ["SRAM input", "SRAM clock"], direct_ends, near_ends, "to SRAM")]
    if top:
        checks += [("partition boundary", ["partition output", "partition scan_out"], direct_starts, near_starts,
                    "from partition"),
                   ("partition boundary", ["partition input", "partition scan_in", "partition clock"], direct_ends,
                    near_ends, "to partition"),
                   ("output port last cells", ["output port"], direct_ends, {}, "to output port")]
    else:
        checks += [("partition boundary", ["output port", "scan_out port"], direct_ends, near_ends, "to output port"),
                   ("partition boundary", ["input port", "scan_in port"], {}, near_starts, "from input port")]
    for cause, kinds, direct, near, direction in checks:
        decided = side(cause, kinds, direct, near, direction)
        if decided:
            return decided

    all_starts = set(direct_starts) | near_starts
    all_ends = set(direct_ends) | near_ends
    if all_starts & {"flop output", "clock gate output"} and all_ends and all_ends <= FLOP_ENDS:
        return "flop to flop", "flop output to " + " and ".join(sorted(all_ends)), not (near_starts or near_ends)
    described = {**{kind: kind for kind in near_starts | near_ends},
                 **{kind: f"{kind} {' '.join(sorted(found))}" if "port" in kind else kind
                    for found_kinds in (direct_starts, direct_ends) for kind, found in found_kinds.items()}}
    detail = " and ".join(sorted(described[kind] for kind in all_starts) or ["nothing"]) + " to " + \
        " and ".join(sorted(described[kind] for kind in all_ends) or ["nothing"])
    return "other", detail, not (near_starts or near_ends)


def sort_level(label, def_path, netlist_path, copies, masters, areas):
    design, components = cell_classes.read_components(def_path)
    netlist_design, ports, instances = read_netlist(netlist_path)
    if netlist_design != design:
        raise Stop(f"{netlist_path}: module {netlist_design}, DEF design {design}")
    if label != design:
        raise Stop(f"{def_path}: design {design}, given as {label}")

    kinds = {}
    for master in {master for _, master, _ in components} | {master for master, _ in instances.values()}:
        if master not in masters:
            raise Stop(f"{design}: no LEF for {master}")
        kinds[master] = cell_classes.master_kind(masters[master])
        if master not in areas:
            raise Stop(f"{design}: no SIZE for {master}")
    level = Level(design, ports, instances, masters, kinds)

    # Class totals with the counting script's own rules; cells that fit none of
    # its classes (the ECO's own cells) are listed and left out.
    rows = Counter()
    outside = []
    targets = []
    cell_area = 0.0
    cells = 0
    hold_area = 0.0
    for name, master, _ in components:
        bare = name.replace("\\", "")
        kind = kinds[master]
        row, _ = cell_classes.classify(bare, kind)
        if row is None:
            outside.append(f"{bare} ({master})")
        else:
            rows[row] += 1
        if kind in ("fill", "decap", "tap", "SRAM", "partition"):
            continue
        cells += 1
        cell_area += areas[master]
        if row in SORTED_ROWS:
            targets.append((bare, master, row))
            if row == "hold buffers":
                hold_area += areas[master]

    table = {row: {cause: {"cells": 0, "area": 0.0, "at_chain_ends": 0} for cause in CAUSES}
             for row in SORTED_ROWS}
    details = {row: Counter() for row in SORTED_ROWS}
    mix = {row: Counter() for row in SORTED_ROWS}
    for name, master, row in targets:
        if name not in instances:
            raise Stop(f"{netlist_path}: {name} of the DEF is not in the netlist")
        if instances[name][0] != master:
            raise Stop(f"{name}: {master} in the DEF, {instances[name][0]} in the netlist")
        cause, detail, direct = sort_cell(level, name, "partition" in kinds.values())
        entry = table[row][cause]
        entry["cells"] += 1
        entry["area"] += areas[master]
        entry["at_chain_ends"] += direct
        details[row][f"{cause}: {detail}"] += 1
        mix[row][master] += 1

    links = scan_census(level, {name for name, _, row in targets if row == "hold buffers"})

    return {
        "design": design,
        "def": def_path,
        "netlist": netlist_path,
        "copies": copies,
        "cells": cells,
        "cell_area": cell_area,
        "hold_area": hold_area,
        "rows": {row: rows[row] for row in SORTED_ROWS},
        "outside_classes": outside,
        "scan_links": links,
        "causes": table,
        "details": {row: dict(details[row].most_common()) for row in SORTED_ROWS},
        "masters": {row: dict(mix[row].most_common()) for row in SORTED_ROWS},
    }


# Every link from a flop's output to the next scan input, by whether the two
# flops hang on one clock net and whether the link holds hold buffers.
def scan_census(level, holds):
    census = Counter()
    for name, (master, pins) in level.instances.items():
        if level.kind(name) != "scan flop" or not pins.get("SI"):
            continue
        net = pins["SI"][0]
        buffered = False
        while True:
            pin = level.driver.get(net)
            if pin is None or pin[0] == "port" or level.kind(pin[0]) not in PASSING:
                break
            buffered |= pin[0] in holds
            net = level.inputs[pin[0]][0]
        if pin is None or pin[0] == "port" or level.kind(pin[0]) not in SEQUENTIAL:
            continue
        same = level.clock_net(pin[0]) == level.clock_net(name)
        census[("one clock net" if same else "different clock nets") +
               (", with hold buffers" if buffered else ", without")] += 1
    return dict(sorted(census.items()))


# CHECKS
def check_totals(result, reference):
    problems = []
    for row in SORTED_ROWS:
        sorted_cells = sum(entry["cells"] for entry in result["causes"][row].values())
        if sorted_cells != result["rows"][row]:
            problems.append(f"{result['design']}: {row} sorted {sorted_cells}, counted {result['rows'][row]}")
        if reference is not None:
            recorded = reference.get(result["design"], {}).get(row)
            if recorded is None:
                problems.append(f"{result['design']}: no {row} row in the cells JSON")
            elif recorded != result["rows"][row]:
                problems.append(f"{result['design']}: {row} counted {result['rows'][row]}, cells JSON {recorded}")
    return problems


def overall_of(results):
    whole = {"design": "slice", "copies": 1, "cells": 0, "cell_area": 0.0, "hold_area": 0.0,
             "rows": Counter(), "causes": {row: {cause: {"cells": 0, "area": 0.0, "at_chain_ends": 0}
                                                 for cause in CAUSES} for row in SORTED_ROWS}}
    for result in results:
        times = result["copies"]
        for key in ("cells", "cell_area", "hold_area"):
            whole[key] += times * result[key]
        for row in SORTED_ROWS:
            whole["rows"][row] += times * result["rows"][row]
            for cause in CAUSES:
                for key in ("cells", "area", "at_chain_ends"):
                    whole["causes"][row][cause][key] += times * result["causes"][row][cause][key]
    whole["rows"] = dict(whole["rows"])
    return whole


# REPORT
def add_shares(result):
    for row in SORTED_ROWS:
        row_area = sum(entry["area"] for entry in result["causes"][row].values())
        for entry in result["causes"][row].values():
            entry["area"] = round(entry["area"], 4)
            entry["class_area_pct"] = round(100 * entry["area"] / row_area, 2) if row_area else 0.0
            entry["cell_area_pct"] = round(100 * entry["area"] / result["cell_area"], 3)
    result["hold_pct"] = round(100 * result["hold_area"] / result["cell_area"], 2)


def table_text(result):
    title = result["design"] + (f" (each of {result['copies']})" if result["copies"] > 1 else "")
    lines = [f"{title}: {result['cells']:,} cells, {result['cell_area']:.1f} um2 of cell area, "
             f"hold buffers {result['hold_pct']:.2f}% of it"]
    lines.append(f"{'class':<24}{'cause':<26}{'cells':>8}{'um2':>10}{'% class':>9}{'% level':>9}"
                 f"{'at ends':>9}")
    for row in SORTED_ROWS:
        for cause in CAUSES:
            entry = result["causes"][row][cause]
            lines.append(f"{row:<24}{cause:<26}{entry['cells']:>8,}{entry['area']:>10.1f}"
                         f"{entry['class_area_pct']:>9.1f}{entry['cell_area_pct']:>9.2f}{entry['at_chain_ends']:>9,}")
        total = sum(entry["cells"] for entry in result["causes"][row].values())
        area = sum(entry["area"] for entry in result["causes"][row].values())
        lines.append(f"{row:<24}{'all':<26}{total:>8,}{area:>10.1f}{100.0 if total else 0.0:>9.1f}"
                     f"{100 * area / result['cell_area']:>9.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold buffers and timing repair cells of each level by cause.")
    parser.add_argument("--level", action="append", required=True, metavar="DESIGN:DEF:NETLIST:COPIES",
                        help="a level's final DEF and netlist, and how often the slice holds it")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file or folder; the kit's folder under FLOW_HOME is always read")
    parser.add_argument("--cells", help="cells JSON of the same run, whose class rows must match")
    parser.add_argument("--other-limit", type=float, default=5.0,
                        help="largest share (percent of a class's cells in a level) left in 'other'")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Stop("FLOW_HOME is not set, so the kit's LEFs cannot be found")
        files = cell_classes.lef_files([os.path.join(flow_home, "platforms", "asap7", "lef")] + args.lef)
        masters = {}
        for path in files:
            cell_classes.read_lef(path, masters)
        areas = lef_areas(files)

        levels = []
        for spec in args.level:
            parts = spec.split(":")
            if len(parts) != 4 or not parts[3].isdigit():
                raise Stop(f"level '{spec}' is not DESIGN:DEF:NETLIST:COPIES")
            for path in parts[1:3]:
                if not os.path.isfile(path):
                    raise Stop(f"no such file: {path}")
            levels.append(sort_level(parts[0], parts[1], parts[2], int(parts[3]), masters, areas))

        reference = None
        if args.cells:
            with open(args.cells) as text:
                recorded = json.load(text)
            reference = {level["design"]: level["rows"] for level in recorded["levels"]}
    except (Stop, OSError, ValueError, KeyError) as error:
        print(f"buffer_causes: {error}", file=sys.stderr)
        return 1

    problems = []
    for result in levels:
        problems += check_totals(result, reference)
        add_shares(result)
        for row in SORTED_ROWS:
            total = result["rows"][row]
            other = result["causes"][row]["other"]["cells"]
            if total and 100 * other / total > args.other_limit:
                problems.append(f"{result['design']}: {other} of {total} {row} ({100 * other / total:.1f}%) "
                                f"fit no cause, above {args.other_limit}%")
    whole = overall_of(levels)
    add_shares(whole)

    lines = []
    for result in levels + [whole]:
        lines += table_text(result) + [""]
    for result in levels:
        lines.append(f"{result['design']}: causes in detail")
        for row in SORTED_ROWS:
            for detail, count in result["details"][row].items():
                lines.append(f"  {row:<24}{detail:<80}{count:>7,}")
        for row in SORTED_ROWS:
            shown = list(result["masters"][row].items())
            more = f" and {len(shown) - 6} more" if len(shown) > 6 else ""
            lines.append(f"  {row} by master: " + ", ".join(f"{master} {count:,}" for master, count in shown[:6]) + more)
        lines.append("  scan links from flop to flop: " +
                     ", ".join(f"{key} {count:,}" for key, count in result["scan_links"].items()))
        if result["outside_classes"]:
            lines.append(f"  outside every class, not sorted: {', '.join(result['outside_classes'])}")
        lines.append("")
    lines.append("cells JSON: " + (args.cells if args.cells else "none given, class rows not compared"))
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("BUFFER CAUSES " + ("FAIL" if problems else "PASS"))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "buffer_causes.txt"), "w") as text:
        text.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "buffer_causes.json"), "w") as text:
        json.dump({"levels": levels, "slice": whole, "problems": problems}, text, indent=2)
        text.write("\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
