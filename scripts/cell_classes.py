#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys
from collections import Counter

# CLASSES
ROWS = [
    "logic",
    "tie cells",
    "flops",
    "latches",
    "scan flops",
    "clock gates",
    "clock tree",
    "clock trunk and pads",
    "scan buffers",
    "port buffers",
    "design repair buffers",
    "timing repair buffers",
    "timing repair logic",
    "hold buffers",
    "well taps",
    "end caps",
    "SRAMs",
    "partitions",
]
NOT_COUNTED = ["fill", "decap"]
NOT_CELLS = {"well taps", "end caps", "SRAMs", "partitions"}

BUFFERS = {"buffer", "inverter"}
GATES = {"logic", "buffer", "inverter"}

# Names that the flow's steps and scripts give to the cells they insert. Each family
# is bound to the master kinds it may carry, so that a name reused on another kind of
# cell stops the count instead of moving it to the wrong class.
FAMILIES = [
    (r"clkbuf_.*", "clkbuf", "clock tree", BUFFERS),
    (r"clkinv_.*", "clkinv", "clock tree", BUFFERS),
    (r"clkload\d+", "clkload", "clock tree", GATES),
    (r"clock_(trunk|bank|pad)\d+", "clock_{0}", "clock trunk and pads", BUFFERS),
    (r"clock_(bottom|hub|top|gates)_\d+", "clock_{0}", "clock trunk and pads", BUFFERS),
    (r"sram_clock_buffer\d+", "sram_clock_buffer", "clock trunk and pads", BUFFERS),
    (r"scan_en_(leaf|band)_buffer\d+", "scan_en_{0}_buffer", "scan buffers", BUFFERS),
    (r"scan_in_buffer\d+", "scan_in_buffer", "scan buffers", BUFFERS),
    (r"scan_out_buffer\d+", "scan_out_buffer", "scan buffers", BUFFERS),
    (r"(input|output)\d+", "{0}", "port buffers", BUFFERS),
    (r"port_buffer_.+", "port_buffer", "port buffers", BUFFERS),
    (r"(load_slew|max_length|max_cap|max_fanout|fanout|wire)\d+", "{0}", "design repair buffers", BUFFERS),
    (r"(rebuffer|split)\d+", "{0}", "timing repair buffers", BUFFERS),
    (r"(remap|clone)\d+", "{0}", "timing repair logic", GATES),
    (r"hold\d+", "hold", "hold buffers", {"buffer"}),
]
FAMILIES = [(re.compile(pattern + "$"), label, row, kinds) for pattern, label, row, kinds in FAMILIES]

# Synthesis numbers the cells it makes; registers, clock gates and macros keep their
# RTL names.
NUMBERED = re.compile(r"_\d+_$")
NAMED_KINDS = {"flop", "latch", "scan flop", "clock gate", "tie"}


class Stop(Exception):
    pass


# LEF
def lef_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(glob.glob(os.path.join(path, "*.lef")))
            if not found:
                raise Stop(f"no LEF files in {path}")
            files.extend(found)
        elif os.path.isfile(path):
            files.append(path)
        else:
            raise Stop(f"no such LEF: {path}")
    return files


def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"name": words[1], "class": "", "pins": {}, "lef": path}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = macro["pins"].setdefault(words[1], {"direction": "", "use": "SIGNAL"})
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    masters[macro["name"]] = macro
                    macro = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
    if macro is not None:
        raise Stop(f"{path}: MACRO {macro['name']} has no END")


