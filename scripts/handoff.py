#!/usr/bin/env python3
"""Gathers the hand-off views of one sign-off run and writes their manifest."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def section(text, title):
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and set(lines[index + 1].strip()) == {"-"}:
            end = len(lines)
            for later in range(index + 2, len(lines) - 1):
                if lines[later].strip() and set(lines[later + 1].strip()) == {"-"} \
                        and len(lines[later + 1].strip()) == len(lines[later].strip()):
                    end = later
                    break
            return "\n".join(lines[index:end]).rstrip() + "\n"
    raise SystemExit(f"no section '{title}' in the plan")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="file with the run's commit and name")
    parser.add_argument("--copy", nargs=3, action="append", default=[],
                        metavar=("DEST", "SOURCE", "DATABASE"),
                        help="a view, and the database that it must not be older than")
    parser.add_argument("--extracted", nargs="+", action="append", default=[],
                        metavar="DEST DATABASE SPEF",
                        help="parasitics extracted once for every corner: one file, if all are the same")
    parser.add_argument("--budgets", nargs=3, metavar=("DEST", "SDC", "PLAN"))
    parser.add_argument("--clock-model", nargs=2, metavar=("FOLDER", "JSON"))
    args = parser.parse_args()

    with open(args.run) as stream:
        run = dict(line.split("=", 1) for line in stream.read().split())
    for key in ("commit", "run"):
        if key not in run:
            raise SystemExit(f"{args.run} gives no {key}")

    problems = []
    written = []

    # VIEWS
    for dest, source, database in args.copy:
        if not os.path.isfile(source):
            problems.append(f"missing {source}")
            continue
        if not os.path.isfile(database):
            problems.append(f"missing database {database}")
            continue
        if os.path.getmtime(source) < os.path.getmtime(database):
            problems.append(f"{source} is older than {database}")
            continue
        target = os.path.join(args.out, dest)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(source, target)
        written.append(dest)

    # PARASITICS
    # Sign-off writes one file for each corner from a single RC set. They must be
    # the same, and one of them goes out under a name that says so.
    for entry in args.extracted:
        if len(entry) < 3:
            problems.append(f"--extracted {' '.join(entry)}: needs a name, a database and a file")
            continue
        dest, database, sources = entry[0], entry[1], entry[2:]
        missing = [source for source in sources + [database] if not os.path.isfile(source)]
        if missing:
            problems.append(f"missing {', '.join(missing)}")
            continue
        if len({digest(source) for source in sources}) != 1:
            problems.append(f"{', '.join(sources)} differ, so they are not one RC set")
            continue
        if os.path.getmtime(sources[0]) < os.path.getmtime(database):
            problems.append(f"{sources[0]} is older than {database}")
            continue
        target = os.path.join(args.out, dest)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(sources[0], target)
        written.append(dest)

    # PORT BUDGETS
    # The budget lines of the partition's constraints, from the first port delay
    # on, and the derivation from the plan.
    if args.budgets:
        dest, sdc, plan = args.budgets
        with open(sdc) as stream:
            lines = stream.read().splitlines()
        first = next((i for i, line in enumerate(lines) if re.match(r"set_(input|output)_delay", line)), None)
        if first is None:
            problems.append(f"no port budgets in {sdc}")
        else:
            start = first
            while start > 0 and (lines[start - 1].startswith("#") or lines[start - 1].startswith("set outside")):
                start -= 1
            budget_text = "\n".join(lines[start:]).rstrip() + "\n"
            target = os.path.join(args.out, dest)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target + ".sdc", "w") as stream:
                stream.write(budget_text)
            with open(plan) as stream:
                derivation = section(stream.read(), "Partition interface")
            with open(target + ".rst", "w") as stream:
                stream.write(derivation)
            written += [dest + ".sdc", dest + ".rst"]

    # CLOCK MODEL BY CORNER
    if args.clock_model:
        folder, source = args.clock_model
        with open(source) as stream:
            model = json.load(stream)
        corners = model.get("corners", {})
        common = {key: value for key, value in model.items() if key != "corners"}
        found = [name for name in ("SS", "TT", "FF") if name in corners]
        if found != ["SS", "TT", "FF"]:
            problems.append(f"{source} holds corners {found}, not SS, TT and FF")
        for name in found:
            dest = os.path.join(folder, f"smu_bank_clock_{name}.json")
            target = os.path.join(args.out, dest)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as stream:
                json.dump({**common, "corner": name, **corners[name]}, stream, indent=2)
                stream.write("\n")
            written.append(dest)

    # MANIFEST
    with open(os.path.join(args.out, "MANIFEST"), "w") as stream:
        stream.write(f"run {run['run']}, commit {run['commit']}\n")
        for dest in sorted(written):
            stream.write(f"{digest(os.path.join(args.out, dest))}  {dest}\n")
    for problem in problems:
        print(problem, file=sys.stderr)
    print(f"{len(written)} views in {args.out}, {len(problems)} missing or stale")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
