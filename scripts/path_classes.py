#!/usr/bin/env python3
"""Sorts the endpoints of a timing summary into path classes and counts them.

A class joins the paths from one register bus (or port group) to another: bit indices, lane and
bank indices and the synthesized register suffix are dropped from the names. The classes are
printed by their worst slack, with the number of endpoints and of failing endpoints in each.
The report is read whole: a line that is neither a header nor a path fails the run.
"""
import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)$")


def stem(name):
    """The register bus, memory pin group or port group of one start or end point."""
    if "/" not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    instance, pin = name.rsplit("/", 1)
    instance = instance.replace("\\", "")
    instance = re.sub(r"\$_[A-Z0-9_]+_$", "", instance)
    instance = re.sub(r"\[\d+\]", "[*]", instance)
    if instance.endswith("u_macro"):
        return instance + "/" + re.sub(r"\[\d+\]$", "", pin)
    return instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    parser.add_argument("--title", default="setup")
    parser.add_argument("--limit", type=int, default=40)
    args = parser.parse_args()

    classes = defaultdict(list)
    count = 0
    with open(args.summary) as report:
        for raw in report:
            line = raw.rstrip("\n")
            if not line.strip() or line.startswith("Startpoint") or set(line) == {"-"}:
                continue
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"path_classes: unparsed line in {args.summary}: {line}")
            start, _, end, _, slack = match.groups()
            classes[(stem(start), stem(end))].append(float(slack))
            count += 1
    if count == 0:
        sys.exit(f"path_classes: no path in {args.summary}")

    ranked = sorted(classes.items(), key=lambda item: min(item[1]))
    failing = sum(1 for slacks in classes.values() for s in slacks if s < 0)
    failing_classes = sum(1 for slacks in classes.values() if min(slacks) < 0)
    print(f"{args.title}: {count} endpoints in the window, {len(classes)} classes; "
          f"{failing} endpoints fail in {failing_classes} classes")
    print(f"{'worst ps':>9} {'failing':>8} {'paths':>6}  class")
    for (start, end), slacks in ranked[:args.limit]:
        fails = sum(1 for s in slacks if s < 0)
        print(f"{min(slacks):9.1f} {fails:8d} {len(slacks):6d}  {start} -> {end}")
    if len(ranked) > args.limit:
        print(f"... {len(ranked) - args.limit} more classes")


if __name__ == "__main__":
    main()