def master_kind(macro):
    name = macro["name"]
    lef_class = macro["class"]
    if lef_class.startswith("BLOCK"):
        return "SRAM" if re.match(r"fake(ram|regfile)", name) else "partition"
    if lef_class == "CORE WELLTAP" or lef_class.startswith("ENDCAP"):
        return "tap"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if lef_class not in ("CORE", "CORE SPACER"):
        raise Stop(f"{name}: LEF class '{lef_class}' is not counted ({macro['lef']})")

    # The kit's cells for SRAM rows declare fill, decap and ties as plain core cells.
    signals = {pin: info for pin, info in macro["pins"].items() if info["use"] not in ("POWER", "GROUND")}
    inputs = [pin for pin, info in signals.items() if info["direction"] == "INPUT"]
    outputs = [pin for pin, info in signals.items() if info["direction"] == "OUTPUT"]
    clocked = any(info["use"] == "CLOCK" for info in signals.values())
    if not signals or lef_class == "CORE SPACER":
        if name.startswith("DECAP"):
            return "decap"
        if name.startswith("FILLER"):
            return "fill"
        raise Stop(f"{name}: cell without signal pins that is neither fill nor decap ({macro['lef']})")
    if name.startswith("TIE") and not inputs and len(outputs) == 1:
        return "tie"
    if clocked and "GCLK" in outputs:
        return "clock gate"
    if clocked and {"SI", "SE"} <= set(inputs):
        return "scan flop"
    if clocked:
        return "latch" if re.match(r"D[HL]L", name) else "flop"
    if len(inputs) == 1 and len(outputs) == 1:
        if re.match(r"(BUF|HB)", name):
            return "buffer"
        if re.match(r"(INV|CKINV)", name):
            return "inverter"
    return "logic"


# DEF
def read_components(path):
    design = None
    declared = None
    found = []
    statement = []
    inside = False
    with open(path) as text:
        for line in text:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                found.append(component(path, statement))
                statement = []
    if design is None:
        raise Stop(f"{path}: no DESIGN statement")
    if declared is None:
        raise Stop(f"{path}: no COMPONENTS section")
    if statement:
        raise Stop(f"{path}: unterminated component '{' '.join(statement[:3])}'")
    if len(found) != declared:
        raise Stop(f"{path}: COMPONENTS declares {declared}, {len(found)} read")
    return design, found


def component(path, words):
    if len(words) < 3 or words[0] != "-":
        raise Stop(f"{path}: unreadable component '{' '.join(words)}'")
    status = "UNPLACED"
    for index, word in enumerate(words[:-1]):
        if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = words[index + 1]
    return words[1], words[2], status


# COUNTING
def classify(name, kind):
    bare = name.lstrip("\\")
    for pattern, label, row, kinds in FAMILIES:
        match = pattern.match(bare)
        if match:
            if kind not in kinds:
                return None, f"a {row} name on a cell of kind {kind}"
            return row, label.format(*match.groups()) if "{" in label else label
    if kind == "fill":
        return "fill", None
    if kind == "decap":
        return "decap", None
    if kind == "tap":
        if bare.startswith("TAP_"):
            return "well taps", None
        if bare.startswith("PHY_EDGE_ROW_"):
            return "end caps", None
        return None, "tap cell under an unknown name"
    if kind in ("SRAM", "partition"):
        return kind + "s", None
    if kind in NAMED_KINDS:
        row = {"flop": "flops", "latch": "latches", "scan flop": "scan flops",
               "clock gate": "clock gates", "tie": "tie cells"}[kind]
        return row, None
    if NUMBERED.match(bare):
        return "logic", None
    return None, f"{kind} cell under an unknown name"


def count_level(path, masters, allow_unplaced):
    design, components = read_components(path)
    missing = Counter(master for _, master, _ in components if master not in masters)
    if missing:
        listed = ", ".join(f"{master} ({count})" for master, count in missing.most_common())
        raise Stop(f"{path}: no LEF for {len(missing)} masters: {listed}")

    kinds = {}
    rows = Counter()
    families = Counter()
    unknown = []
    unplaced = 0
    for name, master, status in components:
        if master not in kinds:
            kinds[master] = master_kind(masters[master])
        row, detail = classify(name, kinds[master])
        if row is None:
            unknown.append(f"{name} ({master}): {detail}")
            continue
        rows[row] += 1
        if detail:
            families[detail] += 1
        if status == "UNPLACED" and row not in NOT_COUNTED:
            unplaced += 1
    if unknown:
        shown = "\n  ".join(unknown[:20])
        more = f"\n  and {len(unknown) - 20} more" if len(unknown) > 20 else ""
        raise Stop(f"{path}: {len(unknown)} instances fit no class:\n  {shown}{more}")
    if unplaced and not allow_unplaced:
        raise Stop(f"{path}: {unplaced} instances are not placed")

    used = Counter()
    for _, master, _ in components:
        if kinds[master] in ("partition", "SRAM"):
            used[master] += 1
    return {
        "design": design,
        "def": path,
        "rows": {row: rows[row] for row in ROWS + NOT_COUNTED},
        "families": dict(sorted(families.items())),
        "blocks": dict(used),
        "unplaced": unplaced,
    }


