#!/usr/bin/env python3
"""Compares the LEF abstract of one grade with that of another, for a drop-in replacement.

The macro's size, origin and symmetry, and every signal pin's direction, use, layers and shapes must
be equal, and neither abstract may have a pin that the other lacks. Supply pins may differ in their
shapes only: their count of shapes and total width on each layer are printed for the record. Any
difference, or a file that can't be read whole, fails the check.
"""
import argparse
import re
import sys
from collections import defaultdict

SUPPLY_USES = {"POWER", "GROUND"}


def parse(path):
    """Returns the macro's header lines and its pins: name -> (direction, use, shapes)."""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"compare_abstracts: cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit(f"compare_abstracts: no MACRO in {path}")
    body = macro.group(2)
    header = sorted(line.strip() for line in body.splitlines()
                    if re.match(r"\s*(CLASS|FOREIGN|ORIGIN|SIZE|SYMMETRY|SITE)\b", line)
                    and not line.startswith("    "))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        name, pin = match.groups()
        direction = re.search(r"DIRECTION (\S+)", pin)
        use = re.search(r"USE (\S+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(w) for w in words[1:5])))
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL",
                      sorted(shapes))
    if not pins:
        sys.exit(f"compare_abstracts: no PIN in {path}")
    return macro.group(1), header, pins


def supply_summary(shapes):
    layers = defaultdict(lambda: [0, 0.0])
    for layer, (x0, y0, x1, y1) in shapes:
        layers[layer][0] += 1
        layers[layer][1] += min(x1 - x0, y1 - y0)
    return ", ".join(f"{layer} {count} shapes {width:.3f} um wide in all"
                     for layer, (count, width) in sorted(layers.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the abstract that the chip holds now")
    parser.add_argument("candidate", help="the abstract that replaces it")
    args = parser.parse_args()

    name_a, header_a, pins_a = parse(args.reference)
    name_b, header_b, pins_b = parse(args.candidate)
    failed = 0

    def verdict(ok, text):
        nonlocal failed
        print(("PASS " if ok else "FAIL ") + text)
        failed += not ok

    verdict(name_a == name_b and header_a == header_b,
            f"macro: {name_b}, {'; '.join(header_b)}"
            + ("" if header_a == header_b else f" (reference: {'; '.join(header_a)})"))

    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    verdict(not missing and not extra,
            f"pin names: {len(pins_b)} pins, {len(missing)} missing, {len(extra)} added"
            + (f" ({', '.join((missing + extra)[:3])})" if missing or extra else ""))

    signal = [name for name in sorted(set(pins_a) & set(pins_b))
              if pins_a[name][1] not in SUPPLY_USES]
    differ = [name for name in signal if pins_a[name] != pins_b[name]]
    verdict(not differ, f"signal pins: {len(signal)} compared, {len(differ)} differ in direction, "
            f"use, layer or shape" + (f" ({', '.join(differ[:3])})" if differ else ""))

    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name][1] in SUPPLY_USES:
            same = pins_a[name] == pins_b[name]
            verdict(pins_a[name][:2] == pins_b[name][:2],
                    f"supply pin {name}: {pins_b[name][1]}, "
                    + ("shapes equal" if same else
                       f"shapes differ: {supply_summary(pins_b[name][2])} "
                       f"(reference: {supply_summary(pins_a[name][2])})"))

    print(f"abstracts: {'pass' if not failed else 'fail'}, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