def totals(rows):
    cells = sum(count for row, count in rows.items() if row in ROWS and row not in NOT_CELLS)
    counted = sum(count for row, count in rows.items() if row in ROWS)
    return cells, counted


def slice_of(levels):
    # A level whose design is a block of another level counts once for each of its
    # instances there, and those instances leave the partition row.
    copies = {}
    for level in levels:
        for other in levels:
            if level is not other and level["design"] in other["blocks"]:
                copies[level["design"]] = other["blocks"][level["design"]]
    if not copies:
        return None, copies
    rows = Counter()
    families = Counter()
    for level in levels:
        times = copies.get(level["design"], 1)
        for row, count in level["rows"].items():
            rows[row] += times * count
        for family, count in level["families"].items():
            families[family] += times * count
        for design in copies:
            if design in level["blocks"]:
                rows["partitions"] -= level["blocks"][design]
    return {"rows": {row: rows[row] for row in ROWS + NOT_COUNTED},
            "families": dict(sorted(families.items()))}, copies


# REPORT
def print_table(levels, whole, copies):
    headers = [level["design"] + (f" (1 of {copies[level['design']]})" if level["design"] in copies else "")
               for level in levels]
    columns = [level["rows"] for level in levels]
    family_columns = [level["families"] for level in levels]
    if whole:
        headers.append("slice")
        columns.append(whole["rows"])
        family_columns.append(whole["families"])
    width = max(12, *(len(header) + 2 for header in headers))
    label = 24

    def line(name, values):
        print(f"{name:<{label}}" + "".join(f"{value:>{width}}" for value in values))

    line("class", headers)
    for row in ROWS:
        line(row, [f"{column[row]:,}" for column in columns])
    line("placed cells", [f"{totals(column)[0]:,}" for column in columns])
    line("with taps and macros", [f"{totals(column)[1]:,}" for column in columns])
    print()
    print("not counted")
    for row in NOT_COUNTED:
        line(row, [f"{column[row]:,}" for column in columns])
    print()
    print("inserted cells by name")
    for family in sorted({family for column in family_columns for family in column}):
        line(family, [f"{column.get(family, 0):,}" for column in family_columns])


def main():
    parser = argparse.ArgumentParser(description="Placed instances of one or more levels by class.")
    parser.add_argument("defs", nargs="+", metavar="DEF", help="DEF of one level; give both levels for the slice")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF file or folder of LEF files; the kit's folder under FLOW_HOME is always read")
    parser.add_argument("--json", help="write the counts to this file")
    parser.add_argument("--allow-unplaced", action="store_true",
                        help="count instances without a location, for DEFs written before placement")
    args = parser.parse_args()

    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Stop("FLOW_HOME is not set, so the kit's LEFs cannot be found")
        masters = {}
        for path in lef_files([os.path.join(flow_home, "platforms", "asap7", "lef")] + args.lef):
            read_lef(path, masters)
        levels = [count_level(path, masters, args.allow_unplaced) for path in args.defs]
        whole, copies = slice_of(levels)
    except (Stop, OSError, ValueError) as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 1

    print_table(levels, whole, copies)
    if args.json:
        with open(args.json, "w") as out:
            json.dump({"levels": levels, "copies": copies, "slice": whole}, out, indent=2)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
